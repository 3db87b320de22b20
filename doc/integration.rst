=================
Integration notes
=================

``prd`` is placed in the chip as a hard block of 2,499.6 x 1,568.7 um between the FFT engine (west) and the equalizer (east). It uses Metal1 to TopMetal1, and TopMetal2 belongs to the chip grid. The block is not signed off yet. Its open items and their latest figures are listed in the README and in ``signoff/pending``, and every figure below names the run it comes from.

Views
=====

``make views`` writes the hand-off views under ``build/views/`` from the final database ``build/flow/final.odb``. It never starts a flow stage, so a clean checkout needs ``make finish views``. The LEF and the three Liberty files are also kept under ``views/``, and sign-off compares them with the ones that ``make views`` has just built.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``prd.gds``
     - layout, a copy of ``build/flow/final.gds``
   * - ``prd.lef``
     - abstract with signal pins, supply pins and obstructions
   * - ``prd_slow.lib``
     - timing model at 1.08 V and 125 C with maximum RC
   * - ``prd_typ.lib``
     - timing model at 1.2 V and 25 C with nominal RC
   * - ``prd_fast.lib``
     - timing model at 1.32 V and -40 C (SRAMs -55 C) with minimum RC
   * - ``prd.v``, ``prd_pg.v``
     - final netlist, without and with supply connections
   * - ``prd_slow.spef``, ``prd_typ.spef``, ``prd_fast.spef``
     - parasitics of the final layout at the three RC corners
   * - ``prd.sdc``
     - clocks and port budgets of the functional mode, for a run with the timing models
   * - ``prd_flat.sdc``
     - for a flat timing run of ``prd.v`` with the SPEF: the clocks and port budgets of ``prd.sdc``, the reset pins' zero input delays and the block's exceptions, each after its reason

The abstract obstructs every layer that the block uses, Metal1 to TopMetal1, over the whole outline (``write_abstract_lef -bloat_occupied_layers``). The top has no routing to do over the block, and an obstruction traced from the routed shapes would leave the gaps between the block's wires open to the top's router and would change with every routing run. The bloated abstract depends only on the outline, the pins and the straps. Pins stay reachable from the block edge, and the supply pins from TopMetal2, which carries no obstruction.

Each timing model is written in an OpenROAD session that has only its own corner's Liberty files (standard cells and SRAM) and parasitics loaded, so the fast model has the fast clock-to-output and the top sees its hold paths. The models are written from ``constraints/prd_views.sdc``, which sets the clocks and nothing at the ports. Driving cells, loads, port delays, derates and uncertainty are the top's own. A clock-to-output arc includes the block's clock insertion delay, and a setup or hold arc is the path from the pin to its register less that delay. One model serves both modes: ``scan_en`` and the scan ports have arcs, and ``test_mode`` has arcs only to the clock-gate test enables. The reset pins have setup and hold arcs to their own clock, which the top replaces with its asynchronous reset constraints. ``VDD`` and ``VSS`` are supply pins at the corner's voltage.

Parasitics are extracted once with the kit's OpenRCX rules at nominal RC, with each cut layer at the technology LEF's resistance. The slow and fast files are that extraction with its capacitance unit rated at 1.12 and 0.88. A flat timing run reads them with ``read_spef -path`` and the block's instance name.

``make views`` reads every view back before it ends: the abstract in OpenROAD beside the kit's technology LEF, each model in OpenSTA and in Yosys (``read_liberty -lib``), and ``prd.sdc`` and ``prd_flat.sdc`` in OpenSTA on ``prd.v``. It fails if the models and the abstract differ in pins, if a supply strap is missing from the abstract, if any clock-to-output value is not ordered fast, typical, slow, or if the exceptions that OpenSTA writes back from ``prd_flat.sdc`` (``write_sdc``) differ from those of ``constraints/prd_func.sdc``. ``make views-sdc-test`` repeats the last check on copies of ``prd_flat.sdc`` that each lack one exception, and fails unless every copy fails.

The block's exceptions are those of its functional constraints. ``apb_clk`` and ``core_clk`` are asynchronous, and every path between them is bounded to 8.51 ns in each direction with the clock latencies left out, because the data crosses the register bridge held by its four-phase handshake and one ``core_clk`` period lets it settle before the synchronized request or acknowledge captures it. Hold is not checked across the bridge. ``core_rst_n`` and ``apb_rst_n`` are bounded to 2 ns to the first stage of their synchronizers, with no hold check, and ``scan_en`` and ``test_mode`` are held at 0. A flat run at the chip top must keep the 8.51 ns bound on the block's crossing paths: declaring the two clocks asynchronous (``set_clock_groups -asynchronous``) alone would drop it, and with it the settling time on which the held data relies. ``prd_flat.sdc`` names the block's ports and clocks. At the top its clock-to-clock exceptions must be limited to the block's instances (``-from`` and ``-to`` its cells), and the port objects must become the block's pins.

Pins
====

