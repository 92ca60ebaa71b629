--- a/tb/forssa_cce_tb.sv
+++ b/tb/forssa_cce_tb.sv
@@ -10,6 +10,7 @@
   localparam real DRIVE_DELAY = 0.4;          // ns after clk, as from an input buffer
   localparam real RING_DELAY = 2.0;           // ns after ring_clk
   localparam real RING_PERIOD = 40.0;
+  localparam string CASES = "build/fix/design/tests/cases/";   // revision A1's own cases
 
   // CLOCKS AND RESETS
   real  period_ns = 7.25;
@@ -372,6 +373,8 @@
     end else if (ring_out_valid === 1'b1) begin
       ring_rx_data.push_back(int'(ring_out_data));
       ring_rx_cycle.push_back(ring_cycle);
+    end else if (started && ring_out_data !== 8'd0) begin
+      fail($sformatf("ring_out_data %02x while ring_out_valid is low", ring_out_data));
     end
   end
 
@@ -674,6 +677,9 @@
             if (dif_tdata[b][15:10] !== {6{dif_tdata[b][9]}})
               fail($sformatf("beamlet %0d row %0d pixel %0d: dif_tdata %04x not sign-extended",
                              b, entry, x, dif_tdata[b]));
+            if (dif_tdata[b][9:0] === 10'h200)
+              fail($sformatf("beamlet %0d row %0d pixel %0d: difference -512, outside -511 to 510",
+                             b, entry, x));
             if (dif_tlast[b] !== (x == ROW_PIXELS - 1))
               fail($sformatf("beamlet %0d row %0d: dif_tlast is %0b at pixel %0d", b, entry,
                              dif_tlast[b], x));
@@ -924,8 +930,8 @@
     pix_tuser = '{1'b0, 1'b0};
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     verbose = $test$plusargs("verbose");
-    load_cases({"tests/cases/", test_name, ".cases"});
-    $readmemh("tests/cases/images.hex", image);
+    load_cases({CASES, test_name, ".cases"});
+    $readmemh({CASES, "images.hex"}, image);
     clocks_ready = 1'b1;
     $display("[cycle 0] run %s: %0d and %0d expected rows, ring phase %0.3f ns, clk %0.3f ns",
              test_name, expected_count[0], expected_count[1], ring_phase_ns, period_ns);
