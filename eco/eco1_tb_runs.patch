# Release 1.2's bench in runs of the sign-off configuration prd_eco1. It applies after eco/rtl.patch
# and eco/tb.patch to ECO 1's sources alone, and not to those of ECO 2 and ECO 3. The walk of a
# software abort across a late history read leaves run overrun for a run of its own,
# overrun_walk, in which the defect of 1.2 stops it (signoff/pending), and runs apb_ref and
# apb_reset become one run, apb, which checks the register map and the reference window after
# power-up and then takes the APB reset, so that the bench keeps twelve runs.
--- a/tb/prd_tb.sv
+++ b/tb/prd_tb.sv
@@ -1853,8 +1853,10 @@
         finish_error(OVERRUN);
         if (!zero_tail_seen)
             fail("the open FFT frame was not finished with zero beats");
+    endtask
 
-        // a software abort walked across a late history read, on noise_zero
+    // run overrun_walk: a software abort walked across a late history read, on noise_zero
+    task automatic run_overrun_walk();
         history_sweep();
     endtask
 
@@ -2284,8 +2286,8 @@
         if (!$value$plusargs("test=%s", test))
             fail("no +test given");
         case (test)
-            "workload", "stall", "overrun", "result_hold": first_case = "atsc_work";
-            "overflow", "core_reset", "apb_reset", "apb_ref": first_case = "p1_short";
+            "workload", "stall", "overrun", "overrun_walk", "result_hold": first_case = "atsc_work";
+            "overflow", "core_reset", "apb_reset", "apb_ref", "apb": first_case = "p1_short";
             "p1_sweep", "atsc_offset", "noise", "fullscale": first_case = test;
             default: fail($sformatf("unknown test %s", test));
         endcase
@@ -2307,9 +2309,14 @@
             "result_hold": run_result_hold();
             "overflow": run_overflow();
             "overrun": run_overrun();
+            "overrun_walk": run_overrun_walk();
             "core_reset": run_core_reset();
             "apb_reset": run_apb_reset();
             "apb_ref": run_apb_ref();
+            "apb": begin
+                run_apb_ref();
+                run_apb_reset();
+            end
             "atsc_offset": run_atsc_offset();
             "noise": begin
                 run_case();
--- a/design.json
+++ b/design.json
@@ -70,9 +70,9 @@
       "+test=result_hold",
       "+test=overflow",
       "+test=overrun",
+      "+test=overrun_walk",
       "+test=core_reset",
-      "+test=apb_reset",
-      "+test=apb_ref",
+      "+test=apb",
       "+test=p1_sweep",
       "+test=atsc_offset",
       "+test=noise",
