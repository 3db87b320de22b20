# Caprera-PRD preamble detector

`prd` finds the ATSC 3.0 bootstrap and the DVB-T2 P1 symbol in a stream of baseband samples, measures their timing and carrier offsets and decodes their signaling. It is one flat block in IHP SG13G2 with six 512x64 SRAMs, clocked at 117.5 MHz, placed between the shared FFT engine (west) and the equalizer (east). The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and [doc/design_review.rst](doc/design_review.rst) keeps the review of the plan.

![routed layout, standard cell density in 20 um bins and the six SRAMs](runs/layout.png)

## Targets and results

Figures come from the runs named in the last column. R03 is `make signoff` from a clean clone of commit 901e277 (the RTL and flow of R02). R04 is `make signoff` of commit 7708b0a, on a build folder that started the session empty, with the per-unit reset tree, the buffered `test_mode` net, the clock tree repairs and the ECO stage ([runs/r04_reset_tree_eco.rst](runs/r04_reset_tree_eco.rst)). Nothing below is signed off. R03 ended SIGNOFF OPEN. R04 ended SIGNOFF FAIL, because it was judged against R02's pending rows: two of them no longer had anything failing, and the new port skew miss had no row yet. The rows now carry R04's figures, and the slack, clocks and electrical checks, run again on R04's database, each read OPEN.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk | 8.51 ns at the slow corner, 5% OCV, 255 ps setup uncertainty | -0.404 ns WNS, 6 endpoints, 1.31 ns TNS (R03: -0.726 ns, 98 endpoints) | R04, `signoff` slack |
| Hold | 50 ps uncertainty, slow and fast corners | met in both modes (R03: -0.013 ns) | R04, `signoff` slack |
| Longest pass | 1,520 cycles | 1,515 | bench workload, LANES = 6 |
| Offset search | 58,750 cycles (500 us) | 33,173 (282 us) | bench workload |
| Cells | about 31,000 planned, 62,000 ceiling | 58,631 logic cells and 62,456 buffers after synthesis | R04 |
| Macro area | at least 900,600 um2 | 900,614 um2 | R04 |
| Utilization | 53% | 53.7% routed (50.8% at placement on the fixed outline); R03 53.3% | R04 `signoff` placement and floorplan check |
| Aspect ratio | about 1.6:1 | die 2,499.6 x 1,568.7 um, 1.599 | R03, R04 |
| Routing | no overflow, no router marker, no antenna violation | 0 overflow (23.3% of resources), 0 markers, 0 antenna nets | R04 flow, `signoff` routing and antenna |
| Clock slew | 150 ps at typical | met (R03: 280.8 ps on 6 pins) | R04, `signoff` clocks |
| Port register skew | 0.5 ns from the mean arrival | 0.520 ns on `fft_out_tlast` | R04, `signoff` clocks |
| Electrical | Liberty and SDC limits | 6 slew and 5 capacitance violations at the slow corner (R03: 1,569 slew, 31 capacitance, 1 fanout) | R04, `signoff` electrical |
| Static IR drop | 2% per rail | 0.14% on VDD (1.68 mV), 0.12% on VSS, at 28.8 mW (typical corner, workload activity) | R04, `signoff` power and ir |
| DRC, LVS | clean | clean in R03 and R04 (862 rules, no marker; LVS 0 opens, 0 shorts) | R03, R04 `signoff` drc and lvs |
| Coverage | 90% of lines and branches | 99.06% of lines, 97.35% of branches | `signoff` coverage, CI of 7708b0a |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (83.3%), control 19 of 20 | `signoff` mutants, open item |

DRC and LVS treat the six SRAMs as black boxes from the kit, so they say nothing about the macros' insides. Power and IR drop are at the typical corner with the workload run's activity, without glitch power.

## Status

Closed: the specification, interfaces and review table, including the six cases of the second review (R2-1 to R2-6); the bit-exact model and the generated cases; the full RTL at six lanes; the testbench, whose twelve runs pass on the RTL and on the netlists; coverage, run in CI; the constraints of both modes; the flow from synthesis to GDS with an ECO stage, each stage restartable; the floorplan check, the scan shift simulation through all four chains and the four-state check, each seen to fail on a damaged input; CI, which passed from a clean clone of 881b64d with an empty HOME in 27 minutes.

Open (each stands in `signoff/pending` with its figure):

* Setup, -0.404 ns on 6 endpoints (R04). The stall term runs from `result_full` into the bin buffer's clock-gate enables through cells that the ECO stage left undersized, because the flow's nominal extraction rates the wires lower than sign-off's slow corner. `fft_out_tready` reaches the product FIFO count in the same cycle (-0.294 ns); it is to be registered behind a two-entry output buffer in FFT transmit. A second ECO round on sign-off's own parasitics, tried outside `make`, closed the stall-term path and left -0.357 ns on 2 endpoints, both behind `fft_out_tready` ([runs/r04_reset_tree_eco.rst](runs/r04_reset_tree_eco.rst)). The ECO stage is to read parasitics at sign-off's corners in the next run.
* Port register skew on `fft_out_tlast` (0.520 ns against 0.5 ns), whose far-sink clock buffer arrives late.
* Electrical: 6 slew violations on SRAM data inputs and 5 capacitance violations, the worst on an SRAM data output.
* Mutants: 25 of 30 against 26. The five survivors change nothing at the ports or need 2^26 samples.

Proposed RTL freeze: commit 690cd62, the last change to `rtl/`, made for R02's setup miss (the per-unit reset tree). The die is 2,499.6 x 1,568.7 um (3.92 mm2) as derived in [doc/plan.rst](doc/plan.rst) (Area and outline), and the floorplan script now holds the core to it. The figures above come from commits 901e277 (R03) and 7708b0a (R04). Later commits change the records, the pending rows and one flow constraint on `test_mode` (881b64d), which CI runs through placement but no routed run has used yet.

## Building and testing

The test command, which CI runs, is

    make ci

It regenerates the test cases and compares them with `tests/cases/`, runs `signoff run signoff/prd.toml --only lock,design,bench,coverage,mutants`, the four-state check, the flow through global placement, `signoff run --early` on the placed database, the floorplan check and the scan shift simulation, the last two also on damaged inputs. `make signoff` rebuilds everything to GDS, runs the project's own checks and then every `signoff` check in both modes, and records the figures in `runs/signoff.csv`. It takes about four hours at eight threads, half of it in `signoff`, whose DRC deck alone takes nearly two. The flow stages are `make synth floorplan pdn place cts route eco finish`, each writing a checkpoint under `build/flow/`, and each redone only when the content of its inputs changes. `make picture` and `make congestion` draw `runs/layout.png` and `runs/congestion.png`.

Required tools: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` counts as signed off), Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` may be a link to a cache folder; every result rebuilds from the committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file |
| tb/ | top-level testbench `prd_tb` and the four-state check bench |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated test cases |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | Yosys and OpenROAD scripts, one a stage |
| signoff/ | sign-off configuration, locked limits and open items |
| scripts/ | the project's own checks |
| doc/ | specification, interfaces, review, verification, integration notes |
| runs/ | run table, run records and the layout picture |
