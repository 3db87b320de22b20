==========================================================
R08: useful skew at clock gates, SRAM outputs near limit
==========================================================

R08 is ``make signoff`` in a clean clone of the repository, on a build folder of its own that started empty, at eight threads. The clone was made at commit a950169. The ECO script of b988e1a and 0d4e90c was pulled into the clone while the route stage ran and before the ECO stage started, so every flow stage's inputs are those of commit 0d4e90c, as make's content stamps check. The stages before the ECO read the same inputs as R07's, and their checkpoints came out byte for byte equal to R07's (synthesis netlist, floorplan and placement databases compared with ``cmp``; clock tree and global route reports equal).

Changes from R07
================

Only the ECO changed. Both changes were found on R07's routed database, in trials with the tool's own lines below.

* Useful skew. After the three rounds of sizing, the ECO walks from each endpoint that is still short of 0.05 ns of setup slack to the clock gate above its register, and puts ``sg13g2_buf_2`` cells in front of the gate's ``CLK`` pin, one at a time. It stops when the endpoints under that gate have 0.05 ns, or when a register under the gate would have less than 0.05 ns plus a buffer's delay of setup slack on its outputs or less than 0.08 ns of hold slack at its inputs (``D``, ``SCD``, ``SCE``, and the gate's ``GATE`` and ``SCE``). Hold repair follows.
* SRAM outputs near their limit. The step that buffers drivers over a slew or capacitance limit also buffers every SRAM output whose net the session reads at 57.6 fF or more, 90% of the 64 fF that the SRAM's slow Liberty allows ``A_DOUT``.

Why
===

R07 ended at -0.116 ns on three endpoints. Sizing had stalled at -0.107 ns in R07's ECO, and every cell on the two paths that remained had no stronger size. The paths end on gated registers whose own outgoing paths have time to spare. Read on R07's finished database with its extraction (pin slacks, worst over the registers under each gate):

.. list-table::
   :header-rows: 1

   * - Clock gate
     - Registers
     - Worst setup at D (ns)
     - Worst setup from Q (ns)
     - Worst hold at inputs (ns)
   * - ``u_engine.u_lane_array.u_gate_value.u_cell``
     - 32 (``lane_value``)
     - -0.116
     - +3.334
     - +0.155
   * - ``u_front.u_gcorr.u_cg_s2.u_cell_leaf3``
     - 7 (``s2_a_i``, ``s2_b_i``, ``s2_b_q``)
     - -0.061
     - +0.400
     - +0.229

The capture clock of ``lane_value[9]`` arrives 0.41 ns before the launch clock of ``larger[1]`` (1.81 against 2.22 ns), and that of ``s2_a_i[11]`` 0.28 ns before ``s1_sin[3]``'s. Delaying the two gates' clocks moves time from the registers' outgoing paths, which have it, to their incoming ones.

Trials on R07's routed database
===============================

Each trial ran the ECO script on R07's ``route.odb`` with R07's extraction at sign-off's rc corners (six threads), then the finish stage, then ``signoff run --only slack,clocks,electrical`` with its own configuration and output folder.

The first trial (b988e1a, useful skew only)::

    eco_round3: setup -0.107 ns (slow), hold 0.063 ns (fast), 0.094 ns (slow)
    eco skew: u_engine.u_lane_array.u_gate_value.u_cell, 0 buffers, endpoints -0.107 ns, outputs 3.335 ns, hold 0.154 ns
    eco skew: u_engine.u_lane_array.u_gate_value.u_cell, 1 buffers, endpoints -0.014 ns, outputs 3.227 ns, hold 0.109 ns
    eco skew: u_engine.u_lane_array.u_gate_value.u_cell, 2 buffers, endpoints 0.076 ns, outputs 3.128 ns, hold 0.067 ns
    eco skew: u_front.u_gcorr.u_cg_s2.u_cell_leaf3, 0 buffers, endpoints -0.049 ns, outputs 0.398 ns, hold 0.229 ns
    eco skew: u_front.u_gcorr.u_cg_s2.u_cell_leaf3, 1 buffers, endpoints 0.045 ns, outputs 0.295 ns, hold 0.187 ns
    eco skew: u_front.u_gcorr.u_cg_s2.u_cell_leaf3, 2 buffers, endpoints 0.135 ns, outputs 0.196 ns, hold 0.144 ns
    eco_skew: setup 0.054 ns (slow), hold 0.063 ns (fast), 0.094 ns (slow)
    final: setup 0.074 ns (slow), hold 0.064 ns (fast), 0.136 ns (slow)

Each ``buf_2`` adds about 0.10 ns at the slow corner and takes about 0.045 ns of hold at the fast one. Sign-off's slack and clocks checks passed every item; the only failing item of slack was the pending row of R07's setup, which nothing failed under any more. Electrical found one pin::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_front.u_hist.u_hist1.u_mem/A_DOUT[35] 64.8 fF (at most 64)

R07's ``A_DOUT[20]`` of ``u_ref`` was buffered and passed. ``A_DOUT[35]`` of ``u_hist1`` drives one capture register 204 um away, and had read under its limit in the ECO's session; the routes that the ECO changed moved its extraction. On R07's routed database six SRAM outputs read 57.6 fF or more (``A_DOUT[9]``, ``[12]``, ``[20]``, ``[32]`` and ``[63]`` of ``u_ref``, ``A_DOUT[35]`` of ``u_hist1``), which led to the second change (0d4e90c). That change was read on R07's routed database in a session of its own, which selected those six pins; no trial routed it before R08.

Flow figures
============

Placement, clock tree and routing are R07's (their databases are equal byte for byte); see :doc:`r07_route_repair_liberty`.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold (ns)
     - Note
   * - extracted, before the ECO
     - -0.189
     - -0.56
     - +0.063
     - R07's routed database, sign-off's rc corners and Liberty
   * - ECO, after three rounds of sizing
     - -0.107
     - -0.17
     - +0.063
     - as in R07
   * - ECO, after useful skew
     - +0.054
     - 0
     - +0.063
     - four ``buf_2``, two in front of each of the two gates
   * - ECO, after the limits step
     - +0.054
     - 0
     - +0.063
     - two drivers upsized; six SRAM outputs buffered (``buf_4``); 31 cells new or resized, 54 nets routed again, 0 router violations after one antenna round (2 nets)
   * - final, extracted
     - +0.031
     - 0
     - +0.064
     - the flow's own extraction of the finished database; no pin over a slew or capacitance limit

The worst path of the finished database is now an SRAM read: from ``A_CLK`` of ``u_ref`` through ``A_DOUT[12]`` (6.80 ns), the new ``buf_4`` at that pin and two older buffers to ``u_engine.u_refmem.sign_word[12]``, at +0.03 ns. The buffers that the limits step put on ``A_DOUT[20]`` and ``A_DOUT[9]`` leave their paths at +0.07 and +0.08 ns, and ``lane_value[9]`` follows at +0.08 ns::

     6.80    9.00 ^ u_engine.u_refmem.u_ref.u_mem/A_DOUT[12] (RM_IHPSG13_1P_512x64_c2_bm_bist)
     0.21    9.21 ^ limitbuf_137736/X (sg13g2_buf_4)
     0.23    9.44 ^ wire35250/X (sg13g2_buf_4)
     0.23    9.67 ^ wire35249/X (sg13g2_buf_4)
            0.03   slack (MET)

``make stall-report`` on the finished database: the stall group meets setup at +0.620 ns at the slow corner over 727 endpoints (721 clock gates, 6 ``A_MEN``), as in R07, and hold at +1.477 ns.

``make clock-report``:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow min / mean / max (ns)
     - Slow skew (ns)
     - Fast mean (ns)
     - Fast skew (ns)
   * - core_clk registers (6,734)
     - 1.817 / 2.052 / 2.303
     - 0.486
     - 0.878
     - 0.230
   * - core_clk SRAM clock pins (6)
     - 2.094 / 2.211 / 2.303
     - 0.209
     - 0.942
     - 0.103
   * - apb_clk registers (120)
     - 0.633 / 0.640 / 0.645
     - 0.013
     - 0.270
     - 0.009

The largest port register deviation from its interface's mean is 0.233 ns at the slow corner (``fft_out_tdata[7]``, FFT output). The floorplan check passes every item, and the scan shift simulation shifts all four chains in full (120, 2,242, 2,243 and 2,243 flip-flops; chain 3 ends on ``bridge_rdata[18]``, no first synchronizer stage).

Sign-off
========

After the finish stage the project's checks, the stall and clock reports and the hand-off views ran by their make targets in the clone (``make check-floorplan scan-shift xcheck stall-report clock-report views``, all passed). ``signoff run signoff/prd.toml --only slack,clocks,electrical`` with its own output folder then failed only on the two pending rows of R07's setup and electrical items, under which nothing failed any more. The LEF and Liberty of R08 were committed to ``views/`` with the pending rows without those two (c29a72d) and pulled into the clone, and ``signoff run signoff/prd.toml -j 14 --record``, the last step of ``make signoff``, ran every check in one run on the same build. It printed::

    SIGNOFF OPEN prd (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, levels, faults, record

``lock`` is not applicable because the clone lies outside the folder that holds the locked limits. The check runs in CI on the main checkout.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or note
   * - design, size, bench, coverage, structure, equiv, gatesim, rtl
     - pass
     - 58,923 logic cells; 99.06% of lines and 97.37% of branches; the final netlist proved equal to the synthesized one and to the RTL (6 of 6 items), 24 gate-level bench runs
   * - placement, macros, grid, routing, antenna, parasitics, corners, sdc, constrained, exceptions, rebuilt
     - pass
     - 56.0% utilization, die 2,499.6 x 1,568.7 um, 3.75 m of wire, 0 router violations; the committed LEF and Liberty equal the rebuilt ones
   * - crossings
     - pass
     - every scheme's structure
   * - slack
     - pass
     - setup +0.0305 ns (func, slow), +1.514 ns typical, +1.703 ns fast; hold +0.0547 ns (fast), met in both modes
   * - clocks
     - pass
     - clock slew 104.2 ps at typical, port register skew 0.232 ns, insertion 2.05 ns mean and 0.48 ns skew at the slow corner
   * - electrical
     - pass
     - no pin over a slew, capacitance or fanout limit in either mode
   * - power, ir
     - pass
     - 36.40 mW at the typical corner on the workload run (clock network 18.28 mW), static drop 0.097% (1.16 mV)
   * - lvs
     - pass
     - 10 of 10 items; the SRAMs are black boxes
   * - drc
     - pass
     - all eight decks of the kit's deck without a marker, the extra rules included, after 7,332 s (``extra0``, single-threaded, took about two hours); density was not checked
   * - mutants
     - open
     - 25 of 30 (83.3%), control 19 of 20, the same survivors as R07; the pending row stands

The flow's final timing and sign-off agree within 1 ps on setup (+0.031 against +0.0305 ns) and within 10 ps on hold at the fast corner (+0.064 against +0.0547 ns). ``runs/signoff.csv`` holds the figures that this run wrote.

``signoff run signoff/prd.toml --release`` ran on the same build with its own output folder (``-j 10``), beside the ``--record`` run's DRC. It printed::

    SIGNOFF FAIL prd (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, levels, faults

Its mutants item fails the release bar (83.333% against at least 85%), and every other check passed, drc among them; at a release of over 10,000 cells sign-off runs the kit's front, back and wells decks and not the extra rules. This is release 1.0 of ``prd``, commit c29a72d.

Before that run, a dry run of the make target by mistake (``make -n signoff``) ran the target's commands, since make runs recursive ``$(MAKE)`` lines even under ``-n``. It repeated the project's checks and views and started ``signoff -j 8 --record``, which was stopped after about 20 minutes. The ``--record`` run above started afresh in the same output folder, which sign-off empties first.

Mutants, a fourth attempt
=========================

One survivor holds ``A_REN`` of ``u_hist2`` high, so that a write cycle also reads. The specification's wrapper drives ``A_REN`` as the complement of ``A_WEN``, so the two are never high together. A checker of that rule, bound from the testbench onto every instance of the SRAM model (SystemVerilog ``bind``), would catch the mutant at its first write. ``signoff run --only design,bench`` with its own output folder rejected it::

    FAIL  design       13 of 14 items passed, 3 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/prd_tb.sv:1781 bind RM_IHPSG13_1P_512x64_c2_bm_bist

The checker was taken out again and is not in the repository. The mutants stay in ``signoff/pending`` with the reasons of all four attempts.
