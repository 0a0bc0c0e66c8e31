--- a/tb/albiorix_ifec_tb.sv
+++ b/tb/albiorix_ifec_tb.sv
@@ -7,11 +7,13 @@
   localparam int EXACT = 4;
   localparam int RANGE_SNAPSHOT = 8;
   localparam int DONE_OR_ZERO = 16;
+  localparam int RACE = 32;
   localparam int DRIVE_PS = 188;
   localparam int FIRST_CHECKED_EDGE = 8;
   localparam int BIST_DONE_LIMIT = 1400;
   localparam int ACCESS_TIMEOUT = 500;
   localparam int SHOWN_MISMATCHES = 20;
+  localparam int SHOWN_CASE_MISMATCHES = 6;
 
   logic clk;
   logic rst_n;
@@ -119,6 +121,9 @@
   logic [31:0] access_mask[$];
   longint access_latest[$];
   int access_flags[$];
+  longint access_seen_first[$];
+  longint access_seen_last[$];
+  longint access_unseen[$];
   int access_next = 0;
   int access_state = 0;
   int access_cycles = 0;
@@ -139,6 +144,14 @@
   int status_reads = 0;
   int status_reads_after_fall = 0;
 
+  // named cases, each a window of edges with its own verdict
+  string case_name[$];
+  longint case_first[$];
+  longint case_last[$];
+  int case_checks[$];
+  int case_mismatches[$];
+  bit identifier_shown = 0;
+
   // the small bias keeps real delays from truncating to the picosecond below
   task automatic wait_until(longint time_ps);
     if (time_ps > clock_ps) begin
@@ -148,8 +161,18 @@
   endtask
 
   task automatic mismatch(string text);
+    bit shown;
     mismatches++;
-    if (mismatches <= SHOWN_MISMATCHES && !finished) begin
+    shown = mismatches <= SHOWN_MISMATCHES;
+
+    // each named case shows its own first mismatches as well
+    foreach (case_name[index]) begin
+      if (clk_edge >= case_first[index] && clk_edge <= case_last[index]) begin
+        case_mismatches[index]++;
+        shown |= case_mismatches[index] <= SHOWN_CASE_MISMATCHES;
+      end
+    end
+    if (shown && !finished) begin
       $display("MISMATCH edge %0d (%0t ps): %s", clk_edge, $time, text);
     end
   endtask
@@ -184,6 +207,16 @@
         mismatch("no BIST_STATUS read issued after bist_en fell showed done");
       end
     end
+    foreach (case_name[index]) begin
+      if (case_checks[index] == 0) begin
+        mismatches++;
+        case_mismatches[index]++;
+        $display("MISMATCH case %s completed no register access", case_name[index]);
+      end
+      $display("case %s: edges %0d to %0d, %0d register accesses, %0d mismatches, %s", case_name[index],
+               case_first[index], case_last[index], case_checks[index], case_mismatches[index],
+               case_mismatches[index] == 0 ? "PASS" : "FAIL");
+    end
     if (latency_count > 0) begin
       $display("FIGURE latency_cycles %0d", latency_max);
     end else begin
@@ -212,13 +245,13 @@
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
 
@@ -232,7 +265,9 @@
     logic [767:0] rel;
     logic [255:0] data;
     string word;
-    longint fields[6];
+    string line;
+    string name;
+    longint fields[9];
     logic [31:0] values[4];
 
     open_file("stimulus.hex", handle);
@@ -257,10 +292,26 @@
     $fclose(handle);
 
     open_file("commands.hex", handle);
