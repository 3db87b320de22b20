============================================================================
R22: ECO 8, release 1.9 (resets of both domains seen together in the core)
============================================================================

Resets of both domains whose pins fall together and rise together fewer than about eight ``core_clk`` edges later were taken by the core of 1.6 to 1.8 as a core reset alone followed by an APB reset alone. The core read the APB reset only through the APB side's out-of-reset state, ``apb_up_core``, which falls seven to nine ``core_clk`` edges after ``apb_rst_n``, so ``flush_owed`` kept the value that an earlier flush beat had set and ``flush_guard`` was not loaded. With the FFT engine reset at the same time the owed answer never came, the guard never ran, and no flush beat moved again. ECO 8 takes the ``apb_rst_n`` pin into the core domain through a second two-stage synchronizer and sets the flag and loads the guard while the synchronized core reset and either that synchronizer or ``apb_up_core`` is low (:doc:`../doc/plan`, Resets). R22 is this ECO's build and sign-off, on 1.8's routed database, with the rebuild of ECO 1 to ECO 7's repair stages under the repair script of f2aa156.

The test
========

``eco/eco8_tb.patch`` changes run ``core_reset`` in two ways (:doc:`../doc/verification`, Release 1.9): the run powers up with both pins released together three ``core_clk`` edges after the clocks start, and trial 11 drives both pins low together for 3, 5 and 8 edges while the answer to a flush beat sent after a core reset alone is owed, with the engine model reset at the fall. The bench was built with Verilator as sign-off builds it, in folders outside the repository, once with 1.9's sources and once with the same sources but 1.8's ``prd.sv``, and run ``core_reset`` ran on each.

On 1.8's RTL the run failed at the first overlap::

    power-up: both resets released 3 core_clk edges after the clocks started, flush frame 14006 cycles after they rose
    ...
    core reset 10: the flush after a long core reset waited for the answer owed from before it
    BENCH FAIL core reset 11: no flush frame within 21200 cycles of resets 3 edges long (at 5487645.843 ns)

The short power-up passed there, because Verilator starts every flop at zero and 1.8's ``apb_up_core`` therefore reads low from the first edge. On 1.9's RTL the run passed, in 6.8 s of wall time::

    power-up: both resets released 3 core_clk edges after the clocks started, flush frame 14006 cycles after they rose
    core reset 11: both resets 3 edges long, flush frame 14006 cycles after they rose, FLUSHING fell with its answer, p1_short completed
    core reset 11: both resets 5 edges long, flush frame 14006 cycles after they rose, FLUSHING fell with its answer, p1_short completed
    core reset 11: both resets 8 edges long, flush frame 14006 cycles after they rose, FLUSHING fell with its answer, p1_short completed
    BENCH PASS

Rebuild of ECO 1 to ECO 7
=========================

The machine held R21's build. The repair script had gained a branch for ECO 7 (f2aa156) after R21 had built ECO 1 to ECO 6, so ``make eco7`` at ec5d2e2 ran the extraction, repair and timing stages of ECO 1 to ECO 6 again (00:55 to 02:03, beside this ECO). Every ``eco.odb`` and ``final.odb`` of ECO 1 to ECO 7 came out byte-equal to R21's, so the finish stages and ECO 7 did not run again.

The ECO
=======

The patched synthesis gave 58,818 logic cells. The plan on 1.8's final database (``build/eco8/flow/reports/eco8_plan.txt``) found fifteen changed register inputs, ``flush_owed/D`` and the fourteen ``flush_guard[N]/D``, proved 601 register inputs unchanged by SAT, and built 59 cells, the two flip-flops of ``u_apb_reset_core`` and a tie cell among them, reusing nets of 1.8 in 38 places. Its first try stopped: the clock leaves of the core domain's synchronizers beside the APB reset pin, ``clknet_leaf_35`` and ``leaf_38`` of ``core_clk_regs``, have no free load. The stages now take ``clknet_leaf_40_core_clk_regs``, the nearest ungated leaf with two free loads, 420 um east of the pin, and follow bit 11 of ``bridge_rdata`` on chain 3.

