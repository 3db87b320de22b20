==================================================================
R18: ECO 4, release 1.5 (flush answer, drop in DONE with CONT, SDC)
==================================================================

ECO 4 repairs two defects of release 1.4 on its routed database and adds the block's exceptions to the hand-off. After two core resets with the first flush answer still owed, the second answer arrived during the next forward frame and was taken as that frame's first bin with ``fft_in_tlast``, which ended the frame and ran the offset passes on one zero beat. With ``CTRL.CONT`` set, a sample dropped in DONE let ACQ_COUNT count the acquisition. The hand-off ``prd.sdc`` carried clocks and port delays only.

Cause and fix
=============

* ``u_fft_rx`` took every beat as a bin in forward and inverse mode, and every beat with ``fft_in_tlast`` as the end of a frame, although exponent 31 marks a flush answer and appears in no other beat. A beat of exponent 31 is now neither kept nor a frame end in any mode. The flush wait still ends on the first flush answer, which with two flushes owed is the earlier one, and the later one is discarded (specification, FFT link).
* The DONE branch of ``u_seq`` tested ``ctrl_cont`` before ``overflow_seen``. It now takes the drop first and pulses ``acq_done`` only without one.
* ``make views`` writes ``prd_flat.sdc`` for a flat run of the netlist with its SPEF: the clocks and port delays and every exception of ``constraints/prd_func.sdc``, each after its reason. OpenSTA reads it back on ``prd.v`` and writes it out again (``write_sdc``), and the exceptions must equal the mode's. ``make views-sdc-test`` removes one exception at a time and requires each copy to fail.

The bench patch ``eco/eco4_tb.patch`` adds trial "core reset 5" to run ``core_reset``. On 1.4's RTL it fails with the OFFSET record of a frame that ended on the flush answer::

    BENCH FAIL result record 1: expected 00300000d55b56fff9, got 00300000000000ffc0

Run ``overflow_cont`` of 1.4's bench is the test of the CONT repair. On copies of the sources outside the repository, the sequencer's repair alone fails run ``core_reset`` as above, and the receiver's repair alone fails run ``overflow_cont`` with R16's line. All twelve runs pass on 1.5.

The ECO
=======

The plan (``build/eco4/flow/reports/eco4_plan.txt``) found 25 changed endpoints and built their cones from 76 cells, reusing 94 nets of 1.4 that SAT proved equal. Three reused nets equal on the random words were disproved and barred. The first plan stopped because ``u_seq.state[15]`` had eight loads already and its buffer still put it over the fanout limit. ``--scan-to-buffer`` now moves the scan input of the next flop in its chain onto that buffer. The splice then stopped on that pin, because the database escapes the net's brackets. It now looks the old net up as it looks up every other name.

After the splice (76 cells added, 73 removed), the flow's timer read::

    eco4_before: setup -5.769 ns (slow), hold 0.048 ns (fast), 0.158 ns (slow)

The worst path ran from ``u_fft_rx.read_slot`` at the west edge through ``eco4_cell_15`` (a ``nand4_1`` with 2.89 ns on its output) to ``eco4_cell_16`` 1 mm east and on to the gate input of the bin pipeline's clock gate. The receiver's head sits by the west pins and its bin pipeline and the sequencer about 1.4 mm east. 1.4 crosses that distance with buffered wires, and the new cells, each placed next to its pins, drove it unbuffered. The repair also failed at once, because ``nand4_1`` has no stronger size. With ``PRD_ECO_BUFFER``, the repair of ECO 4 now buffers the spliced nets, with every other net marked don't-touch. It runs ``repair_design`` and then a setup repair that may buffer, both timed on placement estimates::

    eco4 repair: fanout37825 sg13g2_buf_2 added by repair_design
    eco4 repair: wire37827 sg13g2_buf_8 added by repair_design
    eco4 repair: wire37826 sg13g2_buf_8 added by repair_design
    eco4 repair: fanout37828 sg13g2_buf_2 added by repair_design
    eco4_repaired: setup 0.006 ns (slow), hold 0.055 ns (fast), 0.195 ns (slow)
    eco4 repair: _178471_ moved by the legalizer after sizing, put back as sg13g2_a21oi_1
    eco4 repair: result_full$_SDFF_PN0_ moved by the legalizer after sizing, put back as sg13g2_sdfrbpq_1

The repair routed 47 nets again with no DRC or antenna violation, and the finished database read setup +0.001 ns at the slow corner and hold +0.048 ns at the fast corner on the flow's own extraction.