Pins lie on the west, north and east edges, and none on the south edge. The west edge carries the sample input, the FFT link and the pass-through input, the east edge the pass-through output and the results, and the north edge the clocks, resets, APB and scan ports. West and east pins are on Metal3 and north pins on Metal2, each 1.0 um deep and 0.3 um wide at the edge, at least two routing tracks apart. Positions are pin centres along the edge, measured from the block's south-west corner. ``make views-doc`` writes this table from the database.

.. include:: integration_pins.inc

Supply
======

The supply pins are the block's TopMetal1 straps, which run the full height of the block in 33 pairs at a pitch of 75.6 um. In each pair ``VSS`` lies west of ``VDD``, both 2.2 um wide and 2.0 um apart. The first pair is at x = 62.02 um (``VSS``) and 66.22 um (``VDD``), and the last at 2,481.22 and 2,485.42 um. Inside the block the straps feed the Metal1 rails through via stacks at every crossing, and the SRAMs through Metal5 straps over their Metal4 supply pins.

The chip's TopMetal2 grid must cross the block east to west and join each strap it crosses with TopVia2. The block draws nothing on TopVia2 or TopMetal2.

The specification allows a static IR drop of 2% per rail, and the drop in the chip grid to the block's pins adds to the block's own. Release 1.1 (run R11, whose final database came out byte-equal to that of run R10c, from which ``views/`` were written) measured 25.96 mW for the block on the workload run at the typical corner: 7.93 mW in the clock network, 9.68 mW in the registers, 5.95 mW in the logic and 2.40 mW in the six SRAMs, 0.017 mW of it leakage, without glitch power. Its static drop was 0.0965% (1.158 mV) on the worse rail, fed over all its TopMetal1 pins, so of the 2% the chip grid may take 1.9% (22.8 mV at 1.2 V) to the block's supply pins. The SRAM figures rest on the kit's Liberty models and are estimates. Release 1.0 (run R08) read 36.40 mW, 18.28 mW of it clock, and 0.097%.

Clocks
======

``core_clk`` (8.51 ns) enters on the north edge above the gap between the macro columns, and ``apb_clk`` (20 ns) on the north edge of the east column. The two clocks are asynchronous and may come from unrelated sources. In the ``shift`` mode both clock ports carry the scan clock at 40 ns.

The port budgets count from the mean clock arrival at the block's registers, so the top must clock the neighbours' port registers against that mean arrival at each corner. Each clock pin is a single sink to the top's clock tree, and the timing models carry the block's insertion delay inside their arcs, so the top must bring each clock to the block's pin earlier than to the neighbours' port registers by about the mean arrival. The clock pins of the models also carry ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, the earliest and latest arrival inside the block, which a clock tree builder can take as the pin's insertion delay. The table gives that mean for each clock and corner, the insertion delay at every register of the clock (earliest to latest, with their number) and its skew, the range of the registers at the ports, and the port register furthest from the mean. These arrivals are the timing models' own: extracted parasitics of the corner, no driving cell on the clock pin and no derate, so the top's tree adds its own driver and on-chip variation. Sign-off allows the ``core_clk`` port registers 0.5 ns from the mean. Run R04 missed this by 0.020 ns on ``fft_out_tlast`` (0.520 ns), and run R06 met it at every corner. ``make views`` writes the figures and ``make views-doc`` this table, here from the final database of run R10c, which release 1.1 (run R11) rebuilt byte for byte. The register clock skew of about 0.87 ns at the slow corner is the block's own, from the gated branches and the useful skew of its ECO; only the port registers' spread and the mean arrival matter to the top.

The top balances to the arrivals in this table (2.224 ns mean and 0.868 ns skew at the slow corner for release 1.1), because they are the ones that the timing models carry. The README quotes the clock report (``make clock-report``, 2.358 ns mean and 0.857 ns skew at the slow corner), which times the block with its sign-off constraints: an ``sg13g2_buf_8`` as the clock pin's driving cell and 5% on-chip variation, over 6,734 registers where this table counts 6,728. Both add to every arrival, so the report reads about 0.13 ns later. The two parts were not measured apart. The top drives the pin with its own tree and applies its own variation, so it takes the models' figures, and the report's figures serve only to compare runs of the block.

.. include:: integration_clocks.inc

Port budgets
============

The block was closed against the outside delays below, counted from the mean clock arrival at its registers at every corner, with the specification's setup uncertainty of 255 ps and hold uncertainty of 50 ps inside the block. The rest of each cycle belongs to the top. At an input, data that the neighbour launches must reach the pin within the outside delay after that mean arrival, and must not change before it. At an output, the wire, the neighbour's setup time and the neighbour's clock offset from that mean arrival must fit within the outside delay, and the neighbour's hold time seen at the pin must not reach beyond the mean arrival. ``prd.sdc`` states the same budgets as SDC.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside, latest (ns)
     - Outside, earliest (ns)
     - Inside the block (ns)
   * - Sample input
     - ``smp_tdata``, ``smp_tvalid``, ``smp_tready``
     - core_clk
     - 3.4
     - 0.0
     - 5.11
   * - FFT link
     - ``fft_out_*``, ``fft_in_*``
     - core_clk
     - 3.8
     - 0.0
     - 4.71
   * - Results
     - ``res_tdata``, ``res_tlast``, ``res_tvalid``, ``res_tready``
     - core_clk
     - 3.0
     - 0.0
     - 5.51
   * - Pass-through
     - ``pt_in_*``, ``pt_out_*``
     - core_clk
     - 4.3
     - 0.0
     - 4.21
   * - APB
     - ``apb_p*``
     - apb_clk
     - 9.0
     - 0.0
     - 11.0
   * - Scan
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - each chain's own clock, both for ``scan_en`` and ``test_mode``
     - 25% of the period
     - 0.0
     - 75% of the period

