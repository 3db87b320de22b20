--- a/tb/prd_tb.sv
+++ b/tb/prd_tb.sv
@@ -458,6 +458,9 @@
     bit error_seen = 1'b0;
     int fft_out_ready_mode = READY_HIGH;
     int fft_latency = FFT_LATENCY;
+    // a flush answer taken while flush_hold is set waits until the bench sets its ready time
+    localparam longint FLUSH_HELD = 64'h7FFF_FFFF_FFFF_FFFF;
+    bit flush_hold = 1'b0;
     bit fto_waiting = 1'b0;
     longint first_beat_cycle = 0;
     logic [34:0] fto_waiting_beat = '0;
@@ -479,7 +482,7 @@
             in_zero_tail = 1'b0;
             answer.flush = 1'b1;
             answer.start = '0;
-            answer.ready = core_cycle + longint'(FLUSH_LATENCY);
+            answer.ready = flush_hold ? FLUSH_HELD : core_cycle + longint'(FLUSH_LATENCY);
             answers.push_back(answer);
             return;
         end
@@ -1188,8 +1191,11 @@
     int acquisitions_before = 0;
     longint case_deadline = 0;
 
+    // a flush answer may be owed at the start of a case only where a trial asks for it
+    bit flush_owed_at_start = 1'b0;
+
     task automatic clear_case();
-        if (answers.size() != 0)
+        if (answers.size() > (flush_owed_at_start && answers[0].flush ? 1 : 0))
             fail("FFT answers still queued at the start of a case");
         res_position = 0;
         fto_position = 0;
@@ -2416,6 +2422,8 @@
 
     task automatic run_core_reset();
         int frames_before;
+        int flushes_before;
+        int answered_before;
         logic [31:0] value;
         logic [63:0] word;
         logic [63:0] original;
@@ -2558,6 +2566,59 @@
         pulse_in_write(506, 2, 0.15, 2);
         check_words();
 
+        // Two flushes outstanding: a second core reset while the first flush answer is owed. The
+        // first answer ends the flush wait, and the second comes while the forward frame of the
+        // next acquisition is sent, ahead of that frame's bins, which the acquisition must still
+        // take as its own (specification, FFT link).
+        flushes_before = flushes_seen;
+        answered_before = flushes_answered;
+        flush_hold = 1'b1;
+        reset_pulse(1'b0, 0.30, 4);
+        while (flushes_seen < flushes_before + 1) begin
+            wait_core(16);
+            if (core_cycle > case_deadline)
+                fail("core reset 5: no flush frame after the first reset");
+        end
+        wait_core(500);
+        reset_pulse(1'b0, 0.30, 4);
+        while (flushes_seen < flushes_before + 2) begin
+            wait_core(16);
+            if (core_cycle > case_deadline)
+                fail("core reset 5: no flush frame after the second reset");
+        end
+        flush_hold = 1'b0;
+        wait_core(500);
+        for (int poll = 0; ; poll++) begin
+            apb_access(1'b0, REG_STATUS, 0, value, error, completed);
+            if (!error && value[FLUSHING])
+                break;
+            if (poll == 20)
+                fail($sformatf("core reset 5: FLUSHING low with both flush answers owed (STATUS %08h, pslverr %b)", value, error));
+        end
+        if (answers.size() != 2 || !answers[0].flush || !answers[1].flush)
+            fail($sformatf("core reset 5: %0d FFT answers queued, expected the two flush answers", answers.size()));
+        answers[0].ready = core_cycle;
+        while (flushes_answered < answered_before + 1)
+            wait_core(1);
+        wait_idle();
+        if (answers.size() != 1 || !answers[0].flush)
+            fail("core reset 5: the second flush answer is not the only one owed once FLUSHING fell");
+        $display("core reset 5: FLUSHING fell with the first flush answer, the second still owed");
+        flush_owed_at_start = 1'b1;
+        start_case();
+        flush_owed_at_start = 1'b0;
+        while (fto_position < 100) begin
+            wait_core(16);
+            check_deadline("100 beats of the forward frame");
+        end
+        answers[0].ready = core_cycle;
+        while (flushes_answered < answered_before + 2) begin
+            wait_core(16);
+            check_deadline("the second flush answer");
+        end
+        $display("core reset 5: second flush answer given at forward frame beat %0d", fto_position);
+        finish_case();
+
         // full case after the resets
         start_case();
         finish_case();
