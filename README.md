# Caprera-PRD preamble detector

`prd` finds the ATSC 3.0 bootstrap and the DVB-T2 P1 symbol in a stream of baseband samples, measures their timing and carrier offsets and decodes their signaling. It is one flat block in IHP SG13G2 with six 512x64 SRAMs, clocked at 117.5 MHz, placed between the shared FFT engine (west) and the equalizer (east). The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the hand-off in [doc/integration.rst](doc/integration.rst), and each release's history in [doc/releases.rst](doc/releases.rst).

![routed layout, standard cell density in 20 um bins and the six SRAMs](runs/layout.png)

*Routed layout of release 1.1, drawn by `make picture` from R10c's `build/flow/final.odb`, which R11 rebuilt byte for byte. Release 1.2's ECO adds 40 cells to it ([runs/r12_eco1_cells.png](runs/r12_eco1_cells.png), R12d), release 1.3's two more ([runs/r14_eco2_cells.png](runs/r14_eco2_cells.png), R14), release 1.4's 59 ([runs/r15_eco3_cells.png](runs/r15_eco3_cells.png), R15), release 1.5's 86 ([runs/r18_eco4_cells.png](runs/r18_eco4_cells.png), R18), release 1.6's 106, three flip-flops and 81 repair buffers among them ([runs/r19_eco5_cells.png](runs/r19_eco5_cells.png), R19, a window round one of its logic cells; the others lie across the die), release 1.7's 121, fourteen flip-flops among them ([runs/r20_eco6_cells.png](runs/r20_eco6_cells.png), R20), and release 1.8's 2,075 antenna diodes and one buffer ([runs/r21_eco7_cells.png](runs/r21_eco7_cells.png), R21, a window above the pins of `u_ref`; the others lie along the pin edges of all six SRAMs and beside the cells that the SRAMs drive), and release 1.9's 98, two flip-flops and 39 repair buffers among them, for 43 that it removes ([runs/r22_eco8_cells.png](runs/r22_eco8_cells.png), R22, a window beside `flush_owed` that holds 46 of its logic cells).*

## Status

**The block is not signed off.** No release passed `signoff run --release`: 1.0 to 1.9 each failed on the mutants (25 of 30 caught against 26), 1.4 in R16 also on its defect with CTRL.CONT. Release 1.9 is the current one and replaces 1.8 at the chip. It is ECO 8 on 1.8's layout, which takes `apb_rst_n` into the core domain through a second synchronizer, so that resets of both domains whose pins overlap for three `core_clk` edges are seen together (1.7 and 1.8, and by its RTL 1.6, hang after overlaps shorter than about eight edges when the FFT engine is reset with the block). It was built in R22 from 1d7c977 (RTL and bench patches, flow and sign-off configuration) and signed off at 0e22e0b with `views/eco8` in place; later commits change documents, records and the wording of `signoff/pending`. `signoff run signoff/prd_eco8.toml --record` on R22's build printed `SIGNOFF OPEN prd_eco8 (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record`. `signoff run signoff/prd_eco8.toml --release` on the same build, with `views/eco8` in place, printed `SIGNOFF FAIL prd_eco8 (not signed off): 31 passed; failed: mutants; not applicable: levels, faults`. Sign-off's antenna check passes every release, but it cannot see antennas on nets into the SRAMs: the kit's antenna deck read strictly on the GDS (`scripts/antenna_strict`) fails 1.1 to 1.7 with 46 gates over the limit of 200 and passes 1.8 (R21) and 1.9 (R22); each configuration's antenna check has a `tool:` row in `signoff/pending`, and the strict check stands in. 1.9 has not been rebuilt by one `make signoff` from a clean clone.

