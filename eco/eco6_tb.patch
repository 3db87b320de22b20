--- a/tb/prd_tb.sv
+++ b/tb/prd_tb.sv
@@ -2513,6 +2513,12 @@
     // a flush beat that waits for no answer moves within a few cycles of the core reset
     localparam int FLUSH_PROMPT = 200;
 
+    // After resets of both domains that overlap, the flush beat waits for the latency limit of the
+    // FFT link, counted in cycles with fft_in_tready high: 14,000 cycles at LANES = 6 to 21,000 at
+    // LANES = 10. The bench does not know LANES, so it takes the range.
+    localparam int FLUSH_GUARD_MIN = 14000;
+    localparam int FLUSH_GUARD_MAX = 21000;
+
     task automatic check_flushing_held(input int cycles, input int flushes, input string trial, input string owed);
         logic [31:0] value;
         bit error;
@@ -2542,6 +2548,8 @@
         int owed_at_fall;
         int owed_at_frame;
         int flush_delay;
+        int flushes_at_fall;
+        int answered_at_fall;
         longint core_released;
         logic [31:0] value;
         logic [63:0] word;
@@ -2774,23 +2782,93 @@
         $display("core reset 6: second flush frame sent after the first answer, FLUSHING fell with its own answer");
         run_case();
 