Each delay applies to the inputs and the outputs of its interface. The scan budgets are 2.13 ns (``core_clk``) and 5.0 ns (``apb_clk``) in the functional mode, and 10 ns in the ``shift`` mode. The block was closed with an ``sg13g2_buf_4`` driving every input, an ``sg13g2_buf_8`` driving each clock port, and 20 fF on every output. ``core_rst_n`` and ``apb_rst_n`` have no budget. Each reaches only the first stage of its synchronizers, within 2 ns of its pin: ``core_rst_n`` one in the core domain, and ``apb_rst_n`` one in the APB domain and, from release 1.9, one in the core domain.

``fft_out_tready`` and ``res_tready`` act on the block's output registers in the cycle in which they arrive, so the neighbour must drive them from a register.

Pass-through
============

``pt_out_data`` and ``pt_out_valid`` repeat ``pt_in_data`` and ``pt_in_valid`` exactly two ``core_clk`` cycles later, in every cycle. The two register stages have no reset and no enable, so the latency holds through resets of either domain and through the stall, and the outputs are unknown for the first two cycles after power-up. The equalizer's timing counts on these two cycles. The bus runs in the north corridor of the block, with one stage at about a third and one at about two thirds of its width, and its budget is 4.3 ns at each end.

Stall
=====

``fft_in_tvalid`` and ``res_tready`` are each registered at the port. The block stalls its SRAM units in the next cycle while FFT receive is inside a frame and the registered ``fft_in_tvalid`` is low, or while a record waits for the result skid buffer and both its entries are full. The stall holds the history, the correlators, the bin and reference reads, the lanes and the peak unit, and it does not reach the ports directly.

* FFT input: the two-entry skid buffer is outside the stall and keeps taking beats. ``fft_in_tready`` comes from a register and is low while the buffer is full.
* FFT output: the output stage is outside the stall, so a beat that it holds moves under ``fft_out_tready`` alone. New beats wait while the stall holds FFT transmit's history reads.
* Results: the result skid buffer is outside the stall, and records leave under ``res_tready`` alone.
* Samples: ``smp_tready`` stays high, and samples that arrive during a stall wait in the 8-entry sample FIFO.

At the P1 sample rate the FIFO covers a stall of at most 64 cycles. The FFT engine must therefore pause for at most 32 cycles inside a frame, the equalizer must hold ``res_tready`` low for at most 32 consecutive cycles, and a second stall of that length must follow at least 48 cycles after the first. A longer stall can overflow the FIFO, which drops the sample, sets ``STATUS.OVERFLOW`` and aborts the acquisition with an ERROR record.

Resets
======

``core_rst_n`` and ``apb_rst_n`` are asynchronous and active low, and each may be asserted and released at any time, alone or together. Each is taken through a two-stage synchronizer of its own domain, on assertion and on release, and used as a synchronous reset. From release 1.9 ``apb_rst_n`` also enters a two-stage synchronizer of the core domain, which only the record of an owed flush answer reads (below). The clock must run while its reset is asserted, because every output changes only on a clock edge, also when a reset begins.

* ``core_rst_n`` alone: the core domain enters and leaves reset on the third ``core_clk`` edge after the pin changes, and its port outputs follow on the fourth. It clears the engine, the core registers, the sample FIFO, the skid buffers and the bridge's core side. The reference memory keeps its contents. While it lasts, ``smp_tready``, ``fft_in_tready``, ``fft_out_tvalid`` and ``res_tvalid`` are low, and the register file answers every core-side access with ``apb_pslverr`` after one wait state, without the bridge. After it, the block sends a flush frame on the FFT link before anything else.
* ``apb_rst_n`` alone: clears the APB slave, ``SCRATCH`` and the bridge's APB side, and holds ``apb_pready`` low. The core keeps its registers and the engine keeps running. In the first three ``apb_clk`` cycles after it, a core-side access waits rather than fails.
* Both, overlapping: the block is reset as at power-up. It cannot tell power-up from a later reset of both domains, so it takes the FFT engine to owe a flush answer and holds its flush beat until that answer comes or until the latency limit of the FFT link has passed in cycles with ``fft_in_tready`` high, 14,000 cycles at LANES = 6 as built. The engine may be reset with the block or not. At power-up, where it is reset too, FLUSHING therefore stays high for about 14,000 ``core_clk`` cycles (119 us) and the engine's answer to the flush after the core's reset ends, a start written meanwhile takes effect when it falls, and the reference memory's window registers refuse accesses until then (interface, Registers). Let both resets overlap for at least three ``core_clk`` edges while the clocks run; the core then sees both resets together in at least one cycle. Releases 1.6 to 1.8 see the APB reset in the core only through the APB side's state, seven to nine ``core_clk`` edges after the pin falls, and take a shorter overlap as two resets apart (Release 1.9). A core reset alone keeps the record of an owed flush answer, so the engine need not be reset with it either. Do not reset the engine without both resets of the block while it may owe a flush answer: the next flush then waits for an answer that never comes, FLUSHING stays high and CTRL.ENABLE has no effect until both resets of the block overlap and the latency limit has passed after them.
* The pass-through keeps running through either reset.

