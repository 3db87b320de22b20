# Caprera-PRD preamble detector

`prd` finds the ATSC 3.0 bootstrap and the DVB-T2 P1 symbol in a stream of baseband samples, measures their timing and carrier offsets and decodes their signaling. It is one flat block in IHP SG13G2 with six 512x64 SRAMs, clocked at 117.5 MHz, placed between the shared FFT engine (west) and the equalizer (east). The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the hand-off in [doc/integration.rst](doc/integration.rst), and each release's history in [doc/releases.rst](doc/releases.rst).

![routed layout, standard cell density in 20 um bins and the six SRAMs](runs/layout.png)

*Routed layout of release 1.1, drawn by `make picture` from R10c's `build/flow/final.odb`, which R11 rebuilt byte for byte. Release 1.2's ECO adds 40 cells to it ([runs/r12_eco1_cells.png](runs/r12_eco1_cells.png), R12d), and release 1.3's two more ([runs/r14_eco2_cells.png](runs/r14_eco2_cells.png), R14).*

## Status

**The block is not signed off.** No release passed `signoff run --release`: 1.0, 1.1, 1.2 and 1.3 each failed on the mutants alone (25 of 30 caught against 26). Release 1.3 (R14, 90edb46) is the current one and replaces 1.2 at the chip.

