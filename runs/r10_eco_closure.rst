=====================================================
R10: the flow after R09, closed by the ECO (R10c)
=====================================================

.. image:: r10c_layout.png
   :alt: R10c's routed layout, standard cell density in 20 um bins and the six SRAMs

R10 is ``make finish`` at eight threads in a clone of the repository whose build folder started empty. The clone was made at bc2ed61, and every stage from the clock tree on ran with the inputs of d422d1d; the ECO stage was stopped in its first minutes and started again with the ECO of cd0a863. The stages before the clock tree have the same inputs at bc2ed61 and at every later commit of this record. R10b and R10c are copies of R10's clone and build, taken after its route stage, in which ``make finish`` ran the ECO and finish stages again with a changed ECO script, at eight threads. R10c's ECO is the one committed in ada9323, so R10c's build is what ``make finish`` gives at ada9323, and its views are the ones committed in ``views/``.

After R10c's finish stage the project's checks, reports and views ran by their make targets in R10c's clone, and ``signoff run signoff/prd.toml -j 8`` of every check but ``drc``, ``rebuilt`` and ``record``. ``drc`` ran in a run of its own (``--only drc``, own output folder). The clone has no locked copy beside it, so sign-off's ``lock`` read N/A there; the release run is to be made where it has one.

R09c: the ECO without buf_1, on R09's routed database
=====================================================

