===============================================================
R06: Booth multipliers, trunk spacing, ECO at sign-off's corners
===============================================================

R06 is ``make signoff`` in a clean clone of the repository, on a build folder of its own that started empty, at eight threads and with an empty HOME. The clone was made at commit e9268db, and later commits were pulled into it before the stage that each one changes was reached: the port register buffers of the clock tree stage (50b9754) before the tree, and the ECO stage with pin swaps (2aea194) before the ECO. Every flow stage's inputs are therefore those of commit 5e167ce, as make's content stamps check.

The make process was stopped after the finish stage, because ``signoff``'s DRC deck takes nearly two hours and would not have ended within the session. The project's checks, the stall and clock reports and the hand-off views were then run by their make targets in the clone, and ``signoff`` in two parts on the same build: every check but ``drc`` with ``--record``, and ``drc`` alone with its own ``--out``. The first part's configuration was that of 5e167ce, which lists no ``[[rebuilt]]`` views. So R06 has no single verdict line.

Changes from R05
================

* Synthesis with Booth multipliers and Kogge-Stone carry lookahead (``synth -booth`` and ``+/choices/kogge-stone.v`` for the carry units). 54,557 logic cells instead of 58,982.
* Clock tree repeaters every 250 um instead of 100.
* A port register whose clock slew is over 0.18 ns at the slow corner gets a ``buf_8`` of its own beside it on the feed of its leaf buffer, at the leaf level. R06 needed none.
* The ECO stage allows pin swaps and buffer removal, and routes again every net whose pins changed besides the nets of new and resized cells.

Flow figures
============

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold (ns)
     - Note
   * - placement
     - +0.019
     - 0
     - -0.272
     - ideal clocks, estimated wires; 11 chained rebuffers removed
   * - clock tree
     - +0.104
     - 0
     - +0.100
     - 655 gate clones, 6 SRAM clock buffers, 6 far-sink buffers, 56 chained rebuffers removed
   * - global route
     - -1.294
     - -528.3
     - +0.034
     - 0 overflow, 23.6% of the resources used, 4.97 m of wire
   * - detailed route
     - -1.335
     - -199.4
     - -0.250
     - 0 violations after four antenna rounds (20, 3, 1 and 1 nets)
   * - extracted, before the ECO
     - -1.375
     - -18.6
     - +0.042
     - sign-off's rc corners
   * - ECO repair, before its routing
     - +0.021
     - 0
     - +0.062
     - 146 cells resized, 79 pin swaps, 2 hold buffers; 536 nets to route again, 135 of them for swapped pins alone
   * - final, extracted
     - -2.481
     - -514.1
     - +0.062
     - the flow's own extraction of the finished database
   * - sign-off
     - -2.255
     - -304.9
     - met
     - func mode, slow corner; 466 of 14,825 endpoints

Setup reads 1.3 to 1.4 ns worse once the wires are routed than at placement and after the tree. The placement estimate has no via resistance, and the technology LEF and sign-off take 20 ohm for each cut of Via1 to Via4. The worst paths after routing are wire-bound, with single-drive cells taking 0.5 to 0.7 ns each::

     0.72    4.52 v _141847_/Y (sg13g2_nand2b_1)
     0.47    7.77 ^ _142101_/Y (sg13g2_nor2_1)
     0.70   11.16 ^ _142314_/Y (sg13g2_o21ai_1)

The ECO sized them on sign-off's wires. The estimates at placement and after the tree should carry the via resistance, or a margin of about 1.3 ns, so that repair before routing sees these paths.

ECO
===

The ECO's repair view reached +0.021 ns, and the finished database read -2.481 ns. Its ``repair_design`` had split a long net of the stall's buffer tree, which the placement stage had left driven across 1,470 um (``place29498`` to ``place29495``), and put a ``buf_1`` (``fanout34866``) on the new net. A net created in the ECO session has no SPEF, so the timer saw no wire on it and the buffer passed. Routed, it drives 390 fF over 1.2 mm::

     12  390.3292    2.4580    1.8601    5.7224 ^ fanout34866/X (sg13g2_buf_1)
      8  193.2872    1.2199    1.0319    8.0594 ^ fanout34859/X (sg13g2_buf_1)
                                       11.6321   data arrival time
                                       -2.2553   slack (VIOLATED)

Both buffers are new in the ECO (neither is in ``route.odb``). The same cause gives most of the slew violations and one of the capacitance violations at sign-off. The ECO stage must time its new nets on estimated wires, or leave the electrical repair to sizing, and a second extraction and repair round should follow its routing.

Correlation
===========

On the finished database the flow read -2.481 ns of setup where sign-off read -2.255 ns on the same path, and +0.062 ns of hold at the fast corner. The cell delays of the worst path agree within 1 to 2% (1.88 against 1.86 ns on ``fanout34866``), and the difference builds up along the path's data arrival (11.83 against 11.63 ns). The flow loads both corners in one session and reads the flow SDC, where sign-off times one corner in a session with the mode's SDC. Switching the flow's session to on-chip-variation analysis with gated clock checks changed nothing. The 25 ps target is not met, and its cause is not found.

Stall and clocks
================

