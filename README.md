# Caprera-PRD preamble detector

`prd` finds the ATSC 3.0 bootstrap and the DVB-T2 P1 symbol in a stream of baseband samples, measures their timing and carrier offsets and decodes their signaling. It is one flat block in IHP SG13G2 with six 512x64 SRAMs, clocked at 117.5 MHz, placed between the shared FFT engine (west) and the equalizer (east). The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and [doc/design_review.rst](doc/design_review.rst) keeps the review of the plan.

![routed layout, standard cell density in 20 um bins and the six SRAMs](runs/layout.png)

## Targets and results

Release 1.0 is commit c29a72d, built as run R08 ([runs/r08_useful_skew.rst](runs/r08_useful_skew.rst)). Release 1.1 takes back the clock power and area that R05 to R08 added, without losing a closed check. R09 was the first full run of that flow ([runs/r09_clock_power.rst](runs/r09_clock_power.rst)): clock gates cloned only where an enable needs it, smaller root, delay and leaf buffers, shared ties, SRAM capture registers at the pin strip, and global-route estimates fitted to the extraction, each judged first in trials on R08's databases ([runs/r09_clock_trials.rst](runs/r09_clock_trials.rst)). R10c closed what R09 missed ([runs/r10_eco_closure.rst](runs/r10_eco_closure.rst)), and its views were committed. Release 1.1 is commit d36b738, built as run R11 ([runs/r11_release.rst](runs/r11_release.rst)): `make signoff` as one command in a clean clone on an empty build folder at eight threads (3 hours 27 minutes), which printed `SIGNOFF OPEN prd (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record`, then `signoff run signoff/prd.toml --release` on the same build, which printed `SIGNOFF FAIL prd (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults`. Every stage's database of R11 came out byte-equal to R10c's, so the committed views are the release's. **The block is not signed off**: both release runs failed on the mutants alone (25 of 30 against 26), which stay open after four attempts.

Release 1.2 is ECO 1 on release 1.1's routed database: a software abort that finds the result packet open now closes it with ERROR record 3, and a sample drop or late history read that waits for its report takes precedence over a software abort ([doc/plan.rst](doc/plan.rst), Errors and aborts, and Functional ECO of release 1.2). The RTL and testbench changes are patches in `eco/`; 1.1's RTL, constraints and flow scripts are unchanged, and `make` rebuilds 1.1 before it applies the ECO (`flow/eco1.mk`). 1.1 has no spare cells, so this is an all-layer ECO. Release 1.2 is commit 9a6053e, built as run R12e ([runs/r12_eco1.rst](runs/r12_eco1.rst)): `make signoff` as one command in a clean clone on an empty build folder (2 hours 15 minutes), which printed `SIGNOFF OPEN prd (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record` and `SIGNOFF OPEN prd_eco1 (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record`, then `signoff run signoff/prd_eco1.toml --release` on the same build, which printed `SIGNOFF FAIL prd_eco1 (not signed off): 31 passed; failed: mutants; not applicable: levels, faults`. Both `rebuilt` checks passed, so `views/` (1.1) and `views/eco1` (1.2) are the release's. **Release 1.2 is not signed off either**, for the mutants alone.

| 1.2 figure (R12e, 9a6053e) | Limit or goal | 1.2 | 1.1 in the same run |
|---|---|---|---|
| setup, slow | 8.51 ns | +0.0510 ns | +0.0510 ns |
| hold, fast / slow | 50 ps uncertainty | +0.0495 / +0.160 ns | +0.0438 / +0.141 ns |
| power / clock power | 30.0 / 12.0 mW | 25.97 / 7.935 mW (estimate: SRAM models) | 25.96 / 7.927 mW |
| cell area | 1,200,000 um2 | 1,101,911 um2 | 1,101,653 um2 |
| static IR drop | 2% | 0.0965% (1.158 mV) | 0.0965% |
| stall group setup | met | +0.464 ns | +0.802 ns |
| cells added / removed / resized / moved | 80 / 40 / 40 / 0 | 40 / 11 / 1 / 0 | |
| nets rerouted | 160 | 158 (99 routed by the ECO, 59 neighbours moved by the router) | |
| DRC, LVS, equiv, rtl, gatesim, frozen | clean, pass | pass (gatesim 24 of 24, frozen 7 of 7) | pass |
| mutants | 26 of 30 | 25 of 30, open | 25 of 30, open |

To rebuild a release: check out its commit (1.0 c29a72d, 1.1 d36b738, 1.2 9a6053e) beside the locked copy of the limits and testbench, link or make an empty `build/`, and run `make signoff`; for 1.2 that rebuilds 1.1, applies the ECO, and runs both configurations.