FFT engine
==========

The FFT engine must follow the frame rules of the specification (FFT link):

* bins returned in index order with one block exponent per frame, unscaled, so that a bin times 2^e is the transform sum of the frame's beats,
* the first bin within the latency limit after the frame's last beat, 14,000 cycles at LANES = 6 as built, and likewise the answer to a flush frame, not counting cycles in which ``fft_in_tready`` is low,
* at most 32 cycles between two bins of a frame,
* a flush frame answered after the output of every earlier frame with one beat of exponent 31,
* a partial input frame discarded on a flush.

 The detector sends a flush after every reset of its core domain, holds its beat while an earlier flush is unanswered, and does not start before the answer to its own flush. After resets of both domains it takes an earlier flush to be unanswered until its answer comes or the latency limit has passed.

Test
====

Every flip-flop is a scan flip-flop on one of four chains. Each chain stays within one clock domain, so no lockup latch is needed, and the tester drives both clock ports with the same scan clock. ``make views-doc`` writes this table from the database.

.. include:: integration_scan.inc

The tester shifts at 25 MHz (40 ns) with ``scan_en`` and ``test_mode`` held high. ``test_mode`` opens every clock gate through its test enable and holds both reset synchronizers released, so it must stay low in functional operation, and ``scan_en`` low as well. ``test_mode`` is a static mode select, set before the clocks start and never changed while they run. Shift is the only test mode that is timed. Capture, with ``scan_en`` low and ``test_mode`` high, is not constrained.

Antennas
========

OpenROAD's abstract carries no antenna values, so the top's ``check_antennas`` sees no gate area behind the block's pins, and a net that crosses the block edge can break the kit's antenna rule in the GDS while the check passes. Before global routing the top must place an ``sg13g2_antennanp`` diode beside each input pin of the block and beside each gate that the block's outputs drive, and then run ``global_connect`` and ``detailed_placement``. Sign-off does not see these antennas either, and the kit's own antenna deck misses most of them, because it counts a driver that only a higher metal joins. The top's GDS must therefore also pass a stricter copy of the kit's antenna deck that gives no credit to such a driver; ``scripts/antenna_strict`` is such a copy, run on a GDS (verification notes, Antennas).

Inside the block, sign-off's antenna check (``check_antennas`` on the routed database) found no violation in any release. The same strict reading of the block's own GDS, which counts the metal and gates inside the SRAMs, finds 46 gates over the ratio limit of 200 in release 1.1 (run R21), behind 23 inputs of three SRAMs: three of ``u_front.u_hist.u_hist0.u_mem`` at 254 (Metal2), 236 and 225 (Metal4), and the others of ``u_hist0``, ``u_hist2`` and ``u_engine.u_refmem.u_ref.u_mem`` at 200 to 206. Releases 1.2 to 1.7 keep these routes (Release 1.8 gives each release's count). Release 1.8 puts a diode beside every SRAM input and beside every input that an SRAM output drives, and release 1.9 keeps them: the strict reading of its GDS has no marker (R22).

Release 1.2
===========

Release 1.2 (commit 9a6053e, run R12e) is ECO 1 on the layout of release 1.1. Pins, outline, supply straps, clocks, scan chains and port budgets are 1.1's. At the ports one thing changed: a software abort (``CTRL.ENABLE`` written to 0) of an acquisition whose packet is open sends an ERROR record with code 3 and ``res_tlast`` high, behind every record still waiting, and sets no STATUS bit, so a consumer can frame the result stream by ``res_tlast`` alone. 1.1 sent no record there and left the packet open. The hand-off views of 1.2 are written by ``make eco1-views`` under ``build/eco/views``; its LEF and Liberty files are kept under ``views/eco1``, and ``views/`` keeps 1.1's.

Known defect of 1.2, found after the release (run R13): when the sequencer takes a software abort in the cycle before a history read is found late, ERROR record 3 leaves and STATUS.OVERRUN is also set, where the interface asks for no STATUS bit. The records and ``res_tlast`` framing are unaffected. Software that sees ERROR record 3 with OVERRUN set can clear the bit (write 1 to it) and treat the acquisition as aborted by software. 1.2's layout is not changed for it.

R12e measured 25.97 mW at the typical corner on the workload run (7.94 mW of it clock; the SRAMs' share rests on the kit's Liberty models and is an estimate), a static IR drop of 0.0965% (1.158 mV), setup slack +0.0510 ns at the slow corner and hold slack +0.0495 ns at the fast corner. The clock table of 1.2's views follows; the top balances to these arrivals, as for 1.1.

.. include:: integration_clocks_eco1.inc

Release 1.3
===========

Release 1.3 (commit 90edb46, run R14) is ECO 2 on the layout of release 1.2 and replaces 1.2. Pins, pin order, outline, supply straps, clock tree, scan chains and port budgets are 1.2's, and the LEF abstract is byte-equal to 1.2's. At the ports one case changes: a software abort that the sequencer takes in the cycle before a history read is found late now gives ERROR record 3 with no STATUS bit, as the interface asks, where 1.2 also set STATUS.OVERRUN. The same holds for an abort by a sample drop one cycle ahead of the late read, which now gives ERROR record 1 with OVERFLOW alone. Software written for 1.2's defect (clearing OVERRUN after ERROR record 3) still works, since the bit is no longer set in that case.

The change could not be made in metal only, because 1.2 places no spare cell. ECO 2 adds two logic cells and four antenna diodes and removes one cell, so besides Metal1 to Metal5 and Via1 to Via4 along nine rerouted nets, the front-end layers Activ, GatPoly and Cont change at those cells (x 1,083 to 1,957 um, y 386 to 797 um, ``make eco2-layers``). NWell, pSD, TopVia1 and TopMetal1 are unchanged, so a mask set of 1.2 needs new front-end masks and new masks for Metal1 to Metal5 and Via1 to Via4. The timing models change only by the few picoseconds that the new wires add to the clock tree's arrivals. Take the LEF and Liberty files from ``views/eco2`` (written by ``make eco2-views`` under ``build/eco2/views``, with the GDS, netlists, SPEF and SDC), and rebalance the top to the clock table below. ``views/eco1`` stays as 1.2's and ``views/`` as 1.1's.

R14's release run measured 25.97 mW at the typical corner on the workload run (7.93 mW of it clock; the SRAMs' share is an estimate, as above), a static IR drop of 0.0965% (1.158 mV), setup slack +0.0510 ns at the slow corner and hold slack +0.0498 ns at the fast corner.

