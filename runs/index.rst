====
Runs
====

Each row is one run of the flow on the full design. WNS and TNS are setup at the slow corner (1.08 V, 125 C, 5% OCV, 255 ps uncertainty) as the flow's own timer reports them at the stage reached, hold is the worst hold slack at the fast corner, and area is the standard cell area without fill. Figures before routing use estimated wires. A run that decided something has its own record. ``runs/signoff.csv`` is written by ``signoff run --record`` at the end of ``make signoff`` and holds the figures of the last recorded runs: R22's of ``prd_eco8`` (release 1.9), R21's of ``prd_eco7`` (release 1.8), R20's of ``prd_eco6`` (release 1.7), R19's of ``prd_eco5`` (release 1.6), R18's of ``prd_eco4`` (release 1.5), R15's of ``prd`` and ``prd_eco3`` (release 1.4, which R16 wrote again byte for byte; those of ``prd`` equal R11's, R12e's and R14's), R14's of ``prd_eco2`` (release 1.3) and R12e's of ``prd_eco1`` (release 1.2), both of which R15 rebuilt byte for byte without ``--record``; R08's were the ones of release 1.0. R09 and R10c ran without ``--record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`r01_lanes`
     - 46c8923
     - synthesis at 6, 8 and 10 lanes
     -
     -
     -
     -
     -
     - see record
   * - :doc:`r02_first_pass`
     - 0f7c8da
     - placement
     - -1.406
     - -17.98
     - -0.280
     -
     -
     - 994,246
   * - :doc:`r02_first_pass`
     - flow in progress after 0f7c8da
     - clock tree
     - +0.038
     - 0.00
     - +0.047
     -
     -
     - see record
   * - :doc:`r02_first_pass`
     - flow in progress after 0f7c8da
     - global route
     - -1.637
     -
     - +0.050
     - 0
     -
     -
   * - :doc:`r02_first_pass`
     - flow in progress after 0f7c8da
     - routed, sign-off timing on extracted parasitics
     - -0.727
     - -14.68
     - -0.013
     - 0
     - 0 router markers, 0 antenna nets after two repair rounds
     - 1,157,360
   * - :doc:`r03_clean_signoff`
     - 901e277
     - ``make signoff`` from a clean clone, routed and signed-off figures
     - -0.726
     - -14.64
     - -0.013
     - 0
     - 0 (DRC and LVS clean)
     - 1,157,360
   * - :doc:`r04_reset_tree_eco`
     - 7708b0a
     - placement
     - -0.978
     - -6.48
     - -0.278
     -
     -
     - see record
   * - :doc:`r04_reset_tree_eco`
     - 7708b0a
     - clock tree
     - +0.117
     - 0.00
     - +0.099
     -
     -
     -
   * - :doc:`r04_reset_tree_eco`
     - 7708b0a
     - global route
     - -1.128
     -
     - +0.062
     - 0
     -
     -
   * - :doc:`r04_reset_tree_eco`
     - 7708b0a
     - ``make signoff`` after the ECO, sign-off timing on extracted parasitics
     - -0.404
     - -1.31
     - met
     - 0
     - 0 (DRC and LVS clean)
     - 1,170,930
   * - :doc:`r05_clock_structure`
     - 66433a3
     - placement
     - -0.595
     - -1.69
     - -0.281
     -
     -
     -
   * - :doc:`r05_clock_structure`
     - 66433a3
     - clock tree
     - -0.905
     - -4.73
     - +0.098
     -
     -
     -
   * - :doc:`r05_clock_structure`
     - 66433a3
     - global route
     - -2.421
     - -603.2
     - +0.089
     - 0
     -
     -
   * - :doc:`r05_clock_structure`
     - 66433a3
     - routed, extracted at sign-off's rc corners, before the ECO; stopped there
     - -1.944
     - -119.5
     - +0.055
     - 0
     - 0 router markers
     -
   * - :doc:`r06_booth_eco_corners`
     - 5e167ce
     - placement
     - +0.019
     - 0
     - -0.272
     -
     -
     -
   * - :doc:`r06_booth_eco_corners`
     - 5e167ce
     - clock tree
     - +0.104
     - 0
     - +0.100
     -
     -
     -
   * - :doc:`r06_booth_eco_corners`
     - 5e167ce
     - global route
     - -1.294
     - -528.3
     - +0.034
     - 0
     -
     -
   * - :doc:`r06_booth_eco_corners`
     - 5e167ce
     - routed, extracted at sign-off's rc corners, before the ECO
     - -1.375
     - -18.6
     - +0.042
     - 0
     - 0 router markers
     -
   * - :doc:`r06_booth_eco_corners`
     - 5e167ce
     - ``make signoff`` after the ECO, sign-off timing (DRC not ended)
     - -2.255
     - -304.9
     - +0.094
     - 0
     - LVS clean, DRC not ended
     - 1,195,575
   * - :doc:`r07_route_repair_liberty`
     - 432a138
     - placement
     - +0.078
     - 0
     - -0.272
     - -
     - -
     - -
   * - :doc:`r07_route_repair_liberty`
     - 432a138
     - clock tree
     - -0.121
     - -0.28
     - +0.100
     - -
     - -
     - -
   * - :doc:`r07_route_repair_liberty`
     - 432a138
     - global route, after setup repair by sizing
     - -1.185
     - -164.1
     - +0.035
     - 0
     - -
     - -
   * - :doc:`r07_route_repair_liberty`
     - 432a138
     - routed, extracted at sign-off's rc corners and Liberty, before the ECO
     - -0.189
     - -0.56
     - +0.063
     - 0
     - 0 router markers
     - -
   * - :doc:`r07_route_repair_liberty`
     - 432a138
     - finished, the flow's own extraction after the ECO
     - -0.116
     - -0.20
     - +0.067
     - 0
     - 0 router markers, 0 antenna nets
     - see record
   * - :doc:`r07_route_repair_liberty`
     - 432a138
     - ``make signoff`` after the ECO, sign-off timing (DRC in its own run)
     - -0.116
     - -0.2
     - +0.054
     - 0
     - LVS clean
     - 1,260,908
   * - :doc:`r08_useful_skew`
     - 0d4e90c
     - placement, clock tree, routing
     - as R07
     -
     -
     -
     -
     - databases equal to R07's
   * - :doc:`r08_useful_skew`
     - 0d4e90c
     - ECO after sizing and useful skew, before its routing
     - +0.054
     - 0
     - +0.063
     - -
     - -
     - -
   * - :doc:`r08_useful_skew`
     - 0d4e90c
     - finished, the flow's own extraction after the ECO
     - +0.031
     - 0
     - +0.064
     - 0
     - 0 router markers, 0 antenna nets
     - see record
   * - :doc:`r08_useful_skew`
     - c29a72d
     - ``signoff`` of every check in one run, with ``--record``
     - +0.031
     - 0
     - +0.055
     - 0
     - DRC and LVS clean
     - 1,261,032
   * - :doc:`r08_useful_skew`
     - c29a72d
     - ``signoff --release`` on the same build: release 1.0, fails on the mutants alone
     - +0.031
     - 0
     - +0.055
     - 0
     - DRC (front, back, wells) and LVS clean
     - 1,261,032
   * - :doc:`r08_breakdown`
     - 4aad6c7 (R08's build)
     - ``make power-report``: clock power and cell area of R08 by part
     - +0.031
     - 0
     - +0.055
     - -
     - -
     - 1,261,032
   * - :doc:`r09_clock_trials`
     - bbccd34 to 752a33f
     - clock tree trials t1 to t6 on R08's placement (estimated wires)
     - see record
     - 
     - 
     - -
     - -
     - 1,138,873 to 1,191,377
   * - :doc:`r09_clock_trials`
     - 752a33f
     - trial p1: placement with shared ties and capture registers
     - +0.073
     - 0
     - -0.274
     - -
     - -
     - -
   * - :doc:`r09_clock_trials`
     - 752a33f
     - trial p1: global route after repair and recovery
     - -0.177
     - 
     - +0.100
     - 0
     - -
     - -
   * - :doc:`r09_clock_power`
     - 752a33f
     - placement
     - +0.072
     - 0
     - -0.274
     - -
     - -
     - -
   * - :doc:`r09_clock_power`
     - 752a33f
     - clock tree
     - -0.145
     - -1.44
     - +0.097
     - -
     - -
     - -
   * - :doc:`r09_clock_power`
     - 752a33f
     - global route, after repair and recovery
     - -0.191
     - -2.30
     - -0.026
     - 0
     - -
     - -
   * - :doc:`r09_clock_power`
     - 752a33f
     - routed, extracted, before the ECO
     - -0.959
     - -15.75
     - +0.048
     - 0
     - 0 router markers
     - -
   * - :doc:`r09_clock_power`
     - 752a33f
     - finished, the flow's own extraction after the ECO
     - -0.122
     - -0.91
     - +0.051
     - 0
     - 0 router markers, 0 antenna nets
     - see record
   * - :doc:`r09_clock_power`
     - 752a33f
     - ``signoff`` of every check but drc, rebuilt and record; drc in its own run
     - -0.1217
     - -0.913
     - +0.0513
     - 0
     - DRC (862 rules, in its own run) and LVS clean
     - 1,101,145
   * - :doc:`r10_eco_closure`
     - d422d1d (clock tree on), ECO of cd0a863
     - routed, extracted, before the ECO
     - -0.833
     - -15.28
     - +0.057
     - 0
     - 0 router markers
     - -
   * - :doc:`r10_eco_closure`
     - d422d1d, ECO of cd0a863
     - ``signoff`` of placement, routing, antenna, power, ir, parasitics, slack, clocks and electrical
     - -0.0415
     - -0.041
     - +0.0437
     - 0
     - electrical failed (``A_DIN[32]`` of ``u_ref``)
     - 1,101,600
   * - :doc:`r10_eco_closure`
     - R10's route, ECO trial R10b
     - ``signoff`` of parasitics, slack, electrical and clocks
     - +0.0513
     - 0
     - +0.0440
     - 0
     - electrical failed (``A_DIN[32]`` of ``u_ref``)
     - -
   * - :doc:`r10_eco_closure`
     - R10's route, ECO of ada9323 (R10c)
     - ``signoff`` of every check but drc, rebuilt and record; drc in its own run
     - +0.0510
     - 0
     - +0.0437
     - 0
     - DRC (862 rules, in its own run) and LVS clean
     - 1,101,653
   * - :doc:`r11_release`
     - d36b738, release 1.1
     - ``make signoff`` from a clean clone, then ``signoff run --release``: FAIL on the mutants alone
     - +0.0510
     - 0
     - +0.0437
     - 0
     - DRC (862 rules, and the release's three decks) and LVS clean
     - 1,101,653
   * - :doc:`r12_eco1` (R12a)
     - 90181cd, ECO 1 on R11's route, two registers
     - ``signoff`` of prd_eco1: equiv failed (``u_seq.failed``, a reused net that matched by chance)
     - +0.051
     - 0
     - +0.044
     - 0
     - no router marker
     - see record
   * - :doc:`r12_eco1` (R12b, R12c)
     - dc98071 (R12b), 2c7296b (R12c)
     - plan (R12b, superseded by the RTL change); repair (R12c, DPL-0036 on two antenna diodes)
     -
     -
     -
     -
     -
     - see record
   * - :doc:`r12_eco1` (R12d)
     - 0f96d92, ECO 1 on R11's route
     - ``signoff`` of prd_eco1: FAIL on rebuilt alone (views/eco1 not committed yet), mutants open
     - +0.0510
     - 0
     - +0.0495
     - 0
     - DRC and LVS clean
     - 1,101,911
   * - :doc:`r12_eco1` (R12e)
     - 9a6053e, release 1.2
     - ``make signoff`` from a clean clone (1.1 and the ECO), then ``signoff run --release`` of prd_eco1: FAIL on the mutants alone
     - +0.0510
     - 0
     - +0.0495
     - 0
     - DRC (862 rules) and LVS clean, both databases
     - 1,101,911
   * - :doc:`r13_history_abort`
     - main from fda6fcf, with release 1.2's flow inputs
     - 1.1 and ECO 1 rebuilt to GDS, every database byte-equal to R12e's; ``signoff --only gatesim`` of prd_eco1 with R13's walk: the walk fails on the final netlist as in RTL (a defect of 1.2, open)
     - +0.051
     - 0
     - +0.049
     - 0
     - not run (R12e's databases)
     - 1,101,911
   * - :doc:`r14_eco2`
     - 90edb46, release 1.3
     - ``make signoff`` from a clean clone (1.1, ECO 1 byte-equal to R12e, ECO 2), then ``signoff run --release`` of prd_eco2: FAIL on the mutants alone
     - +0.0510
     - 0
     - +0.0498
     - 0
     - DRC and LVS clean, all three databases
     - 1,101,941
   * - :doc:`r15_eco3`
     - 10a46da, release 1.4
     - ``make signoff`` from a clean clone (1.1, ECO 1 and ECO 2 byte-equal to R14, ECO 3), ``prd_eco3``'s sign-off again alone after an out-of-memory kill, then ``signoff run --release`` of prd_eco3: FAIL on the mutants alone
     - +0.0510
     - 0
     - +0.0467
     - 0
     - DRC and LVS clean
     - 1,102,214
   * - :doc:`r16_rebuild`
     - cc1fade, release 1.4 rebuilt
     - one ``make signoff`` from a clean clone, every database byte-equal to R15's, peak 36.9 GB; five trials with CONT find a defect of 1.4 (ACQ_COUNT); ``signoff run --release`` of prd_eco3: FAIL on bench, coverage, mutants and gatesim
     - +0.0510
     - 0
     - +0.0467
     - 0
     - DRC and LVS clean
     - 1,102,214
   * - :doc:`r17_failing_runs`
     - 65baf40
     - ECOs 1 to 3 rebuilt, every database byte-equal to R16's; the failing trials of 1.2 and 1.4 in runs ``overrun_walk`` and ``overflow_cont`` of their own, while runs ``overrun`` and ``overflow`` pass in RTL and gatesim
     -
     -
     -
     -
     - not run
     - as R16
   * - :doc:`r18_eco4`
     - 9f27514, release 1.5
     - ECO 4 on 1.4's final database: flush answer outside the flush wait discarded, drop in DONE with CONT not counted, ``prd_flat.sdc`` with the exceptions; sign-off fails only ``rebuilt`` (views committed during the run, passed alone) and is open on the mutants; ``signoff run --release``: FAIL on the mutants alone
     - +0.0007
     - 0
     - +0.0484
     - 0
     - DRC and LVS clean
     - 1,102,524
   * - :doc:`r19_eco5`
     - 3aa012d, release 1.6
     - ECO 5 on 1.5's final database: ``flush_owed``, three flip-flops added and inserted into the scan chains; ECO 1 to ECO 4 rebuilt byte-equal; a first build (wires split at 400 um) fails sign-off setup by 0.082 ns; the release build is open on the mutants alone; ``signoff run --release``: FAIL on the mutants alone
     - +0.0333
     - 0
     - +0.0511
     - 0
     - DRC and LVS clean
     - 1,104,482
   * - :doc:`r20_eco6`
     - 779adb2, release 1.7
     - ECO 6 on 1.6's final database: ``flush_guard``, fourteen flip-flops added after ``flush_owed`` on chain 1; ECO 1 to ECO 5 planned again byte-equal; a first build with raw bracketed names stops ``make eco6-views``; the release build is open on the mutants alone; ``signoff run --release``: FAIL on the mutants alone
     - +0.0333
     - 0
     - +0.0511
     - 0
     - DRC and LVS clean
     - 1,106,241
   * - :doc:`r21_eco7`
     - 2c72ed3, release 1.8
     - ECO 7 on 1.7's final database: 2,072 antenna diodes beside the SRAMs' inputs and the inputs that their outputs drive, and one repair buffer; 1.1 to 1.7 rebuilt (1.1 to 1.4 byte-equal to R16), whose GDS the strict antenna check fails at 46 gates and 1.8's passes; the release build is open on the mutants alone; ``signoff run --release``: FAIL on the mutants alone
     - +0.0295
     - 0
     - +0.0511
     - 0
     - DRC and LVS clean
     - 1,117,551
   * - :doc:`r22_eco8`
     - 1d7c977, release 1.9
     - ECO 8 on 1.8's final database: ``apb_rst_n`` into the core domain through a second synchronizer for the set of ``flush_owed`` and the load of ``flush_guard``, two flip-flops added after ``bridge_rdata[11]`` on chain 3; the repair stages of ECO 1 to ECO 6 rebuilt byte-equal; a first build with the timing stage at 20 ps read -0.013 ns; the strict antenna check passes 1.9's GDS; the release build is open on the mutants alone; ``signoff run --release``: FAIL on the mutants alone
     - +0.0149
     - 0
     - +0.0511
     - 0
     - DRC and LVS clean
     - 1,118,472