| Target | Limit | 1.0 (R08, c29a72d) | 1.1 (R11, d36b738) | Source |
|---|---|---|---|---|
| core_clk | 8.51 ns at the slow corner, 5% OCV, 255 ps setup uncertainty | +0.0305 ns, 0 failing endpoints | +0.0510 ns, 0 failing endpoints; typical +1.512, fast +1.702 ns | `signoff` slack |
| Stall group | setup met at the slow corner | +0.620 ns over all 2,008 endpoints that the stall reaches | +0.802 ns over all 1,420 endpoints (133 gates, 6 `A_MEN`, 1,281 register inputs) | `make stall-report` |
| Hold | 50 ps uncertainty, slow and fast corners | +0.0547 ns (fast) | +0.0437 ns (fast) | `signoff` slack |
| Placement | within 5% of the period (0.43 ns) | +0.078 ns | +0.072 ns | flow, placement stage |
| Flow against sign-off | within 25 ps | setup +0.031 against +0.0305 ns, hold +0.064 against +0.0547 ns | setup +0.051 against +0.0510 ns, hold +0.044 against +0.0437 ns | flow's final stage, `signoff` slack |
| Longest pass | 1,520 cycles | 1,515 | 1,515 | bench workload, LANES = 6 |
| Offset search | 58,750 cycles (500 us) | 33,173 (282 us) | 33,173 | bench workload |
| Cells | 59,000 logic cells planned, 62,000 ceiling | 58,984 logic cells after synthesis | 58,984 (the same netlist) | synthesis |
| Power | at most 30.0 mW at typical, workload run | 36.40 mW | 25.96 mW | `signoff` power, goal `power_mw` |
| Clock network power | at most 12.0 mW | 18.28 mW | 7.93 mW | `signoff` power, goal `clock_power_mw` |
| Cell area | at most 1,200,000 um2 | 1,261,032 um2 | 1,101,653 um2 | `signoff` placement, goal `cell_area_um2` |
| Macro area | at least 900,600 um2 | 900,614 um2 | 900,614 um2 | `signoff` goals |
| Utilization | 53% | 56.0% | 51.9% | `signoff` placement |
| Outline | die 2,499.6 x 1,568.7 um (3.921 mm2) | met, 1.599:1 | met | `signoff` goals |
| Routing | no overflow, no router marker, no antenna violation | 0, 0, 0 | 0, 0, 0 | flow, `signoff` routing and antenna |
| Clock insertion | as short as the floorplan allows | 2.05 ns mean at slow, 0.49 ns skew at the registers | 2.36 ns mean, 0.86 ns skew | `make clock-report` |
| Clock slew | 150 ps at typical | 104.2 ps | 114.0 ps | `signoff` clocks |
| Port register skew | 0.5 ns from the mean arrival | 0.232 ns | 0.118 ns | `signoff` clocks |
| Electrical | Liberty and SDC limits | met in both modes | met in both modes | `signoff` electrical |
| Crossings | every scheme's structure | pass | pass | `signoff` crossings |
| Netlist against RTL | proved or simulated equal | pass | pass (rtl, equiv, 24 gate-level runs) | `signoff` rtl, equiv, gatesim |
| Static IR drop | 2% per rail | 0.097% (1.16 mV) | 0.0965% (1.158 mV) | `signoff` ir |
| DRC, LVS | clean | DRC clean (eight decks, and the release run's three), LVS clean | DRC clean (862 rules with the kit's extra rules in `make signoff`, and the release run's three decks), LVS clean | `signoff` drc and lvs |
| Coverage | 90% of lines and branches | 99.06% of lines, 97.37% of branches | the same | `signoff` coverage |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, control 19 of 20 | 25 of 30, control 19 of 20, the same five survivors | `signoff` mutants, open item |

DRC and LVS treat the six SRAMs as black boxes from the kit, so they say nothing about the macros' insides. Power and IR drop are at the typical corner with the workload run's activity, without glitch power; the SRAMs' share rests on the kit's Liberty models and is an estimate. The clock breakdown (`make power-report`) is in [runs/r08_breakdown.rst](runs/r08_breakdown.rst) for R08 and in the R09 and R10 records; R10c's breakdown is the release's, since R11's layout equals it.

## Status

Closed: the specification, interfaces and review table, including the six cases of the second review; the bit-exact model and the generated cases; the full RTL at six lanes, frozen at 690cd62 but for the FFT output buffer (77e8df8) that R04's report called for; the testbench, whose twelve runs pass on the RTL and on the netlists, and which is now locked; coverage; the constraints of both modes; the flow from synthesis to GDS with an ECO stage; the floorplan check, the scan shift simulation and the four-state check, which pass on R08, R10c and R11; the stall, clock and power reports, each tested on bad inputs; CI (`make -j 4 ci`), which passed from clean clones with an empty HOME, of 752a33f in 16.5 minutes, of e49fb1f in 18 minutes, of 2f7a9cc in 15.5 minutes, of c897cdc in 15 minutes, of d36b738, release 1.1, in 15 minutes and of 34adde9 in 13.5 minutes; release 1.0, whose views stay in its commit; release 1.1 (R11), with every check passing but the mutants; the integration notes ([doc/integration.rst](doc/integration.rst)), with release 1.1's power, IR drop and clock arrivals per corner; the goals of release 1.1 for power, clock power and cell area, met in R09, R10c and R11; setup and the electrical limits, which R09 missed and R10c and R11 meet; the ECO's detailed route sweeping the die for thousands of markers, whose cause was the clock tree's non-default rule read back from the database (R10 record).

Open:

* Mutants: 25 of 30 against 26 (`signoff/pending`). None of the five survivors shows at the ports under any input the block accepts within a run the bench can afford, and the bench's twelve runs take 39.5 s of the 40 s allowed. A fourth attempt bound a checker for the specification's rule that `A_REN` and `A_WEN` are never high together onto the SRAM's pins; sign-off's design check rejects that as a reach inside the design (`bench/inside`). This target has been missed by four different attempts and stays open with its reasons.
* The ECO's session reads a path through a new long-wire buffer a buffer's delay worse than it is (the driver keeps its extracted wire until the next extraction): R10c's ECO read -0.222 ns where its finished database read +0.051 ns. No later ECO step repairs on that reading, but the figures of `eco_repeat` and `eco_limits` are pessimistic for those paths.
* The ECO's detailed route still walks the whole die in its first two iterations, about 3 minutes each, for some 130 nets.

Release 1.0 is commit c29a72d. It rebuilds from that commit with `make signoff` on an empty build folder; a clean checkout of 4aad6c7, whose flow inputs equal c29a72d's, took five hours at the default eight threads. `signoff run signoff/prd.toml --release` on R08's build printed `SIGNOFF FAIL prd (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, levels, faults`.

Release 1.1 is commit d36b738. It rebuilds from that commit the same way, in a checkout beside the locked copy of the limits and testbench, since sign-off's `lock` check compares with that copy (elsewhere it reads N/A). `runs/signoff.csv` holds the figures of R11's `--record` run.

Synthesis uses array multipliers and ripple carries. With Booth multipliers or Kogge-Stone carries sign-off's rtl check failed about 2,000 registers, and whether those differences are real was not settled (R07 record). The outline is frozen at die 2,499.6 x 1,568.7 um (3.92 mm2), derived in [doc/plan.rst](doc/plan.rst) (Area and outline).

## Building and testing

The test command, which CI runs, is

    make -j 4 ci

It regenerates the test cases and compares them with `tests/cases/`, runs `signoff run signoff/prd.toml --only lock,design,bench,coverage,mutants`, the four-state check, the flow through global placement, `signoff run --early` on the placed database, the floorplan check and the scan shift simulation, the last two also on damaged inputs. `make signoff` rebuilds everything to GDS, runs the project's own checks, the stall and clock reports (`make stall-report clock-report`, each with a `-test` target that runs it on bad inputs) and the hand-off views (`make views`), then every `signoff` check in both modes, and records the figures in `runs/signoff.csv`. `make views-commit` copies the LEF and Liberty of the final database into `views/`, and `make views-doc` writes the tables of the integration notes. R11 took 3 hours 27 minutes at eight threads: two hours of flow, 13 minutes of the project's checks and views, and 73 minutes of `signoff`, which its DRC (862 rules) set; a clean checkout of 4aad6c7 (release 1.0's flow) took five hours. The flow stages are `make synth floorplan pdn place cts route eco finish`, each writing a checkpoint under `build/flow/`, and each redone only when the content of its inputs changes. `make picture` and `make congestion` draw `runs/layout.png` and `runs/congestion.png`. `make power-report` breaks the clock network's power and the cell area of a finished build down on the activity of its sign-off run, `make power-estimate` estimates the power of a database at any stage on such an activity, and `make calibrate-global-route` compares the route stage's estimates with the extraction of a routed database.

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