* Closed: the specification, model, RTL at six lanes and testbench; constraints of both modes; the flow from synthesis to GDS with its ECO stages; in the release runs of 1.1, 1.2 and 1.3, every `signoff` check but the mutants, with timing, power, area, IR drop, DRC and LVS met; the ECOs of 1.2 and 1.3 within their frozen goals; the defect of 1.2 that R13 found (a software abort in the cycle before a late history read set STATUS.OVERRUN beside ERROR record 3), repaired in 1.3, whose bench, coverage and gatesim pass with R13's walk; the environment check of the build.
* Open: the mutants (`signoff/pending`), whose five survivors do not show at the ports in any run the bench can afford.
* Open, kept as released: 1.2's defect, under `prd_eco1`'s rows in `signoff/pending` (bench, coverage, mutants and gatesim of `prd_eco1` fail on R13's walk).
* Open, not repaired in any release: a sample dropped in the cycle in which an acquisition without CTRL.CONT ends sets STATUS.OVERFLOW with no ERROR record. It was found by reading the RTL and shown only by forcing the drop, since the FIFO cannot be full in that cycle with samples from the port (specification, Errors and aborts).
* Open in the flow: two weaknesses of the ECO stage's timing reading and detailed route, and an unsettled choice of adders in synthesis ([doc/releases.rst](doc/releases.rst), release 1.1).

## Targets and results

Each column is the release run of its release; every figure names the check or report that gave it. Power and IR drop are at the typical corner on the workload run's activity, without glitch power, and the SRAMs' share rests on the kit's Liberty models, so they are estimates. DRC and LVS treat the SRAMs as the kit's black boxes.

| Target | Limit or goal | 1.0 (R08, c29a72d) | 1.1 (R11, d36b738) | 1.2 (R12e, 9a6053e) | 1.3 (R14, 90edb46) | Source |
|---|---|---|---|---|---|---|
| Setup, core_clk, slow | 8.51 ns, 5% OCV, 255 ps uncertainty | +0.0305 ns | +0.0510 ns (typical +1.512, fast +1.702) | +0.0510 ns (typical +1.512, fast +1.702) | +0.0510 ns (typical +1.512, fast +1.702) | `signoff` slack |
| Hold, fast / slow | 50 ps uncertainty | +0.0547 ns fast | +0.0437 ns fast | +0.0495 / +0.160 ns | +0.0498 / +0.165 ns | `signoff` slack |
| Stall group setup | met at slow | +0.620 ns, 2,008 endpoints | +0.802 ns, 1,420 endpoints | +0.464 ns, 1,420 endpoints | +0.465 ns, 1,420 endpoints | `make stall-report` |
| Placement stage setup | within 0.43 ns | +0.078 ns | +0.072 ns | 1.1's placement | 1.1's placement | flow, placement |
| Flow against sign-off | within 25 ps | +0.031 / +0.064 ns (setup / hold) | +0.051 / +0.044 ns | +0.051 / +0.049 ns | +0.051 / +0.050 ns | flow's last stage |
| Longest pass | 1,520 cycles | 1,515 | 1,515 | 1,515 | 1,515 | bench workload |
| Offset search | 58,750 cycles | 33,173 | 33,173 | 33,173 | 33,173 | bench workload |
| Logic cells | 59,000 planned, 62,000 ceiling | 58,984 | 58,984 | 58,759 | 58,641 | flow synthesis report; `signoff` size reads 58,923, 58,923, 58,702 and 58,596 |
| Power | 30.0 mW | 36.40 mW | 25.96 mW | 25.97 mW | 25.97 mW | `signoff` power |
| Clock network power | 12.0 mW | 18.28 mW | 7.93 mW | 7.935 mW | 7.934 mW | `signoff` power |
| Cell area | 1,200,000 um2 | 1,261,032 um2 | 1,101,653 um2 | 1,101,911 um2 | 1,101,941 um2 | `signoff` placement |
| Macro area | at least 900,600 um2 | 900,614 um2 | 900,614 um2 | 900,614 um2 | 900,614 um2 | `signoff` goals |
| Utilization / outline | 53%, die 2,499.6 x 1,568.7 um | 56.0%, met | 51.9%, met | 51.89%, met | 51.89%, met | `signoff` placement, goals |
| Overflow, router markers, antenna | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | flow, `signoff` routing, antenna |
| Clock insertion, mean / skew | as short as the floorplan allows | 2.05 / 0.49 ns | 2.36 / 0.86 ns | 2.360 / 0.857 ns | 2.360 / 0.852 ns | `make clock-report` |
| Clock slew / port register skew | 150 ps / 0.5 ns | 104.2 ps / 0.232 ns | 114.0 ps / 0.118 ns | 113.99 ps / 0.116 ns | 113.99 ps / 0.117 ns | `signoff` clocks |
| Electrical, crossings | met, pass | met, pass | met, pass | met, pass | met, pass | `signoff` electrical, crossings |
| Netlist against RTL | equal | pass | pass | pass (rtl, equiv, gatesim 24 of 24) | pass (rtl, equiv, gatesim 24 of 24) | `signoff` rtl, equiv, gatesim |
| Static IR drop | 2% | 0.097% | 0.0965% | 0.0965% | 0.0965% | `signoff` ir |
| DRC, LVS | clean | clean | clean | clean, both databases | clean, all three databases | `signoff` drc, lvs |
| Coverage | 90% lines and branches | 99.06% / 97.37% | the same | pass | 99.06% / 97.37% | `signoff` coverage |
| Mutants | 26 of 30 | 25 of 30, open | 25 of 30, open | 25 of 30, open | 25 of 30, open | `signoff` mutants |

ECO 1 (release 1.2) against 1.1's final database, `signoff` frozen (R12e): 40 cells added (goal at most 80), 11 removed (40), 1 resized (40), 0 moved (0), 158 nets rerouted (160): 99 routed by the ECO and 59 neighbours moved by the detailed router. ECO 2 (release 1.3) against 1.2's (R14): 2 cells added (9), 1 removed (2), 0 resized (2), 0 moved (0), 18 nets rerouted (50), 9 of them by the ECO; the router also placed four antenna diodes, which the figure does not count.

After R12e the testbench patch gained the walk of R13; with it `prd_eco1`'s bench, coverage, mutants and gatesim checks are open on 1.2's defect, and the 1.2 column's bench-based figures are R12e's. The 1.3 column's logic cells are those of the patched synthesis; its layout keeps 1.2's cells but three.

## Building and testing

The test command, which CI runs, is

    make -j 4 ci

It checks the environment on bad inputs, regenerates the test cases and compares them with `tests/cases/`, runs `signoff run --only lock,design,bench,coverage,mutants` for `prd`, `prd_eco1`, `prd_eco2` and `prd_eco3`, the four-state check, the flow through global placement with `signoff run --early`, the floorplan check and the scan shift simulation, the last two also on damaged inputs. The last time measured for `.ci/run` from a clean clone with an empty HOME is in [doc/releases.rst](doc/releases.rst), Continuous integration.

`make signoff` rebuilds release 1.1 to GDS, runs the project's checks, reports and hand-off views and every `signoff` check of `prd`, applies ECO 1, ECO 2 and ECO 3 in turn beside them (`flow/eco.mk`), and then runs the same for `prd_eco1`, `prd_eco2` and `prd_eco3` side by side; `prd` and `prd_eco3` record their figures in `runs/signoff.csv`. The ECOs' patches are in `eco/` and their shared scripts are `flow/eco_plan.py`, `flow/eco_splice.tcl` and `flow/eco_repair.tcl`. The flow stages are `make synth floorplan pdn place cts route eco finish`, each a checkpoint under `build/flow/`, redone only when the content of its inputs changes; the ECOs' are under `build/eco/flow/`, `build/eco2/flow/` and `build/eco3/flow/`. `make views-commit` and `make ecoN-views-commit` (N = 1, 2, 3) copy the hand-off views into `views/`, `make views-doc` and `make ecoN-views-doc` write the tables of the integration notes, `make picture`, `make congestion` and `make ecoN-picture` draw the pictures in `runs/`, `make eco2-layers` and `make eco3-layers` list the layers that ECO 2 and ECO 3 changed, `make power-report` breaks down the clock network's power and the cell area of a finished build, and `make stall-report clock-report` (each with a `-test` target on bad inputs) the stall group's timing and the clock arrivals.

To rebuild a release, check out its commit (1.0 c29a72d, 1.1 d36b738, 1.2 9a6053e, 1.3 90edb46) beside the locked copy of the limits and testbench, give it an empty `build/`, and run `make signoff`: about 5 hours for 1.0, 3.5 hours for 1.1, 2.25 hours for 1.2 and 2.6 hours for 1.3 ([doc/releases.rst](doc/releases.rst)).

## Tools and environment

* `signoff`, the project's sign-off; only `SIGNOFF PASS` is signed off.
* Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, GNU make, patch, rsync, and Python 3 with NumPy.
* `PDK_ROOT`: the IHP SG13G2 kit, from which the build reads `ihp-sg13g2/libs.ref` (the cells' and SRAM's LEF, GDS and Verilog models, the SRAM's Liberty files) and `ihp-sg13g2/libs.tech` (the extraction rules of `librelane/openrcx` and the GDS layer map of `klayout/tech`).
* `FLOW_HOME`: OpenROAD-flow-scripts' `flow` folder, from which the build reads the standard cells' Liberty files at the slow, fast and typical corners in `platforms/ihp-sg13g2/lib`.

`scripts/check_env --list` names every file that the build reads from the two; make stops before any target with one line naming the variable that is unset or lacks one. `build/` may be a link to a cache folder; every result rebuilds from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of release 1.1, one module a file |
| eco/ | ECO 1 (release 1.2, `rtl.patch`, `tb.patch`) and ECO 2 (release 1.3, `eco2_rtl.patch`, `eco2_tb.patch`): patches to the RTL and the testbench |
| tb/ | top-level testbench `prd_tb` and the four-state check bench |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated test cases |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | Yosys and OpenROAD scripts, one a stage, and the ECOs' |
| signoff/ | sign-off configurations `prd`, `prd_eco1` and `prd_eco2`, locked limits and open items |
| scripts/ | the project's own checks and timing reports |
| views/, views/eco1/, views/eco2/ | LEF and Liberty of 1.1, 1.2 and 1.3, generated by `make views`, `make eco1-views` and `make eco2-views` |
| doc/ | specification, interfaces, review, verification, integration notes, releases |
| runs/ | run table, run records and pictures |
