# Run done_slots of the monitored bench (make done-slots). It applies after ECO 3's patches, to a
# copy under build/done_slots, and is not part of the bench that sign-off runs.
--- a/tb/prd_tb.sv
+++ b/tb/prd_tb.sv
@@ -2840,7 +2840,7 @@
         if (!$value$plusargs("test=%s", test))
             fail("no +test given");
         case (test)
-            "workload", "stall", "overrun", "result_hold": first_case = "atsc_work";
+            "workload", "stall", "overrun", "result_hold", "done_slots": first_case = "atsc_work";
             "overflow", "overflow_cont", "core_reset", "apb_reset", "apb_ref", "apb": first_case = "p1_short";
             "p1_sweep", "atsc_offset", "noise", "fullscale": first_case = test;
             default: fail($sformatf("unknown test %s", test));
@@ -2881,6 +2881,19 @@
                 run_case();
                 run_restart_after_cont();
             end
+            // R15's cases, the FFT answer's latency raised by 0 to 7 cycles
+            "done_slots": begin
+                for (int k = 0; k < 8; k++) begin
+                    fft_latency = FFT_LATENCY + k;
+                    run_case();
+                end
+                load_case("p1_short");
+                for (int k = 0; k < 8; k++) begin
+                    fft_latency = FFT_LATENCY + k;
+                    run_case();
+                end
+                fft_latency = FFT_LATENCY;
+            end
             default: run_case();
         endcase
 