.. include:: integration_clocks_eco2.inc

Release 1.4
===========

Release 1.4 (commit 10a46da, run R15) is ECO 3 on the layout of release 1.3 and replaces 1.3. Pins, pin order, outline, supply straps, clock tree, scan chains and port budgets are 1.3's. At the ports one case changes: a sample dropped in the cycle in which an acquisition without ``CTRL.CONT`` ends (sequencer state DONE), or one dropped a cycle earlier whose report waits while the result term of the stall is high in DONE, now gives every record and then ERROR record 1 in a packet of its own, with STATUS.OVERFLOW set and the acquisition not counted in ACQ_COUNT. Releases 1.1 to 1.3 sent no ERROR record there, set OVERFLOW and counted the acquisition. Like every FIFO overflow, such a drop needs inputs beyond the interface's rules (samples faster than the specified rate, or stalls longer than 32 cycles), so a top that keeps to them sees no difference. One that frames the result stream by ``res_tlast`` sees the ERROR record as a packet of one record, as after any abort in that cycle.

The change could not be made in metal only, because 1.3 places no spare cell. ECO 3 adds 59 logic cells and two antenna diodes and removes 28 cells near the sequencer, so the front-end layers change at those cells as well as the metal and via layers along the rerouted nets. ``make eco3-layers`` lists Activ, GatPoly, Cont, Recog.diode, Metal1 to Metal5 and Via1 to Via4 as changed against 1.3 (x 308 to 2,340 um, y 477 to 994 um), and NWell, pSD, TopVia1 and TopMetal1 as unchanged. A mask set of 1.3 therefore needs new front-end masks and new masks for Metal1 to Metal5 and Via1 to Via4, as for 1.3 against 1.2. Take the LEF and Liberty files from ``views/eco3`` (written by ``make eco3-views`` under ``build/eco3/views``, with the GDS, netlists, SPEF and SDC), and rebalance the top to the clock table below. ``views/eco2`` stays as 1.3's.

R15's sign-off on the release build measured 25.97 mW at the typical corner on the workload run (7.94 mW of it clock; the SRAMs' share is an estimate, as above), a static IR drop of 0.0965% (1.158 mV), setup slack +0.0510 ns at the slow corner and hold slack +0.0467 ns at the fast corner. The LEF abstract is byte-equal to 1.3's, and the timing models differ from 1.3's by a few picoseconds of clock arrival.

Known defect of 1.4, found after the release (run R16): with ``CTRL.CONT`` set, a sample dropped in the DONE cycle, or dropped in the last record's cycle while the result term of the stall is high in DONE, gives every record and then ERROR record 1 in a packet of its own with STATUS.OVERFLOW, as the specification asks, but ACQ_COUNT also counts the acquisition, where the specification asks that it not be counted, as without ``CTRL.CONT``. Releases 1.1 to 1.3 do the same. The records, ``res_tlast`` framing, STATUS.OVERFLOW and CTRL are unaffected, and like every FIFO overflow the case needs inputs beyond the interface's rules. After such a drop in CONT mode ACQ_COUNT can therefore be one higher than the specification gives. The stream does not tell this case from a drop in the next cycle, which the specification counts, so software should not rely on ACQ_COUNT after an overflow in CONT mode. 1.4's layout is not changed for it, and release 1.5 repairs it.