* Closed: the specification, model, RTL at six lanes and testbench; constraints of both modes; the flow from synthesis to GDS with its ECO stages; in R22's sign-off of 1.9, every `signoff` check but the mutants, with timing (setup +0.0149 ns at the slow corner), power, area, IR drop, DRC and LVS met; the project's strict antenna check passes on 1.8's and 1.9's GDS (`make eco7-antenna`, R21; `make eco8-antenna`, R22), where 1.1 to 1.7 fail at 46 gates behind 23 SRAM inputs (a stand-in for sign-off, whose antenna check stays open in `tool:` rows, below); the ECOs of 1.2 to 1.5 and 1.7 to 1.9 within their frozen goals; 1.2's defect, repaired in 1.3; the sample drop in DONE without CONT, repaired in 1.4; the drop in DONE with CONT and the second flush answer after two core resets, repaired in 1.5; flush answers owed across core resets, a defect of 1.1 to 1.5, repaired in 1.6; flush answers owed across resets of both domains with an FFT engine that is not reset (the wait ended on an earlier flush's answer), a defect of 1.6, repaired in 1.7; resets of both domains that overlap at the pins for fewer than about eight `core_clk` edges taken as two resets apart, a defect of 1.6 to 1.8, repaired in 1.9; the repair stages of ECO 1 to ECO 6 under the repair script of f2aa156, rebuilt byte-equal in R22; the hand-off SDC with the block's exceptions (`prd_flat.sdc`), read back by `make views`; the environment check of the build; the DONE slot figures of R15 (`make done-slots`).
* Open: the mutants (`signoff/pending`), whose five survivors do not show at the ports in any run the bench can afford.
* Open: ECO 5 (release 1.6) missed two of its frozen goals, set from its plan before its build: 106 cells added against 80 and 278 nets rerouted against 168, because the bounds had no term for the repair's 81 buffers on spliced wires over 200 um and their nets (`signoff/pending`, rows `prd_eco5:goals:*`). 1.6's layout stays as released.
* Open, tool: `signoff`'s antenna check (`check_antennas` on the database) cannot judge nets into the SRAMs, so every configuration's `antenna:nets` item has a `tool:` row in `signoff/pending`, and `scripts/antenna_strict`, the kit's antenna deck read strictly on the GDS, stands in.
* Open, kept as released: 1.6 to 1.8 take resets of both domains whose pins overlap for fewer than about eight `core_clk` edges as two resets apart, and with the FFT engine reset at the same time the flush beat never moves again (interface, Core and APB resets that overlap). Run on 1.8's RTL, which is 1.7's, with 1.9's bench (R22); 1.6's is read from its RTL, not run. Their benches do not try such overlaps, so their sign-offs do not see it.
* Open in 1.9's bench: trial 11 tries one phase of the pins for each overlap, and neither an engine that is not reset and owes only a cut frame's bins nor a core reset within three `apb_clk` cycles after an APB reset alone; a copy whose set term drops `apb_up_core` passes runs `core_reset` and `apb` (R22, [doc/verification.rst](doc/verification.rst), Release 1.9).
* Open, kept as released: the antenna faults of 1.1 to 1.7 in their GDS read strictly, 46 gates over the ratio limit of 200, three of them over 220 (`u_front.u_hist.u_hist0.u_mem`, 254, 236 and 225; R21), listed under each configuration's `antenna:nets` row in `signoff/pending`. The strict check names a gate inside an SRAM by its SRAM, not by its pin.
* Open: the setup slack of 1.9 at the slow corner is +0.0149 ns (1.8 +0.0295 ns), on a path of `u_engine.u_binbuf` that ECO 8's rerouting moved. The ECO timing stage sizes cells of paths within 10 ps of zero on extracted wires in ECO 8 (20 ps in ECO 5 to ECO 7): at 20 ps it sized a buffer whose larger load and rerouted input net left a sibling path at -0.013 ns in the finished database, which its reading on the old wires did not show. The flow's own port timing reads input paths about 90 ps better than sign-off.
* Open, kept as released: 1.2's defect, which fails run `overrun_walk` of `prd_eco1` (a walk of 1.2's bench in a run of its own, `eco/eco1_tb_runs.patch`), and 1.4's defect with CONT, which fails run `overflow_cont` of `prd_eco3`; each is listed under its configuration's rows in `signoff/pending`, and while its run fails, coverage and mutants are unmeasured for that release. 1.3's defect is not seen by `prd_eco2`'s checks, because R15's walk is in `eco/eco3_tb.patch` only. 1.1 to 1.4 also take a second flush answer as bins, 1.1 to 1.5 end a flush wait on an earlier flush's answer, and 1.6 does so after resets of both domains (interface, Where requests meet); only the benches of 1.5 to 1.7 test these, and 1.6's defect only 1.7's.
* Open in 1.7 to 1.9: an FFT engine reset apart from the block while it owes a flush answer leaves FLUSHING high until both resets of the block overlap and the latency limit has passed after them (integration notes, Resets), and no trial drives it. The ECO's netlist can set `flush_owed` and load `flush_guard` in scan capture where the RTL does not, since the plan proves nets equal with `test_mode` low. After power-up FLUSHING stays high for the latency limit of the FFT link (14,000 cycles, 119 us) and the engine's flush answer, as specified; every bench run waits for it, and 1.9's run `core_reset` waits for it three times more after trial 11's resets. The twelve runs took 47 s in R22's bench check of 1.9, over the 40 s that `signoff` advises (1.8: 38.5 s in R21's).
* Open in the flow: two weaknesses of the ECO stage's timing reading and detailed route, and an unsettled choice of adders in synthesis ([doc/releases.rst](doc/releases.rst), release 1.1). The ECO plan's random words can miss a changed register, so the plans of ECO 3 to ECO 6 and ECO 8 prove the registers of the units they change by SAT; ECO 1's and ECO 2's rest on sign-off's `equiv` check, which passed. `ECO5_WIRE`, `ECO6_WIRE` and `ECO8_WIRE`, the wire length at which the repair splits nets, and `ECO8_TIMING`, the timing stage's margin, are not covered by the stamps. Outside ECO 7 the repair's own check counts antenna diodes as fanout, so in ECO 8 it read five drivers of 1.8 at a fanout of 9 and left them, as nets of the start; sign-off counts no diode as fanout. Many of ECO 7's SRAM diodes found their free column 30 to 120 um beyond the pin, and one such net needed a buffer. The plan takes a clock leaf for a new flip-flop while its loads stay below the fanout limit, so a leaf can reach the limit; in ECO 6 the repair then sized that leaf's buffer in place, a clock tree change that `prd_eco6`'s `[frozen]` table excepts with its reason.