These scripts (``flow/eco_plan.py``, ``flow/eco_splice.tcl`` and ``flow/eco_repair.tcl``) are shared by all four ECOs. After each change, ECO 1 to ECO 3 were planned, spliced and repaired again, and all 27 files that R16 lists stayed byte-equal to R16's. The goals of ``signoff/prd_eco4.toml`` were written from the plan, after one trial of the repair outside ``make`` and before the sign-off.

Sign-off
========

``make eco4-signoff-run`` ran ECO 4's checks (floorplan targets, scan shift through all four chains with the moved scan load, four-state check, stall and clock reports, layers), its views and ``signoff run signoff/prd_eco4.toml -j 8 --record`` (about 40 minutes, DRC 2,308 s). It printed::

    SIGNOFF FAIL prd_eco4 (not signed off): 29 passed; failed: rebuilt; open: mutants; not applicable: levels, faults, record

``rebuilt`` failed because ``views/eco4`` did not yet exist when it ran; ``make eco4-views-commit`` copied them while the sign-off ran, and ``signoff run signoff/prd_eco4.toml --only rebuilt`` then passed 4 of 4. The mutants are the five survivors of every release (``signoff/pending``). Every other check passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5 (R18)
     - 1.4 (R15)
   * - Setup, slow / typical / fast
     - +0.0007 / +1.512 / +1.702 ns
     - +0.0510 / +1.512 / +1.702 ns
   * - Hold, fast / slow
     - +0.0484 / +0.160 ns
     - +0.0467 / +0.164 ns
   * - Stall group setup (``make stall-report``)
     - +0.302 ns
     - +0.157 ns
   * - Power / clock network (typical, estimates)
     - 25.98 / 7.945 mW
     - 25.97 / 7.936 mW
   * - Cell area
     - 1,102,524 um2
     - 1,102,214 um2
   * - Static IR drop
     - 0.0965%
     - 0.0965%
   * - Clock slew / port register skew
     - 104.7 ps / 0.118 ns
     - 113.99 ps / 0.116 ns
   * - gatesim, coverage
     - 24 of 24, 99.07% / 97.46%
     - 24 of 24, 99.07% / 97.46%
   * - Frozen against the start
     - 86 added (goal 242), 73 removed (76), 8 resized (76), 0 moved (0), 381 nets rerouted (550)
     - 59 added, 28 removed, 3 resized, 0 moved, 214 nets rerouted

The worst setup path at the slow corner is not a path of the ECO. It runs from lane 0's bin register to lane 1's product register (``u_engine.u_lane_array.g_lane[0].u_lane.bin[2]`` to ``g_lane[1].u_lane.product_iq[16]``) and is met by 0.7 ps, 50 ps less than 1.4's worst slack. Why this path lost time was not examined; the wires that the ECO's detailed route moved and the few picoseconds by which the clock arrivals changed are candidates. ``make eco4-layers`` lists 16 of 34 layers as changed against 1.4, NWell and pSD among them at one cell near the west edge (x 311 to 322 um), which ECO 3 had left unchanged. The LEF abstract is byte-equal to 1.4's. ``make views`` of ECO 4 wrote ``prd_flat.sdc`` and read it back (``flat sdc: 8 exception commands read back, equal to the 7 of constraints/prd_func.sdc``; the set_case_analysis on two ports is written back as two commands). ``make views-sdc-test`` on 1.1's views failed each of the seven copies that lacked one exception.

``signoff run signoff/prd_eco4.toml --release -j 8`` on the same build, with ``views/eco4`` in place, took about 37 minutes and printed::

    SIGNOFF FAIL prd_eco4 (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

The mutants are the only miss of release 1.5.

Not run or not checked
======================

* The setup slack of 1.5 is small: the flow read +0.001 ns and sign-off +0.0007 ns on its own extraction, on a lane path that the ECO did not change. Its loss of 50 ps against 1.4 was not traced.
* ``make signoff`` was not run from a clean clone for 1.5. The 1.1 flow and ECO 1 to ECO 3 were built from an empty build folder in the working tree (R17), and ECO 4 on top of them.
* The twelve runs were timed only on a machine that also ran the flow (35.4 s in sign-off's bench check of the RTL).
* The later orders of the walk with CONT (a drop two or more cycles into DETECT) were read from the RTL only.
* ``prd_flat.sdc`` was read back in OpenSTA on the block's netlist only, not in a chip-level run.
