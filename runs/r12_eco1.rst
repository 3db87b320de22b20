=========================================
R12: ECO 1, the software abort's ERROR 3
=========================================

.. image:: r12_eco1_cells.png
   :alt: the ECO's new cells (red) among the cells of release 1.1 (grey) and the fill (light), around u_seq

R12 applies ECO 1 (release 1.2, see Functional ECO of release 1.2 in the specification) to the routed database of release 1.1. R12a to R12d started from ``build/flow/final.odb`` of R11, copied with R11's whole build folder, so no 1.1 stage ran again in them; each decided something, and R12d is the ECO whose views are committed in ``views/eco1``. R12e is the release run of 1.2, which rebuilt 1.1 and the ECO from a clean clone.

The change
==========

A software abort after the first record and before the last now sends ERROR record 3 with ``res_tlast``. The first RTL patch changed two registers: ``u_seq.failed`` and ``record_data[0]``. The patched testbench then failed its first trial of the overflow walk in run ``overflow``::

    BENCH FAIL a sample overflowed the FIFO 4 cycles ahead of the APB setup edge, but the abort sent ERROR record 3

A drop during a stall is reported to the sequencer only in the first unstalled cycle, and the software abort cleared it, so the drop set no STATUS bit, as in 1.1. The patch now lets a drop or late history read that waits for its report take precedence over a software abort, and keeps the drop pending through the abort. Five registers change: ``u_seq.failed``, ``u_seq.cancelled``, ``u_seq.record_kind[1]``, ``record_data[0]`` and ``u_front.u_smp_in.overflow_pending``. No register is added or removed. On 1.1's RTL the patched testbench fails three runs::

    run/test=overflow: BENCH FAIL p1_short: timed out waiting for ERROR record 3 (samples 2645 of 4048, FFT beats 1024 of 1024, records 1 of 3)
    run/test=p1_sweep: BENCH FAIL p1_sweep: timed out waiting for ERROR record 3 and the discarded bins (samples 12470 of 124048, FFT beats 1024 of 16384, records 2 of 48)
    run/test=noise: BENCH FAIL noise_zero: timed out waiting for ERROR record 3 and the discarded bins (samples 11871 of 18560, FFT beats 12288 of 16384, records 4 of 6)

Plan
====

The first plan simulated both netlists on 64 random words with ones at a rate of one half, and reused any net of 1.1 whose words matched. R12a, on the two-register patch, added 24 cells, removed 4 and routed 62 nets again with no marker, and its repair stage found nothing to repair (setup +0.051 ns, hold +0.044 ns, as in 1.1). Sign-off's ``equiv`` then failed::

    FAIL  equiv        5 of 6 items passed, 1032 s
            fail registers: 1 of 6848 registers' next states differ from the synthesised netlist: u_seq.failed

The net ``_097531_`` of 1.1 had matched a net of the new cone on every random word but is a different function, which is 1 only when many inputs agree. The planner now draws words whose ones come at rates from 1/16 to 15/16, and proves each reused net equal to the net it replaces with Yosys's ``sat`` on a miter of the two cones, down to registers, ports and macro outputs. A net that fails is barred and the cones are planned again. The old setting, run again with the proof, shows the check failing on that input::

    plan 1: 24 cells, 34 nets reused, 1 disproved
    plan 2: 25 cells, 34 nets reused, 1 disproved
    plan 3: 35 cells, 40 nets reused, 0 disproved
    barred _094222_ (equal on the random words, disproved)
    barred _097531_ (equal on the random words, disproved)

R12a's repair stage also stopped once with DPL-0036: the plan had reused ``_103781_``, whose driver already had eight loads, and the stage buffered it with no free site to place the buffer. The planner now passes over a net at the constraints' fanout limit of 8, and the repair stage acts on limits only on the nets that the splice routed again. The flow counts antenna diodes as loads, so ``fanout37806/X`` of 1.1 reads 9 there, which sign-off's electrical check passes, and it is left as it is.

On the final patch the plan gives::

    random words 256 of 64 bits, biased, seed 1
    endpoints compared 29611, changed 5
    cells added 40
    nets reused 47, each proved equal by sat, 0 barred

Splice, route and repair
========================

R12c took fill out only within 8 um of each new cell, so that the rest of 1.1's fill stayed. Its antenna repair then stopped with DPL-0036 on two diodes (``ANTENNA_76``, ``ANTENNA_77``), which found no free site beside their pins. R12d takes all fill out at the start and puts it back at the end with the filler placement that 1.1's flow uses, which gives 1.1's fill cells, names included, wherever nothing changed. Sign-off's frozen check does not compare fill cells.

The splice of R12d (``flow/eco1.tcl``, report ``eco1_changes.txt``) added 40 cells, removed the 11 cells whose outputs the new cones no longer read, and placed each new cell at the centre of its pins with every other cell held, then routed 97 nets again: the nets that a new or removed cell touches, with 1.1's wires of those nets taken out and every other wire kept. The router's reports had no marker and no antenna violation. The timing of the spliced database, extracted as sign-off does it, then read::

    setup_wns_slow_ns -0.079
    setup_tns_slow_ns -0.423
    hold_wns_fast_ns 0.049
    hold_wns_slow_ns 0.160

