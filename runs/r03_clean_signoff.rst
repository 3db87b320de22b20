=======================================
R03: make signoff from a clean checkout
=======================================

R03 ran ``make signoff SIGNOFF_JOBS=6`` in a fresh clone of commit 901e277, the RTL and flow of R02 with the ``signoff`` target added, on an empty build folder. Synthesis, placement and the clock tree gave exactly R02's figures (placement -1.406 ns, clock tree +0.038 ns setup and +0.047 ns hold), so the flow repeats at eight threads.

The make process was stopped by hand during detailed routing, by a command meant for another run. The router's own process was not stopped and wrote the routed database, and the same ``make signoff`` command was then started again in that clone. It took the routed database as up to date and went on with the finishing stage, the project's own checks and ``signoff``.

Project checks
==============

::

    PASS utilization 0.505 (target 0.53)
    PASS aspect_ratio 1.599 (target 1.60)
    PASS lane_density 0.365 (limit 0.55)
    PASS scan_chains 0 errors
    PASS shift 1 scan_out[1] is scan_in[1] delayed by 2221 in all 2287 cycles
    PASS coverage 6784 of 6784 scan flops on chains, 0 flops or latches without scan
    scan-shift: PASS
    xcheck: PASS

The floorplan check reads the placed database. The scan shift simulation ran on the final database through all four chains (120, 2,221, 2,221 and 2,222 flip-flops).

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or note
   * - design, size, bench, coverage, structure, crossings, equiv, rtl, gatesim
     - pass
     - the twelve bench runs on the RTL and on the netlists (24 items in gatesim)
   * - placement, macros, grid, routing, antenna, parasitics, corners
     - pass
     - die 2,499.6 x 1,568.7 um
   * - sdc, constrained, exceptions
     - pass
     - both modes
   * - power, ir
     - pass
     - 28.8 mW at the typical corner on the workload run; static drop 0.098% on VDD and 0.089% on VSS
   * - lvs
     - pass
     - the SRAMs are black boxes
   * - drc
     - pass
     - 862 KLayout rules of the kit's deck, no marker; the SRAMs are black boxes and density was not checked. The deck took most of the run's two hours
   * - mutants
     - open
     - 25 of 30, the survivors of R02
   * - slack
     - open
     - setup -0.726 ns (func, slow) from the core reset synchronizer to the product FIFO's clock gates, 98 endpoints; hold -0.013 ns (fast) on ``pt_in_data[57]``
   * - clocks
     - open
     - 280.8 ps at typical on ``fft_out_tlast`` and five more port registers
   * - electrical
     - open
     - 1,569 slew violations at the slow corner, nearly all on the ``test_mode`` net; 31 capacitance violations, the worst on ``A_DOUT[8]`` of ``u_ref`` (119.4 fF against 64) and an input buffer (348.8 fF against 300); fanout 16 on the root of the lane array's order clock

The verdict was::

    SIGNOFF OPEN prd (not signed off): 24 passed; open: mutants, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Every open check stood in ``signoff/pending`` with R02's figures, which R03 repeats. The clone has no locked limits beside it, so ``lock`` was not applicable there. The figures that ``--record`` wrote in the clone were:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup_slack_ns
     - -0.726
   * - hold_slack_ns
     - -0.013
   * - power_mw
     - 28.8
   * - cell_area_um2
     - 1,157,360
   * - die_area_um2
     - 3,921,120
   * - synth_cells
     - 120,963
   * - wire_length_um
     - 3,646,380
   * - bench_pass_cycles
     - 1,515
   * - bench_search_cycles
     - 33,173
