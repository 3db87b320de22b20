==========================================================
R05: rc corners, leaf clock gates and the multiplier paths
==========================================================

R05 ran the flow of commit 66433a3 in the main checkout at eight threads, on a build folder that was empty at the start of the session, from synthesis to detailed routing. It carries the RTL change on ``fft_out_tready`` (77e8df8), the flow's rc model at sign-off's corners, setup repair at placement, and the clock structure described below. It was stopped after routing, because its worst paths were set by synthesis, and the ECO stage was tried on its routed database outside ``make``. R06 is the run with the synthesis change.

Changes
=======

* RTL (77e8df8): FFT transmit has a two-entry output buffer. ``fft_out_tready`` reaches only the output and skid registers' enables and the valid flags, never the product FIFO count (R04: -0.294 ns). All twelve bench runs pass.
* RC model: the flow took a via resistance of 2 ohm a cut, where the technology LEF and sign-off's extraction take 20 (4 and 2.2 ohm on the top vias). The flow now takes the LEF's values, and its estimates and extractions scale capacitance by 1.12 at the slow corner and 0.88 at the fast one, as sign-off does. Each corner reads its own SPEF.
* Placement: setup repair after legalization, with chains of rebuffers removed afterwards (the same step as at the clock tree). Without it placement read -0.732 ns and -36.1 ns TNS with the new rc model, and with it -0.595 ns and -1.7 ns.
* Flow constraints: ``test_mode`` to the clock-gate test enables is false in the flow as well. The flow timed it against the gates' early clocks (-5.99 ns on 756 pins in a first try of the tree stage). Both sign-off modes hold it constant.
* Clock tree (``flow/cts.tcl``): clock gates cloned to the leaf level, SRAM clock pins taken off the builder's macro tree, port registers kept off the far-sink buffers. Each is described below.

Clock gates at the leaf level
=============================

The tree builder treats a clock gate as a sink of its macro tree and balances everything below the gate against the free registers. A gate whose registers lie far apart gets a deep branch below it, so its own clock arrives early, and its enable loses the difference. The stage now clones each gate once for each group of its registers that fits in a 100 um square, places each clone at its group's centroid, and leaves enable and test enable shared. R05 got 649 clones of 98 gates. ``signoff``'s equiv, structure and crossings checks passed on a trial database with the clones (the clone names carry ``_leaf``).

The SRAM clock pins are taken off before the builder runs, and afterwards each gets a ``buf_8`` of its own beside the nearest leaf buffer of free registers, on that leaf's feed, so the macro sits at the registers' level. The cell names ``clkmacro_buf_N`` and net names ``clkmacro_N`` differ, because Yosys cannot read a netlist in which a cell and a net share a name, as a first trial showed in ``signoff``'s netlist reader.

Arrivals at the slow corner with estimated wires, on trials of the tree stage (four threads, one placed database of this session, the same except for the change named):

.. list-table::
   :header-rows: 1

   * - Figure
     - without clones
     - with clones
     - with clones, repeaters every 250 um
   * - register insertion, mean (ns)
     - 2.93
     - 2.60
     - 2.21
   * - register spread (ns)
     - 0.575
     - 0.405
     - 0.458
   * - clock gates ahead of the registers, mean (ns)
     - 0.68
     - 0.47
     - 0.49
   * - port register spread (ns)
     - 0.290
     - 0.193
     - 0.324
   * - setup after the stage's repair (ns)
     - -0.372
     - -0.305
     - -0.360

R04 had about 3.1 ns of insertion. R05 itself ran with repeaters every 100 um (2.49 ns mean, 0.743 ns spread, the SRAMs at 2.44 to 2.77 ns). The 250 um spacing, with a worst clock pin slew of 0.173 ns at the slow corner, went into R06.

Multiplier paths
================

With the clock structure in place, the worst paths ran from ``bin_current`` and ``bin_previous`` of the bin buffer into the differential products (``product_ii``, ``product_iq``). Synthesis had built them as array multipliers ending in a ripple carry of about 30 ``nand2`` stages::

     0.37    2.88 ^ u_engine.u_binbuf.bin_current[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     ...
     0.08    8.74 ^ _154785_/Y (sg13g2_nand2_2)
     0.12    8.86 v _154789_/Y (sg13g2_nand2_2)
     ...
     0.74   10.67 ^ _154958_/Y (sg13g2_o21ai_1)

Setup repair at the tree stage strung rebuffers on them, and after the chains were removed sizing left -0.905 ns. At global route the same path read -2.42 ns and the design -603 ns TNS. Synthesis with Booth multipliers and Kogge-Stone carry lookahead (``synth -booth``, ``+/choices/kogge-stone.v``) gave 54,557 logic cells instead of 58,982, +0.019 ns at placement and +0.104 ns after the tree (R06).

Figures
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold (ns)
     - Note
   * - placement
     - -0.595
     - -1.69
     - -0.281
     - ideal clocks; 58,982 logic cells after synthesis
   * - clock tree
     - -0.905
     - -4.73
     - +0.098
     - 649 gate clones, 6 SRAM clock buffers, 7 far-sink buffers, 451 chained rebuffers removed
   * - global route
     - -2.421
     - -603.2
     - +0.089
     - 0 overflow, 23.8% of the resources used
   * - detailed route
     - -1.370
     - -294.8
     - -0.096
     - 0 violations after one antenna round (10 nets)
   * - extracted, before the ECO
     - -1.944
     - -119.5
     - +0.055
     - sign-off's rc corners

ECO on R05's routed database
============================

The ECO stage of 66433a3 allowed neither buffer removal nor pin swaps, because either would leave old wires on a cell that counts as unchanged. Every buffering move failed (RSZ-0075, 1,001 times), and sizing alone took the stage's view from -1.944 to -1.801 ns with 167 cells resized. The stage now compares each net's pins before and after repair and routes every net whose pins changed, besides the nets of new and resized cells, so pin swaps and buffer removal are allowed. On the same database that took the view to -1.548 ns (139 cells resized, 140 pin swaps, 618 nets to route again, 263 of them for swapped pins alone). The make run of the old stage was stopped during its detailed routing to free the machine for R06.