The splice's first steps, run on 1.8's database without routing or saving, added the 59 cells, removed 43 cells of the old cones (all of ECO 6) and changed the pins of 47 nets of 1.8. ``prd_eco8``'s goals were set from these before the build (9ad6d33): cells_added 271, removed 43, resized 59, moved 0, nets_rerouted 509.

The splice routed 106 nets and read setup -0.209 ns and hold -0.148 ns (fast) on placement estimates. On extracted wires the spliced database read setup -0.769 ns, from the FFT ports ``fft_out_tready`` and ``fft_in_tlast`` through the new cones to ``flush_owed`` and ``flush_guard``. The repair split the spliced wires over 200 um with 38 buffers, among them the 900 um from the synchronizer in the north-east to the cone of the set term, added one more in its setup repair, put three cells of 1.8 that it had sized and the legalizer had moved back at their old size and place, and routed 58 nets again. Its own check listed six pins on nets of 1.8 as over a limit and left them: five drivers with a fanout of 9, which counts their antenna diodes (sign-off counts none, and ECO 7's repair, in its mode for diodes, did not either), and ``A_ADDR[2]`` of ``u_front.u_hist.u_hist0.u_mem``. Sign-off's electrical check passed (below). The timing stage then read setup +0.015 ns on extracted wires.

The first build ran the timing stage at ECO 6's margin of 20 ps. It sized ``place32482`` from buf_4 to buf_8 on the worst path, from ``u_engine.u_binbuf.bin_current[2]``, and read +0.033 ns on the old wires, but the finished database read -0.013 ns on a sibling path of the same start through ``place32481`` to ``u_engine.u_binbuf.product_iq[22]``: the larger buffer's load and the rerouted net of ``bin_current[2]`` slowed that start's clock-to-output from 0.73 to 0.82 ns. The margin was set to 10 ps (1d7c977), the repair and timing stages ran again, the timing stage sized nothing, and the finished database read setup +0.015 ns and hold +0.051 ns (fast) and +0.153 ns (slow) in the flow.

``runs/r22_eco8_cells.png`` (``make eco8-picture``) shows 46 of the 57 new logic cells named ``eco8_cell_*`` in a window of 138 x 62 um at (199, 1009) um, beside ``flush_owed`` near the FFT input pins; the two flip-flops sit at (1991, 1482) and (2016, 1470) um, and one cell of the set term half way between.

``make eco8-layers`` lists 16 of the GDS's 34 layers as changed against 1.8: Activ, GatPoly and Cont, Metal1 (shapes and pins) to Metal5, Via1 to Via4 and Recog.diode (the splice's detailed route added three antenna diodes), within x 5 to 2,096 um and y 541 to 1,558 um, and NWell (6 shapes) and pSD (7 shapes) at the two new flip-flops, x 1,996 to 2,030 um and y 1,472 to 1,484 um. TopVia1 and TopMetal1 are unchanged. The LEF written by ``make eco8-views`` is byte-equal to 1.8's. In the timing models the setup arcs of ``fft_in_tvalid``, ``fft_in_tlast`` and ``fft_in_tuser`` grow by up to 0.645 ns at the slow corner (``fft_in_tuser[1]``, from 1.02 to 1.33 ns), 0.348 ns typical and 0.212 ns fast; ``apb_rst_n`` gains setup and hold arcs to ``core_clk`` and its arcs to ``apb_clk`` move by up to 0.098 ns; no other value moves by more than 0.052 ns (compared as the largest change of any value in each arc's tables). The clock table of the integration notes (``make eco8-views-doc``) differs from 1.8's by at most 7 ps, with two more ``core_clk`` registers (6,747).

The strict antenna check of 1.9's GDS (``make eco8-antenna``, four threads, beside the sign-off) printed::

    31 rules read, 0 markers on 0 gates, run time 1045 s
    antenna-strict: PASS

