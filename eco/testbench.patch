--- a/tb/albiorix_ifec_tb.sv
+++ b/tb/albiorix_ifec_tb.sv
@@ -7,11 +7,14 @@
   localparam int EXACT = 4;
   localparam int RANGE_SNAPSHOT = 8;
   localparam int DONE_OR_ZERO = 16;
+  localparam int RACE = 32;
+  localparam int CUT = 64;
   localparam int DRIVE_PS = 188;
   localparam int FIRST_CHECKED_EDGE = 8;
   localparam int BIST_DONE_LIMIT = 1400;
   localparam int ACCESS_TIMEOUT = 500;
   localparam int SHOWN_MISMATCHES = 20;
+  localparam int SHOWN_CASE_MISMATCHES = 6;
 
   logic clk;
   logic rst_n;
@@ -119,6 +122,10 @@
   logic [31:0] access_mask[$];
   longint access_latest[$];
   int access_flags[$];
+  longint access_seen_first[$];
+  longint access_seen_last[$];
+  longint access_unseen[$];
+  logic [31:0] access_alternate[$];
   int access_next = 0;
   int access_state = 0;
   int access_cycles = 0;
@@ -127,6 +134,12 @@
   bit reg_released = 0;
   longint snapshot_copy_edge = 0;
 
+  // the last SNAPSHOT and the last fall of reg_rst_n, for reads after a cut SNAPSHOT
+  bit snapshot_acknowledged = 0;
+  longint snapshot_issue_cycle = 0;
+  longint snapshot_ack_cycle = 0;
+  longint reg_fall_cycle = 0;
+
   // workload window and BIST
   longint window_start = 0;
   longint window_stop = 0;
@@ -139,6 +152,14 @@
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
@@ -148,8 +169,18 @@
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
@@ -184,6 +215,16 @@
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
@@ -212,13 +253,13 @@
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
 
@@ -232,7 +273,9 @@
     logic [767:0] rel;
     logic [255:0] data;
     string word;
-    longint fields[6];
+    string line;
+    string name;
+    longint fields[10];
     logic [31:0] values[4];
 
     open_file("stimulus.hex", handle);
@@ -257,10 +300,26 @@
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
+      count = $sscanf({line, " 0 0 0 0"}, "%s %h %h %h %h %h %h %h %h %h %h", word, fields[0], fields[1], fields[2],
+                      fields[3], fields[4], fields[5], fields[6], fields[7], fields[8], fields[9]);
+      if (count != 11) begin
+        abort_run({"command line not read: ", line});
+      end
       if (word == "write" || word == "read" || word == "range") begin
         access_kind.push_back(word == "write" ? 0 : (word == "read" ? 1 : 2));
         access_edge.push_back(int'(fields[0]));
@@ -269,6 +328,10 @@
         access_mask.push_back(fields[3][31:0]);
         access_latest.push_back(fields[4]);
         access_flags.push_back(int'(fields[5]));
+        access_seen_first.push_back(fields[6]);
+        access_seen_last.push_back(fields[7]);
+        access_unseen.push_back(fields[8]);
+        access_alternate.push_back(fields[9][31:0]);
       end else if (word == "track") begin
         track_edge.push_back(int'(fields[0]));
         for (int index = 0; index < 4; index++) begin
@@ -506,11 +569,92 @@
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
+  // After a SNAPSHOT cut off by reg_rst_n the counters read one value if the write was lost and
+  // another if its reg_ack had risen before the fall, and the bench saw which.
+  task automatic check_after_cut();
+    logic [31:0] expected;
+    string outcome;
+    if (snapshot_acknowledged) begin
+      expected = access_alternate[access_next];
+      outcome = $sformatf("acknowledged in reg_clk cycle %0d", snapshot_ack_cycle);
+    end else begin
+      expected = access_data[access_next];
+      outcome = "lost";
+    end
+    if (access_address[access_next] == 8'h10) begin
+      $display("cut: read of 10 after a SNAPSHOT issued in reg_clk cycle %0d with reg_rst_n falling in its cycle %0d, %s: expected %h",
+               snapshot_issue_cycle, reg_fall_cycle - snapshot_issue_cycle, outcome, expected);
+    end
+    if (reg_rdata !== expected) begin
+      mismatch($sformatf("read of %h after a SNAPSHOT cut by reg_rst_n (%s) expected %h observed %h",
+                         access_address[access_next], outcome, expected, reg_rdata));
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
+    if (kind == 0 && access_address[access_next] == 8'h09) begin
+      snapshot_acknowledged = 1;
+      snapshot_ack_cycle = reg_cycle;
+    end
+    if ((access_flags[access_next] & RACE) != 0) begin
+      check_race(kind);
+      return;
+    end
+    if ((access_flags[access_next] & CUT) != 0) begin
+      check_after_cut();
+      return;
+    end
     if ((access_flags[access_next] & EXACT) != 0 && access_cycles != 1) begin
       mismatch($sformatf("access to %h acknowledged after %0d reg_clk cycles, expected 1",
                          access_address[access_next], access_cycles));
@@ -567,6 +711,10 @@
     access_cycles = 0;
     access_in_reset = rst_n === 1'b0;
     access_after_bist = bist_en === 1'b0;
+    if (access_kind[access_next] == 0 && access_address[access_next] == 8'h09) begin
+      snapshot_acknowledged = 0;
+      snapshot_issue_cycle = reg_cycle;
+    end
     // the copy takes the counts after the second or third clk edge past the reg_clk edge that samples the write
     if ((access_flags[access_next] & RANGE_SNAPSHOT) != 0) begin
       sample_ps = (reg_cycle + 1) * 10000 + 3000;
@@ -586,6 +734,9 @@
     forever begin
       @(posedge reg_clk);
       reg_cycle++;
+      if (reg_rst_n !== 1'b1 && !reset_at_edge) begin
+        reg_fall_cycle = reg_cycle - 1;
+      end
       reset_at_edge = reg_rst_n !== 1'b1;
       #1;
       if (reg_rst_n !== 1'b1) begin
