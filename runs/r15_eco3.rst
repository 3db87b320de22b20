=================================================
R15: ECO 3, the sample drop at an acquisition's end
=================================================

.. image:: r15_eco3_cells.png
   :alt: the new cells of ECO 3 (red) among the cells of release 1.3 (grey) and the fill (light), near the sequencer

R15 settles, from the ports, the sample drop at the end of an acquisition that R14 found by reading the RTL, repairs it as ECO 3 on 1.3's routed database, and releases the result as 1.4 (see Errors and aborts, and Functional ECO of release 1.4, in the specification). The ECO was first run on the build that R14 had left, whose databases of 1.1, 1.2 and 1.3 equal R14's, and then rebuilt with the other three from a clean clone of the release commit.

Reaching the drop from the ports
================================

The history pops a pair in slot 0 of its 8-cycle frame, so the FIFO cannot be full in slot 1. With the bench's FFT model at a fixed latency the DONE cycle of a case falls in the same slot every time. This record first said slot 1, which the monitor's lines do not show: at the bench's 2,100 cycles DONE falls in slot 2 in ``atsc_work`` and in slot 6 in ``p1_short`` (``make done-slots``, R16). A copy of the bench with a monitor, outside the repository, ran the ATSC case ``atsc_work`` and the T2 case ``p1_short`` with the FFT latency raised by 0 to 7 cycles, and DONE moved through the slots (by two slots a cycle in ATSC, where four answers add up, and by one in T2). That monitor became ``make done-slots`` in R16, which builds the copy under ``build/done_slots`` from 1.4's sources and gives the same cycles and slots for all sixteen DONE cycles. The lines below are as it prints them (the copy of R15 also printed two fields that the target leaves out)::

    MON DONE cycle 227558 slot 2 count 1 stall 0 lat 2100      (ATSC)
    MON DONE cycle 434561 slot 4 count 1 stall 0 lat 2101
    MON DONE cycle 848519 slot 0 count 1 stall 0 lat 2103
    MON DONE cycle 1832384 slot 1 count 0 stall 0 lat 2103     (T2)
    MON DONE cycle 1871426 slot 2 count 0 stall 0 lat 2104

The latency of the FFT engine's answer is not bounded by the interface, so a burst of samples faster than the specified rate reaches DONE. ``res_tready`` held low from BSYM 0 on also lets the result term of the stall hold DONE itself, so that a drop one cycle earlier waits there for its report. 1.3 therefore has a defect, and the walk of ``eco/eco3_tb.patch`` shows it from the ports (verification document, Release 1.4)::

    BENCH FAIL sample drop against the last record (ATSC, last FFT answer after 69 cycles): every record and no ERROR record, but STATUS 00000210

The repair
==========

``eco/eco3_rtl.patch`` changes the DONE branch of the sequencer. Without ``CTRL.CONT`` and with ``overflow_seen`` high (a drop in this cycle, or one whose report waits), it goes to ABORT with ``u_seq.failed`` set and RECORD_OVERFLOW as the record kind, and does not pulse ``acq_done``. A first form added ``(state == DONE) & overflow_seen`` to ``abort`` itself. Its plan changed 277 endpoints and needed 1,026 cells, among them the FFT transmitter's and the pass control's registers. ``abort`` gates the commands of every state, and the two syntheses most likely differ on one-hot state codes that the random words draw and the sequencer never reaches. That was inferred from the list of endpoints and not traced. The branch form changes only the registers that the DONE cycle writes.

Plan
====

The plan (``flow/eco_plan.py --prefix eco3``) first found eight changed registers, and the finished netlist of that plan would have kept the old next state of ``u_seq.failed``: a SAT miter of its D input against the patched synthesis failed, while 65,536 random words (seed 2, 1,024 words) found the two equal. The new next state differs only in one exact code of the one-hot state register, which random words seldom draw. The plan now takes ``--prove`` with a pattern of endpoints, here every register of the sequencer (150), and proves each that the words find equal. A second problem was the fanout of ``u_seq.state[2]``: the new cones read it twice more, and it had 7 loads. A register output goes through no reuse check, and a reused net was checked only at its first load. The plan now counts the loads of each net of 1.3 once the splice has removed the old cones, bars a reused net that would pass the limit of 8, and feeds a register output or input port that would pass it through one buffer. Rerun with the new script, the plans of ECO 1 and ECO 2 came out byte-equal to their released plans. The plan of ECO 3::

    endpoints compared 29611, changed 9
    endpoints matching ^register (u_seq\.|...) proved by sat 150, disproved 1
    changed register u_seq.failed/D (equal on the random words, disproved)
    cells added 59
    cell eco3_cell_16 sg13g2_buf_2 (from buffer of u_seq.state[2])
    nets reused 62, each proved equal by sat, 3 barred
    buffered u_seq.state[2] (over the fanout limit)