## Targets and results

Each column is the release run of its release, for 1.0, for 1.1, whose layout the ECOs keep, and for the current release; every figure names the check or report that gave it. Power and IR drop are at the typical corner on the workload run's activity, without glitch power, and the SRAMs' share rests on the kit's Liberty models, so they are estimates. DRC and LVS treat the SRAMs as the kit's black boxes.

| Target | Limit or goal | 1.0 (R08, c29a72d) | 1.1 (R11, d36b738) | 1.9 (R22, 1d7c977) | Source |
| --- | --- | --- | --- | --- | --- |
| Setup, core_clk, slow | 8.51 ns, 5% OCV, 255 ps uncertainty | +0.0305 ns | +0.0510 ns (typical +1.512, fast +1.702) | +0.0149 ns (typical +1.471, fast +1.659) | `signoff` slack |
| Hold, fast / slow | 50 ps uncertainty | +0.0547 ns fast | +0.0437 ns fast | +0.0511 / +0.153 ns | `signoff` slack |
| Stall group setup | met at slow | +0.620 ns, 2,008 endpoints | +0.802 ns, 1,420 endpoints | +0.295 ns, 1,420 endpoints | `make stall-report` |
| Placement stage setup | within 0.43 ns | +0.078 ns | +0.072 ns | 1.1's placement | flow, placement |
| Flow against sign-off | within 25 ps | +0.031 / +0.064 ns (setup / hold) | +0.051 / +0.044 ns | +0.015 / +0.051 ns | flow's last stage |
| Longest pass | 1,520 cycles | 1,515 | 1,515 | 1,515 | bench workload |
| Offset search | 58,750 cycles | 33,173 | 33,173 | 33,173 | bench workload |
| Logic cells | 59,000 planned, 62,000 ceiling | 58,984 | 58,984 | 58,818 (`signoff` size 58,779) | flow synthesis report; `signoff` size reads 58,923, 58,923 and 58,779 |
| Power | 30.0 mW | 36.40 mW | 25.96 mW | 25.65 mW | `signoff` power |
| Clock network power | 12.0 mW | 18.28 mW | 7.93 mW | 7.960 mW | `signoff` power |
| Cell area | 1,200,000 um2 | 1,261,032 um2 | 1,101,653 um2 | 1,118,472 um2 | `signoff` placement |
| Macro area | at least 900,600 um2 | 900,614 um2 | 900,614 um2 | 900,614 um2 | `signoff` goals |
| Utilization / outline | 53%, die 2,499.6 x 1,568.7 um | 56.0%, met | 51.9%, met | 52.3%, met | `signoff` placement, goals |
| Overflow, router markers, antenna | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 (strict reading of the GDS: 0 markers) | flow, `signoff` routing, antenna |
| Clock insertion, mean / skew | as short as the floorplan allows | 2.05 / 0.49 ns | 2.36 / 0.86 ns | 2.379 / 0.842 ns | `make clock-report` |
| Clock slew / port register skew | 150 ps / 0.5 ns | 104.2 ps / 0.232 ns | 114.0 ps / 0.118 ns | 104.8 ps / 0.116 ns | `signoff` clocks |
| Electrical, crossings | met, pass | met, pass | met, pass | met, pass | `signoff` electrical, crossings |
| Netlist against RTL | equal | pass | pass | rtl, equiv and gatesim (24 of 24) pass | `signoff` rtl, equiv, gatesim |
| Static IR drop | 2% | 0.097% | 0.0965% | 0.0965% | `signoff` ir |
| DRC, LVS | clean | clean | clean | clean | `signoff` drc, lvs |
| Coverage | 90% lines and branches | 99.06% / 97.37% | the same | 99.07% / 97.48% | `signoff` coverage |
| Mutants | 26 of 30 | 25 of 30, open | 25 of 30, open | 25 of 30, open | `signoff` mutants |