Before R10 reached its ECO, the ECO of f44b18b (no ``buf_1`` in its repairs, the same as d422d1d's) ran on R09's ``route.odb`` in a copy of R09's build at six threads, by hand (R09c), then the finish stage, then ``signoff run --only parasitics,slack,clocks,electrical,routing,antenna,power,placement``. Slack and electrical failed only on their pending rows (``nothing fails under the pending row``): setup +0.029 ns, hold +0.0513 ns, and the two ``A_DIN`` pins of ``u_hist1`` under their limit. The ECO took 46 minutes at six threads.

R10: what the flow after R09 gave
=================================

The clock tree stage split lane 1's gated root into four groups (``32 loads split into 4 groups``), which R09 had left at 32 loads. Placement, clock tree and global route read as in R09 (+0.072, -0.145, -0.191 ns). Extracted before the ECO, setup read -0.833 ns (R09 -0.959), and sizing took it to -0.334 ns on 27 endpoints, all ``lane_value`` registers of the lane array: a ripple compare of 27 ``nand3_1`` from ``smaller`` into ``lane_value``, launched under the order gate at 2.67 ns and caught under the value gate, whose registers clocked at 2.28 ns before useful skew and at 2.60 ns after it. The last stage is an ``a21oi_2`` about 430 um from its register, which sits toward the results' side: 0.159 pF and 1.04 ns of slew at ``D``, 0.81 ns in the ``a21oi_2``. IHP has no stronger ``a21oi``, so sizing could do nothing, and useful skew stopped after three buffers on the value gate, where hold at its registers reached 0.041 ns (the bound is 0.08 ns). The flow ended at -0.041 ns.

``signoff run --only placement,routing,antenna,power,ir,parasitics,slack,clocks,electrical`` on R10's build::

    fail setup/func/slow_1p08V_125C: -0.04145 ns (at least 0), u_engine.u_lane_array.smaller[2]$_DFF_P_/Q to lane_value[1]$_DFF_P_/D; 1 of 14222 endpoints miss, by 0.04145 ns in all
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_engine.u_refmem.u_ref.u_mem/A_DIN[32] 0.6255 ns (at most 0.5952)
    fail pending/fanout/*: nothing fails under the pending row prd:electrical:fanout/*: remove the row

``A_DIN[32]`` of ``u_ref`` hung on a hold delay cell (``dlygate4sd3_1``, which has no stronger size) 250 um from the pin, 72 fF. The ECO's limit step upsizes drivers and buffers the drivers' own pins over a limit; an input pin over its slew limit behind a driver with no stronger size went through it untouched. Power read 25.96 mW, cell area 1,101,600 um2, and the clock, IR, routing and antenna checks passed.

The ECO's markers
-----------------

A detailed route of R09's unchanged ``route.odb``, one iteration, found 2,734 Metal1, 278 Metal2 and 2 Metal3 spacing markers, every one on a clock net: the clock tree gives the tree's nets a non-default rule (``CTS_NDR_*``, 344 nets), the route stage routes them clean under it, and read back from the database the router flags their pin-access shapes against it. With the rule taken off every net, the same route found none and took 11 minutes instead of 18. The ECO now takes the rule off the nets that it does not route again (cd0a863). In R10's ECO the first iteration read 367 markers (R09 3,470) and the stage took 28 minutes (R09 37). The router's first two iterations still walk the whole die, about 3 minutes each, for some 130 nets.

R10b: buffers on the long wires, before useful skew
===================================================

R10b put a ``buf_4`` beside the driver of each short endpoint's long wire after sizing, then a sizing round (17 buffers; the sizing round made at least one of them a ``buf_8``). The ECO's session goes on rating the driver on its old extracted wire, so it read these paths a buffer's delay worse: -0.495 ns instead of -0.334 ns, and useful skew then left -0.222 ns. The finished database read +0.051 ns in the flow's own extraction and ``+0.0513`` ns in sign-off's slack check, which confirms the buffers. ``A_DIN[32]`` still failed, at 0.6591 ns.

R10c: the committed ECO
=======================

R10c's ECO (ada9323) puts the long-wire buffers after useful skew, as ``buf_8`` with no sizing round, only on endpoints still short of the 0.05 ns margin, and gives a ``buf_4`` beside every input over its slew limit, or SRAM input at 90% of it, whose driver has no stronger size::

    eco skew: u_engine.u_lane_array.u_gate_value.u_cell, 3 buffers, endpoints -0.062 ns, outputs 1.200 ns, hold 0.041 ns
    eco skew: 3 clock gates over short endpoints, 6 buffers
    eco_skew: setup -0.062 ns (slow), hold 0.055 ns (fast), 0.141 ns (slow)
    eco repeaters: 2 buffers beside drivers of long wires to short endpoints, 29 new nets given wire capacitance
    eco_repeat: setup -0.222 ns (slow), hold 0.055 ns (fast), 0.141 ns (slow)
    eco limits: 2 inputs given a buffer beside them, 31 new nets given wire capacitance
    eco: 57 cells new or resized
    eco: 134 nets to route again, 0 of them for changed pins alone
    eco: non-default rule taken off 348 nets that are not routed again
    final: setup 0.051 ns (slow), hold 0.044 ns (fast), 0.141 ns (slow)

The two repeaters serve ``lane_value[1]`` and ``lane_value[4]``, the two slew buffers ``A_DIN[32]`` of ``u_ref`` and ``A_ADDR[8]`` of ``u_bin1``, both behind hold delay cells. The -0.222 ns of ``eco_repeat`` is the session's reading described above; the extraction of the finished database reads +0.051 ns. The ECO took 29 minutes with its extraction, its first detailed route 6 minutes and the antenna round after it 6 minutes more (431 and 71 markers in their first iterations).

Sign-off
========

The run of every check but ``drc``, ``rebuilt`` and ``record`` printed::

    FAIL  electrical   19 of 21 items passed, 328 s
            fail pending/slew/*: nothing fails under the pending row prd:electrical:slew/*: remove the row
            fail pending/fanout/*: nothing fails under the pending row prd:electrical:fanout/*: remove the row
    FAIL  slack        30 of 31 items passed, 341 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row prd:slack:setup/func/slow_1p08V_125C: remove the row
    PASS  power        4 of 4 items passed, 689 s
    PASS  gatesim      24 of 24 items passed, 854 s
    PASS  routing      6 of 6 items passed, 877 s
    PASS  ir           2 of 2 items passed, 948 s
    OPEN  mutants      1 of 2 items passed, 1118 s
    PASS  lvs          10 of 10 items passed, 1309 s
    PASS  rtl          6 of 6 items passed, 1464 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF FAIL prd (not signed off): 24 passed; failed: slack, electrical; open: mutants; not applicable: lock, frozen, levels, faults; not run: drc, rebuilt, record

Slack and electrical failed only on their pending rows, which had nothing left under them; the three rows are removed, and ``signoff/pending`` holds the mutants row alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - R08 (release 1.0)
     - R09
     - R10c
   * - power at typical, workload run (mW)
     - 36.40
     - 25.92
     - 25.96
   * - clock network (mW)
     - 18.28
     - 7.89
     - 7.93
   * - sequential / combinational / SRAMs (mW)
     - 9.72 / 5.99 / 2.41
     - 9.68 / 5.94 / 2.40
     - 9.68 / 5.95 / 2.40
   * - cell area (um2)
     - 1,261,032
     - 1,101,145
     - 1,101,653
   * - utilization (%)
     - 56.0
     - 51.9
     - 51.9
   * - setup, slow corner (ns)
     - +0.0305
     - -0.1217 on 9 endpoints
     - +0.0510
   * - hold, fast corner (ns)
     - +0.0547
     - +0.0513
     - +0.0437
   * - clock insertion, mean at slow (ns)
     - 2.05
     - 2.32
     - 2.36
   * - register clock skew at slow (ns)
     - 0.49
     - 0.84
     - 0.86
   * - port register skew (ns)
     - 0.232
     - 0.154
     - 0.118
   * - clock pin slew at typical (ps)
     - 104.2
     - 113.8
     - 114.0
   * - static IR drop, worse rail (%)
     - 0.097
     - 0.096
     - 0.0965 (1.158 mV)
   * - stall group (ns)
     - +0.620 over 2,008 endpoints
     - +0.865 over 1,420 endpoints
     - +0.802 over 1,420 endpoints

``make power-report`` on R10c's build gave the clock network's 7.927 mW as 2.046 mW of tree buffers above the gates, 0.854 mW below them, 0.967 mW in 96 delay buffers, 0.422 mW in the 150 gates, 0.402 mW in dummy loads, 0.749 mW at the register clock pins and 2.292 mW in the clock wires. The clock cells hold 48,920 um2, the ties 12,098 um2, the ECO's new and resized cells 405 um2.

The floorplan check, the scan shift simulation and the four-state check passed. ``make clock-report`` read the ``core_clk`` registers from 2.072 to 2.930 ns at the slow corner (mean 2.358 ns) and from 0.841 to 1.241 ns at the fast corner (mean 0.982 ns). The views of R10c were committed by ``make views-commit`` and their tables by ``make views-doc``; the LEF came out equal to R08's.

DRC
===

DRC ran in a run of its own on R10c's GDS, beside the other checks, and passed::

    PASS  drc          3 of 3 items passed, 4756 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

It ran 862 of the kit's rules, its extra rules among them, in 79 minutes, and left no marker (``drc_violations`` 0). The GDS held every shape of the database.

Views and repeatability
=======================

After the views were committed (05e19c3), ``signoff run --only rebuilt`` on R10c's build passed (4 of 4 items): the committed LEF and three Liberty models equal the ones ``make views`` built from R10c. ``make place`` in a fresh clone of ec1b32f, on an empty build folder at eight threads, gave a synthesized netlist and a placed database byte-equal to R10's. The stages after placement were not repeated from a clean clone then; the release run R11 (:doc:`r11_release`) repeated every stage from a clean clone of d36b738, and its databases came out byte-equal to R10c's.
