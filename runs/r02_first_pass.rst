==================================
R02: first pass of the full design
==================================

The first pass took the full RTL at six lanes through synthesis, floorplan, power grid, placement with scan stitching, clock tree, global and detailed routing. Placement is from commit 0f7c8da, which CI rebuilds exactly (the same figures came out of a clean clone). The later stages ran on the flow scripts as they stood after that commit.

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

Global routing finished without overflow (22.8% of the routing resources used), at -1.637 ns of estimated setup slack and +0.050 ns hold. Detailed routing ended with no router markers and 12 nets over the antenna ratio, which stopped the routing script. A further round of antenna repair and detailed routing was run on that database.

Not done in this pass
=====================

Sign-off on the routed database, and an RTL fix that registers ``fft_out_tready`` behind a two-entry output skid buffer, which would remove the first path group at its cause.
