===========================
R11: the release run of 1.1
===========================

.. image:: r10c_layout.png
   :alt: the routed layout of R10c, which R11's final database equals byte for byte

R11 is release 1.1: ``make signoff`` as one command in a clean clone of d36b738 on an empty build folder, at the default eight threads, then ``signoff run signoff/prd.toml --release --out build/signoff_release`` on the same build. The clone sat beside the locked copy, so sign-off's ``lock`` check compared it (3 of 3 items passed). d36b738's flow inputs equal ada9323's; the commits after ada9323 changed only the views, the integration notes, the README, the run records and ``signoff/pending``.

Timeline
========

``make signoff`` started at 23:37 and ended at 03:04, 3 hours 27 minutes (``real 206m56s``) in all:

* synthesis 2 minutes, floorplan and power grid 1.5 minutes, placement 10.5 minutes, clock tree 11 minutes, global and detailed route 69 minutes, extraction and ECO 26 minutes, finish 1 minute (the flow, from 23:37 to 01:38);
* the floorplan check, scan shift simulation, four-state check, stall and clock reports and views, 13 minutes;
* ``signoff run -j 8 --record``, 73 minutes, set by its DRC (862 rules, the kit's extra rules included, 4,398 s); the other checks ran beside it and were done after 28 minutes.

Repeatability
=============

The synthesized netlist, the databases of every stage from ``floorplan.odb`` to ``final.odb``, and the final netlists (``final.v``, ``final_pg.v``) and DEF came out byte-equal to R10c's. The SPEF files of the route and finish stages differ only in their ``*DATE`` lines; the GDS differs in its header's time stamp, and was not compared further. So R10c's record (:doc:`r10_eco_closure`) describes the released layout, and the views committed from R10c are the release's (sign-off's ``rebuilt`` check passed, 4 of 4 items).

``make signoff``
================

The project's checks passed: ``check-floorplan`` (utilization 0.499 of the core rows, aspect 1.599, lane density 0.370), the scan shift simulation (6,848 of 6,848 scan flops on four chains, every ``scan_out`` its ``scan_in`` delayed by the chain's length in every cycle) and ``xcheck``. The stall report read ``stall slow setup_wns_ns 0.802 tns_ns 0.000 endpoints 1420 failing 0`` (133 clock gates, 6 of 6 ``A_MEN``, 1,281 other endpoints, none untimed), and the clock report ``clocks slow core_clk registers 6734 min_ns 2.072 mean_ns 2.358 max_ns 2.930 skew_ns 0.857``, as in R10c.

Its ``signoff run -j 8 --record`` printed (notes and the mutants' survivor lines left out here)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  placement    3 of 3 items passed, 212 s
    PASS  electrical   19 of 19 items passed, 244 s
    PASS  slack        30 of 30 items passed, 248 s
    PASS  clocks       16 of 16 items passed, 451 s
    PASS  routing      6 of 6 items passed, 892 s
    PASS  power        4 of 4 items passed, 950 s
    PASS  ir           2 of 2 items passed, 1183 s
    PASS  lvs          10 of 10 items passed, 1314 s
    OPEN  mutants      1 of 2 items passed, 1324 s
    PASS  rtl          6 of 6 items passed, 1679 s
    PASS  drc          3 of 3 items passed, 4398 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN prd (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

The checks not shown (design, size, structure, bench, antenna, grid, crossings, macros, equiv, parasitics, corners, coverage, constrained, exceptions, sdc, gatesim) passed. ``runs/signoff.csv`` holds the figures of this ``--record`` run. Its DRC ran 862 of the kit's rules, the extra rules among them, and left no marker.

``signoff run --release``
=========================

``signoff run signoff/prd.toml --release --out build/signoff_release`` on the same build, from 03:12 to 03:32 (19.5 minutes), printed as its last line::

    SIGNOFF FAIL prd (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

with::

    FAIL  mutants      1 of 2 items passed, 351 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); [...]
    PASS  drc          3 of 3 items passed, 1161 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s

A release does not accept a pending row, so the mutants' open item is a failure there, as in release 1.0. The survivors are the same five as in R08 and R10c, with the same reasons (``signoff/pending``). ``record`` compared the figures with ``runs/signoff.csv`` of the ``make signoff`` run and found them equal.

Figures
=======

Every figure equals R10c's. From the ``--record`` run's report:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R08)
     - Release 1.1 (R11)
     - Limit or goal
   * - setup, slow corner (ns)
     - +0.0305
     - +0.0510 (``chain_ref[5]`` to ``product_qi[17]`` of lane 2)
     - at least 0
   * - hold, fast corner (ns)
     - +0.0547
     - +0.0437
     - at least 0
   * - power at typical, workload run (mW)
     - 36.40
     - 25.96
     - at most 30.0
   * - clock network (mW)
     - 18.28
     - 7.93
     - at most 12.0
   * - sequential / combinational / SRAMs, estimate (mW)
     - 9.72 / 5.99 / 2.41
     - 9.68 / 5.95 / 2.40
     -
   * - cell area (um2)
     - 1,261,032
     - 1,101,653
     - at most 1,200,000
   * - wire length (um)
     - 3,752,500
     - 3,777,510
     -
   * - clock pin slew at typical (ps)
     - 104.2
     - 114.0
     - at most 150
   * - port register skew, slow (ns)
     - 0.232
     - 0.118
     - at most 0.5
   * - mean clock arrival, slow / typical / fast (ns)
     - 2.05 at slow
     - 2.358 / 1.477 / 0.982
     -
   * - static IR drop, worse rail
     - 0.097%
     - 0.0965% (1.16 mV, VDD)
     - at most 2%
   * - mutants, all / control
     - 25 of 30 / 19 of 20
     - 25 of 30 / 19 of 20
     - 26 of 30 / 14 of 20

The power figures are at the typical corner on the workload run's activity, without glitch power, and the SRAMs' share rests on the kit's Liberty models, an estimate.