-    while (1) begin
-      count = $fscanf(handle, "%s %h %h %h %h %h %h\n", word, fields[0], fields[1], fields[2],
-                      fields[3], fields[4], fields[5]);
-      if (count != 7) break;
+    while ($fgets(line, handle) != 0) begin
+      if ($sscanf(line, "%s", word) != 1) continue;
+      if (word == "case") begin
+        count = $sscanf(line, "%s %s %h %h", word, name, fields[0], fields[1]);
+        if (count != 4) begin
+          abort_run({"case line not read: ", line});
+        end
+        case_name.push_back(name);
+        case_first.push_back(fields[0]);
+        case_last.push_back(fields[1]);
+        case_checks.push_back(0);
+        case_mismatches.push_back(0);
+        continue;
+      end
+      // the padding gives the fields that a line leaves out the value zero
+      count = $sscanf({line, " 0 0 0"}, "%s %h %h %h %h %h %h %h %h %h", word, fields[0], fields[1], fields[2],
+                      fields[3], fields[4], fields[5], fields[6], fields[7], fields[8]);
+      if (count != 10) begin
+        abort_run({"command line not read: ", line});
+      end
       if (word == "write" || word == "read" || word == "range") begin
         access_kind.push_back(word == "write" ? 0 : (word == "read" ? 1 : 2));
         access_edge.push_back(int'(fields[0]));
@@ -269,6 +320,9 @@
         access_mask.push_back(fields[3][31:0]);
         access_latest.push_back(fields[4]);
         access_flags.push_back(int'(fields[5]));
+        access_seen_first.push_back(fields[6]);
+        access_seen_last.push_back(fields[7]);
+        access_unseen.push_back(fields[8]);
       end else if (word == "track") begin
         track_edge.push_back(int'(fields[0]));
         for (int index = 0; index < 4; index++) begin
@@ -506,11 +560,62 @@
     return value;
   endfunction
 
+  // An access that meets a clk reset is served before the clear when it is acknowledged at or
+  // before the edge at which the reset is seen, else after the reset with the counters at zero.
+  // An acknowledge at the third edge after the fall means that the synchronizer resolved late.
+  task automatic check_race(int kind);
+    longint first;
+    longint last;
+    longint unseen;
+    logic [31:0] expected;
+    string what;
+    string outcome;
+    first = access_seen_first[access_next];
+    last = access_seen_last[access_next];
+    unseen = access_unseen[access_next];
+    what = kind == 0 ? "SNAPSHOT" : $sformatf("read of %h", access_address[access_next]);
+    if (reg_cycle <= last) begin
+      expected = access_data[access_next];
+      outcome = kind == 0 ? "copy taken before the reset" : "last snapshot";
+      if (reg_cycle > first) begin
+        outcome = {outcome, ", reset seen late"};
+      end
+    end else if (reg_cycle > unseen) begin
+      expected = '0;
+      outcome = kind == 0 ? "waited, copy taken after the reset" : "waited, cleared";
+      if (rst_n !== 1'b1) begin
+        mismatch($sformatf("%s acknowledged with rst_n low", what));
+      end
+    end else begin
+      mismatch($sformatf("%s acknowledged in reg_clk cycle %0d, while the clk reset seen from cycle %0d or %0d is seen up to cycle %0d",
+                         what, reg_cycle, first, last, unseen));
+      return;
+    end
+    $display("race: %s acknowledged in reg_clk cycle %0d, reset seen in cycle %0d or %0d: %s", what, reg_cycle,
+             first, last, outcome);
+    if (kind == 1 && reg_rdata !== expected) begin
+      mismatch($sformatf("%s (%s) expected %h observed %h", what, outcome, expected, reg_rdata));
+    end
+  endtask
+
   task automatic complete_access();
     int kind;
     logic [31:0] low;
     logic [31:0] high;
     kind = access_kind[access_next];
+    foreach (case_name[index]) begin
+      if (clk_edge >= case_first[index] && clk_edge <= case_last[index]) begin
+        case_checks[index]++;
+      end
+    end
+    if (kind == 1 && access_address[access_next] == 8'h00 && !identifier_shown) begin
+      $display("ID %h: block code %h, revision %0d.%0d", reg_rdata, reg_rdata[31:16], reg_rdata[15:8], reg_rdata[7:0]);
+      identifier_shown = 1;
+    end
+    if ((access_flags[access_next] & RACE) != 0) begin
+      check_race(kind);
+      return;
+    end
     if ((access_flags[access_next] & EXACT) != 0 && access_cycles != 1) begin
       mismatch($sformatf("access to %h acknowledged after %0d reg_clk cycles, expected 1",
                          access_address[access_next], access_cycles));
