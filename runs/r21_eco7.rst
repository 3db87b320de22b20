============================================================
R21: ECO 7, release 1.8 (antenna diodes beside the SRAMs)
============================================================

The GDS of releases 1.1 to 1.7 breaks the kit's antenna rule on nets into the SRAMs once the metal and gates inside the SRAMs count and a driver protects a gate only from the metal step that joins it. Sign-off's antenna check, ``check_antennas`` on the routed database, passes every release: it reads an SRAM only through its LEF and credits a net's driver at every metal. ECO 7 adds a diode beside every SRAM input and beside every input that an SRAM output drives, on 1.7's routed database, and changes neither RTL nor bench. R21 is this ECO's build, the rebuild of 1.1 to 1.7 under it, and the strict check of every release's GDS.

The strict check
================

``scripts/antenna_strict`` runs a run-time copy of the kit's KLayout antenna deck on a GDS, changed so that no net counts as having a diode as a whole and each layer's ratio is zero once the gate's net at that step holds a diode or driver (:doc:`../doc/verification`, Antennas). ``make antenna-strict-test`` saw it fail on a gate under a 200 um2 plate (ratio 985) and on the same gate with a diode joined only through Metal2, and on a report without rule Ant.g, and pass with the diode joined on Metal1.

On the GDS of each of 1.1 to 1.7, rebuilt in this run, it printed the same 46 gates, each twice (two gates behind one SRAM input), byte for byte the same lines::

    gate at (405.02, 157.92) in u_front.u_hist.u_hist0.u_mem (RM_IHPSG13_1P_512x64_c2_bm_bist): Ant.b_Metal2 254; Ant.b_Metal3 254; ...
    gate at (393.80, 166.32) in u_front.u_hist.u_hist0.u_mem (RM_IHPSG13_1P_512x64_c2_bm_bist): Ant.b_Metal4 236; ...
    gate at (405.02, 153.47) in u_front.u_hist.u_hist0.u_mem (RM_IHPSG13_1P_512x64_c2_bm_bist): Ant.b_Metal4 225; ...
    31 rules read, 244 markers on 46 gates, run time 870 s
    antenna-strict: FAIL

By first failing layer and ratio: ``u_hist0`` 254 (Metal2), 236 and 225 (Metal4), and 200 to 204; ``u_hist2`` 201 to 204; ``u_engine.u_refmem.u_ref.u_mem`` 205 and 206. Three inputs are over 220. The check names a gate inside an SRAM by its SRAM only. Two of ``u_hist2``'s inputs at 202 lie under ``A_DIN[8]`` and ``A_DIN[9]`` (gates 0.3 um from the pins); the address gates of ``u_hist0`` do not lie under their pins. Each run took 14 to 18 minutes at two threads beside the ECO flows.

Rebuild of 1.1 to 1.7
=====================

The machine held no build. ``make finish`` and then ``make eco6`` ran in the main checkout at ed8f4b5 on an empty build folder, at the default eight threads, with the syntheses of the ECOs beside the flow: 1.1's flow from 19:16 to 20:13 (route 33 minutes), then ECO 1 to ECO 6, whose final databases were written at 20:29, 20:41, 20:59, 21:20, 21:46 and 22:15. The 27 databases and netlists of 1.1 to 1.4 whose SHA-256 sums R16 recorded came out byte-equal to R16's. R18 to R20 recorded no sums; ECO 6's splice again added 96 cells, removed 17 and routed 121 nets, and its finished database read setup +0.033 ns and hold +0.051 ns (fast) and +0.152 ns (slow) in the flow, as in R20.

Trials on 1.1's database
========================

The ECO's stages ran first on 1.1's final database: the plan, splice, extraction, repair, timing and finish scripts by hand, with ``PRD_BUILD`` set to a scratch folder outside the repository, ``PRD_ECO_START=build/flow/final.odb`` and ``PRD_THREADS=6``, beside ECO 1 to ECO 4, and then the strict check on the scratch GDS.

