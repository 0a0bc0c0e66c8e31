--- a/tb/albiorix_ifec_tb.sv
+++ b/tb/albiorix_ifec_tb.sv
@@ -212,13 +212,13 @@
   task automatic open_file(string name, output int handle);
     string header;
     int count;
-    handle = $fopen({"tb/vectors/", test_name, "/", name}, "r");
+    handle = $fopen({"build/r11/src/tb/vectors/", test_name, "/", name}, "r");
     if (handle == 0) begin
-      abort_run({"cannot open tb/vectors/", test_name, "/", name});
+      abort_run({"cannot open build/r11/src/tb/vectors/", test_name, "/", name});
     end
     count = $fgets(header, handle);
     if (count == 0 || header.substr(0, 1) != "//") begin
-      abort_run({"tb/vectors/", test_name, "/", name, " does not start with its comment line"});
+      abort_run({"build/r11/src/tb/vectors/", test_name, "/", name, " does not start with its comment line"});
     end
   endtask
 
