# Caprera-PRD preamble detector

`prd` finds the ATSC 3.0 bootstrap and the DVB-T2 P1 symbol in a stream of baseband samples, measures their timing and carrier offsets and decodes their signaling. It is one flat block in IHP SG13G2 with six 512x64 SRAMs, clocked at 117.5 MHz, placed between the shared FFT engine (west) and the equalizer (east). The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and [doc/design_review.rst](doc/design_review.rst) keeps the review of the plan.

![routed layout, standard cell density in 20 um bins and the six SRAMs](runs/layout.png)

## Targets and results

Figures come from the runs named in the last column. R06 is `make signoff` in a clean clone, on a build folder that started empty, whose flow stages ran with the inputs of commit 5e167ce: Booth multipliers and parallel-prefix carries in synthesis, the flow's rc model at sign-off's corners, leaf-level clock gates, the SRAM clocks on the register tree, trunk repeaters every 250 um and an ECO stage on sign-off's rc corners ([runs/r06_booth_eco_corners.rst](runs/r06_booth_eco_corners.rst)). Its `signoff` ran in two parts on the same build, every check but `drc` with `--record` and `drc` alone, so R06 has no single verdict line. The first part printed `SIGNOFF FAIL prd (not signed off): 21 passed; failed: rtl, crossings, clocks; open: mutants, slack, electrical`. The clocks check failed only on R04's port skew row, which had nothing left under it and is removed now, and rtl and crossings have rows of their own now. R04 is the last run with one (SIGNOFF FAIL against stale pending rows, then OPEN; [runs/r04_reset_tree_eco.rst](runs/r04_reset_tree_eco.rst)). **Nothing below is signed off.**

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk | 8.51 ns at the slow corner, 5% OCV, 255 ps setup uncertainty | -2.255 ns WNS, 466 endpoints, 304.9 ns TNS, after the ECO put a `buf_1` on a long stall net (before the ECO, extracted: -1.375 ns, 158 endpoints, 18.6 ns); R04 -0.404 ns | R06, `signoff` slack |
| Stall group | setup met at the slow corner | -2.481 ns, 213 of 696 endpoints (690 clock gates, 6 `A_MEN`); the flow's extraction | R06, `make stall-report` |
| Hold | 50 ps uncertainty, slow and fast corners | met in both modes, +0.094 ns worst (fast) | R06, `signoff` slack |
| Placement | within 5% of the period (0.43 ns) | +0.019 ns at placement, +0.104 ns after the tree (estimated wires, which leave out via resistance) | R06 flow |
| Flow against sign-off | within 25 ps | setup -2.481 against -2.255 ns on the same database | R06 |
| Longest pass | 1,520 cycles | 1,515 | bench workload, LANES = 6 |
| Offset search | 58,750 cycles (500 us) | 33,173 (282 us) | bench workload |
| Cells | 59,000 logic cells planned (the first synthesis), 62,000 ceiling | 54,557 logic cells and 58,466 buffers after synthesis | R06 |
| Macro area | at least 900,600 um2 | 900,614 um2 | R06 |
| Utilization | 53% | 54.3% routed, 49.6% at placement | R06 `signoff` placement and floorplan check |
| Outline | die 2,499.6 x 1,568.7 um (3.921 mm2) | 2,499.6 x 1,568.7 um, 1.599:1 | R06 `signoff` goals |
| Routing | no overflow, no router marker, no antenna violation | 0 overflow (23.6% of resources), 0 markers, 0 antenna nets | R06 flow, `signoff` routing and antenna |
| Clock insertion | as short as the floorplan allows | 2.15 ns mean at the slow corner, 0.66 ns skew at the registers (R04 about 3.1 ns) | R06, `make clock-report` |
| Clock slew | 150 ps at typical | 117.6 ps worst | R06, `signoff` clocks |
| Port register skew | 0.5 ns from the mean arrival | 0.169 ns largest (R04: 0.520 ns) | R06, `signoff` clocks |
| Electrical | Liberty and SDC limits | 17 slew and 3 capacitance violations at the slow corner, most behind the ECO's `buf_1`; the worst SRAM pin `A_DOUT[20]` of `u_ref` at 85.0 fF against 64 fF | R06, `signoff` electrical |
| Crossings | every scheme's structure | scan chain 3 ends on a synchronizer's first stage | R06, `signoff` crossings |
| Netlist against RTL | proved or simulated equal | 2,060 of 6,879 registers differ or are unmatched (R04: pass); equiv against the synthesized netlist and the 24 gate-level bench runs pass | R06, `signoff` rtl, equiv and gatesim |
| Power, static IR drop | 2% per rail | 36.97 mW at the typical corner on the workload run (R04: 28.8 mW), 19.1 mW of it in the clock network; static drop 0.10% (1.2 mV) | R06, `signoff` power and ir |
| DRC, LVS | clean | LVS clean (10 of 10 items); DRC of R06 had not ended when the session closed (R03 and R04: 862 rules, no marker) | R06 `signoff` drc and lvs |
| Coverage | 90% of lines and branches | 99.06% of lines, 97.37% of branches | R06 `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30 (83.3%), control 19 of 20 | R06 `signoff` mutants, open item |

DRC and LVS treat the six SRAMs as black boxes from the kit, so they say nothing about the macros' insides. Power and IR drop are at the typical corner with the workload run's activity, without glitch power.

## Status

Closed: the specification, interfaces and review table, including the six cases of the second review; the bit-exact model and the generated cases; the full RTL at six lanes, frozen at 690cd62 but for the FFT output buffer (77e8df8) that R04's report called for; the testbench, whose twelve runs pass on the RTL and on the netlists; coverage; the constraints of both modes; the flow from synthesis to GDS with an ECO stage; the floorplan check, the scan shift simulation and the four-state check; the stall and clock reports; CI, which passed from a clean clone of eec526e with an empty HOME in 25 minutes (`make -j 4 ci`); the hand-off views (`make views`), whose LEF and Liberty are kept in `views/` and compared by sign-off, and the integration notes ([doc/integration.rst](doc/integration.rst)); clock slew and port register skew; hold.

Open (each stands in `signoff/pending` with its figure and cause):

* Setup, -2.255 ns (R06). The ECO's `repair_design` put a `buf_1` on a new net of the stall's buffer tree, which the session timed with no wire. Before the ECO the worst was -1.375 ns on the bin buffer's products and FFT transmit's rotator, which route 1.3 ns worse than placement estimates them, because the estimates leave out the 20 ohm of each via. Next: via resistance in the placement estimates, new ECO nets timed on estimated wires, and a second ECO round after the first one's routing.
* Electrical: 17 slew and 3 capacitance violations (R06), most of them behind the same `buf_1`.
* Crossings and the scan shift simulation: chain 3 of R06 ends on a synchronizer's first stage, whose synchronous clear synthesis folded into its D. The stitching step now recognizes such a stage by name. On CI's placed database of eec526e chain 3 ends on `u_cdc.core_up` and the scan shift simulation passes, but no routed run has used it yet.
* Flow against sign-off: 0.226 ns apart on R06's worst path, against a target of 25 ps; cause not found.
* Netlist against RTL: `signoff`'s rtl check finds 2,060 registers of R06 whose next states differ or have no partner, where R04 passed. The final netlist is proved equal to the synthesized one and passes every gate-level bench run, so the cause is sought among R06's changes (the synthesis of multipliers and carries, the cloned clock gates, the FFT output buffer).
* DRC of R06: its run had not ended when the session closed.
* Power rose from 28.8 mW (R04) to 37.0 mW, 19.1 mW of it in the clock network, which the 655 cloned clock gates enlarge.
* Mutants: 25 of 30 against 26. The five survivors change nothing at the ports or need 2^26 samples, and the bench may not reach inside the design.
* Release 1.0 waits for closure.

The figures above come from commit 5e167ce (R06). Later commits add the hand-off views and their make targets, the SRAM labels of the layout picture and the scan stitching's first-stage rule, besides the records and documents. No routed run has used the first-stage rule yet. The outline is frozen at die 2,499.6 x 1,568.7 um (3.92 mm2), derived in [doc/plan.rst](doc/plan.rst) (Area and outline).

## Building and testing

The test command, which CI runs, is

    make -j 4 ci

It regenerates the test cases and compares them with `tests/cases/`, runs `signoff run signoff/prd.toml --only lock,design,bench,coverage,mutants`, the four-state check, the flow through global placement, `signoff run --early` on the placed database, the floorplan check and the scan shift simulation, the last two also on damaged inputs. `make signoff` rebuilds everything to GDS, runs the project's own checks, the stall and clock reports (`make stall-report clock-report`, each with a `-test` target that runs it on bad inputs) and the hand-off views (`make views`), then every `signoff` check in both modes, and records the figures in `runs/signoff.csv`. `make views-commit` copies the LEF and Liberty of the final database into `views/`, and `make views-doc` writes the tables of the integration notes. It takes about four hours at eight threads, half of it in `signoff`, whose DRC deck alone takes nearly two. The flow stages are `make synth floorplan pdn place cts route eco finish`, each writing a checkpoint under `build/flow/`, and each redone only when the content of its inputs changes. `make picture` and `make congestion` draw `runs/layout.png` and `runs/congestion.png`.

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
| scripts/ | the project's own checks and timing reports |
| views/ | LEF and Liberty of the hand-off, generated by `make views` |
| doc/ | specification, interfaces, review, verification, integration notes |
| runs/ | run table, run records and the layout picture |