Splice and repair
=================

The splice added the 59 cells at a median of 3.2 um from the centres of their pins, two of them 47 and 67 um away where the rows near the sequencer are full, removed 28 cells of the old cones (16 of 1.1's and 12 of ECO 1's, the ``[frozen]`` exceptions), and routed 139 nets. The splice's antenna check found no violation, and the repair's incremental global route later placed two antenna diodes. On sign-off's extraction two endpoints missed setup, ``u_seq.failed`` by 0.454 ns and ``u_seq.record_kind[0]``, through the far cells.

The first repair sized up cells of 1.3 on that path, and the legalizer then moved three of them by up to 5.3 um, which the frozen placement does not allow (the first dev build's ``frozen`` check failed on ``_228972_`` and ``u_seq.state[2]$_DFF_P_``). ``flow/eco_repair.tcl`` now puts such a cell back at its old size and place, keeps it from the repairs, and repairs again, for at most five rounds. Here it took three rounds::

    eco3_before: setup -0.454 ns (slow), hold 0.047 ns (fast), 0.164 ns (slow)
    eco3_repaired: setup -0.128 ns (slow), hold 0.047 ns (fast), 0.164 ns (slow)
    eco3 repair: _185501_ moved by the legalizer after sizing, put back as sg13g2_nor2_1
    eco3_repaired: setup 0.051 ns (slow), hold 0.047 ns (fast), 0.164 ns (slow)
    eco3 repair: _185518_ moved by the legalizer after sizing, put back as sg13g2_inv_1
    eco3 repair: _228972_ moved by the legalizer after sizing, put back as sg13g2_nor2_1
    eco3_repaired: setup 0.051 ns (slow), hold 0.047 ns (fast), 0.164 ns (slow)
    eco3 repair: 4 cells new or resized
    eco3 repair: 11 nets to route again

In ECO 1 and ECO 2 no sized cell moved, and with the new script both rebuilt byte-equal to R14's databases on R14's build before the release run.

The first put-back restored the place of a moved cell but not its orientation, so ``_185501_`` stood flipped (MX) at its old place, and sign-off's ``grid`` and ``frozen`` checks failed on its rails. The script now restores both, and the databases of this record come from that version.

The GDS of 1.4 differs from 1.3's on 14 of its 34 layers (``make eco3-layers``): Activ, GatPoly and Cont at the new, removed and resized cells and the fill round them, Recog.diode at the two diodes, Metal1 to Metal5, Metal1.pin and Via1 to Via4 along the rerouted nets, within x 308 to 2,340 um and y 477 to 994 um. NWell, pSD, TopVia1 and TopMetal1 are unchanged. With the flipped cell the well layers had differed too.

The release run
===============

``make signoff`` in a clean clone of 10a46da on an empty build folder started at 03:12 and returned 2 after 2 hours 43 minutes (``real 162m36.129s``). ``.ci/run`` ran beside it for its first ten minutes. 1.1's flow, ECO 1, ECO 2 and ECO 3 came out byte-equal to R14 and to ECO 3's first build (sums below). It printed::

    SIGNOFF OPEN prd (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN prd_eco1 (not signed off): 28 passed; open: bench, coverage, mutants, gatesim; not applicable: levels, faults
    SIGNOFF OPEN prd_eco2 (not signed off): 31 passed; open: mutants; not applicable: levels, faults

The three ECO sign-offs ran side by side at ``-j 5``, and the kernel's out-of-memory killer stopped ``prd_eco3``'s after its power check (``Out of memory: Killed process 30182 (python3) ... anon-rss:7176000kB``, on 48 GB), so ``make signoff`` failed. The project's checks and views of ECO 3 had passed before it: the floorplan check (utilization 0.519, aspect 1.599, lane density 0.401), the scan shift simulation, the four-state check with the three RTL patches, the stall report and the clock report. ``signoff run signoff/prd_eco3.toml -j 8 --record``, the command of ``make eco3-signoff-run``, was run alone on the same build and took 45 minutes (its DRC 2,688 s)::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  bench        16 of 16 items passed, 89 s
    PASS  frozen       7 of 7 items passed, 347 s
    PASS  gatesim      24 of 24 items passed, 727 s
    PASS  lvs          10 of 10 items passed, 872 s
    OPEN  mutants      1 of 2 items passed, 1035 s
    PASS  rtl          6 of 6 items passed, 1126 s
    PASS  drc          3 of 3 items passed, 2688 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF OPEN prd_eco3 (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

The Makefile after this run gives the ECO sign-offs two at a time (``prd_eco1`` beside ``prd_eco3`` at ``-j 7``, then ``prd_eco2``); that order has not been run as a whole. ``prd_eco2``, run without ``--record``, passed its ``record`` check against R14's row, and ``prd_eco1`` stays open on 1.2's rows. ``signoff run signoff/prd_eco3.toml --release -j 8`` on the same build then took 17 minutes and printed::

    SIGNOFF FAIL prd_eco3 (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

Frozen figures against 1.3's final database (sign-off's ``frozen`` and ``goals``), each goal set from the plan before the ECO was run:

.. list-table::
   :header-rows: 1

   * - Figure
     - R15
     - Goal
   * - ``cells_added``
     - 59 (the two antenna diodes are not counted)
     - at most 175
   * - ``cells_removed``
     - 28 (the ``[frozen]`` exceptions)
     - at most 59
   * - ``cells_resized``
     - 3
     - at most 59
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 214: 139 routed by the splice, 11 by the repair, and neighbours that the detailed router moved
     - at most 390

Release 1.4 against release 1.3, each from its release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (R14)
     - 1.4 (R15)
   * - setup, slow / typical / fast
     - +0.0510 / +1.512 / +1.702 ns
     - +0.0510 / +1.512 / +1.702 ns
   * - hold, fast / slow
     - +0.0498 / +0.165 ns
     - +0.0467 / +0.164 ns
   * - stall group setup / hold (``make stall-report``)
     - +0.465 ns, 1,420 endpoints
     - +0.157 / +0.330 ns, 1,420 endpoints
   * - power / clock network power (typical, estimates)
     - 25.97 / 7.934 mW
     - 25.97 / 7.936 mW
   * - cell area
     - 1,101,941 um2
     - 1,102,214 um2
   * - static IR drop
     - 0.0965% (1.158 mV)
     - 0.0965% (1.158 mV)
   * - clock insertion at the registers, slow, mean / max / skew
     - 2.360 / 2.924 / 0.852 ns
     - 2.361 / 2.925 / 0.853 ns
   * - clock slew / port register skew
     - 113.99 ps / 0.117 ns
     - 113.99 ps / 0.116 ns
   * - logic cells (``signoff`` size)
     - 58,596
     - 58,039
   * - coverage, lines / branches
     - 99.06% / 97.37%
     - 99.07% / 97.46%
   * - ``rtl_simulation_s``
     - 26.3 s
     - 35.6 s (32.9 s on the first build)
   * - mutants
     - 25 of 30
     - 25 of 30, the same five survivors

Setup is unchanged to the picosecond, because the worst path lies in a lane. The stall group lost 0.31 ns and stays met: its worst path now runs from ``result_full`` through the stall and the sequencer's abort decode (``_185501_``, ``_185518_``, ``_228972_``, the cells that the repair tried to size) into the new cone of ``u_seq.record_kind[0]`` (``eco3_cell_3``, ``_37``, ``_42``, ``_43``), four gates more than 1.3's path to that register. Hold at the fast corner lost 3 ps, on paths that were not traced. The logic cell count is that of the patched synthesis, whose ABC run differs from 1.3's, not of the layout, which keeps 1.3's cells but 28. ``rtl_simulation_s`` grew by the walk's 6 to 7 s and stays under the 40 s that the bench may take. Power and the SRAMs' share rest on the kit's typical Liberty models and are estimates.

SHA-256 sums of the databases of R15's release run. 1.1's eight and ECO 1's four equal R12e's (:doc:`r12_eco1`) and ECO 2's four R14's (:doc:`r14_eco2`)::

    2424f97c5867f7609a9825ce02e26dc2570788fb5cee923e495a8aa9a64bd8b5  eco3/flow/prd_synth.v
    404d1b836acadbefc7f2bf5870a4a2700ce725e8f4a85173ecfb133bfc2fc49e  eco3/flow/route.odb
    d704b68558dd61768acd69f280364d5a9575d5ab366121e9881c186c525b4198  eco3/flow/final.odb
    4bd75d105175d44b69e322b0475db4665da142d2665754cb9800948ecdf046fc  eco3/flow/final.v

ECO 3's first build, on R14's build folder, gave the same four files, and ``views/eco3`` was written from it. The GDS files are left out, because a stream carries the time at which it was written.

Not run or not checked
======================

* The mutants stay at 25 of 30, a listed miss with the reasons of ``prd:mutants:all`` (``prd_eco3:mutants:all``).
* ``make signoff`` of the release commit failed by running out of memory, and its ``prd_eco3`` sign-off was run again by hand. The changed order of the Makefile has not been run as a whole.
* A drop in DONE with ``CTRL.CONT`` set was read from the RTL and not tested in R15. R16 tests it and finds a defect of 1.4 (:doc:`r16_rebuild`). The cycle of each drop against the last record was read from a monitored copy of the bench, not from the ports, and ``make done-slots`` has made that copy since R16.
* ``prd_eco2``'s bench does not contain the new walk, so its checks do not show 1.3's defect, which is listed in the specification and the interface document.
* The antenna diodes that the top needs at the block's pins were not checked again. No pin changed.

