==================================
R02: first pass of the full design
==================================

The first pass took the full RTL at six lanes through synthesis, floorplan, power grid, placement with scan stitching, clock tree, global and detailed routing. Placement is from commit 0f7c8da, which CI rebuilds exactly (the same figures came out of a clean clone). The clock tree, routing and finishing stages ran on the scripts that the following commits hold, with the two antenna rounds first run by hand and then written into ``flow/route.tcl``.

Synthesis gave 58,534 logic cells and 62,427 buffers (120,963 cells), 6,784 scan flip-flops after the 16-entry product FIFO, and 994,246 um2 of cells after placement. The core came out at 2,484 x 1,554 um, 49.1% utilized at placement against the 53% target, which leaves room for the tree and repair buffers.

Placement
=========

::

    place: setup -1.406 ns (slow), hold -0.280 ns (fast), -0.671 ns (slow)

The worst paths at placement, with ideal clocks:

* ``fft_out_tready`` to the product FIFO count of FFT transmit (-1.41 ns). The ready input acts on the FIFO in the same cycle, behind the 3.8 ns port budget, so about 4.4 ns are left for the pin-to-count path across channel A.
* Macro data inputs of ``u_ref`` and ``u_bin0`` from their ``din`` registers (-0.67 ns). The registers sit away from the macro pins until timing repair moves and sizes them.

This misses the placement target of -0.43 ns (5% of the period). Both groups are met after the clock tree, where repair has run: the tree stage ends at +0.038 ns setup and +0.047 ns hold.

Routing
=======

Global routing finished without overflow (22.8% of the routing resources used), at -1.637 ns of estimated setup slack and +0.050 ns hold. Detailed routing ended with no router markers and 12 nets over the antenna ratio, which stopped the routing script. Two more rounds of antenna repair and detailed routing, run on that database, ended clean::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    after 0 drc 0 rounds 2

Each round reran the router over the whole block and took about half an hour on eight threads, so the repair belongs in the routing script ahead of the first detailed route.

Sign-off on the placed database
===============================

These ``signoff`` checks were run on the placed database of 0f7c8da, with scan stitched, through a copy of the configuration that points ``files.odb`` at it:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Note
   * - size
     - pass
     - 120,960 cells with buffers, within 1.5 times the 62,000 limit without them
   * - structure
     - pass
     - two constant record bits and ten ignored input bits listed with reasons
   * - crossings
     - pass
     - bridge synchronizers, held request and response, reset synchronizers
   * - equiv, rtl
     - pass
     - functional mode only (scan_en and test_mode at 0); scan_out not compared
   * - gatesim
     - pass
     - 24 items: every bench run on the synthesized and the placed netlist
   * - placement, macros, grid
     - pass
     - die 3.92 mm2, core 3.86 mm2, 1,049,100 um2 of cells

Sign-off on the routed database
===============================

``signoff`` was run on the routed database (``build/flow/final.odb`` and its GDS) in groups, each with its own output folder. Parasitics are extracted by ``signoff`` itself.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - placement, macros, grid
     - pass
     - die 2,499.6 x 1,568.7 um, 79,181 cells, 1,157,360 um2, 53.3% utilization
   * - routing, antenna
     - pass
     - 0 router markers, 3.65 m of signal wire, 476,659 vias
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     -
   * - slack
     - fail
     - setup -0.727 ns (func, slow), hold -0.013 ns (fast)
   * - clocks
     - fail
     - clock pin slew 280.8 ps at typical on 6 pins
   * - electrical
     - fail
     - 1,569 slew, 31 capacitance, 1 fanout violations at the slow corner
   * - power, ir
     - pass
     - 28.8 mW at the typical corner on the workload run (clock 11.2 mW, macros 2.4 mW); static drop 0.098% (1.17 mV), fed at the 99 TopMetal1 pins of each rail

The setup misses all start at the second stage of the core reset synchronizer::

     3   99.2090    0.6318    0.7566    3.7553 ^ u_core_reset.stage2$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    20  402.6921    0.5291    0.6111    4.5768 v place30366/X (sg13g2_buf_4)
     5  160.6958    1.0171    1.0941    7.8349 ^ place28954/X (sg13g2_buf_1)
                    1.0609    0.0293   10.6511 v u_front.u_fft_tx.g_product[15].u_cg.u_cell/GATE (sg13g2_slgcp_1)
                                       -0.7267   slack (VIOLATED)

The reset reaches about 7,000 registers and every clock-gate enable in one cycle, and repair left it on a tree of small buffers with 1 ns slews, behind a clock insertion of 3 ns. The slew violations sit almost all on the ``test_mode`` net to the clock gates' test enables: the flow's constraints hold ``test_mode`` at 0, so repair never buffered that net. The next pass registers the reset again at each unit (a short tree of reset flip-flops), times ``test_mode`` as a static input in the flow instead of holding it by case analysis, and puts the product FIFO's ready input behind a registered skid buffer.

Not done in this pass
=====================

A single ``make signoff`` from a clean checkout (the checks above ran in groups on the flow's own build), DRC, LVS, power and IR drop where their runs had not ended when this record was written, and the RTL and flow fixes named above.