-        // Core and APB resets that overlap while a flush answer is owed. The FFT engine is reset
-        // with the block and never gives that answer, so the next flush beat must not wait for it,
-        // and FLUSHING must fall with the answer to that flush.
+        // Core and APB resets that overlap while a flush answer is owed, with an FFT engine that
+        // is not reset and still gives that answer. The flush beat after the resets must wait for
+        // it, and FLUSHING must fall only with the answer to that beat. A third reset, of the core
+        // alone, comes right after the last beat of a p1_short forward frame, and a noise_zero
+        // acquisition after it must take only its own bins. As in trial 5, held answers are given
+        // only as the steps below ask, and the flush order is judged after the case.
         flushes_before = flushes_seen;
         answered_before = flushes_answered;
         flush_hold = 1'b1;
         reset_pulse(1'b0, 0.30, 4);
         wait_flush_frames(flushes_before + 1, "core reset 7: no flush frame after the first reset");
         wait_core(500);
+        fork
+            reset_pulse(1'b1, 0.30, 10);
+            reset_pulse(1'b0, 0.60, 16);
+        join
+        wait_core(2000);
+        release_until_flushed("core reset 7", owed);
+        flushes_at_fall = flushes_seen - flushes_before;
+        answered_at_fall = flushes_answered - answered_before;
+
+        owed_at_start = answers.size();
+        frame_hold = 1'b1;
+        start_case();
+        owed_at_start = 0;
+        while (frames_done < 1) begin
+            wait_core(1);
+            check_deadline("the last beat of the forward frame");
+        end
+        reset_pulse(1'b0, 0.30, 4);
+        frame_hold = 1'b0;
+        case_active = 1'b0;
+        sample_run = 1'b0;
+        wait_flush_frames(flushes_before + 3, "core reset 7: no flush frame after the third reset");
+        release_until_flushed("core reset 7", owed_at_fall);
+        $display("core reset 7: FLUSHING fell after %0d flush answers in all, %0d FFT answers owed",
+                 flushes_answered - answered_before, owed_at_fall);
+
+        load_case("noise_zero");
+        load_reference_if_needed();
+        owed_at_start = answers.size();
+        start_case();
+        owed_at_start = 0;
+        while (fto_position < 1) begin
+            wait_core(1);
+            check_deadline("the first beat of the forward frame");
+        end
+        owed_at_frame = answers.size();
+        while (frames_done < 1) begin
+            wait_core(16);
+            check_deadline("the last beat of the forward frame");
+        end
+        while (held_first())
+            give_held_answer();
+        flush_hold = 1'b0;
+        finish_case();
+        if (flushes_at_fall != 2 || answered_at_fall != 2)
+            fail($sformatf("core reset 7: FLUSHING fell after %0d flush frames and %0d flush answers, expected 2 and 2",
+                           flushes_at_fall, answered_at_fall));
+        if (owed != 0)
+            fail($sformatf("core reset 7: FLUSHING fell with %0d FFT answers owed after the overlapping resets", owed));
+        if (owed_at_fall != 0)
+            fail($sformatf("core reset 7: FLUSHING fell with %0d FFT answers owed from before the reset", owed_at_fall));
+        if (owed_at_frame != 0)
+            fail($sformatf("core reset 7: the forward frame began with %0d FFT answers owed from before the reset",
+                           owed_at_frame));
+        load_case("p1_short");
+
+        // Core and APB resets that overlap while a flush answer is owed. The FFT engine is reset
+        // with the block and never gives that answer, so the next flush beat waits for the latency
+        // limit of the FFT link and no longer, and FLUSHING must fall with the answer to that flush.
+        // The core's reset lasts longer than the guard of every LANES, whose cycles count only once
+        // it has ended.
+        flushes_before = flushes_seen;
+        answered_before = flushes_answered;
+        flush_hold = 1'b1;
+        reset_pulse(1'b0, 0.30, 4);
+        wait_flush_frames(flushes_before + 1, "core reset 8: no flush frame after the first reset");
+        wait_core(500);
         if (answers.size() != 1 || !answers[0].flush)
-            fail($sformatf("core reset 7: %0d FFT answers queued, expected the first flush answer alone", answers.size()));
+            fail($sformatf("core reset 8: %0d FFT answers queued, expected the first flush answer alone", answers.size()));
         apb_write(REG_SCRATCH, 32'h5A5A_A5A5);
 
         fork
             reset_pulse(1'b1, 0.30, 10);
             begin
-                reset_pulse(1'b0, 0.60, 16);
+                reset_pulse(1'b0, 0.60, FLUSH_GUARD_MAX + 1000);
                 core_released = core_cycle;
             end
             begin
@@ -2800,26 +2878,101 @@
         join
         apb_access(1'b0, REG_SCRATCH, 0, value, error, completed, 1'b1);
         if (!completed || error || value != 0)
-            fail($sformatf("core reset 7: first access after the APB reset: pslverr %b, SCRATCH %08h", error, value));
+            fail($sformatf("core reset 8: first access after the APB reset: pslverr %b, SCRATCH %08h", error, value));
 
+        check_flushing_held(FLUSH_GUARD_MIN - 200, flushes_before + 1, "core reset 8",
+                            "the latency limit of the FFT link had not passed");
         while (flushes_seen < flushes_before + 2) begin
             wait_core(1);
-            if (core_cycle > core_released + FLUSH_PROMPT)
-                fail($sformatf("core reset 7: no flush frame within %0d cycles of the overlapping resets", FLUSH_PROMPT));
+            if (core_cycle > core_released + FLUSH_GUARD_MAX + FLUSH_PROMPT)
+                fail($sformatf("core reset 8: no flush frame within %0d cycles of the overlapping resets",
+                               FLUSH_GUARD_MAX + FLUSH_PROMPT));
         end
         flush_delay = int'(flush_cycle - core_released);
-        check_flushing_held(1000, flushes_before + 2, "core reset 7", "the answer to its flush was held");
+        if (flush_delay < FLUSH_GUARD_MIN)
+            fail($sformatf("core reset 8: flush frame %0d cycles after the overlapping resets, within the latency limit of the FFT link",
+                           flush_delay));
+        check_flushing_held(1000, flushes_before + 2, "core reset 8", "the answer to its flush was held");
         if (answers.size() != 1 || !held_first())
-            fail($sformatf("core reset 7: %0d FFT answers queued, expected the held answer to its flush alone",
+            fail($sformatf("core reset 8: %0d FFT answers queued, expected the held answer to its flush alone",
                            answers.size()));
 
         give_held_answer();
         flush_hold = 1'b0;
         apb_access(1'b0, REG_STATUS, 0, value, error, completed);
         if (error || value[FLUSHING])
-            fail($sformatf("core reset 7: FLUSHING still high after the answer to its flush (STATUS %08h, pslverr %b)",
+            fail($sformatf("core reset 8: FLUSHING still high after the answer to its flush (STATUS %08h, pslverr %b)",
                            value, error));
-        $display("core reset 7: flush frame %0d cycles after core_rst_n rose, FLUSHING fell with its answer", flush_delay);
+        $display("core reset 8: flush frame %0d cycles after core_rst_n rose, FLUSHING fell with its answer", flush_delay);
+
+        // Core and APB resets that overlap while a flush answer is owed, with an FFT engine that
+        // is not reset. Its answer comes 12,000 cycles after the resets, within the latency limit
+        // of its beat, and the answer to the flush beat that follows is held until the guard of
+        // every LANES has run out. A core reset alone then comes while that answer is owed, and
+        // its flush beat must wait for it: the first answer ended the guard.
+        flushes_before = flushes_seen;
+        answered_before = flushes_answered;
+        flush_hold = 1'b1;
+        reset_pulse(1'b0, 0.30, 4);
+        wait_flush_frames(flushes_before + 1, "core reset 9: no flush frame after the first reset");
+        wait_core(500);
+        fork
+            reset_pulse(1'b1, 0.30, 10);
+            begin
+                reset_pulse(1'b0, 0.60, 16);
+                core_released = core_cycle;
+            end
+        join
+        check_flushing_held(12000, flushes_before + 1, "core reset 9", "the first flush answer was owed");
+        if (answers.size() != 1 || !held_first())
+            fail($sformatf("core reset 9: %0d FFT answers queued, expected the first flush answer alone", answers.size()));
+        answers[0].ready = core_cycle;
+        wait_flush_frames(flushes_before + 2, "core reset 9: no flush frame after the first answer");
+        while (core_cycle < core_released + FLUSH_GUARD_MAX + 200)
+            wait_core(16);
+        reset_pulse(1'b0, 0.30, 4);
+        check_flushing_held(2000, flushes_before + 2, "core reset 9",
+                            "the answer to the flush after the overlapping resets was owed");
+        if (answers.size() != 1 || !held_first())
+            fail($sformatf("core reset 9: %0d FFT answers queued, expected the second flush answer alone", answers.size()));
+        answers[0].ready = core_cycle;
+        wait_flush_frames(flushes_before + 3, "core reset 9: no flush frame after the second answer");
+        check_flushing_held(1000, flushes_before + 3, "core reset 9", "the answer to its flush was held");
+        answers[0].ready = core_cycle;
+        flush_hold = 1'b0;
+        wait_idle();
+        if (flushes_answered != answered_before + 3 || answers.size() != 0)
+            fail($sformatf("core reset 9: %0d flush answers and %0d FFT answers queued once the engine was idle",
+                           flushes_answered - answered_before, answers.size()));
+        $display("core reset 9: the flush after a core reset waited for the answer owed from before it");
+
+        // Core and APB resets that overlap while a flush answer is owed, the core's reset lasting
+        // longer than the guard of every LANES. The engine cannot give the answer while
+        // fft_in_tready is low, so those cycles do not count against its latency, and the flush
+        // beat after the reset must still wait for that answer.
+        flushes_before = flushes_seen;
+        answered_before = flushes_answered;
+        flush_hold = 1'b1;
+        reset_pulse(1'b0, 0.30, 4);
+        wait_flush_frames(flushes_before + 1, "core reset 10: no flush frame after the first reset");
+        wait_core(500);
+        fork
+            reset_pulse(1'b1, 0.30, 10);
+            reset_pulse(1'b0, 0.60, FLUSH_GUARD_MAX + 1000);
+        join
+        check_flushing_held(2000, flushes_before + 1, "core reset 10", "the first flush answer was owed");
+        if (answers.size() != 1 || !held_first())
+            fail($sformatf("core reset 10: %0d FFT answers queued, expected the first flush answer alone", answers.size()));
+        answers[0].ready = core_cycle;
+        wait_flush_frames(flushes_before + 2, "core reset 10: no flush frame after the first answer");
+        check_flushing_held(1000, flushes_before + 2, "core reset 10", "the answer to its flush was held");
+        answers[0].ready = core_cycle;
+        flush_hold = 1'b0;
+        wait_idle();
+        if (flushes_answered != answered_before + 2 || answers.size() != 0)
+            fail($sformatf("core reset 10: %0d flush answers and %0d FFT answers queued once the engine was idle",
+                           flushes_answered - answered_before, answers.size()));
+        $display("core reset 10: the flush after a long core reset waited for the answer owed from before it");
 
         // full case after the resets
         start_case();
