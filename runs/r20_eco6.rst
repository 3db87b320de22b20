==========================================================================
R20: ECO 6, release 1.7 (flush answers owed across resets of both domains)
==========================================================================

ECO 6 repairs a defect of release 1.6 on its routed database. 1.6 cleared ``flush_owed`` whenever a core reset overlapped a reset of the APB domain, so as to start at power-up, where the FFT engine is reset with the block, with no flush answer owed. With an engine that was not reset and still owed the answer to a flush sent before such resets, the next flush beat moved at once, the earlier answer ended the flush wait, and after a further core reset the next acquisition could take a frame's bins as its own.

Cause and fix
=============

The detector cannot tell power-up from a later reset of both domains. Resets of both domains that overlap now set ``flush_owed`` and load ``flush_guard``, a 14-bit counter, with the latency limit of the FFT link (14,000 cycles at LANES = 6). The guard counts down in every cycle in which ``fft_in_tready`` is high, a flush answer clears it, and ``flush_owed`` falls on a flush answer or when the guard runs out. An answer owed from before the resets comes before that, since its beat moved before them and the engine answers within the limit, not counting cycles in which ``fft_in_tready`` is low, which the specification now states. At power-up the flush beat therefore waits for the guard, and FLUSHING stays high for about 14,000 cycles and the engine's answer to the flush.

The bench patch ``eco/eco6_tb.patch`` adds trials 7, 9 and 10 to run ``core_reset`` and changes 1.6's trial 7, now 8 (:doc:`../doc/verification`, Release 1.7). On 1.6's RTL trial 7 fails::

    BENCH FAIL result record 1: expected 00300000000000ffc0, got 003000000e51b3fff7

On 1.7 all twelve runs pass. Four weakened copies of the repair (a guard of 1,000 cycles, an answer that does not clear the guard, a guard that counts while ``fft_in_tready`` is low, and that with an end that does not wait for ``fft_in_tready``) each fail in trial 7, 9 or 8; the first version of the bench, without trials 9 and 10 and with a short core reset in trial 8, passed the second and the third, and the trials were added for them.

The ECO
=======

The plan (``build/eco6/flow/reports/eco6_plan.txt``) found one changed endpoint, ``flush_owed/D``, and the fourteen bits of ``flush_guard`` as registers of the new netlist alone, proved 586 endpoints of the sequencer and FFT receiver equal by SAT, and built the cones from 96 cells, reusing 14 nets of 1.6 proved equal by SAT. Three plans came before it:

* With ``flush_owed`` and the FFT input's port registers as neighbours, the plan ran out of clock leaves with a free load after four registers, and then of scan enables.
* The next list took two leaves of ``u_fft_rx.index``, whose flip-flops stand 1.1 mm east of ``flush_owed``. Its plan had 174 cells: building the cone of one bit of the counter, the plan reached the next bit's register while a shared net of the decrement was still on its stack, and built that net again for each bit. ``--defer-registers`` builds an added register's inputs once the cone that reached it is complete, and the plan fell to 96 cells.
* Within 250 um of ``flush_owed`` there is no ungated clock leaf but its own, so the list in ``flow/eco.mk`` takes the leaves of the FFT input's port registers at the west edge, beside the ports whose values the cones read. The plan put four flip-flops each on the leaves of ``flush_owed`` and ``u_fft_rx.port_user[4]`` and three each on those of ``port_data[22]`` and ``port_data[2]``, and the scan enables of ``flush_owed``, ``fft_in_tready`` and ``port_data[0]``, all after ``flush_owed`` on chain 1, which grows to 2,257 flip-flops.

The first build of that plan finished at setup +0.033 ns in the flow, but ``make eco6-views`` stopped: ``prd_slow.spef leaves 0 loaded drivers and 37 in part without parasitics``. The splice had created the new flip-flops under their raw names, ``flush_guard[3]$_SDFFE_PP0P_``, where the database holds every synthesized cell with escaped brackets (``u_fft_rx.port_data\[0\]$_DFF_P_``), so the SPEF and the netlist written from it named them differently. The plan now writes a bracketed name escaped and in braces, which keep the backslashes through Tcl's list parsing (the first try, escaped without braces, gave a byte-equal route database). The plans of ECO 1 to ECO 5, which have no bracketed new cells, came out byte-equal, and ``make`` did not route them again.

The second build, the release's, read (before the repair on the full-capacitance estimates of ``PRD_ECO_WIRE``, after it, and after the timing stage on extracted wires)::

    eco6_before: setup -0.533 ns (slow), hold 0.051 ns (fast), 0.152 ns (slow)
    eco6_repaired: setup -0.000 ns (slow), hold 0.054 ns (fast), 0.166 ns (slow)
    eco6 timing: rebuffer37829 sized to sg13g2_buf_8, worst setup 0.0330 ns