Sign-off's own antenna check, tried again (signoff 1.6d) on 1.7's database, whose GDS the strict check fails at 46 gates, still passed it: the ``tool:`` rows of ``signoff/pending`` stay.

Sign-off
========

``make eco8-signoff-run`` ran ECO 8's checks (floorplan targets, with no cell in a keep-out; the scan shift through all four chains, 6,867 flip-flops, chain 3 with 2,247; the four-state check with the seven RTL patches; the stall and clock reports; the layers), its views and ``signoff run signoff/prd_eco8.toml -j 8 --record`` (about 62 minutes, DRC 2,626 s), which printed::

    SIGNOFF OPEN prd_eco8 (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

``signoff run signoff/prd_eco8.toml --release -j 8`` on the same build, with ``views/eco8`` in place and its own output folder, then printed (about 31 minutes, beside the CI run below)::

    SIGNOFF FAIL prd_eco8 (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

``.ci/run`` on a clean clone of a37d512 with an empty HOME, at low priority beside it, passed in 28 minutes 58 seconds.

Figures: setup +0.0149 ns at the slow corner (typical +1.471, fast +1.659), from ``u_engine.u_binbuf.bin_current[2]`` to ``product_ii[22]``, the path that the timing stage left at +0.015 ns in the flow; hold +0.0511 ns fast and +0.153 ns slow; power 25.65 mW and clock network power 7.960 mW on the workload run at the typical corner (estimates: no glitch power, SRAMs from the kit's Liberty); cell area 1,118,472 um2 (921 um2 above 1.8's); static IR drop 0.0965% (1.158 mV); clock slew 104.8 ps and port register skew 0.116 ns; 116 crossings, all listed; equiv proved all 6,867 registers and 1,704 macro inputs equal to the patched synthesis; gatesim passed all twelve runs on the synthesized and final netlists from three random starts and from all ones, the short power-up of run ``core_reset`` among them; coverage 99.07% of lines and 97.48% of branches; the bench's twelve runs took 47 s in all (38.5 s for 1.8 in R21), beside the strict antenna check and the repair stages of ECO 5 and ECO 6; mutants 25 of 30 (control 19 of 20), the five survivors of every release. ``make stall-report`` read +0.295 ns over 1,420 endpoints and ``make clock-report`` 2.379 ns mean insertion and 0.842 ns skew at the slow corner, as for 1.8.

``frozen`` passed all seven items against 1.8's final database, with the two new flip-flops excepted from the clock tree and the 43 removed cells from the placement: 98 cells added (goal at most 271), 43 removed (43), 0 resized (59), 0 moved (0), 223 nets rerouted (509). The 98 are the 57 logic cells and two flip-flops of the plan and the repair's 39 buffers; sign-off counts no antenna diode. The goals were set from the plan and the splice's first steps before the build and were not changed.

Left open and seen
==================

* The mutants, as in every release.
* The setup slack of 1.9 is +0.0149 ns, 15 ps below 1.8's. The first build's timing stage, at 20 ps, made it worse (-0.013 ns), and no other repair of that path was tried.
* The repair's own check counts antenna diodes as fanout outside an ECO of diodes and reads five drivers of 1.8 at a fanout of 9; sign-off counts no diode as fanout.
* Trial 11 tries one phase of the pins for each overlap and no overlap at which a synchronizer resolves an edge late; the case of an engine that is not reset and owes only a cut frame's bins, and a core reset within three ``apb_clk`` cycles after an APB reset alone, are not tried (:doc:`../doc/verification`, Release 1.9). A copy of 1.9's sources whose set term reads the pin's synchronizer alone, without ``apb_up_core``, passed runs ``core_reset`` and ``apb`` (built as above, outside the repository), so the bench does not see that term.
* ``constraints/prd_common.sdc``, which is locked, still says that each reset pin reaches only the first stage of its own synchronizer; its 2 ns bound on the reset pins covers the new synchronizer's first stage (slack +1.12 ns at the slow corner).