ECO 8 (release 1.9) against 1.8's final database, `signoff` frozen (R22), with the goals that its plan gave before the build: 98 cells added (goal at most 271; two flip-flops, 57 logic cells and the repair's 39 buffers), 43 removed (43), 0 resized (59), 0 moved (0), 223 nets rerouted (509). The figures of releases 1.2 to 1.8, and their ECOs' frozen figures, are in [doc/releases.rst](doc/releases.rst). The 1.9 column's logic cells are those of 1.9's patched synthesis. Its power and IR drop are estimates, as above.

## Building and testing

The test command, which CI runs, is

    make -j 4 ci

It checks the environment on bad inputs, regenerates the test cases and compares them with `tests/cases/`, runs `signoff run --only lock,design,bench,coverage,mutants` for `prd` and `prd_eco1` to `prd_eco8`, the strict antenna check on small layouts (`make antenna-strict-test`), the four-state check, the flow through global placement with `signoff run --early`, the floorplan check and the scan shift simulation, the last two also on damaged inputs. `.ci/run` from a clean clone of a37d512 with an empty HOME, in the machine's own environment, passed in 28 minutes 58 seconds at low priority beside R22's `--release` sign-off (later commits change documents, records and the wording of `signoff/pending` rows).

`make signoff` rebuilds release 1.1 to GDS, runs the project's checks, reports and hand-off views and every `signoff` check of `prd`, applies ECO 1 to ECO 8 in turn beside them (`flow/eco.mk`), and then runs ECO 8's checks, views and sign-off (`prd_eco8`, release 1.9), the strict antenna check of its GDS (`make eco8-antenna`) and `make views-sdc-test` on its views; `prd` and `prd_eco8` record their figures in `runs/signoff.csv`. It then runs `make signoff-earlier`, the sign-offs of `prd_eco1` beside `prd_eco3`, then of `prd_eco2` beside `prd_eco4`, then of `prd_eco5` beside `prd_eco6`, each at `-j 5`, and then of `prd_eco7` alone (`ECO_SIGNOFF_TOGETHER=no` runs the seven one at a time at `SIGNOFF_JOBS`). This order has not been run as one command. The ECOs' patches are in `eco/` and their shared scripts are `flow/eco_plan.py`, `flow/eco_splice.tcl` and `flow/eco_repair.tcl`, with `flow/eco_timing.tcl` for ECO 5 to ECO 8 and `flow/eco_diodes.tcl`, the plan and splice of ECO 7's diodes. Every ECO's patches and scripts are still part of 1.9's build, since each ECO starts from the database of the one before; none is set aside. The flow stages are `make synth floorplan pdn place cts route eco finish`, each a checkpoint under `build/flow/`, redone only when the content of its inputs changes; the ECOs' are under `build/eco/flow/` and `build/eco2/flow/` to `build/eco8/flow/`. `make views-commit` and `make ecoN-views-commit` (N = 1 to 8) copy the hand-off views into `views/`, `make views-doc` and `make ecoN-views-doc` write the tables of the integration notes, `make picture`, `make congestion` and `make ecoN-picture` draw the pictures in `runs/`, `make ecoN-layers` (N = 2 to 8) list the layers that an ECO changed, `make antenna-strict` and `make ecoN-antenna` run the strict antenna check on a release's GDS (about 15 minutes), `make views-sdc-test` checks that the read-back of `prd_flat.sdc` fails without each exception, `make power-report` breaks down the clock network's power and the cell area of a finished build, and `make stall-report clock-report` (each with a `-test` target on bad inputs) the stall group's timing and the clock arrivals. `make done-slots` builds a copy of 1.4's bench with a monitor of internal signals under `build/done_slots` and prints the slot of each DONE cycle for R15's cases and the cycle and sequencer state of each drop in the walks of runs `overflow` and `overflow_cont` (the bench that `signoff` runs reads nothing inside the design).