The splice added 96 cells and removed 17 (three of ECO 5's logic cells and 14 of its wire buffers on the old input path of ``flush_owed``), and routed 121 nets again. The repair added 25 buffers on 17 nets, sized one driver, and sized the buffer of ``clknet_leaf_3_core_clk_regs`` from buf_4 to buf_8 in place, because its output was over a limit of the repair's check once it drove four of the new flip-flops besides its four sinks of 1.6. The plan takes a leaf with room while its loads stay below the fanout limit of 8, which let that leaf reach 8. The timing stage sized one buffer of 1.6 (``rebuffer37829`` to buf_8) and put back two cells that the legalizer had moved. The finished database read setup +0.033 ns at the slow corner and hold +0.051 ns at the fast corner in the flow, as 1.6's.

Sign-off
========

``make eco6-checks`` passed the floorplan targets, the scan shift through all four chains with the new report (all 6,865 scan flip-flops on chains), the four-state check with the six RTL patches, and the stall and clock reports. ``make eco6-layers`` lists 16 of 34 layers as changed against 1.6, NWell and pSD at the new cells near the FFT input pins. ``make views-sdc-test`` passed on the new views. The LEF is byte-equal to 1.6's.

``signoff run signoff/prd_eco6.toml --only frozen`` first failed ``clock_tree`` on the sized leaf buffer, which the ``[frozen]`` exceptions now name with the reason. ``signoff run signoff/prd_eco6.toml -j 8 --record``, with ``views/eco6`` committed beforehand, printed::

    SIGNOFF OPEN prd_eco6 (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

The mutants are the five survivors of every release (``signoff/pending``, ``prd_eco6:mutants:all``). Every other check passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.7 (R20)
     - 1.6 (R19)
   * - Setup, slow / typical / fast
     - +0.0333 / +1.512 / +1.702 ns
     - +0.0333 / +1.512 / +1.702 ns
   * - Hold, fast / slow
     - +0.0511 / +0.152 ns
     - +0.0511 / +0.152 ns
   * - Stall group setup (``make stall-report``)
     - +0.288 ns
     - +0.291 ns
   * - Power / clock network (typical, estimates)
     - 25.62 / 7.939 mW
     - 26.02 / 7.963 mW
   * - Workload run
     - 2,524,319 ns
     - 2,405,179 ns
   * - Cell area
     - 1,106,241 um2
     - 1,104,482 um2
   * - Static IR drop
     - 0.0965%
     - 0.0965%
   * - Clock mean / skew (``make clock-report``, slow)
     - 2.372 / 0.842 ns
     - 2.372 / 0.842 ns
   * - Clock slew / port register skew
     - 104.8 ps / 0.115 ns
     - 104.8 ps / 0.115 ns
   * - gatesim, coverage
     - 24 of 24, 99.07% / 97.48%
     - 24 of 24, 99.07% / 97.47%
   * - Mutants
     - 25 of 30, control 19 of 20
     - 25 of 30, control 19 of 20
   * - Frozen: added, removed, resized, moved, rerouted
     - 121, 17, 3, 0, 212 (goals 374, 22, 96, 0, 704)
     - 106, 7, 7, 0, 278 (plan's goals 80, 22, 22, 0, 168)
   * - Logic cells (synthesis / ``signoff`` size)
     - 58,348 / 58,291
     - 58,780 / 58,713

The power is lower because the workload run lasts 14,000 cycles (119 us) longer, the flush guard after power-up, over which the mean is taken. The twelve runs took 43.8 s in the bench check, over the 40 s that ``signoff`` advises for gatesim and mutants, which passed within their time-outs. ``runs/signoff.csv`` holds this run's figures for ``prd_eco6``.

``signoff run signoff/prd_eco6.toml --release --out build/signoff/prd_eco6_release`` on the same build then printed::

    SIGNOFF FAIL prd_eco6 (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

The mutants are the only failure, as in every release.

``.ci/run`` from a clean clone of 779adb2 with an empty HOME passed in 1,167 s (19 minutes 27 seconds) beside this sign-off.

``signoff/prd_eco5.toml`` has its goals ``cells_added`` and ``nets_rerouted`` back at the plan's 80 and 168, and 1.6's misses, 106 and 278 in R19, are listed in ``signoff/pending``. R19's record gives the goals of 187 and 432 that its sign-off judged. ``signoff run signoff/prd_eco5.toml --only frozen,goals`` on the cached build of 1.6 measured 106 and 278 again and marked both goals open with their rows; the other goals' figures are not measured in such a partial run, so it printed SIGNOFF FAIL on those.

Not run or not checked
======================

* 1.7 has not been rebuilt by one ``make signoff`` from a clean clone. Its parts ran in the working tree: ``make eco6``, ``make eco6-checks``, ``make eco6-views-commit``, ``make views-sdc-test`` and the sign-off above, run as ``signoff run`` rather than through ``make eco6-signoff-run``.
* ``ECO6_WIRE``, like ``ECO5_WIRE``, is a make variable that the stamps do not cover.
* The goals of ``prd_eco6`` were set from the plan before the build: 374, 22, 96, 0 and 704. They are loose, since the plan cannot know the repair's wire buffers; R20 used a third of the first and fifth.
* ``runs/r20_eco6_cells.png`` shows the window of 104 x 62 um at (192, 1,009) um that holds 65 of the 82 new logic cells.
* The sequences of resets that the trials do not try, and ``test_mode``, are listed in the verification notes.