Trial a placed each diode at its target (below or above its SRAM pin just outside the keep-out, or on the cell it guards) and let the legalizer move it, with every other cell locked: 2,072 diodes, 9.3 um from their targets at the median and 61.5 um at most, 909 nets routed again (one diode added by the router's antenna repair), one cell sized by the repair, setup +0.047 ns and hold +0.044 ns in the flow. Sign-off's ``frozen`` check against 1.1 read 0 cells added (it counts no antenna diode), 1 resized and 1,007 nets rerouted. The strict check left two gates of ``u_hist2`` at 206 on Metal2, under ``A_DIN[54]``. That net runs on Metal2 from ``u_hist0``'s pin to ``u_hist2``'s; the legalizer had put ``u_hist2``'s diode 8.6 um to the side, the router joined it through a Metal3 jog, and 190 um of Metal2 on the pin's side reached the gate before the diode did.

Trial b put each SRAM input's diode in the column of the Metal2 track nearest its pin, its A pin under the track, in the first row outside the keep-out with free sites there, where a straight Metal2 wire and a Via1 reach it. All 1,704 found a column. The repair changed nothing, the flow read setup +0.030 ns and hold +0.044 ns, ``frozen`` read 0 added, 0 resized and 989 nets rerouted, and the strict check printed::

    31 rules read, 0 markers on 0 gates, run time 1048 s
    antenna-strict: PASS

The ECO
=======

The plan on 1.7's final database (``build/eco7/flow/reports/eco7_plan.txt``) listed 2,072 diodes on 909 nets: 1,704 beside the 284 inputs of each of the six SRAMs (clock, tied and BIST pins among them) and 368 beside the inputs that the SRAMs' outputs drive. ``prd_eco7``'s goals were set from it before the build (67537a9): cells_added 909, removed 0, resized 909, moved 0, nets_rerouted 2,909.

The splice put all 1,704 SRAM diodes in their columns. Their distance from the pin, the 20 um keep-out included, was 20 to 30 um for 664 of them, 30 to 40 um for 470, 40 to 50 um for 305, 50 to 60 um for 159 and 60 to 140 um for 106; the rows nearest the keep-out are full in many columns. It routed 909 nets again. After the first detailed route ``check_antennas`` found three nets over its limit, ``repair_antennas`` added three diodes, and the second detailed route ended with no marker and no antenna violation.

The first repair stopped::

    eco7 repair: 1 pins over a limit on the ECO's nets: {u_engine.u_refmem.u_ref.u_mem/A_DIN[34]}
    Error: eco_repair.tcl, 133 u_engine.u_refmem.u_ref.u_mem/A_DIN[34]: over a limit, and hold36434 has no stronger size

The net's driver is a hold delay cell (``dlygate4sd3_1``) 250 um from the pin, and the pin's diode found its column 49 um beyond the pin, so the slew at the pin read 0.81 ns against the SRAM's 0.60 ns on the splice's extraction. In an ECO of diodes the repair now puts a buf_4 beside such a driver for all its loads (f2aa156), and the second repair added ``eco7_buffer_1`` and routed its two nets. ECO 1 to ECO 6 do not take that path, and their repair stages were not run again with the changed script, which make would do on their next build. Extraction read setup +0.029 ns and hold +0.051 ns (fast) and +0.153 ns (slow) before the repair and after it, so the timing stage, whose margin is 20 ps, sized nothing. The finished database read the same in the flow. The ECO took from 22:19 to 22:46 at eight threads, the first repair included.

``runs/r21_eco7_cells.png`` (``make eco7-picture``) shows the window of 110 x 66 um at (840, 786) um, above the pin edge of ``u_ref``, that holds 46 of the 2,073 cells named ``eco7_*``; the three diodes of the router's antenna repair are named ``ANTENNA_*`` and not drawn red.

``make eco7-layers`` lists 14 of the GDS's 34 layers as changed against 1.7: Activ, GatPoly and Cont (the diodes and the fill round them), Metal1 (shapes and pins), Metal2 to Metal5, Via1 to Via4, and Recog.diode, within x 8 to 1,741 um and y 194 to 1,518 um. NWell, pSD, TopVia1 and TopMetal1 are unchanged. The LEF written by ``make eco7-views`` is byte-equal to 1.7's. The timing models of the ports change by up to 0.107 ns at the slow corner (``smp_tdata[2]``; ``fft_out_tready`` 0.097 ns, ``test_mode`` 0.089 ns), 0.084 ns typical and 0.066 ns fast (``fft_out_tready``), compared as the largest change of any value in each pin's tables.

Sign-off
========

``make eco7-signoff-run`` ran ECO 7's checks (floorplan targets, with no cell in a keep-out; the scan shift through all four chains, 6,865 flip-flops; the four-state check with the six RTL patches; the stall and clock reports; the layers), its views and ``signoff run signoff/prd_eco7.toml -j 8 --record`` (about 55 minutes, DRC 2,611 s), which printed::

    SIGNOFF OPEN prd_eco7 (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

The mutants are the five survivors of every release (``signoff/pending``, ``prd_eco7:mutants:all``). Every other check passed: setup +0.0295 ns at the slow corner (typical +1.512, fast +1.702; shift mode +1.144); hold +0.0511 ns fast and +0.153 ns slow; power 25.64 mW and clock network power 7.954 mW at the typical corner on the workload run (estimates: no glitch power, the SRAMs' share from the kit's Liberty models); cell area 1,117,551 um2 (52.3% utilization); static IR drop 0.0965% (1.158 mV); clock slew 104.8 ps, mean core_clk arrival 2.380 ns with a skew of 0.842 ns, port register skew 0.116 ns; DRC (0 markers), LVS with the SRAMs as the kit's black boxes, equiv, rtl, crossings, gatesim (24 of 24), coverage (99.07% lines, 97.48% branches), antenna (``check_antennas``, with its ``tool:`` row), frozen (6 of 6) and goals (13 of 13). The bench's twelve runs took 38.5 s. ``make stall-report`` read +0.295 ns over 1,420 endpoints. ``runs/signoff.csv`` holds this run's figures for ``prd_eco7``.

The ECO's frozen figures against 1.7's final database, with the goals set from its plan before the build: 1 cell added (goal at most 909; sign-off counts the repair's buffer and no diode), 0 removed (0), 0 resized (909), 0 moved (0), 988 nets rerouted (2,909).

``make eco7-antenna`` (the strict check at four threads, beside the sign-off) printed::

    31 rules read, 0 markers on 0 gates, run time 939 s
    antenna-strict: PASS

``signoff run signoff/prd_eco7.toml --release`` on the same build, with ``views/eco7`` in place, then printed::

    SIGNOFF FAIL prd_eco7 (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

The mutants are its only failure, as in every release; the ``tool:`` row of the antenna check adds a note only.

``.ci/run`` from a clean clone of 2c72ed3 with an empty HOME passed in 29 minutes 58 seconds (real 29m57.6s), at low priority beside this sign-off. A first run from 67537a9 failed: ``prd_eco7``'s mutants had no pending row yet, which 0981778 added.

Not run or not checked
======================

* ``scripts/antenna_strict`` is the project's stand-in, not sign-off; ``signoff/pending`` keeps a ``tool:`` row for the antenna check of every configuration. It judges the kit's antenna rules only, names a gate inside an SRAM by its SRAM, and a marker's pin only by hand.
* The repair stages of ECO 1 to ECO 6 were built with ed8f4b5's ``flow/eco_repair.tcl``; f2aa156 adds a branch that only an ECO of diodes takes, and they were not run again with it.
* 1.8 has not been rebuilt by one ``make signoff`` from a clean clone; ``make signoff``'s new order (ECO 7's sign-off and strict check, then 1.2 to 1.7 two at a time) has not been run as one command.
* Releases 1.1 to 1.7 keep their faults; their layouts are not changed.
* The top-level antenna rules at the block's pins (integration notes, Antennas) are the top's, and no top was built.