.. include:: integration_clocks_eco3.inc

Release 1.5
===========

Release 1.5 (commit 9f27514, run R18) is ECO 4 on the layout of release 1.4 and replaces 1.4. Pins, pin order, outline, supply straps, clock tree, scan chain order and port budgets are 1.4's, and the LEF abstract is byte-equal to 1.4's. At the ports two cases change, and both need inputs that a top keeping to the interface's rules does not give in normal operation:

* After a second core reset while the answer to the first flush is still owed, the second flush answer is discarded wherever it arrives. 1.1 to 1.4 took it, in forward or inverse mode, as a frame's first bin with ``fft_in_tlast``, which gave wrong OFFSET and signaling records. The FFT engine's rules are unchanged.
* With ``CTRL.CONT`` set, a sample dropped in DONE, or in the last record's cycle while the result term of the stall is high in DONE, no longer counts the acquisition in ACQ_COUNT, as without CONT. The records, ``res_tlast`` and STATUS.OVERFLOW are as in 1.4.

The change could not be made in metal only. ECO 4 adds 76 logic cells and removes 73, and its repair adds buffers on the new long wires, so the front-end layers change as well as the metal and via layers along the rerouted nets. ``make eco4-layers`` lists 16 of the GDS's 34 layers as changed against 1.4: Activ, GatPoly, Cont, Recog.diode, Metal1 to Metal5 and Via1 to Via4 (x 93 to 2,340 um, y 388 to 1,076 um), and also NWell and pSD at one cell near the west edge (x 311 to 322 um, y 1,003 um). TopVia1 and TopMetal1 are unchanged. A mask set of 1.4 therefore needs new front-end masks, NWell and pSD among them, and new masks for Metal1 to Metal5 and Via1 to Via4. Take the LEF and Liberty files from ``views/eco4`` (written by ``make eco4-views`` under ``build/eco4/views``, with the GDS, netlists, SPEF and both SDC files), and rebalance the top to the clock table below. ``views/eco3`` stays as 1.4's.

R18's sign-off measured 25.98 mW at the typical corner on the workload run (7.945 mW of it clock; the SRAMs' share is an estimate, as above), a static IR drop of 0.0965% (1.158 mV), setup slack +0.0007 ns at the slow corner and hold slack +0.0484 ns at the fast corner. The timing models differ from 1.4's by a few picoseconds of clock arrival. ``prd_flat.sdc`` (Views) is written for every release built from this commit on.

.. include:: integration_clocks_eco4.inc

Release 1.6
===========

Release 1.6 (commit 3aa012d, run R19) is ECO 5 on the layout of release 1.5 and replaces 1.5. Pins, pin order, outline, supply straps and port budgets are 1.5's, and the LEF abstract is byte-equal to 1.5's. At the ports one case changes, and it needs core resets while the FFT engine still owes a flush answer:

* A core reset while a flush answer is owed, as after a second core reset before the engine answers the first flush, now holds the next flush beat until that answer has come, and FLUSHING falls with the answer to the detector's own flush. 1.1 to 1.5 sent the flush at once and ended the wait on the first answer, so after a third reset with a frame sent between the answers the next acquisition took that frame's bins as its own, with wrong OFFSET, signaling and timing records. The FFT engine's rules are unchanged, but the engine must not be reset apart from the block while it owes a flush answer (Resets).

ECO 5 adds three flip-flops (``flush_owed`` and the two stages of ``u_cdc.u_apb_up_core``) on the clock leaves of neighbouring registers, so the clock tree gains three sinks, and the scan chains grow: chain 1 to 2,243 flip-flops with ``flush_owed`` after ``fft_in_tready``'s register, and chain 3 to 2,245 with the two stages after ``u_cdc.apb_up_sync``. Test patterns must be regenerated from 1.6's netlist. The change could not be made in metal only. ECO 5 adds 22 cells, three flip-flops among them, and removes 7, and its repairs add 81 buffers on the long wires and size one buffer of 1.5 on a lane path, so the front-end layers change as well as the metal and via layers along the rerouted nets. ``make eco5-layers`` lists 16 of the GDS's 34 layers as changed against 1.5: Activ, GatPoly, Cont, Recog.diode, Metal1 (shapes and pins) to Metal5 and Via1 to Via4 (x 5 to 2,042 um, y 224 to 1,519 um), and NWell and pSD at a few cells, the new flip-flops among them (9 NWell shapes at x 573 to 1,830 um, y 1,056 to 1,484 um, and 13 pSD shapes at x 573 to 1,830 um, y 695 to 1,484 um). TopVia1 and TopMetal1 are unchanged. A mask set of 1.5 therefore needs new front-end masks, NWell and pSD among them, and new masks for Metal1 to Metal5 and Via1 to Via4. Take the LEF and Liberty files from ``views/eco5`` (written by ``make eco5-views`` under ``build/eco5/views``, with the GDS, netlists, SPEF and both SDC files), and rebalance the top to the clock table below. ``views/eco4`` stays as 1.5's.

