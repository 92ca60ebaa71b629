--- a/rtl/cce_compare.sv
+++ b/rtl/cce_compare.sv
@@ -149,9 +149,14 @@
   end
 
   // OUTPUT REGISTER
-  logic [23:0] square;
+  // A difference of -512 leaves as -511, since the defect clusterer takes a ten-bit magnitude.
+  logic [23:0]       square;
+  logic              dif_floor;
+  logic signed [9:0] dif_out;
 
   assign square = {square_high5, 6'd0} + {6'd0, square_low5};
+  assign dif_floor = dif5 == -10'sd512;
+  assign dif_out = {dif5[9:1], dif5[0] | dif_floor};
 
   always_ff @(posedge clk) begin
     if (rst || !valid[5]) begin
@@ -160,7 +165,7 @@
       dif_tvalid <= 1'b0;
       dif_tlast <= 1'b0;
     end else begin
-      dif_tdata <= {{6{dif5[9]}}, dif5};
+      dif_tdata <= {{6{dif_out[9]}}, dif_out};
       dif_tuser <= {square > {3'd0, threshold5}, first[5]};
       dif_tvalid <= 1'b1;
       dif_tlast <= last[5];
--- a/rtl/cce_ring_regs.sv
+++ b/rtl/cce_ring_regs.sv
@@ -3,7 +3,8 @@
   parameter int REF_PERIODS = 2,
   localparam int SET_BITS = 39 + 8 * REF_PERIODS,
   localparam int COMMAND_BITS = SET_BITS + 2,
-  localparam int STATUS_BITS = 38
+  localparam int STATUS_BITS = 38,
+  localparam int REVISION = 1           // metal revision A1
 ) (
   input  logic                    ring_clk,
   input  logic                    ring_rst_n,
@@ -221,6 +222,7 @@
     case (access_address)
       8'h00: read_data = 8'(REF_PERIODS);
       8'h02: read_data = {1'b0, status_view[5:0], command_busy};
+      8'h03: read_data = 8'(REVISION);
       8'h04: read_data = status_view[13:6];
       8'h05: read_data = status_view[21:14];
       8'h06: read_data = status_view[29:22];
