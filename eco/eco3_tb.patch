--- a/tb/prd_tb.sv
+++ b/tb/prd_tb.sv
@@ -1848,6 +1848,376 @@
         fft_latency = FFT_LATENCY;
     endtask
 
+    // Sample drop against the last record of an acquisition without CONT. The burst begins at a
+    // reference edge a fixed time after the last beat of the last FFT output frame, rounded up to
+    // the history frame schedule as in the drop walk, so the drop keeps its cycle and its slot.
+    // Only the answer to that frame takes the walk's latency, and each cycle of it moves the last
+    // record one cycle later. The last record is produced 2,052 (ATSC) or 21,884 (P1) cycles plus
+    // that latency after the frame's last beat, and each walk starts with the drop two cycles ahead.
+    localparam int LAST_REFERENCE_ATSC = 2112;
+    localparam int LAST_REFERENCE_P1 = 21936;
+    localparam int LAST_LATENCY_ATSC = 72;
+    localparam int LAST_LATENCY_P1 = 68;
+    // the eleventh beat is the first that finds the FIFO full, and the burst ends with it
+    localparam int LAST_BURST = 11;
+    // with answers after 64 cycles a bootstrap symbol takes the engine about 5 cycles a sample
+    localparam int LAST_LATE_GAP = 6;
+    localparam int LAST_AHEAD = 0;
+    localparam int LAST_AFTER = 1;
+    localparam int LAST_CLEAR = 2;
+
+    task automatic burst_at(input longint reference_cycle);
+        if (reference_cycle - core_cycle < 2)
+            fail($sformatf("the reference edge of the burst is %0d cycles away", reference_cycle - core_cycle));
+        if (sample_index + LAST_BURST > case_cfg[2])
+            fail($sformatf("%s: %0d samples left for the burst", case_name, case_cfg[2] - sample_index));
+
+        // an odd sample left in the FIFO stands in for the first beat
+        repeat (reference_cycle - core_cycle - 1 + samples_taken % 2)
+            @(posedge core_clk);
+        #(core_period / 4.0);
+        burst_left = LAST_BURST - samples_taken % 2;
+    endtask
+
+    task automatic last_drop_trial(input int latency, input bit hold, output int outcome);
+        logic [31:0] status;
+        logic [31:0] expected;
+        longint reference_cycle;
+        int packets_before;
+        string standard;
+        string trial;
+        string result;
+        standard = case_cfg[0][1] ? "P1" : "ATSC";
+        trial = $sformatf("sample drop against the last record (%s, last FFT answer after %0d cycles", standard, latency);
+        if (hold)
+            trial = {trial, ", results held from BSYM 0"};
+        trial = {trial, ")"};
+
+        // no error bit left from before
+        apb_read(REG_STATUS, status);
+        if ((status & 32'h33) != 0)
+            fail($sformatf("%s: STATUS %08h before the start", trial, status));
+        packets_before = packets;
+        error_code = 1;
+
+        // BSYM 0 waits in the output register and BSYM 1 and 2 fill the skid buffer, so BSYM 3
+        // holds the result term of the stall from the DONE cycle on
+        if (hold)
+            res_hold_from = 2;
+
+        fft_latency = SHORT_LATENCY;
+        start_case();
+        while (frames_done < fti_frames - 1) begin
+            wait_core(16);
+            check_deadline("the last FFT output frame");
+        end
+        fft_latency = latency;
+        while (frames_done < fti_frames) begin
+            wait_core(16);
+            check_deadline("the end of the last FFT output frame");
+        end
+
+        // no sample is needed after the last frame, so the rest are kept for the burst
+        sample_count = sample_index;
+        reference_cycle = answers[$].ready - latency + (case_cfg[0][1] ? LAST_REFERENCE_P1 : LAST_REFERENCE_ATSC);
+        while ((reference_cycle - first_beat_cycle) % 8 != 0)
+            reference_cycle++;
+        burst_at(reference_cycle);
+        if (hold) begin
+            wait_core(LAST_BURST + 16);
+            if (!res_tvalid || res_position != 2)
+                fail($sformatf("%s: BSYM 0 is not waiting at the port after the burst", trial));
+            res_hold_from = -1;
+        end
+
+        wait_idle();
+        sample_run = 1'b0;
+        wait_core(100);
+        if (answers.size() != 0 || frame_beat != 0 || res_tvalid || packet_open)
+            fail($sformatf("%s: FFT or result traffic after the engine went idle", trial));
+
+        // records and packets
+        if (error_seen && res_position == res_count - 1 && packets == packets_before + 1) begin
+            outcome = LAST_AHEAD;
+            result = "ERROR record 1 in place of the last record";
+        end else if (error_seen && res_position == res_count && packets == packets_before + 2) begin
+            outcome = LAST_AFTER;
+            result = "every record, then ERROR record 1 alone";
+        end else if (!error_seen && res_position == res_count && packets == packets_before + 1) begin
+            outcome = LAST_CLEAR;
+            result = "every record and no ERROR record";
+        end else begin
+            fail($sformatf("%s: %0d of %0d records, ERROR record %b, %0d packets", trial, res_position,
+                           res_count, error_seen, packets - packets_before));
+        end
+
+        // the acquisition is counted only without an ERROR record, and OVERFLOW only with it
+        apb_read(REG_STATUS, status);
+        if (outcome == LAST_CLEAR)
+            expected = 32'(8'(acquisitions_before + 1)) << 8;
+        else
+            expected = 32'(acquisitions_before) << 8 | 32'h1 << OVERFLOW;
+        if ((status & 32'hFF33) != expected)
+            fail($sformatf("%s: %s, but STATUS %08h", trial, result, status));
+        apb_check(REG_CTRL, case_cfg[0] & 32'h6, 32'h7);
+        apb_write(REG_STATUS, 32'h1 << OVERFLOW);
+        apb_check(REG_STATUS, 0, 32'h33);
+        $display("%s: %s, STATUS %08h", trial, result, status);
+        case_active = 1'b0;
+        error_code = 0;
+    endtask
+
+    // The walk lowers the latency one cycle per trial, from a drop reported ahead of the last record
+    // until the drop comes after run has fallen. The ERROR record follows every record in exactly
+    // two trials: the drop in the cycle of the last record and the drop in the DONE cycle after it.
+    task automatic last_drop_walk(input int start, output int after_first);
+        int latency;
+        int outcome;
+        int last;
+        int ahead;
+        int after;
+        string walk;
+        walk = case_cfg[0][1] ? "P1" : "ATSC";
+        walk = {"sample drop against the last record, ", walk, " walk"};
+        latency = start;
+        last = LAST_AHEAD;
+        ahead = 0;
+        after = 0;
+        for (int trial = 0; ; trial++) begin
+            if (trial == SWEEP_TRIALS_MAX)
+                fail($sformatf("%s: an ERROR record in each of %0d trials", walk, trial));
+            last_drop_trial(latency, 1'b0, outcome);
+            if (outcome < last)
+                fail($sformatf("%s: outcomes out of order at the last FFT answer after %0d cycles", walk, latency));
+            last = outcome;
+            if (outcome == LAST_AHEAD)
+                ahead++;
+            if (outcome == LAST_AFTER) begin
+                if (after == 0)
+                    after_first = latency;
+                after++;
+            end
+            if (outcome == LAST_CLEAR)
+                break;
+            latency--;
+        end
+        if (ahead < 2 || after != 2)
+            fail($sformatf("%s: ERROR record 1 in place of the last record in %0d trials and after it in %0d, expected at least 2 and exactly 2",
+                           walk, ahead, after));
+    endtask
+
+    // Sample drop against the end of an acquisition with CTRL.CONT set (run overflow_cont), with
+    // the burst of the walks without CONT. Up to the DONE cycle CONT changes nothing, so a walk with
+    // CONT that lowers the latency one cycle per trial from the start of the walk without CONT of
+    // the same standard reports the drop ahead of the last record until its first trial that does
+    // not, whose drop is in the last record's cycle; the walk fails unless at least two trials come
+    // before that one, as the walk without CONT does. The P1 case takes the cycles after it one at
+    // a time because its acquisition is a third as long as the ATSC one, and ATSC the stall high in
+    // DONE. With CONT, run stays high after DONE, so a later drop falls in the DETECT that CONT
+    // starts. The outcome of each cycle is the specification's (Errors and aborts): a drop that the
+    // sequencer sees up to its DONE cycle, in that cycle or waiting through a stall, ends the
+    // acquisition as without CONT and is not counted, and one in DETECT ends the acquisition that
+    // CONT has started, after the finished one has been counted. A trial whose outcome differs is
+    // printed as a miss, and the run fails at its end.
+    localparam int LAST_NEXT = 3;
+
+    int cont_trials = 0;
+    int cont_misses = 0;
+    string cont_first_miss = "";
+
+    function automatic string last_outcome_name(input int outcome);
+        case (outcome)
+            LAST_AHEAD: return "ERROR record 1 in place of the last record, not counted";
+            LAST_AFTER: return "every record, then ERROR record 1 alone, not counted";
+            LAST_NEXT: return "every record, counted, then ERROR record 1 alone";
+            default: return "every record and no ERROR record";
+        endcase
+    endfunction
+
+    function automatic string cont_trial_name(input int latency, input bit hold, input string place);
+        string standard;
+        string trial;
+        standard = case_cfg[0][1] ? "P1" : "ATSC";
+        trial = $sformatf("sample drop against the last record with CONT (%s, last FFT answer after %0d cycles",
+                          standard, latency);
+        if (hold)
+            trial = {trial, ", results held from BSYM 0"};
+        return {trial, ", drop ", place, ")"};
+    endfunction
+
+    task automatic cont_judge(input string trial, input int outcome, input int expected);
+        cont_trials++;
+        if (outcome != expected) begin
+            $display("MISS %s: %s, but the specification gives: %s", trial, last_outcome_name(outcome),
+                     last_outcome_name(expected));
+            if (cont_misses == 0)
+                cont_first_miss = $sformatf("%s: %s, expected %s", trial, last_outcome_name(outcome),
+                                            last_outcome_name(expected));
+            cont_misses++;
+        end
+    endtask
+
+    // one acquisition with CONT and the burst, then, if asked, a clean one
+    task automatic cont_drop_trial(input int latency, input bit hold, input string place, input bit clean_after,
+                                   output int outcome);
+        logic [31:0] status;
+        logic [31:0] ctrl;
+        longint reference_cycle;
+        int packets_before;
+        int counted;
+        string trial;
+        trial = cont_trial_name(latency, hold, place);
+
+        // no error bit left from before
+        apb_read(REG_STATUS, status);
+        if ((status & 32'h33) != 0)
+            fail($sformatf("%s: STATUS %08h before the start", trial, status));
+        packets_before = packets;
+        error_code = 1;
+        if (hold)
+            res_hold_from = 2;
+
+        ctrl = case_cfg[0];
+        case_cfg[0] = ctrl | 32'h4;
+        fft_latency = SHORT_LATENCY;
+        start_case();
+        while (frames_done < fti_frames - 1) begin
+            wait_core(16);
+            check_deadline("the last FFT output frame");
+        end
+        fft_latency = latency;
+        while (frames_done < fti_frames) begin
+            wait_core(16);
+            check_deadline("the end of the last FFT output frame");
+        end
+        sample_count = sample_index;
+        reference_cycle = answers[$].ready - latency + (case_cfg[0][1] ? LAST_REFERENCE_P1 : LAST_REFERENCE_ATSC);
+        while ((reference_cycle - first_beat_cycle) % 8 != 0)
+            reference_cycle++;
+        burst_at(reference_cycle);
+        if (hold) begin
+            wait_core(LAST_BURST + 16);
+            if (!res_tvalid || res_position != 2)
+                fail($sformatf("%s: BSYM 0 is not waiting at the port after the burst", trial));
+            res_hold_from = -1;
+        end
+
+        // run stays high with CONT, so every drop ends in an ERROR record and the engine stops
+        wait_idle();
+        sample_run = 1'b0;
+        wait_core(100);
+        if (answers.size() != 0 || frame_beat != 0 || res_tvalid || packet_open)
+            fail($sformatf("%s: FFT or result traffic after the engine went idle", trial));
+
+        // records, packets and STATUS: OVERFLOW alone, and the finished acquisition counted or not
+        apb_read(REG_STATUS, status);
+        counted = int'(8'(status[15:8] - 8'(acquisitions_before)));
+        if ((status & 32'h33) != 32'h1 << OVERFLOW || counted > 1)
+            fail($sformatf("%s: STATUS %08h after the burst", trial, status));
+        if (!error_seen)
+            fail($sformatf("%s: no ERROR record after a drop with CONT", trial));
+        if (res_position == res_count - 1 && packets == packets_before + 1 && counted == 0)
+            outcome = LAST_AHEAD;
+        else if (res_position == res_count && packets == packets_before + 2)
+            outcome = counted == 1 ? LAST_NEXT : LAST_AFTER;
+        else
+            fail($sformatf("%s: %0d of %0d records, %0d packets, ACQ_COUNT %0d after %0d", trial, res_position,
+                           res_count, packets - packets_before, status[15:8], acquisitions_before));
+
+        // ENABLE cleared by the engine, STD and CONT kept
+        apb_check(REG_CTRL, case_cfg[0] & 32'h6, 32'h7);
+        apb_write(REG_STATUS, 32'h1 << OVERFLOW);
+        apb_check(REG_STATUS, 0, 32'h33);
+        $display("%s: %s, STATUS %08h", trial, last_outcome_name(outcome), status);
+        case_active = 1'b0;
+        error_code = 0;
+
+        // the acquisition that follows, with CONT, runs clean: every record and FFT beat, no error
+        // bit, counted, then detection armed again until the software abort
+        fft_latency = SHORT_LATENCY;
+        if (clean_after)
+            run_case();
+        case_cfg[0] = ctrl;
+    endtask
+
+    task automatic cont_drop_walk(input int start, output int after_first);
+        int outcome;
+        int ahead;
+        string walk;
+        walk = case_cfg[0][1] ? "P1" : "ATSC";
+        walk = {"sample drop against the last record with CONT, ", walk, " walk"};
+        ahead = 0;
+        after_first = start;
+        for (int trial = 0; ; trial++) begin
+            if (trial == SWEEP_TRIALS_MAX)
+                fail($sformatf("%s: ERROR record 1 in place of the last record in each of %0d trials", walk, trial));
+            cont_drop_trial(after_first, 1'b0, "in the walk", 1'b0, outcome);
+            if (outcome != LAST_AHEAD) begin
+                fft_latency = SHORT_LATENCY;
+                run_case();
+                break;
+            end
+            ahead++;
+            after_first--;
+        end
+        if (ahead < 2)
+            fail($sformatf("%s: ERROR record 1 in place of the last record in %0d trials, expected at least 2", walk, ahead));
+        $display("%s: the drop is in the last record's cycle at the last FFT answer after %0d cycles", walk, after_first);
+        cont_judge(cont_trial_name(after_first, 1'b0, "in the last record's cycle"), outcome, LAST_AFTER);
+    endtask
+
+    task automatic run_overflow_cont();
+        int after_first;
+        int outcome;
+
+        // ATSC walk on noise_zero, then the drop in the cycle of BSYM 3 with the stall high in DONE
+        load_case("noise_zero");
+        load_reference_if_needed();
+        late_gap = LAST_LATE_GAP;
+        cont_drop_walk(LAST_LATENCY_ATSC, after_first);
+        cont_drop_trial(after_first, 1'b1, "in the cycle of BSYM 3, with the stall high in DONE", 1'b1, outcome);
+        cont_judge(cont_trial_name(after_first, 1'b1, "in the cycle of BSYM 3, with the stall high in DONE"), outcome, LAST_AFTER);
+        late_gap = 0;
+
+        // P1 walk on p1_short, then the drops in DONE and in the first cycle of DETECT
+        load_case("p1_short");
+        load_reference_if_needed();
+        cont_drop_walk(LAST_LATENCY_P1, after_first);
+        cont_drop_trial(after_first - 1, 1'b0, "in DONE", 1'b1, outcome);
+        cont_judge(cont_trial_name(after_first - 1, 1'b0, "in DONE"), outcome, LAST_AFTER);
+        cont_drop_trial(after_first - 2, 1'b0, "in the first cycle of DETECT", 1'b1, outcome);
+        cont_judge(cont_trial_name(after_first - 2, 1'b0, "in the first cycle of DETECT"), outcome, LAST_NEXT);
+        fft_latency = FFT_LATENCY;
+        if (cont_misses > 0)
+            fail($sformatf("%0d of %0d drops with CONT differ from the specification; first: %s", cont_misses,
+                           cont_trials, cont_first_miss));
+    endtask
+
+    task automatic last_drop_sweep();
+        int after_first;
+        int outcome;
+
+        // ATSC walk on noise_zero
+        load_case("noise_zero");
+        load_reference_if_needed();
+        late_gap = LAST_LATE_GAP;
+        last_drop_walk(LAST_LATENCY_ATSC, after_first);
+
+        // the drops in the cycle of BSYM 3 and in DONE again, with the stall high in DONE
+        for (int latency = after_first; latency > after_first - 2; latency--) begin
+            last_drop_trial(latency, 1'b1, outcome);
+            if (outcome != LAST_AFTER)
+                fail($sformatf("sample drop against the last record (ATSC, last FFT answer after %0d cycles, results held from BSYM 0): no ERROR record after BSYM 3", latency));
+        end
+        late_gap = 0;
+
+        // P1 walk on p1_short
+        load_case("p1_short");
+        load_reference_if_needed();
+        last_drop_walk(LAST_LATENCY_P1, after_first);
+        fft_latency = FFT_LATENCY;
+    endtask
+
     // runs
 
     // both counts leave out stalled cycles, so a run with stalls gives the workload's figures
@@ -2016,6 +2386,9 @@
         abort_sweep(1'b1, OVERFLOW_START);
         open_gap = 0;
         fft_latency = FFT_LATENCY;
+
+        // a sample drop walked across the last record
+        last_drop_sweep();
     endtask
 
     // fft_out_tready stays low for twice the bootstrap deadline of 518 samples after detection
@@ -2468,7 +2841,7 @@
             fail("no +test given");
         case (test)
             "workload", "stall", "overrun", "result_hold": first_case = "atsc_work";
-            "overflow", "core_reset", "apb_reset", "apb_ref": first_case = "p1_short";
+            "overflow", "overflow_cont", "core_reset", "apb_reset", "apb_ref", "apb": first_case = "p1_short";
             "p1_sweep", "atsc_offset", "noise", "fullscale": first_case = test;
             default: fail($sformatf("unknown test %s", test));
         endcase
@@ -2489,10 +2862,15 @@
             "stall": run_stall();
             "result_hold": run_result_hold();
             "overflow": run_overflow();
+            "overflow_cont": run_overflow_cont();
             "overrun": run_overrun();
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
@@ -69,10 +69,10 @@
       "+test=stall",
       "+test=result_hold",
       "+test=overflow",
+      "+test=overflow_cont",
       "+test=overrun",
       "+test=core_reset",
-      "+test=apb_reset",
-      "+test=apb_ref",
+      "+test=apb",
       "+test=p1_sweep",
       "+test=atsc_offset",
       "+test=noise",