R19's sign-off measured 26.02 mW at the typical corner on the workload run (7.963 mW of it clock; the SRAMs' share is an estimate, as above), a static IR drop of 0.0965% (1.158 mV), setup slack +0.0333 ns at the slow corner and hold slack +0.0511 ns at the fast corner. The timing models differ from 1.5's by a few picoseconds of clock arrival.

.. include:: integration_clocks_eco5.inc

Release 1.7
===========

Release 1.7 (commit 779adb2, run R20) is ECO 6 on the layout of release 1.6 and replaces 1.6. Pins, pin order, outline, supply straps and port budgets are 1.6's, and the LEF abstract is byte-equal to 1.6's. At the ports two cases change, both after resets of both domains:

* Resets of both domains that overlap no longer take the FFT engine to owe no flush answer. The flush beat after them waits for an answer owed from before the resets or, where none comes, until the latency limit of the FFT link has passed in cycles with ``fft_in_tready`` high, and FLUSHING falls with the answer to the detector's own flush. 1.6 sent the flush beat at once and, with an engine that was not reset, ended the wait on the earlier answer, so after a further core reset the next acquisition could take a frame's bins as its own. The engine need no longer be reset whenever both resets of the block are asserted together.
* At power-up, where the engine is reset too, FLUSHING stays high for about 14,000 ``core_clk`` cycles (119 us at LANES = 6) and the engine's answer to the flush, where 1.6 sent the flush at once. The reference memory's window registers refuse accesses, and a start written meanwhile takes effect, only once FLUSHING has fallen (Resets).

ECO 6 adds fourteen flip-flops (``flush_guard``) on four ungated clock leaves of the FFT input's port registers, so the clock tree gains fourteen sinks, and scan chain 1 grows to 2,257 flip-flops with them after ``flush_owed``. Test patterns must be regenerated from 1.7's netlist. The change could not be made in metal only. ECO 6 adds 96 cells, fourteen flip-flops among them, and removes 17 (three logic cells of ECO 5 and 14 of its wire buffers), and its repairs add 25 buffers, size one driver on the new nets, size the buffer of the clock leaf that takes four of the new flip-flops from buf_4 to buf_8 in place, and size one buffer of 1.6 on a path that the rerouting had moved, so the front-end layers change as well as the metal and via layers along the rerouted nets. ``make eco6-layers`` lists 16 of the GDS's 34 layers as changed against 1.6: Activ, GatPoly, Cont, Recog.diode, Metal1 (shapes and pins) to Metal5 and Via1 to Via4 (x 8 to 1,823 um, y 380 to 1,453 um), and NWell and pSD at the new cells near the FFT input pins (48 NWell and 49 pSD shapes at x 166 to 262 um, y 988 to 1,065 um). TopVia1 and TopMetal1 are unchanged. A mask set of 1.6 therefore needs new front-end masks, NWell and pSD among them, and new masks for Metal1 to Metal5 and Via1 to Via4. Take the LEF and Liberty files from ``views/eco6`` (written by ``make eco6-views`` under ``build/eco6/views``, with the GDS, netlists, SPEF and both SDC files), and rebalance the top to the clock table below. ``views/eco5`` stays as 1.6's.

R20's sign-off measured 25.62 mW at the typical corner on the workload run (7.939 mW of it clock; the SRAMs' share is an estimate, as above), below 1.6's 26.02 mW because that run now lasts 119 us longer with the flush guard after power-up, a static IR drop of 0.0965% (1.158 mV), setup slack +0.0333 ns at the slow corner and hold slack +0.0511 ns at the fast corner. The timing models of the FFT input ports change by up to 0.26 ns at the slow corner (setup and hold of ``fft_in_tlast``; 0.15 ns typical, 0.10 ns fast), because the new cones load ``fft_in_tlast``, ``fft_in_tvalid`` and ``fft_in_tuser`` and the sized leaf buffer moves the clock of the port registers on its leaf, and those of ``fft_out_tready`` by up to 81 ps at the fast corner; every other port's by at most 7 ps. Budget the FFT link again from ``views/eco6``.

.. include:: integration_clocks_eco6.inc

Release 1.8
===========

Release 1.8 (commit 2c72ed3, run R21) is ECO 7 on the layout of release 1.7 and replaces 1.7. It changes no port, register or function: RTL, bench, pins, pin order, outline, supply straps, the clock tree's cells and sinks, scan chains and port budgets are 1.7's, and the LEF abstract is byte-equal to 1.7's. The clock arrivals in the table below differ from 1.7's by at most 9 ps; each SRAM clock pin has a diode now, and its clock net was routed again. ECO 7 adds 2,072 ``sg13g2_antennanp`` diodes, one beside each of the 1,704 inputs of the six SRAMs and one beside each of the 368 standard cell inputs that the SRAMs' outputs drive, three diodes of the router's antenna repair, and one buf_4 (``eco7_buffer_1``) that the repair put beside a hold delay cell driving ``A_DIN[34]`` of ``u_engine.u_refmem.u_ref.u_mem``, and routes the 909 nets of the diodes again. Read strictly (Antennas), 1.7's GDS has 46 gates over the antenna limit behind 23 SRAM inputs and 1.8's has none (R21).