``make stall-report`` on the finished database (own extraction, sign-off's rc corners):

.. list-table::
   :header-rows: 1

   * - Corner
     - Sources
     - Targets
     - Setup WNS (ns)
     - Failing
     - Hold WNS (ns)
   * - slow
     - ``record_valid``, ``result_full`` (2.038 ns), ``u_fft_rx.in_frame``, ``u_fft_rx.port_valid`` (2.184 ns)
     - 690 clock gates, 6 ``A_MEN``
     - -2.481
     - 213 of 696
     - +2.094
   * - fast
     - the same (0.853 and 0.947 ns)
     - the same
     - +4.282
     - 0
     - +0.642

Sign-off's worst path confirms the early gate clock that R04 suggested, smaller now. ``result_full`` is clocked at 2.141 ns and the clone ``u_cg_peak.u_cell_leaf4`` at 1.420 ns, so the enable loses 0.72 ns. The report gives each gate's loss, from 0.59 to 0.76 ns for the worst gates. A clone sits above its own leaf buffers, so its clock leads its registers' by one or two buffer stages.

``make clock-report`` (slow corner, then fast):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow min / mean / max (ns)
     - Slow skew (ns)
     - Fast mean (ns)
     - Fast skew (ns)
   * - core_clk registers (6,734)
     - 1.860 / 2.151 / 2.524
     - 0.664
     - 0.927
     - 0.335
   * - core_clk SRAM clock pins (6)
     - 1.992 / 2.179 / 2.310
     - 0.318
     - 0.933
     - 0.178
   * - apb_clk registers (120)
     - 0.487 / 0.498 / 0.514
     - 0.026
     - 0.219
     - 0.018

The largest port register deviation from the mean is 0.162 ns at the slow corner (``pt_out_data[61]``) and 0.105 ns at the fast one. Sign-off's clocks check found clock slew and port register skew met, and failed only on the pending row for R04's port skew miss, which had nothing left under it.

Sign-off
========

The first part of ``signoff`` (every check but ``drc``, with ``--record``) printed::

    SIGNOFF FAIL prd (not signed off): 21 passed; failed: rtl, crossings, clocks; open: mutants, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record; not run: drc

``lock`` was not applicable because the clone lies outside the folder that holds the locked limits. The check runs in CI on the main checkout.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or note
   * - design, size, bench, coverage, structure, equiv, gatesim
     - pass
     - 54,512 logic cells; 99.06% of lines and 97.37% of branches; the final netlist proved equal to the synthesized one; 24 gate-level bench runs
   * - placement, macros, grid, routing, antenna, parasitics, corners, sdc, constrained, exceptions, goals
     - pass
     - 54.3% utilization, die 2,499.6 x 1,568.7 um, 3.75 m of wire, 0 router violations
   * - power, ir
     - pass
     - 36.97 mW at the typical corner on the workload run (clock network 19.1 mW, macros 2.4 mW), static drop 0.10% (1.2 mV)
   * - lvs
     - pass
     - 10 of 10 items; the SRAMs are black boxes
   * - slack
     - open
     - setup -2.255 ns (func, slow), 466 of 14,825 endpoints, 304.9 ns in all; typical +1.629 ns, fast +1.765 ns; hold +0.094 ns (fast) and met in both modes
   * - clocks
     - fail
     - clock slew 117.6 ps at typical, port register skew 0.169 ns, insertion 2.15 ns mean and 0.66 ns skew at the slow corner; failed only on R04's port skew row, which had nothing left under it
   * - electrical
     - open
     - 17 slew violations (worst the D of ``bin_current[15]``, 2.852 ns against 2.507 ns) and 3 capacitance violations (``fanout34866/X`` 390.3 fF against 300 fF, ``A_DOUT[20]`` of ``u_ref`` 85.0 fF against 64 fF)
   * - crossings
     - fail
     - ``u_cdc.u_sync_core.stage1[1]`` feeds ``scan_out[3]`` besides its second stage
   * - rtl
     - fail
     - 2,060 of 6,879 registers' next states differ from the RTL or have no partner (1,257 differ, 803 unmatched, 425 undecided), among them the 512 product FIFO bits and the output buffer of FFT transmit and the 384 lane hand-over bits; R04 passed
   * - mutants
     - open
     - 25 of 30 (83.3%), control 19 of 20, the same survivors
   * - drc
     - not ended
     - started on the same GDS with its own ``--out``; it had not ended when the session closed

The rtl check's result is new in R06. The final netlist is proved equal to the synthesized one and passes all 24 gate-level bench runs from random and all-ones starts, so no functional fault of the netlist has been seen. R06 differs from R04 in the synthesis of multipliers and carries, in the cloned clock gates and in the RTL of the FFT output buffer, and the check was not run on a netlist with only one of them, so which of them the check's register matching trips on is not known. ``runs/signoff.csv`` holds the figures that this part wrote.

Project checks
==============

The floorplan check passed (utilization 0.496 at placement, aspect ratio 1.599, lane density 0.356, every scan flop on a chain). The scan shift simulation failed chain 3, which ends on ``u_cdc.u_sync_core.stage1[1]``. Synthesis had folded that synchronizer's synchronous clear into a ``nor2`` ahead of its D, so the stitching step no longer saw the other clock's flop behind it. ``signoff``'s crossings check failed on the same register. The stitching step now also takes a synchronizer's ``stage1`` register by name, which finds all six first stages on R06's placed database. In CI's run of eec526e, through placement, chain 3 ends on ``u_cdc.core_up`` and all four chains shift in full. No routed run has used it yet.

Not done
========

A single verdict line for R06 and, at the time of writing, the ``drc`` part; the second ECO round; the via resistance in the placement estimates; the correlation target.
