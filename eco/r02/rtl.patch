--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -47,7 +47,7 @@
   localparam logic [11:0] ADDR_ACC_DATA0 = 12'h024;
   localparam logic [11:0] ADDR_ACC_DATA1 = 12'h028;
   localparam logic [23:0] BLOCK_ID_BASE = 24'h52_5041;  // ID bits 31 to 8
-  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [7:0] REVISION = 8'h02;
 
   localparam logic [1:0] KIND_TABLE = 2'd0;
   localparam logic [1:0] KIND_COUNTER = 2'd1;
--- a/rtl/event_counters.sv
+++ b/rtl/event_counters.sv
@@ -76,13 +76,14 @@
   end
 
   // INTERRUPT FLAGS
-  // An event in the cycle of a clear wins, so that it is never lost.
+  // An event in the cycle of a clear wins, so that it is never lost. A frame
+  // dropped as short counts as a length error.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       flag_length_error <= 1'b0;
       flag_sequence_drop <= 1'b0;
     end else begin
-      flag_length_error <= (flag_length_error && !clear_length_error) || event_seen[9];
+      flag_length_error <= (flag_length_error && !clear_length_error) || event_seen[9] || event_seen[6];
       flag_sequence_drop <= (flag_sequence_drop && !clear_sequence_drop) || event_seen[8];
     end
   end
