# Caprera-PRD preamble detector

`prd` finds the ATSC 3.0 bootstrap and the DVB-T2 P1 symbol in a stream of baseband samples, measures their timing and carrier offsets and decodes their signaling. It is one flat block in IHP SG13G2 with six 512x64 SRAMs, clocked at 117.5 MHz, placed between the shared FFT engine (west) and the equalizer (east). The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and [doc/design_review.rst](doc/design_review.rst) keeps the review of the plan.

![placed layout](runs/layout.png)

## Targets and results

Figures come from the runs named in the last column: the CI run of commit 0f7c8da from a clean clone (bench, coverage and mutants under `signoff`), and the flow run R02 (placement from commit 0f7c8da, as CI rebuilds it). Nothing below is signed off. The routed figures come from `signoff` runs by check group on the flow's own build of R02, not from one `make signoff` of a clean checkout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk | 8.51 ns at the slow corner, 5% OCV, 255 ps setup uncertainty | routed, extracted: -0.727 ns WNS, 97 endpoints (placement -1.406 ns with ideal clocks) | R02, `signoff` slack |
| Hold | 50 ps uncertainty, slow and fast corners | routed, extracted: -0.013 ns at the fast corner, 3 endpoints | R02, `signoff` slack |
| Longest pass | 1,520 cycles | 1,515 | bench workload, LANES = 6, CI of 0f7c8da |
| Offset search | 58,750 cycles (500 us) | 33,173 (282 us) | bench workload, CI of 0f7c8da |
| Cells | about 31,000 planned, 62,000 ceiling | 58,534 logic cells and 62,427 buffers after synthesis | R01, R02 |
| Macro area | at least 900,600 um2 | 900,614 um2 | R02 |
| Utilization | 53% | 53.3% routed (49.1% at placement) | R02, `signoff` placement |
| Aspect ratio | about 1.6:1 | die 2,499.6 x 1,568.7 um, 1.59 | R02 |
| Routing | no overflow, no router marker, no antenna violation | 0 overflow, 0 markers, 0 antenna nets | R02, `signoff` routing and antenna |
| Clock slew, electrical | 150 ps at typical; Liberty and SDC limits | 280.8 ps on 6 clock pins; 1,569 slew, 31 capacitance, 1 fanout violations | R02, `signoff` clocks and electrical |
| Static IR drop | 2% per rail | 0.098% (1.17 mV) at 28.8 mW, typical corner, workload activity | R02, `signoff` power and ir |
| DRC, LVS | clean | not run yet | |
| Coverage | 90% of lines and branches | 99.1% of lines, 97.4% of branches | CI of 0f7c8da |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (83.3%), control 19 of 20 (95%) | CI of 0f7c8da, open item |

## Status

Closed: the specification, interfaces and review table; the bit-exact model and the generated cases; the full RTL at six lanes; the testbench, whose twelve runs pass on the RTL under `signoff` (lock, design, bench, coverage); the constraints of both modes, which pass `signoff --early` on the placed database; the flow through placement with scan chains stitched, the floorplan check and the scan shift simulation, each seen to fail on a damaged input; CI, which runs all of these from a clean clone.

Open:

* The mutant bar (25 of 30 against 26). The five survivors change nothing at the ports or need 2^26 samples; they stand in `signoff/pending` with that reason.
* Placement timing misses the 5% target (-1.406 ns against -0.43 ns). The paths are `fft_out_tready` into the product FIFO count and the macro data inputs before repair ([runs/r02_first_pass.rst](runs/r02_first_pass.rst)). The first is to be removed in the RTL by registering the ready input behind a two-entry output skid buffer.
* The first routed database (R02) misses setup by 0.727 ns and hold by 0.013 ns, and fails clock slew and the electrical limits; the causes are in [runs/r02_first_pass.rst](runs/r02_first_pass.rst) and each miss stands in `signoff/pending`. Routing, antennas, placement, macros and the grid pass, as do equivalence, RTL matching, gate-level simulation, structure and crossings on the placed database.
* No single `make signoff` of a clean checkout has been run; the routed checks ran by group on the flow's build.
* Proposed RTL freeze: commit 61f9476, the last change to `rtl/`, with the die of 2,499.6 x 1,568.7 um (3.92 mm2, core 2,484.0 x 1,553.6 um at 52.9% after the clock tree) that follows from R02's measured area ([doc/plan.rst](doc/plan.rst), Area and outline). The outline joins the locked limits only once it is frozen, so the floorplan script still derives it from the synthesized area.

## Building and testing

The test command, which CI runs, is

    make ci

It regenerates the test cases and compares them with `tests/cases/`, runs `signoff run signoff/prd.toml --only lock,design,bench,coverage,mutants`, runs the flow through global placement, `signoff run --early` on the placed database, and the floorplan and scan check. `make signoff` rebuilds everything to GDS and runs the whole sign-off. The flow stages are `make synth floorplan pdn place cts route finish`, each writing a checkpoint under `build/flow/`, and each redone only when the content of its inputs changes.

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
