--- a/rtl/prd.sv
+++ b/rtl/prd.sv
@@ -83,6 +83,18 @@
         .rst_n_out (apb_reset_n)
     );
 
+    // The APB reset pin once more, through a two-stage synchronizer in the core domain like the
+    // core reset's, so that the core sees resets of both domains that overlap at the pins in the
+    // same cycles. Only the flush bookkeeping reads it.
+    logic apb_reset_core_n;
+
+    prd_reset_sync u_apb_reset_core (
+        .clk       (core_clk),
+        .rst_n_in  (apb_rst_n),
+        .test_mode (test_mode),
+        .rst_n_out (apb_reset_core_n)
+    );
+
     // register file and bridge
     logic        bridge_req;
     logic        bridge_write;
@@ -236,7 +248,11 @@
     // leaves it, because the engine may still owe the answer to a flush sent before the reset. The
     // detector cannot tell power-up from a later reset of both domains, after which the engine,
     // if it was not reset, may still owe an answer. A core reset that overlaps a reset of the APB
-    // domain therefore sets flush_owed and loads flush_guard with the FFT link's latency limit.
+    // domain therefore sets flush_owed and loads flush_guard with the FFT link's latency limit: in
+    // every cycle in which the synchronized core reset is low and either the APB reset pin,
+    // synchronized into the core domain, or the APB side's state (apb_up_core) is low. Pins that
+    // overlap for the three core_clk edges that the interface asks are both low at the
+    // synchronizers' outputs for at least one such cycle.
     // flush_guard counts down in the cycles in which fft_in_tready is high, and flush_owed falls
     // when a flush answer is taken or when the guard runs out, by which time the answer to any
     // flush sent before the reset has come under the link's rules. The answer clears the guard.
@@ -255,7 +271,7 @@
     assign guard_end      = fft_in_tready & (flush_guard == GUARD_BITS'(1));
 
     always_ff @(posedge core_clk) begin
-        if (!core_reset_n & !apb_up_core) begin
+        if (!core_reset_n & (!apb_reset_core_n | !apb_up_core)) begin
             flush_owed  <= 1'b1;
             flush_guard <= GUARD_BITS'(FLUSH_GUARD);
         end else begin
