--- a/rtl/prd.sv
+++ b/rtl/prd.sv
@@ -233,20 +233,38 @@
 
     // The FFT engine owes at most one flush answer at a time. flush_owed is judged at the ports,
     // so that a beat that moves in the edge where a core reset begins is counted, and a core reset
-    // leaves it, because the engine may still owe the answer to a flush sent before the reset. A
-    // core reset that overlaps a reset of the APB domain, as at power-up, clears it.
-    logic flush_sent;
-    logic flush_answered;
-    logic flush_owed;
+    // leaves it, because the engine may still owe the answer to a flush sent before the reset. The
+    // detector cannot tell power-up from a later reset of both domains, after which the engine,
+    // if it was not reset, may still owe an answer. A core reset that overlaps a reset of the APB
+    // domain therefore sets flush_owed and loads flush_guard with the FFT link's latency limit.
+    // flush_guard counts down in the cycles in which fft_in_tready is high, and flush_owed falls
+    // when a flush answer is taken or when the guard runs out, by which time the answer to any
+    // flush sent before the reset has come under the link's rules. The answer clears the guard.
+    localparam int FLUSH_GUARD = (LANES <= 6) ? 14000 : (LANES == 7) ? 16500 :
+                                 (LANES == 8) ? 18000 : (LANES == 9) ? 19500 : 21000;
+    localparam int GUARD_BITS  = $clog2(FLUSH_GUARD + 1);
+
+    logic                  flush_sent;
+    logic                  flush_answered;
+    logic                  flush_owed;
+    logic [GUARD_BITS-1:0] flush_guard;
+    logic                  guard_end;
 
     assign flush_sent     = fft_out_tvalid & fft_out_tready & (fft_out_tuser == 2'd3);
     assign flush_answered = fft_in_tvalid & fft_in_tready & fft_in_tlast & (fft_in_tuser == 5'd31);
+    assign guard_end      = fft_in_tready & (flush_guard == GUARD_BITS'(1));
 
     always_ff @(posedge core_clk) begin
         if (!core_reset_n & !apb_up_core) begin
-            flush_owed <= 1'b0;
+            flush_owed  <= 1'b1;
+            flush_guard <= GUARD_BITS'(FLUSH_GUARD);
         end else begin
-            flush_owed <= flush_sent | (flush_owed & !flush_answered);
+            flush_owed <= flush_sent | (flush_owed & !flush_answered & !guard_end);
+            if (flush_answered) begin
+                flush_guard <= '0;
+            end else if (fft_in_tready && flush_guard != '0) begin
+                flush_guard <= flush_guard - 1'b1;
+            end
         end
     end
 
