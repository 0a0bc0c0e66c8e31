--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -41,7 +41,7 @@
   localparam logic [7:0] ADDRESS_INJECTED = 8'h12;
   localparam logic [7:0] ADDRESS_FRAMING = 8'h13;
   localparam logic [7:0] ADDRESS_BIST_STATUS = 8'h14;
-  localparam logic [31:0] IDENTIFIER = 32'h1fec0100;
+  localparam logic [31:0] IDENTIFIER = 32'h1fec0101;
 
   logic apply_acknowledge_synchronized;
   logic snapshot_acknowledge_synchronized;
@@ -64,6 +64,7 @@
   logic clk_side_ready;
   logic snapshot_write;
   logic snapshot_landed;
+  logic counters_cleared;
   logic access_ready;
   logic accept;
   logic [31:0] read_value;
@@ -146,19 +147,19 @@
         read_value[16:0] = last_codeword;
       end
       ADDRESS_CORRECTED: begin
-        read_value = corrected_held;
+        read_value = counters_cleared ? '0 : corrected_held;
         clk_side = 1'b1;
       end
       ADDRESS_UNCORRECTABLE: begin
-        read_value = uncorrectable_held;
+        read_value = counters_cleared ? '0 : uncorrectable_held;
         clk_side = 1'b1;
       end
       ADDRESS_INJECTED: begin
-        read_value = injected_held;
+        read_value = counters_cleared ? '0 : injected_held;
         clk_side = 1'b1;
       end
       ADDRESS_FRAMING: begin
-        read_value = framing_held;
+        read_value = counters_cleared ? '0 : framing_held;
         clk_side = 1'b1;
       end
       ADDRESS_BIST_STATUS: begin
@@ -301,6 +302,19 @@
     end
   end
 
+  // The counter clear lives on the reg side. The held words keep their last
+  // snapshot, so a read taken before the reg side sees the clk reset still
+  // returns a stable word. The flag has no reset, because reg_rst_n alone
+  // must leave the counter reads as they are, and it ends only at the edge
+  // that acknowledges the SNAPSHOT, so a write cut off by reg_rst_n keeps it.
+  always_ff @(posedge reg_clk) begin
+    if (clk_in_reset_synchronized) begin
+      counters_cleared <= 1'b1;
+    end else if (rst_n && accept && snapshot_write) begin
+      counters_cleared <= 1'b0;
+    end
+  end
+
   // bist status, taken once the synchronized done is seen
   always_ff @(posedge reg_clk) begin
     if (!rst_n || !bist_done_synchronized) begin
