--- a/tb/prd_tb.sv
+++ b/tb/prd_tb.sv
@@ -183,6 +183,10 @@
     int core_high_edges = 0;
     int apb_low_edges = 0;
     bit core_reset_seen = 1'b0;
+    // run core_reset starts with both resets released together three core_clk edges after the
+    // clocks start, the shortest overlap that the integration notes allow; the reset has then
+    // reached the ports by the edge at which a power-up reset of RESET_EDGES edges would have
+    bit short_power_up = 1'b0;
 
     // handshakes count only once the power-up reset has reached the ports, since a gate-level
     // run starts its flops at random
@@ -190,6 +194,8 @@
         core_cycle <= core_cycle + 1;
         if (!core_rst_n && core_low_edges + 1 >= RESET_EDGES)
             core_reset_seen <= 1'b1;
+        if (short_power_up && core_cycle + 1 >= RESET_EDGES)
+            core_reset_seen <= 1'b1;
         core_low_edges <= core_rst_n ? 0 : core_low_edges + 1;
         core_high_edges <= core_rst_n ? core_high_edges + 1 : 0;
         if (!core_rst_n && core_low_edges + 1 >= RESET_EDGES
@@ -1155,13 +1161,24 @@
         end
     endtask
 
+    longint power_released = 0;
+
     task automatic power_up();
         #1;
         edge_checks = 1'b1;
-        repeat (RESET_EDGES + 4)
-            @(posedge apb_clk);
-        reset_release(1'b1, 0.3);
-        reset_release(1'b0, 0.6);
+        if (short_power_up) begin
+            repeat (3)
+                @(posedge core_clk);
+            #(0.30 * core_period);
+            apb_rst_n = 1'b1;
+            core_rst_n = 1'b1;
+            power_released = core_cycle;
+        end else begin
+            repeat (RESET_EDGES + 4)
+                @(posedge apb_clk);
+            reset_release(1'b1, 0.3);
+            reset_release(1'b0, 0.6);
+        end
         wait_flush();
         wait_idle();
         apb_check(REG_ID, ID_VALUE);
@@ -2510,6 +2527,26 @@
         answer_beat = 0;
     endtask
 
+    // Both reset pins fall at one instant, 0.3 core_clk periods after an edge, and rise at one
+    // instant, the same phase after the last of the given number of core_clk edges. The FFT engine
+    // model is reset at the fall.
+    task automatic both_resets_together(input int edges);
+        @(posedge core_clk);
+        #(0.30 * core_period);
+        apb_rst_n = 1'b0;
+        core_rst_n = 1'b0;
+        apb_resets++;
+        flush_expected++;
+        core_resets++;
+        bridge_transfers = 0;
+        reset_fft_engine();
+        repeat (edges)
+            @(posedge core_clk);
+        #(0.30 * core_period);
+        apb_rst_n = 1'b1;
+        core_rst_n = 1'b1;
+    endtask
+
     // a flush beat that waits for no answer moves within a few cycles of the core reset
     localparam int FLUSH_PROMPT = 200;
 
@@ -2974,6 +3011,57 @@
                            flushes_answered - answered_before, answers.size()));
         $display("core reset 10: the flush after a long core reset waited for the answer owed from before it");
 
+        // Core and APB resets whose pins fall at one instant and rise at one instant 3, 5 and 8
+        // core_clk edges later, while the answer to a flush beat sent after a core reset alone is
+        // owed. The FFT engine model is reset at the fall and drops that answer. The flush beat
+        // after the resets must move once the latency limit of the FFT link has passed and not
+        // before, FLUSHING must fall with its answer, and a p1_short acquisition must then complete.
+        for (int overlap = 0; overlap < 3; overlap++) begin
+            int edges;
+            edges = (overlap == 0) ? 3 : (overlap == 1) ? 5 : 8;
+            flushes_before = flushes_seen;
+            flush_hold = 1'b1;
+            reset_pulse(1'b0, 0.30, 4);
+            wait_flush_frames(flushes_before + 1, "core reset 11: no flush frame after the core reset alone");
+            wait_core(500);
+            if (answers.size() != 1 || !answers[0].flush)
+                fail($sformatf("core reset 11: %0d FFT answers queued, expected the first flush answer alone",
+                               answers.size()));
+            apb_write(REG_SCRATCH, 32'h5A5A_A5A5);
+            both_resets_together(edges);
+            core_released = core_cycle;
+            apb_access(1'b0, REG_SCRATCH, 0, value, error, completed, 1'b1);
+            if (!completed || error || value != 0)
+                fail($sformatf("core reset 11: first access after resets %0d edges long: pslverr %b, SCRATCH %08h",
+                               edges, error, value));
+            check_flushing_held(FLUSH_GUARD_MIN - 200, flushes_before + 1, "core reset 11",
+                                "the latency limit of the FFT link had not passed");
+            while (flushes_seen < flushes_before + 2) begin
+                wait_core(1);
+                if (core_cycle > core_released + FLUSH_GUARD_MAX + FLUSH_PROMPT)
+                    fail($sformatf("core reset 11: no flush frame within %0d cycles of resets %0d edges long",
+                                   FLUSH_GUARD_MAX + FLUSH_PROMPT, edges));
+            end
+            flush_delay = int'(flush_cycle - core_released);
+            if (flush_delay < FLUSH_GUARD_MIN)
+                fail($sformatf("core reset 11: flush frame %0d cycles after resets %0d edges long, within the latency limit of the FFT link",
+                               flush_delay, edges));
+            check_flushing_held(200, flushes_before + 2, "core reset 11", "the answer to its flush was held");
+            if (answers.size() != 1 || !held_first())
+                fail($sformatf("core reset 11: %0d FFT answers queued, expected the held answer to its flush alone",
+                               answers.size()));
+            give_held_answer();
+            flush_hold = 1'b0;
+            apb_access(1'b0, REG_STATUS, 0, value, error, completed);
+            if (error || value[FLUSHING])
+                fail($sformatf("core reset 11: FLUSHING still high after the answer to its flush (STATUS %08h, pslverr %b)",
+                               value, error));
+            start_case();
+            finish_case();
+            $display("core reset 11: both resets %0d edges long, flush frame %0d cycles after they rose, FLUSHING fell with its answer, p1_short completed",
+                     edges, flush_delay);
+        end
+
         // full case after the resets
         start_case();
         finish_case();
@@ -3263,7 +3351,16 @@
         endcase
         load_case(first_case);
         sample_hurry = 1'b1;
+        short_power_up = test == "core_reset";
         power_up();
+        if (short_power_up) begin
+            if (flush_cycle - power_released < longint'(FLUSH_GUARD_MIN)
+                    || flush_cycle - power_released > longint'(FLUSH_GUARD_MAX + FLUSH_PROMPT))
+                fail($sformatf("power-up: flush frame %0d cycles after both resets rose, expected the latency limit of the FFT link",
+                               flush_cycle - power_released));
+            $display("power-up: both resets released 3 core_clk edges after the clocks started, flush frame %0d cycles after they rose",
+                     flush_cycle - power_released);
+        end
 
         // the stall run keeps the P1 rate, which the sample FIFO depth is derived from
         case (test)
