=================
Integration notes
=================

The block is handed over as GDS, LEF, Liberty for the slow, typical and fast corners, the final netlist, SPEF, the SDC of both modes and the port budgets below. ``make views`` writes them under ``build/views/`` from the routed database.

Placement and supply
====================

The block is a rectangle of about 1.6:1 with its pins on the west, north and east edges, as ``plan.rst`` places them. The FFT engine must sit to the west and the equalizer to the east, with the pass-through bus entering on the west edge and leaving on the east edge at the block's north corridor.

The block's supply pins are its TopMetal1 straps (``VDD``, ``VSS``), running north to south. The chip grid joins them from TopMetal2, which the block never uses, at every crossing. The block's own static IR drop is taken from its pins, so the chip grid must keep its drop to those pins within the chip's share of the 2% budget, because the two drops add. The routed database of run R04 drops 0.14% inside the block on VDD and 0.12% on VSS at 28.8 mW (typical corner, workload activity), which leaves about 1.85% to the chip grid.

Clocks and resets
=================

``core_clk`` (8.51 ns) enters on the north edge above the gap between the macro columns and ``apb_clk`` (20 ns) on the north edge of the east column. Both may run from unrelated sources. The block's clock latency is reported with the views; the top must place the equalizer's and the FFT engine's port registers against the mean arrival of the block's port registers, from which the budgets count.

``core_rst_n`` and ``apb_rst_n`` are asynchronous, active low, and may be asserted and released at any time. Each reaches only the two-stage synchronizer of its own domain, bounded to 2 ns from its pin. The clock must run while a reset is asserted, and the reset takes effect on the third clock edge after assertion. A reset of one domain leaves the other running.

Port budgets
============

Budgets count from the mean clock arrival at the block's port registers. The neighbour gets the rest of the cycle.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Inside the block, input and output
   * - smp_*
     - core_clk
     - 3.4 ns
   * - fft_out_*, fft_in_*
     - core_clk
     - 3.8 ns
   * - res_*
     - core_clk
     - 3.0 ns
   * - pt_in_*, pt_out_*
     - core_clk
     - 4.3 ns
   * - apb_p*
     - apb_clk
     - 9.0 ns
   * - scan_*, test_mode
     - scan clock
     - 25% of the shift period (10 ns at 40 ns)

Inputs are characterized with an ``sg13g2_buf_4`` driver and outputs with a 20 fF load. ``fft_out_tready`` and ``res_tready`` act on the output registers in the same cycle, so the neighbour must register them at its own side.

FFT engine
==========

The FFT engine must follow the frame rules of ``plan.rst`` (FFT link): bins returned in index order with one block exponent per frame, at most 32 cycles between two bins of a frame, a flush frame answered after the output of every earlier frame with one beat of exponent 31, and a partial input frame discarded on a flush. The detector sends a flush after every reset of its core domain, and does not start before the answer.

Test
====

In the ``shift`` mode ``scan_en`` and ``test_mode`` are high and both clock ports carry the scan clock. Chain 0 is on ``apb_clk`` and chains 1 to 3 on ``core_clk``; the chain lengths are in the run records. ``test_mode`` opens every clock gate and holds both reset synchronizers released, so it must stay low in functional operation.