To rebuild a release, check out its commit (1.0 c29a72d, 1.1 d36b738, 1.2 9a6053e, 1.3 90edb46, 1.4 cc1fade) beside the locked copy of the limits and testbench, give it an empty `build/`, and run `make signoff`: about 5 hours for 1.0, 3.5 hours for 1.1, 2.25 hours for 1.2, 2.6 hours for 1.3 and 3 hours for 1.4 (R16, [doc/releases.rst](doc/releases.rst)). For 1.4, cc1fade's RTL, constraints, flow scripts and locked patches equal 10a46da's, and R16 rebuilt all 27 compared databases and netlists byte-equal to R15's. Release 1.5 is built from 9f27514, release 1.6 from 3aa012d, release 1.7 from 779adb2 (or `make eco6` on any later commit of main), release 1.8 from 2c72ed3 (or `make eco7` on any later commit of main), and release 1.9 from 1d7c977 or any later commit of main; no `make signoff` of the five has been run as one command (R18 to R22 ran their parts). 1.9's should take about 8 hours with the earlier releases' sign-offs: in R21 the flow of 1.1 and ECO 1 to ECO 7 took 3.5 hours beside other runs, in R22 ECO 8's stages took about 35 minutes and the sign-off of `prd_eco8` about an hour. The ECO scripts of 3aa012d rebuild ECO 1 to ECO 4 byte-equal to R18's (R19), the plans of 779adb2 come out byte-equal for ECO 1 to ECO 5 (R20), ed8f4b5 rebuilt 1.1 to 1.4 byte-equal to R16's sums (R21), and ec5d2e2 rebuilt the repair stages of ECO 1 to ECO 6 byte-equal to R21's databases (R22).