``make eco7-layers`` lists 14 of the GDS's 34 layers as changed against 1.7: Activ, GatPoly and Cont at the diodes and the fill round them, Metal1 (shapes and pins) to Metal5, Via1 to Via4, and Recog.diode (x 8 to 1,741 um, y 194 to 1,518 um). NWell, pSD, TopVia1 and TopMetal1 are unchanged. A mask set of 1.7 therefore needs new front-end masks for Activ, GatPoly and Cont, though not NWell or pSD, and new masks for Metal1 to Metal5 and Via1 to Via4. Take the LEF and Liberty files from ``views/eco7`` (written by ``make eco7-views`` under ``build/eco7/views``, with the GDS, netlists, SPEF and both SDC files); ``views/eco6`` stays as 1.7's.

R21's sign-off measured 25.64 mW at the typical corner on the workload run (7.954 mW of it clock; the SRAMs' share is an estimate, as above), a static IR drop of 0.0965% (1.158 mV), setup slack +0.0295 ns at the slow corner and hold slack +0.0511 ns at the fast corner. The timing models of the ports change by up to 0.107 ns at the slow corner (``smp_tdata[2]``; ``fft_out_tready`` 0.097 ns, ``test_mode`` 0.089 ns), 0.084 ns typical and 0.066 ns fast, as the rerouted SRAM nets and the diodes' load move the paths behind them. Budget the sample, FFT and test ports again from ``views/eco7``, and rebalance the top to the clock table below.

.. include:: integration_clocks_eco7.inc

Release 1.9
===========

Release 1.9 (run R22) is ECO 8 on the layout of release 1.8 and replaces 1.8. At the ports one thing changed: resets of both domains whose pins overlap for at least three ``core_clk`` edges are now seen together in the core, so the block takes the FFT engine to owe a flush answer after them and holds its flush beat as Resets describes, for every overlap of three edges or more. Releases 1.6 to 1.8 took pins that overlap for fewer than about eight edges as two resets apart; with the engine reset at the same time the flush beat never moved, FLUSHING stayed high and CTRL.ENABLE had no effect until a longer reset of both domains. Pins, pin order, outline, supply straps, port budgets and the reset rules are 1.8's, and the LEF abstract is byte-equal to 1.8's.

ECO 8 adds the two flip-flops of ``u_apb_reset_core``, which take ``apb_rst_n`` into the core domain, on clock leaf ``clknet_leaf_40_core_clk_regs``, so the clock tree gains two sinks (6,747 registers of ``core_clk`` in the table below), and chain 3 grows from 2,245 to 2,247 flip-flops with the two stages after ``bridge_rdata[11]``'s register. Test patterns must be regenerated from 1.9's netlist. The new cones of ``flush_owed`` and ``flush_guard`` replace 43 cells of ECO 6, and the repair adds 39 buffers on their long wires. ``make eco8-layers`` lists 16 of the GDS's 34 layers as changed against 1.8: Activ, GatPoly, Cont, Metal1 (shapes and pins) to Metal5, Via1 to Via4 and Recog.diode (x 5 to 2,096 um, y 541 to 1,558 um), and NWell and pSD at the two new flip-flops (x 1,996 to 2,030 um, y 1,472 to 1,484 um). TopVia1 and TopMetal1 are unchanged. A mask set of 1.8 therefore needs new front-end masks, NWell and pSD among them, and new masks for Metal1 to Metal5 and Via1 to Via4. Take the LEF and Liberty files from ``views/eco8`` (written by ``make eco8-views`` under ``build/eco8/views``, with the GDS, netlists, SPEF and both SDC files); ``views/eco7`` stays as 1.8's.

R22's sign-off measured 25.65 mW at the typical corner on the workload run (7.960 mW of it clock; the SRAMs' share is an estimate, as above), a static IR drop of 0.0965% (1.158 mV), setup slack +0.0149 ns at the slow corner and hold slack +0.0511 ns at the fast corner. In the timing models the setup arcs of ``fft_in_tvalid``, ``fft_in_tlast`` and ``fft_in_tuser`` grow by up to 0.645 ns at the slow corner (to 1.33 ns), 0.348 ns typical and 0.212 ns fast, because the flush answer that these ports form now reaches the new cones of ``flush_owed`` and ``flush_guard``; sign-off met them against the block's 3.8 ns budget of the FFT input. ``apb_rst_n`` gains setup and hold arcs to ``core_clk``, from its synchronizer in the core domain, which the top replaces with its asynchronous reset constraints as it does the pin's arcs to ``apb_clk``; those move by up to 0.098 ns, since the pin's net now also runs through a buffer towards the new synchronizer. No other pin's model moves by more than 0.052 ns (``fft_in_tready``'s clock-to-output). The clock arrivals in the table below differ from 1.8's by at most 7 ps. Budget the FFT input ports again from ``views/eco8``, and rebalance the top to the clock table below.

.. include:: integration_clocks_eco8.inc