The failing path, from ``result_full`` to ``u_pass_ctl.n[5]``, has no ECO cell on it. Detailed routing of the 97 nets moved wires of their neighbours inside the routed region: 254 nets changed capacitance by more than 1 fF against 1.1, 92 of them clock nets (``delaynet_22`` +8 fF), and that moved the clock arrival at the path's endpoints. The repair stage (``flow/eco1_repair.tcl``) resized one cell and routed two nets again (``_091160_``, ``net30502``), and the finished database read setup +0.051 ns, hold +0.049 ns (fast) and +0.160 ns (slow), 0 failing endpoints.

The project's checks on the ECO's final database passed: the floorplan check, the scan shift simulation (6,848 of 6,848 scan flops on 1.1's four chains; the ECO adds no flop, so no chain changes) and the four-state check on the patched RTL. The clock report read as 1.1's. ``signoff run signoff/prd_eco1.toml -j 8 --record`` on R12d's build printed::

    SIGNOFF FAIL prd_eco1 (not signed off): 29 passed; failed: rebuilt; open: mutants; not applicable: levels, faults, record

``rebuilt`` failed because ``views/eco1`` was not committed yet when the run started. The LEF and Liberty files of R12d's views were committed after it. Every other check passed, ``equiv``, ``rtl``, ``gatesim`` (24 of 24), ``frozen`` (7 of 7), ``goals`` and ``drc`` among them. R12d's build was lost with its machine before its report was copied, so its figures are not given here beyond those above; those of R12e, which rebuilt the same database, stand in the table below.

Release run R12e
================

R12e is release 1.2: ``make signoff`` as one command in a clean clone of commit 9a6053e on an empty build folder, at the default eight threads, then ``signoff run signoff/prd_eco1.toml --release --out build/signoff_release_eco1`` on the same build. The clone sat beside the locked copy of the limits, RTL, constraints and testbench, so both configurations' ``lock`` checks compared with it (3 of 3 items each). The machine of R12d had been replaced, so R12e started with nothing of R11's or R12d's builds.

Timeline
--------

``make signoff`` started at 12:12:50 and ended at 14:27:40, 2 hours 15 minutes (``real 134m49.603s``), and returned 0:

* 1.1's flow, from synthesis at 12:12 to the finished database at 13:00: synthesis 1 minute, floorplan and power grid half a minute, placement 4 minutes, clock tree 4.5 minutes, global and detailed route 25.5 minutes, extraction and 1.1's ECO stage 11.5 minutes, finish 1 minute;
* beside 1.1's checks and sign-off, the ECO from 13:01 to 13:18: patched synthesis and plan 1 minute, splice and route 10 minutes, extraction and repair 5.5 minutes, finish 1 minute;
* 1.1's project checks and views, then ``signoff run signoff/prd.toml -j 8 --record``, whose DRC (2,257 s) set its length;
* the ECO's project checks and views, then ``signoff run signoff/prd_eco1.toml -j 8 --record`` from 13:50, whose DRC took 2,218 s.

The two sign-off runs printed as their last lines::

    SIGNOFF OPEN prd (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN prd_eco1 (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

Release 1.1 rebuilt
-------------------

R11's build was not kept when its machine was replaced, so its databases could not be compared with R12e's byte for byte. What R12e could compare: sign-off's ``rebuilt`` check of ``prd`` passed (4 of 4 items), so the LEF and the three Liberty files written from R12e's 1.1 database equal those committed in ``views/`` from R10c, which R11 had rebuilt byte for byte; every one of the 15 figures that ``--record`` wrote for ``prd`` equals R11's row in ``runs/signoff.csv`` (the file was unchanged after the run); and the floorplan check, the scan shift simulation, the stall report (``setup_wns_ns 0.802``, 1,420 endpoints) and the clock report (``mean_ns 2.358 max_ns 2.930 skew_ns 0.857``) read as R11's. For the next rebuild, the SHA-256 sums of R12e's databases are::

    9c14c66b12399d477ea68af6aed24588a057622fb64a17a7200851fc81b474c0  flow/floorplan.odb
    e31cc165a292022c6f9f4cb8186b7444d39c42cca586db3d980ac9fcfc03a539  flow/pdn.odb
    b64c6ef5170baa5c8921165b7d6d02cedaa969a6fa08f79b48f77c2478d1851b  flow/place.odb
    fe880798567229d9249a9315d9cb96c70946c58724c6186878b4f2ad1ea49114  flow/cts.odb
    a8142ec297aafde6a0ce0db1f5e44ddf663a25a0ad48c55da91f466af8d557b7  flow/route.odb
    05f36e597ff3cbe2517d7502ddf0edb347f7bc766da72cdb64ddce245c01ee96  flow/final.odb
    692d3d9f8e47ef7ecd4e6e7c57ac3e522835486f83db22f36ce1c6ec04e35189  flow/prd_synth.v
    5f869197c9e556dd2462a4a9d4e522a9b90271592e9d36745f485850b12136c6  flow/final.v
    e64b735c6eb30bf222883f8d526a1be6a440e00fc5edf33090344e89beb4202f  eco/flow/prd_synth.v
    f4c43947ac013f0d311cbf92318ee5041933f0cff74e0ab3e117a115c77c159f  eco/flow/route.odb
    d9999aec5131e329f4919e26cd2431dea526cf8b3773b84343dcc82d012c5846  eco/flow/final.odb
    4f60986941abfc4ac62e8a4749ea0f09a35ca47dac5b671a051234147c7ec2f4  eco/flow/final.v

The ECO rebuilt
---------------

The ECO of R12e gave R12d's plan (40 cells, 47 reused nets, 0 barred), its splice (40 added, 11 removed, 97 nets routed), its spliced timing (setup -0.079 ns) and its repair (one cell resized, two nets routed), and ``prd_eco1``'s ``rebuilt`` check passed, 4 of 4 items: the LEF and Liberty files written from R12e's ECO database equal those committed in ``views/eco1`` from R12d. ``make eco1-views-doc`` on R12e's build wrote ``doc/integration_clocks_eco1.inc`` unchanged.

On the ECO's database the project's checks passed: the floorplan check (utilization 0.519, aspect 1.599, lane density 0.401), the scan shift simulation (6,848 of 6,848 scan flops, every ``scan_out`` its ``scan_in`` delayed by its chain's length in every cycle), the four-state check on the patched RTL, the stall report (``stall slow setup_wns_ns 0.464 tns_ns 0.000 endpoints 1420 failing 0``) and the clock report (``clocks slow core_clk registers 6734 min_ns 2.072 mean_ns 2.360 max_ns 2.929 skew_ns 0.857``). The stall group's worst setup slack fell from 0.802 to 0.464 ns, because ``u_seq.cancelled`` and ``u_seq.failed`` now read the drop and overrun flags in the cycle of the stall; it stays met.

Sign-off's frozen figures, against 1.1's final database::

    cells_added 40      (goal at most 80)
    cells_removed 11    (goal at most 40)
    cells_resized 1     (goal at most 40)
    cells_moved 0       (goal 0)
    nets_rerouted 158   (goal at most 160)

The splice routed 97 nets and the repair 2, and sign-off counts 158 nets whose wires differ from 1.1's. The other 59 are neighbours whose wires the detailed router moved to make room, the same disturbance that moved the clock arrivals of the failing path above. 158 is 2 under the goal, which was bounded from the plan before the ECO ran (five registers, 40 cells, 47 reused nets, a margin of one net in five).

Release verdict
---------------

``signoff run signoff/prd_eco1.toml --release --out build/signoff_release_eco1`` on R12e's build, from 14:30:48 to 14:41:06 (``real 10m18.678s``), printed as its last line::

    SIGNOFF FAIL prd_eco1 (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

A release does not accept a pending row, so the mutants' open item is a failure there, as in releases 1.0 and 1.1. The survivors are prd's five (``signoff/pending``). ``record`` compared the figures with ``runs/signoff.csv`` of the ``make signoff`` run and found them equal.

Before and after
----------------

Both columns are from R12e: ``prd`` on 1.1's final database and ``prd_eco1`` on the ECO's. Power and IR drop are at the typical corner on the workload run's activity without glitch power; the SRAMs' share rests on the kit's Liberty models and is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - logic cells after synthesis
     - 58,923
     - 58,702
   * - placed cells
     - 72,871
     - 72,901
   * - setup slack, slow (ns)
     - +0.0510
     - +0.0510
   * - setup slack, typical / fast (ns)
     - +1.512 / +1.702
     - +1.512 / +1.702
   * - hold slack, fast / slow (ns)
     - +0.0438 / +0.141
     - +0.0495 / +0.160
   * - power (mW)
     - 25.96
     - 25.97
   * - clock network power (mW)
     - 7.927
     - 7.935
   * - cell area (um2)
     - 1,101,653
     - 1,101,911
   * - utilization
     - 51.88%
     - 51.89%
   * - wire length (um)
     - 3,777,510
     - 3,783,891
   * - static IR drop
     - 0.0965% (1.158 mV)
     - 0.0965% (1.158 mV)
   * - clock skew / port register skew (ns)
     - 0.857 / 0.118
     - 0.857 / 0.116
   * - clock slew (ps)
     - 113.99
     - 113.99
   * - stall group setup (ns)
     - +0.802
     - +0.464

Not run or not checked
----------------------

* An abort against a history overrun (ERROR 2) was not tested in R12. R13 (:doc:`r13_history_abort`) added the walk to run ``overrun`` and found a defect of release 1.2: an abort taken in the cycle before a late history read ends with ERROR record 3 and STATUS.OVERRUN set.
* The mutants stay open at 25 of 30 (``signoff/pending``).
* The detailed router moves neighbours' wires when it routes the ECO's nets (59 nets beyond the 99 that the ECO routed); no setting of the splice was tried that holds them.
