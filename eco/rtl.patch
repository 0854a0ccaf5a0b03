--- a/rtl/gjk_regs.sv
+++ b/rtl/gjk_regs.sv
@@ -39,8 +39,9 @@
   localparam logic [5:0] JOHNSON_STEPS = 6'h08;
   localparam logic [5:0] JOHNSON_BUSY = 6'h09;
   localparam logic [15:0] TOLERANCE_RESET = 16'h0800;
+  localparam logic [7:0] ITER_CAP_RESET = 8'h10;
 
-  localparam logic [31:0] ID_VALUE = 32'h474A_4B01;
+  localparam logic [31:0] ID_VALUE = 32'h474A_4B02;
   localparam logic [1:0] STATUS_OK = 2'd0;
   localparam logic [1:0] STATUS_BAD_ACCESS = 2'd3;
   localparam int SUM_BITS = $clog2(CLUSTERS + 1);
@@ -144,7 +145,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       enable <= 1'b1;
-      cfg_iter_cap <= 8'h20;
+      cfg_iter_cap <= ITER_CAP_RESET;
       cfg_tolerance <= TOLERANCE_RESET;
     end else if (access_do && held_write) begin
       case (held_index)