## Tools and environment

* `signoff`, the project's sign-off; only `SIGNOFF PASS` is signed off.
* Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, GNU make, patch, rsync, and Python 3 with NumPy.
* `PDK_ROOT`: the IHP SG13G2 kit, from which the build reads `ihp-sg13g2/libs.ref` (the cells' and SRAM's LEF, GDS and Verilog models, the SRAM's Liberty files) and `ihp-sg13g2/libs.tech` (the extraction rules of `librelane/openrcx` and the GDS layer map of `klayout/tech`).
* `FLOW_HOME`: OpenROAD-flow-scripts' `flow` folder, from which the build reads the standard cells' Liberty files at the slow, fast and typical corners in `platforms/ihp-sg13g2/lib`.

Machine: `make signoff` of 1.4 (cc1fade) ran on 15 cores and 48 GB without swap in 3 hours. Its peak used memory was 36.9 GB, while `prd_eco1`'s and `prd_eco3`'s sign-offs ran side by side at `-j 5` (17.6 and 19.6 GB); one sign-off at `-j 8` took up to 22.8 GB (`prd`), and the flow alone under 6 GB (R16, sampled by `scripts/sample_memory`). On a machine with less than about 40 GB, run `make signoff ECO_SIGNOFF_TOGETHER=no`, which runs the ECO sign-offs one at a time at `SIGNOFF_JOBS` (8, about 23 GB) and adds about 45 minutes; with less than about 24 GB lower `SIGNOFF_JOBS` as well. Neither was run.

`scripts/check_env --list` names every file that the build reads from the two; make stops before any target with one line naming the variable that is unset or lacks one. `build/` may be a link to a cache folder; every result rebuilds from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of release 1.1, one module a file |
| eco/ | ECO 1 (release 1.2, `rtl.patch`, `tb.patch`, and `eco1_tb_runs.patch`, which puts 1.2's bench in the runs of `prd_eco1`), ECO 2 (release 1.3, `eco2_rtl.patch`, `eco2_tb.patch`), ECO 3 (release 1.4, `eco3_rtl.patch`, `eco3_tb.patch`) and ECO 4 (release 1.5, `eco4_rtl.patch`, `eco4_tb.patch`) ECO 5 (release 1.6, `eco5_rtl.patch`, `eco5_tb.patch`) ECO 6 (release 1.7, `eco6_rtl.patch`, `eco6_tb.patch`) and ECO 8 (release 1.9, `eco8_rtl.patch`, `eco8_tb.patch`): patches to the RTL and the testbench, applied in that order (ECO 7, release 1.8, adds antenna diodes only and has no patch); `eco/monitor/`, the monitored bench of `make done-slots` |
| tb/ | top-level testbench `prd_tb` and the four-state check bench |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated test cases |
| tests/antenna/ | generator of the small layouts of `make antenna-strict-test` |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | Yosys and OpenROAD scripts, one a stage, and the ECOs' |
| signoff/ | sign-off configurations `prd` and `prd_eco1` to `prd_eco8`, locked limits and open items |
| scripts/ | the project's own checks and timing reports (`antenna_strict` among them), and the memory sampler of R16 |
| views/, views/eco1/ to views/eco8/ | LEF and Liberty of 1.1 and of 1.2 to 1.9, generated by `make views` and `make ecoN-views` |
| doc/ | specification, interfaces, review, verification, integration notes, releases |
| runs/ | run table, run records and pictures |
