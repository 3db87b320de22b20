========
Releases
========

Each release of ``prd`` is one commit, built by one run whose record is in ``runs/``. A release is rebuilt from its commit with ``make signoff`` on an empty build folder, in a checkout that sits beside the locked copy of the limits and testbench, since sign-off's ``lock`` check compares with that copy (elsewhere the check reads N/A). The verdicts below are the last lines that ``signoff`` printed; only ``SIGNOFF PASS`` is signed off, and no release of ``prd`` has been.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run
     - ``make signoff``
     - ``signoff run --release``
     - Release run
   * - 1.0
     - c29a72d
     - R08 (:doc:`../runs/r08_useful_skew`)
     - OPEN on the mutants
     - FAIL on the mutants
     - five hours (clean checkout of 4aad6c7, whose flow inputs equal c29a72d's)
   * - 1.1
     - d36b738
     - R11 (:doc:`../runs/r11_release`)
     - OPEN on the mutants
     - FAIL on the mutants
     - 3 hours 27 minutes, then 19.5 minutes
   * - 1.2
     - 9a6053e
     - R12e (:doc:`../runs/r12_eco1`)
     - OPEN on the mutants, ``prd`` and ``prd_eco1``
     - FAIL on the mutants (``prd_eco1``)
     - 2 hours 15 minutes, then 10 minutes
   * - 1.3
     - 90edb46
     - R14 (:doc:`../runs/r14_eco2`)
     - OPEN on the mutants, ``prd`` and ``prd_eco2``; ``prd_eco1`` OPEN on 1.2's defect
     - FAIL on the mutants (``prd_eco2``)
     - 2 hours 34 minutes, then 16.5 minutes
   * - 1.4
     - 10a46da
     - R15 (:doc:`../runs/r15_eco3`)
     - OPEN on the mutants, ``prd``, ``prd_eco2`` and ``prd_eco3`` (``prd_eco3`` run again alone after the machine ran out of memory); ``prd_eco1`` OPEN on 1.2's defect
     - FAIL on the mutants (``prd_eco3``)
     - 2 hours 43 minutes, then 45 minutes for ``prd_eco3`` 17 minutes

Release 1.0
===========

Commit c29a72d, built as run R08 (:doc:`../runs/r08_useful_skew`).

What it is: the full design: the specification, interfaces and review table, including the six cases of the second review; the RTL at six lanes, frozen at 690cd62 but for the FFT output buffer (77e8df8) that R04's report called for, with its bit-exact model and generated cases; the testbench, whose twelve runs pass on the RTL and on the netlists and which is now locked; the constraints of the modes ``func`` and ``shift``, and the flow from synthesis to GDS with an ECO stage, whose useful skew at the clock gates closed the last setup paths in R08 and which buffers SRAM outputs near their capacitance limit.

``signoff run signoff/prd.toml -j 8 --record`` on R08's build printed::

    SIGNOFF OPEN prd (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, levels, faults, record

``lock`` was not applicable because that clone lay outside the folder that holds the locked limits. ``signoff run signoff/prd.toml --release`` on the same build printed::

    SIGNOFF FAIL prd (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, levels, faults

The mutants caught 25 of 30 (83.3% against the release bar of 85%), control 19 of 20.

Figures of R08 (sign-off unless named): setup +0.0305 ns at the slow corner with 0 failing endpoints, typical +1.514 and fast +1.703 ns; hold +0.0547 ns (fast); stall group +0.620 ns over 2,008 endpoints (``make stall-report``); placement stage +0.078 ns; the flow's final stage against sign-off +0.031 against +0.0305 ns on setup and +0.064 against +0.0547 ns on hold; 58,984 logic cells after synthesis; power 36.40 mW and clock network power 18.28 mW at the typical corner on the workload run (estimates: the SRAMs' share rests on the kit's Liberty models); cell area 1,261,032 um2; macro area 900,614 um2; utilization 56.0%; outline met at 1.599:1; 0 overflow, 0 router markers, 0 antenna violations; clock insertion 2.05 ns mean and 0.49 ns skew at the registers at the slow corner (``make clock-report``); clock slew 104.2 ps at typical; port register skew 0.232 ns; electrical limits met in both modes; crossings pass; rtl, equiv and gatesim pass; static IR drop 0.097% (1.16 mV); DRC clean on all eight decks of the kit's deck (and the release run's three), LVS clean; coverage 99.06% of lines and 97.37% of branches. The clock breakdown (``make power-report``) is in :doc:`../runs/r08_breakdown`.

Rebuild: ``git checkout c29a72d``, an empty ``build/``, ``make signoff``. A clean checkout of 4aad6c7, whose flow inputs equal c29a72d's, took five hours at the default eight threads.

Release 1.1
===========

Commit d36b738, built as run R11 (:doc:`../runs/r11_release`).

What changed and why: release 1.1 takes back the clock power and area that R05 to R08 added, without losing a closed check, and meets the goals of 30.0 mW power, 12.0 mW clock network power and 1,200,000 um2 cell area. R09 was the first full run of that flow (:doc:`../runs/r09_clock_power`): clock gates cloned only where an enable needs it, smaller root, delay and leaf buffers, shared ties, SRAM capture registers at the pin strip, and global-route estimates fitted to the extraction, each judged first in trials on R08's databases (:doc:`../runs/r09_clock_trials`). R10c closed the setup and electrical items that R09 missed (:doc:`../runs/r10_eco_closure`), and its views were committed. Every stage's database of R11 came out byte-equal to R10c's, so the committed views are the release's.

``make signoff`` as one command in a clean clone on an empty build folder at eight threads took 3 hours 27 minutes: two hours of flow, 13 minutes of the project's checks and views, and 73 minutes of ``signoff``, which its DRC (862 rules) set. It printed::

    SIGNOFF OPEN prd (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

``signoff run signoff/prd.toml --release`` on the same build (19.5 minutes) printed::

    SIGNOFF FAIL prd (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

Figures of R11 (sign-off unless named): setup +0.0510 ns at the slow corner with 0 failing endpoints, typical +1.512 and fast +1.702 ns; hold +0.0437 ns (fast); stall group +0.802 ns over 1,420 endpoints (133 clock gates, 6 ``A_MEN``, 1,281 register inputs); placement stage +0.072 ns; the flow's final stage against sign-off +0.051 against +0.0510 ns on setup and +0.044 against +0.0437 ns on hold; 58,984 logic cells after synthesis (the same netlist as 1.0); power 25.96 mW and clock network power 7.93 mW (estimates, as above); cell area 1,101,653 um2; macro area 900,614 um2; utilization 51.9%; outline met; 0 overflow, 0 router markers, 0 antenna violations; clock insertion 2.36 ns mean and 0.86 ns skew; clock slew 114.0 ps; port register skew 0.118 ns; electrical limits met in both modes; crossings pass; rtl, equiv and 24 gate-level runs pass; static IR drop 0.0965% (1.158 mV); DRC clean (862 rules with the kit's extra rules in ``make signoff``, and the release run's three decks), LVS clean; coverage as 1.0; mutants 25 of 30, control 19 of 20, the same five survivors. ``runs/signoff.csv`` holds the figures of R11's ``--record`` run; R10c's clock breakdown is the release's.

Closed in 1.1 beside the goals: setup and the electrical limits, which R09 missed and R10c and R11 meet; the ECO's detailed route sweeping the die for thousands of markers, whose cause was the clock tree's non-default rule read back from the database (:doc:`../runs/r10_eco_closure`). The floorplan check, the scan shift simulation and the four-state check pass on R08, R10c and R11.

Left open in 1.1, and still open:

* The mutants: 25 of 30 against 26. None of the five survivors shows at the ports under any input the block accepts within a run the bench can afford, and the bench's twelve runs then took 39.5 s of the 40 s allowed. A fourth attempt bound a checker of the specification's rule that ``A_REN`` and ``A_WEN`` are never high together onto the SRAM's pins; sign-off's design check rejects that as a reach inside the design (``bench/inside``). Four different attempts have missed this target.
* The ECO's session reads a path through a new long-wire buffer a buffer's delay worse than it is (the driver keeps its extracted wire until the next extraction): R10c's ECO read -0.222 ns where its finished database read +0.051 ns. No later ECO step repairs on that reading, but the figures of ``eco_repeat`` and ``eco_limits`` are pessimistic for those paths.
* The ECO's detailed route still walks the whole die in its first two iterations, about 3 minutes each, for some 130 nets.
* Synthesis uses array multipliers and ripple carries. With Booth multipliers or Kogge-Stone carries sign-off's rtl check failed about 2,000 registers, and whether those differences are real was not settled (:doc:`../runs/r07_route_repair_liberty`). The outline is frozen at die 2,499.6 x 1,568.7 um (3.92 mm2), derived in the specification (Area and outline).

Rebuild: ``git checkout d36b738`` beside the locked copy, an empty ``build/``, ``make signoff``.

Release 1.2
===========

Commit 9a6053e, built as run R12e (:doc:`../runs/r12_eco1`).

What changed and why: ECO 1 on release 1.1's routed database. A software abort that finds the result packet open now closes it with ERROR record 3, so that the stream can be framed by ``res_tlast`` alone, and a sample drop or late history read that waits for its report takes precedence over a software abort, so that the ERROR record and the STATUS bits agree (the specification, Errors and aborts, and Functional ECO of release 1.2). The RTL and testbench changes are patches in ``eco/``; 1.1's RTL, constraints and flow scripts are unchanged, and ``make`` rebuilds 1.1 before it applies the ECO (``flow/eco1.mk``). 1.1 has no spare cells, so this is an all-layer ECO. ``make signoff`` runs the ECO beside 1.1's checks and sign-off.

``make signoff`` as one command in a clean clone on an empty build folder took 2 hours 15 minutes (1.1's flow 48 minutes, the ECO 17 minutes beside 1.1's checks, the two DRC runs about 37 minutes each) and printed::

    SIGNOFF OPEN prd (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN prd_eco1 (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

``signoff run signoff/prd_eco1.toml --release`` on the same build (10 minutes) printed::

    SIGNOFF FAIL prd_eco1 (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

Both ``rebuilt`` checks passed, so ``views/`` (1.1) and ``views/eco1`` (1.2) are the release's. The figures of R12e, 1.2 against 1.1 in the same run: setup +0.0510 / +0.0510 ns; hold at fast and slow +0.0495 and +0.160 / +0.0438 and +0.141 ns; power 25.97 / 25.96 mW and clock network power 7.935 / 7.927 mW (estimates, as above); cell area 1,101,911 / 1,101,653 um2; static IR drop 0.0965% (1.158 mV) for both; stall group +0.464 / +0.802 ns; DRC, LVS, equiv, rtl, gatesim (24 of 24) and frozen (7 of 7) pass; mutants 25 of 30, open, for both. The ECO's frozen figures against 1.1's final database: 40 cells added (goal at most 80), 11 removed (40), 1 resized (40), 0 moved (0), 158 nets rerouted (160), of which the ECO routed 99 and the detailed router moved 59 neighbours. R12e also gives the SHA-256 sums of every database, against which a rebuild can be compared.

After the release, run R13 (:doc:`../runs/r13_history_abort`) added to the testbench patch a walk of the abort across a late history read, and found that an abort taken in the cycle before the late read ends with ERROR record 3 and STATUS.OVERRUN set, a defect of release 1.2 that is listed in ``signoff/pending`` and in the interface document and is not repaired in 1.2.

Rebuild: ``git checkout 9a6053e`` beside the locked copy, an empty ``build/``, ``make signoff``; that rebuilds 1.1, applies the ECO, and runs both configurations.

Release 1.3
===========

Commit 90edb46, built as run R14 (:doc:`../runs/r14_eco2`).

What changed and why: ECO 2 on release 1.2's routed database repairs the defect that R13 found. A read that the history finds late in the cycle after the sequencer has taken an abort is no longer reported, so a software abort one cycle ahead of a late read gives ERROR record 3 with no STATUS bit, and a drop one cycle ahead gives ERROR record 1 with OVERFLOW alone (the specification, Errors and aborts, and Functional ECO of release 1.3). One register's next state changes, ``u_front.u_hist.overrun_pending``, with two new cells, one removed and four antenna diodes. The patches ``eco/eco2_rtl.patch`` and ``eco/eco2_tb.patch`` apply after 1.2's, and the testbench gains a drop walk and a core reset against the late read. ECO 1's scripts were made shared (``flow/eco_plan.py``, ``flow/eco_splice.tcl``, ``flow/eco_repair.tcl``) and rebuild 1.2's databases byte for byte. ``make signoff`` rebuilds 1.1, ECO 1 and ECO 2 (``flow/eco2.mk``) and signs off ``prd``, ``prd_eco1`` and ``prd_eco2``, the last two side by side. Only ``prd`` and ``prd_eco2`` record their figures, so that no two ``--record`` runs overlap; ``prd_eco1``'s row stays R12e's, which this build gives again byte for byte.

``make signoff`` as one command in a clean clone on an empty build folder took 2 hours 34 minutes (1.1's flow 54 minutes, ECO 1 19 minutes and ECO 2 15 minutes beside 1.1's checks and sign-off, then the ECOs' sign-offs side by side, whose DRC took about 41 minutes each) and printed::

    SIGNOFF OPEN prd (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN prd_eco2 (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record
    SIGNOFF OPEN prd_eco1 (not signed off): 28 passed; open: bench, coverage, mutants, gatesim; not applicable: levels, faults

``signoff run signoff/prd_eco2.toml --release`` on the same build (16.5 minutes) printed::

    SIGNOFF FAIL prd_eco2 (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

Every database of 1.1 and 1.2 came out byte-equal to R12e's, and the three ``rebuilt`` checks passed, so ``views/``, ``views/eco1`` and ``views/eco2`` are the builds'. The figures of R14, 1.3 against 1.2 (R12e): setup +0.0510 / +0.0510 ns; hold at fast and slow +0.0498 and +0.165 / +0.0495 and +0.160 ns; power 25.97 / 25.97 mW and clock network power 7.934 / 7.935 mW (estimates, as above); cell area 1,101,941 / 1,101,911 um2; static IR drop 0.0965% for both; stall group +0.465 / +0.464 ns; DRC, LVS, equiv, rtl, gatesim (24 of 24, R13's walk included), coverage (99.06% / 97.37%) and frozen (7 of 7) pass; mutants 25 of 30, open. The ECO's frozen figures against 1.2's final database: 2 cells added (goal at most 9), 1 removed (2), 0 resized (2), 0 moved (0), 18 nets rerouted (50), of which the ECO routed 9; the router also placed four antenna diodes, which ``cells_added`` does not count. R14 gives the SHA-256 sums of ECO 2's databases.

Release 1.2 keeps its defect and its rows in ``signoff/pending``, and stays buildable from 9a6053e. 1.3 replaces it at the chip (:doc:`integration`, Release 1.3).

Rebuild: ``git checkout 90edb46`` beside the locked copy, an empty ``build/``, ``make signoff``; that rebuilds 1.1, applies ECO 1 and then ECO 2, and runs the three configurations.

Release 1.4
===========

Commit 10a46da, built as run R15 (:doc:`../runs/r15_eco3`).

What changed and why: ECO 3 on release 1.3's routed database repairs the sample drop at the end of an acquisition, which R14 had found by reading the RTL and R15 reached from the ports. A sample dropped in the DONE cycle of an acquisition without ``CTRL.CONT``, or a drop one cycle earlier whose report waits while the result term of the stall is high in DONE, set STATUS.OVERFLOW with no ERROR record in releases 1.1 to 1.3. In 1.4 it ends the acquisition with ERROR record 1 after the last record, as a drop one cycle earlier already did (the specification, Errors and aborts, and Functional ECO of release 1.4). The DONE branch of the sequencer changes, and with it the next state of nine registers, with 59 new cells and 28 removed. The patches ``eco/eco3_rtl.patch`` and ``eco/eco3_tb.patch`` apply after 1.3's, and run ``overflow`` gains a walk of the drop across the last record in both standards. The three ECOs now share one make fragment (``flow/eco.mk``). The plan proves the sequencer's register inputs by SAT and keeps the fanout limit, and the repair puts back a sized cell of the start that the legalizer moved. ECO 1 and ECO 2 rebuild byte for byte with these scripts. ``make signoff`` rebuilds 1.1 and the three ECOs and signs off ``prd`` and the three ECO configurations, the last three side by side. Only ``prd`` and ``prd_eco3`` record their figures.

``make signoff`` as one command in a clean clone of 10a46da on an empty build folder took 2 hours 43 minutes and returned 2. It rebuilt every database of 1.1, 1.2 and 1.3 byte-equal to R14's and ECO 3's equal to its first build, and printed::

    SIGNOFF OPEN prd (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN prd_eco1 (not signed off): 28 passed; open: bench, coverage, mutants, gatesim; not applicable: levels, faults
    SIGNOFF OPEN prd_eco2 (not signed off): 31 passed; open: mutants; not applicable: levels, faults

The three ECO sign-offs ran side by side, and the kernel killed ``prd_eco3``'s for want of memory after its power check (the machine has 48 GB). ``signoff run signoff/prd_eco3.toml -j 8 --record``, the command of ``make eco3-signoff-run``, was then run alone on the same build (45 minutes, its DRC 2,688 s) and printed::

    SIGNOFF OPEN prd_eco3 (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

The Makefile after the release runs the ECO sign-offs two at a time. ``signoff run signoff/prd_eco3.toml --release`` on the same build printed::

    SIGNOFF FAIL prd_eco3 (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

The figures of R15, 1.4 against 1.3 (R14): setup +0.0510 / +0.0510 ns; hold at fast and slow +0.0467 and +0.164 / +0.0498 and +0.165 ns; power 25.97 / 25.97 mW and clock network power 7.936 / 7.934 mW (estimates, as above); cell area 1,102,214 / 1,101,941 um2; static IR drop 0.0965% for both; stall group +0.157 / +0.465 ns, because the new cones of ``u_seq.record_kind`` and ``u_seq.failed`` follow the sequencer's abort decode, which the stall feeds; DRC, LVS, equiv, rtl, gatesim (24 of 24, the new walk included), coverage (99.07% / 97.46%), frozen (7 of 7) and goals pass; mutants 25 of 30, open. The ECO's frozen figures against 1.3's final database: 59 cells added (goal at most 175), 28 removed (59), 3 resized (59), 0 moved (0), 214 nets rerouted (390). R15 gives the SHA-256 sums of ECO 3's databases.

Releases 1.2 and 1.3 keep their defects: 1.2's under ``prd_eco1``'s rows in ``signoff/pending``, and 1.3's in the specification and the interface document. ``prd_eco2``'s bench does not contain R15's walk, which is in ``eco/eco3_tb.patch`` only, so its checks still pass. 1.4 replaces 1.3 at the chip (:doc:`integration`, Release 1.4).

Rebuild (R16, :doc:`../runs/r16_rebuild`): ``git checkout cc1fade`` beside the locked copy, an empty ``build/``, ``make signoff``; that rebuilds 1.1, applies ECO 1, ECO 2 and ECO 3, and runs the four configurations. cc1fade keeps 10a46da's RTL, constraints, flow scripts and locked patches; its bench patch adds five trials with ``CTRL.CONT`` to run ``overflow``, and its ``make signoff`` runs ``prd_eco1`` beside ``prd_eco3`` at ``-j 5`` and then ``prd_eco2`` at ``-j 8``. In R16 one ``make signoff`` in a clean clone of cc1fade on an empty build folder returned 0 after 3 hours 0 minutes, with a peak of 36.9 GB used of the machine's 48 GB, and rebuilt all 27 compared databases and netlists byte-equal to R15's. It printed::

    SIGNOFF OPEN prd (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN prd_eco3 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: levels, faults, record
    SIGNOFF OPEN prd_eco1 (not signed off): 28 passed; open: bench, coverage, mutants, gatesim; not applicable: levels, faults
    SIGNOFF OPEN prd_eco2 (not signed off): 31 passed; open: mutants; not applicable: levels, faults

The new trials find a defect of 1.4: with ``CTRL.CONT`` set, a drop in DONE, or in the last record's cycle while the result term of the stall is high in DONE, lets ACQ_COUNT count the acquisition (the specification, Errors and aborts). Releases 1.1 to 1.3 do the same. It is listed under ``prd_eco3`` in ``signoff/pending`` and not repaired. ``signoff run signoff/prd_eco3.toml --release`` on R16's build printed::

    SIGNOFF FAIL prd_eco3 (not signed off): 28 passed; failed: bench, coverage, mutants, gatesim; not applicable: levels, faults

Since R17 the trials with ``CTRL.CONT`` of 1.4's bench are in run ``overflow_cont`` of their own, and 1.2's walk of the abort against a late history read in run ``overrun_walk`` of ``prd_eco1``, so that the rows of ``signoff/pending`` name the failing runs alone (:doc:`../runs/r17_failing_runs`).

Release 1.5
===========

Commits 9f27514 (RTL, patches, flow and sign-off configuration) and later, built as run R18 (:doc:`../runs/r18_eco4`).

What changed and why: ECO 4 on release 1.4's routed database repairs two defects of 1.1 to 1.4 and completes the hand-off SDC. A flush answer that arrives outside the flush wait, as after two core resets in a row, was taken as bins and ended the next frame. It is now discarded in every mode (the specification, FFT link). With ``CTRL.CONT``, a drop in DONE counted the acquisition. The DONE branch now takes the drop first (Errors and aborts). The patches ``eco/eco4_rtl.patch`` and ``eco/eco4_tb.patch`` apply after 1.4's, and run ``core_reset`` gains a trial with two flushes owed. 25 register inputs change, with 76 new cells and 73 removed. The plan moves the scan load of ``u_seq.state[15]`` onto its buffer, and the repair of ECO 4 buffers the spliced nets, because the new cones span 1.4 mm. ``make views`` writes ``prd_flat.sdc`` with the block's exceptions and reads it back. ``make signoff`` now builds to ECO 4, signs off ``prd`` and ``prd_eco4`` and then, with ``make signoff-earlier``, releases 1.2 to 1.4.

R18 built 1.1 and ECO 1 to ECO 3 byte-equal to R16's and ECO 4 on them, in the working tree, and ran ``make eco4-signoff-run``. It printed::

    SIGNOFF FAIL prd_eco4 (not signed off): 29 passed; failed: rebuilt; open: mutants; not applicable: levels, faults, record

``rebuilt`` failed because ``views/eco4`` was copied in while the run went on, and passed alone afterwards (4 of 4). ``signoff run signoff/prd_eco4.toml --release`` on the same build, with ``views/eco4`` in place, then printed::

    SIGNOFF FAIL prd_eco4 (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

The figures of R18: setup +0.0007 ns at the slow corner (typical +1.512, fast +1.702), on a lane path that the ECO did not change; hold +0.0484 ns fast and +0.160 ns slow; power 25.98 mW and clock network power 7.945 mW (estimates, as above); cell area 1,102,524 um2; static IR drop 0.0965%; stall group +0.302 ns; clock slew 104.7 ps and port register skew 0.118 ns; DRC, LVS, equiv, rtl, gatesim (24 of 24), coverage (99.07% / 97.46%), frozen (7 of 7) and goals (13 of 13) pass; mutants 25 of 30, open. The ECO's frozen figures against 1.4's final database: 86 cells added (goal at most 242), 73 removed (76), 8 resized (76), 0 moved (0), 381 nets rerouted (550). 1.5 replaces 1.4 at the chip (:doc:`integration`, Release 1.5). Release 1.5 has not been rebuilt by one ``make signoff`` from a clean clone.

Release 1.6
===========

Commits 3aa012d (RTL, patches, flow and sign-off configuration) and later, built as run R19 (:doc:`../runs/r19_eco5`).

What changed and why: ECO 5 on release 1.5's routed database repairs a defect of 1.1 to 1.5. A core reset while a flush answer was still owed ended the next flush wait on that earlier answer, so after three resets with a frame sent between the answers the next acquisition took the frame's bins as its own. The detector now keeps ``flush_owed``, which no core reset clears, holds its flush beat while an answer is owed, and ends the wait on the answer to its own flush (the specification, Acquisition sequence). The patches ``eco/eco5_rtl.patch`` and ``eco/eco5_tb.patch`` apply after 1.5's, and run ``core_reset`` ends with three trials of the flush wait. Three register inputs change and three flip-flops are added, the first ECO to add any. The plan now adds registers on a neighbour's clock leaf and scan enable and inserts them into its scan chain, the repair of ECO 5 splits long spliced wires, and a new stage sizes cells on the extracted wires of the repaired database. ``make signoff`` now builds to ECO 5, signs off ``prd`` and ``prd_eco5`` and then, with ``make signoff-earlier``, releases 1.2 to 1.5.

R19 rebuilt ECO 1 to ECO 4 byte-equal to R18's and built ECO 5 on them, in the working tree. A first build, which split the repair's wires at 400 um, failed sign-off's setup check by 0.082 ns on the input path of ``flush_owed``, and the second, at 200 um, is the release. ``signoff run signoff/prd_eco5.toml --record`` on it printed::

    SIGNOFF OPEN prd_eco5 (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

``signoff run signoff/prd_eco5.toml --release`` on the same build, with ``views/eco5`` in place, then printed::

    SIGNOFF FAIL prd_eco5 (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

The figures of R19: setup +0.0333 ns at the slow corner (typical +1.512, fast +1.702); hold +0.0511 ns fast and +0.152 ns slow; power 26.02 mW and clock network power 7.963 mW (estimates, as above); cell area 1,104,482 um2; static IR drop 0.0965%; stall group +0.291 ns; clock slew 104.8 ps and port register skew 0.115 ns; DRC, LVS, equiv, rtl, crossings, gatesim (24 of 24), coverage (99.07% / 97.47%) and frozen (7 of 7) pass; mutants 25 of 30, open. The ECO's frozen figures against 1.5's final database, with the goals that the plan gave before the build: 106 cells added (goal at most 80, missed), 7 removed (22), 7 resized (22), 0 moved (0), 278 nets rerouted (168, missed). The two misses are listed in ``signoff/pending``: the bounds had no term for the repair's 81 buffers on spliced wires over 200 um and their nets (:doc:`../runs/r19_eco5`). 1.6 replaces 1.5 at the chip (:doc:`integration`, Release 1.6). Release 1.6 has not been rebuilt by one ``make signoff`` from a clean clone.

Release 1.7
===========

Commits 779adb2 (RTL, patches, flow and sign-off configuration) and later, built as run R20 (:doc:`../runs/r20_eco6`).

What changed and why: ECO 6 on release 1.6's routed database repairs a defect of 1.6. Resets of both domains that overlapped cleared ``flush_owed``, so with an FFT engine that was not reset the next flush wait ended on the answer to an earlier flush, and after a further core reset the next acquisition could take a frame's bins as its own. Such resets now set ``flush_owed`` and load ``flush_guard`` with the latency limit of the FFT link, and the flag falls on a flush answer or when the guard runs out (the specification, Acquisition sequence). At power-up FLUSHING therefore stays high for about 14,000 cycles and the engine's answer to the flush. The patches ``eco/eco6_rtl.patch`` and ``eco/eco6_tb.patch`` apply after 1.6's, and run ``core_reset`` gains trials 7, 9 and 10. One register input changes and fourteen flip-flops are added. The plan builds an added register's inputs after the cone that reached it (``--defer-registers``) and writes bracketed names as the database stores them. ``make signoff`` now builds to ECO 6, signs off ``prd`` and ``prd_eco6`` and then, with ``make signoff-earlier``, releases 1.2 to 1.6.

The goals of ``prd_eco5`` are back at the plan's 80 and 168 for ``cells_added`` and ``nets_rerouted``, and 1.6's misses are listed in ``signoff/pending``.

R20 planned ECO 1 to ECO 5 again, byte-equal, and built ECO 6 on them, in the working tree. ``signoff run signoff/prd_eco6.toml --record`` printed::

    SIGNOFF OPEN prd_eco6 (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

``signoff run signoff/prd_eco6.toml --release`` on the same build, with ``views/eco6`` in place, then printed::

    SIGNOFF FAIL prd_eco6 (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

The figures of R20: setup +0.0333 ns at the slow corner (typical +1.512, fast +1.702); hold +0.0511 ns fast and +0.152 ns slow; power 25.62 mW and clock network power 7.939 mW (estimates, as above, on a workload run 119 us longer than 1.6's); cell area 1,106,241 um2; static IR drop 0.0965%; stall group +0.288 ns; clock slew 104.8 ps and port register skew 0.115 ns; DRC, LVS, equiv, rtl, crossings, gatesim (24 of 24), coverage (99.07% / 97.48%), frozen (7 of 7) and goals (13 of 13) pass; mutants 25 of 30, open. The ECO's frozen figures against 1.6's final database, with the goals that its plan gave before the build: 121 cells added (goal at most 374), 17 removed (22), 3 resized (96), 0 moved (0), 212 nets rerouted (704). 1.7 replaces 1.6 at the chip (:doc:`integration`, Release 1.7). Release 1.7 has not been rebuilt by one ``make signoff`` from a clean clone.

Release 1.8
===========

Commits 2c72ed3 (RTL, patches, flow, sign-off configuration and ``signoff/pending``) and later, built as run R21 (:doc:`../runs/r21_eco7`).

What changed and why: read strictly on the GDS, with the metal and gates inside the SRAMs and each driver or diode counted only from the metal step that joins it, the layouts of 1.1 to 1.7 break the kit's antenna rule at 46 gates behind 23 SRAM inputs, three of them over 220 (``u_front.u_hist.u_hist0.u_mem``, 254, 236 and 225 against 200). Sign-off's antenna check (``check_antennas``) sees none of them. ECO 7 on 1.7's routed database puts a diode beside every SRAM input, in the Metal2 column of its pin so that the router joins it below Metal3, and beside every input that an SRAM output drives, and routes their 909 nets again (:doc:`plan`, Physical ECO of release 1.8). RTL and bench are 1.7's. ``scripts/antenna_strict`` stands in for sign-off's antenna check on the GDS, and each configuration's antenna check has a ``tool:`` row in ``signoff/pending``. ``make signoff`` now builds to ECO 7, signs off ``prd`` and ``prd_eco7`` and runs the strict check on 1.8's GDS, and then signs off 1.2 to 1.7 (``make signoff-earlier``). The repair stage gains one branch for an ECO of diodes (a buffer beside a driver that has no stronger size); ECO 1 to ECO 6 do not take it.

R21 rebuilt 1.1 to 1.7 (1.1 to 1.4 byte-equal to R16), ran the strict check on each release's GDS, and built ECO 7 on 1.7. ``signoff run signoff/prd_eco7.toml --record`` printed::

    SIGNOFF OPEN prd_eco7 (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

``signoff run signoff/prd_eco7.toml --release`` on the same build, with ``views/eco7`` in place, then printed::

    SIGNOFF FAIL prd_eco7 (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

The figures of R21: setup +0.0295 ns at the slow corner (typical +1.512, fast +1.702); hold +0.0511 ns fast and +0.153 ns slow; power 25.64 mW and clock network power 7.954 mW (estimates, as above); cell area 1,117,551 um2; static IR drop 0.0965%; stall group +0.295 ns; clock slew 104.8 ps and port register skew 0.116 ns; DRC, LVS, equiv, rtl, crossings, gatesim (24 of 24), coverage (99.07% / 97.48%), frozen (6 of 6) and goals (13 of 13) pass; mutants 25 of 30, open; the strict antenna check of the GDS passes with no marker. The ECO's frozen figures against 1.7's final database, with the goals that its plan gave before the build: 1 cell added (goal at most 909; sign-off counts no antenna diode), 0 removed (0), 0 resized (909), 0 moved (0), 988 nets rerouted (2,909). 1.8 replaces 1.7 at the chip (:doc:`integration`, Release 1.8). Releases 1.1 to 1.7 keep their antenna faults, each listed in ``signoff/pending``. Release 1.8 has not been rebuilt by one ``make signoff`` from a clean clone.

Release 1.9
===========

Commits 1d7c977 (RTL and bench patches, flow and sign-off configuration) and later, built as run R22 (:doc:`../runs/r22_eco8`).

What changed and why: the core of 1.6 to 1.8 saw an APB reset only through the APB side's out-of-reset state, which falls seven to nine ``core_clk`` edges after ``apb_rst_n``, so resets of both domains whose pins overlapped for fewer than about eight edges were taken as two resets apart. ``flush_owed`` then kept the mark of an earlier flush beat and ``flush_guard`` was not loaded, and with the FFT engine reset at the same time the flush beat never moved again. ECO 8 on 1.8's routed database takes ``apb_rst_n`` through a second two-stage synchronizer into the core domain and sets the flag and loads the guard while either it or the APB side's state is low during a core reset (:doc:`plan`, Resets and Functional ECO of release 1.9). Run ``core_reset`` now powers up with both resets released three ``core_clk`` edges after the clocks start and ends with trial 11, both pins low together for 3, 5 and 8 edges with the engine reset at the fall; on 1.8's RTL it fails at three edges (:doc:`verification`, Release 1.9). ``make signoff`` now builds to ECO 8, signs off ``prd`` and ``prd_eco8`` and runs the strict antenna check on 1.9's GDS, and then signs off 1.2 to 1.8 (``make signoff-earlier``). ECO 8's timing stage sizes paths within 10 ps of zero, where ECO 5 to ECO 7 use 20 ps.

R22 ran the repair stages of ECO 1 to ECO 6 again under the repair script of f2aa156, and every database of ECO 1 to ECO 7 came out byte-equal to R21's. It then built ECO 8 on 1.8. ``signoff run signoff/prd_eco8.toml --record`` printed::

    SIGNOFF OPEN prd_eco8 (not signed off): 30 passed; open: mutants; not applicable: levels, faults, record

``signoff run signoff/prd_eco8.toml --release`` on the same build, with ``views/eco8`` in place, then printed::

    SIGNOFF FAIL prd_eco8 (not signed off): 31 passed; failed: mutants; not applicable: levels, faults

The figures of R22: setup +0.0149 ns at the slow corner (typical +1.471, fast +1.659); hold +0.0511 ns fast and +0.153 ns slow; power 25.65 mW and clock network power 7.960 mW (estimates, as above); cell area 1,118,472 um2; static IR drop 0.0965%; stall group +0.295 ns; clock slew 104.8 ps and port register skew 0.116 ns; DRC, LVS, equiv, rtl, crossings, gatesim (24 of 24, the short power-up from three random starts and from all ones among them), coverage (99.07% / 97.48%), frozen (7 of 7) and goals (13 of 13) pass; mutants 25 of 30, open; the strict antenna check of the GDS passes with no marker. The ECO's frozen figures against 1.8's final database, with the goals that its plan gave before the build: 98 cells added (goal at most 271), 43 removed (43), 0 resized (59), 0 moved (0), 223 nets rerouted (509). 1.9 replaces 1.8 at the chip (:doc:`integration`, Release 1.9). Releases 1.6 to 1.8 keep the defect, described in the interface document. Release 1.9 has not been rebuilt by one ``make signoff`` from a clean clone.

Figures of the ECO releases
===========================

The README gives the figures of 1.0, 1.1 and the current release. Those of 1.2 to 1.8, each from its release run, were:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit or goal
     - 1.2 (R12e, 9a6053e)
     - 1.3 (R14, 90edb46)
     - 1.4 (R15, 10a46da)
     - 1.5 (R18, 9f27514)
     - 1.6 (R19, 3aa012d)
     - 1.7 (R20, 779adb2)
     - 1.8 (R21, 2c72ed3)
     - Source
   * - Setup, core_clk, slow
     - 8.51 ns, 5% OCV, 255 ps uncertainty
     - +0.0510 ns (typical +1.512, fast +1.702)
     - +0.0510 ns (typical +1.512, fast +1.702)
     - +0.0510 ns (typical +1.512, fast +1.702)
     - +0.0007 ns (typical +1.512, fast +1.702)
     - +0.0333 ns (typical +1.512, fast +1.702)
     - +0.0333 ns (typical +1.512, fast +1.702)
     - +0.0295 ns (typical +1.512, fast +1.702)
     - ``signoff`` slack
   * - Hold, fast / slow
     - 50 ps uncertainty
     - +0.0495 / +0.160 ns
     - +0.0498 / +0.165 ns
     - +0.0467 / +0.164 ns
     - +0.0484 / +0.160 ns
     - +0.0511 / +0.152 ns
     - +0.0511 / +0.152 ns
     - +0.0511 / +0.153 ns
     - ``signoff`` slack
   * - Stall group setup
     - met at slow
     - +0.464 ns, 1,420 endpoints
     - +0.465 ns, 1,420 endpoints
     - +0.157 ns, 1,420 endpoints
     - +0.302 ns, 1,420 endpoints
     - +0.291 ns, 1,420 endpoints
     - +0.288 ns, 1,420 endpoints
     - +0.295 ns, 1,420 endpoints
     - ``make stall-report``
   * - Placement stage setup
     - within 0.43 ns
     - 1.1's placement
     - 1.1's placement
     - 1.1's placement
     - 1.1's placement
     - 1.1's placement
     - 1.1's placement
     - 1.1's placement
     - flow, placement
   * - Flow against sign-off
     - within 25 ps
     - +0.051 / +0.049 ns
     - +0.051 / +0.050 ns
     - +0.051 / +0.047 ns
     - +0.001 / +0.048 ns
     - +0.033 / +0.051 ns
     - +0.033 / +0.051 ns
     - +0.029 / +0.051 ns
     - flow's last stage
   * - Longest pass
     - 1,520 cycles
     - 1,515
     - 1,515
     - 1,515
     - 1,515
     - 1,515
     - 1,515
     - 1,515
     - bench workload
   * - Offset search
     - 58,750 cycles
     - 33,173
     - 33,173
     - 33,173
     - 33,173
     - 33,173
     - 33,173
     - 33,173
     - bench workload
   * - Logic cells
     - 59,000 planned, 62,000 ceiling
     - 58,759
     - 58,641
     - 58,106 (``signoff`` size 58,039)
     - 58,224 (``signoff`` size 58,175)
     - 58,780 (``signoff`` size 58,713)
     - 58,348 (``signoff`` size 58,291)
     - 58,348 (``signoff`` size 58,291)
     - flow synthesis report; ``signoff`` size reads 58,923, 58,923, 58,702, 58,596 and 58,713
   * - Power
     - 30.0 mW
     - 25.97 mW
     - 25.97 mW
     - 25.97 mW
     - 25.98 mW
     - 26.02 mW
     - 25.62 mW
     - 25.64 mW
     - ``signoff`` power
   * - Clock network power
     - 12.0 mW
     - 7.935 mW
     - 7.934 mW
     - 7.936 mW
     - 7.945 mW
     - 7.963 mW
     - 7.939 mW
     - 7.954 mW
     - ``signoff`` power
   * - Cell area
     - 1,200,000 um2
     - 1,101,911 um2
     - 1,101,941 um2
     - 1,102,214 um2
     - 1,102,524 um2
     - 1,104,482 um2
     - 1,106,241 um2
     - 1,117,551 um2
     - ``signoff`` placement
   * - Macro area
     - at least 900,600 um2
     - 900,614 um2
     - 900,614 um2
     - 900,614 um2
     - 900,614 um2
     - 900,614 um2
     - 900,614 um2
     - 900,614 um2
     - ``signoff`` goals
   * - Utilization / outline
     - 53%, die 2,499.6 x 1,568.7 um
     - 51.89%, met
     - 51.89%, met
     - 51.9%, met
     - 51.9%, met
     - 52.0%, met
     - 52.0%, met
     - 52.3%, met
     - ``signoff`` placement, goals
   * - Overflow, router markers, antenna
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0 (strict reading of the GDS: 0 markers)
     - flow, ``signoff`` routing, antenna
   * - Clock insertion, mean / skew
     - as short as the floorplan allows
     - 2.360 / 0.857 ns
     - 2.360 / 0.852 ns
     - 2.361 / 0.853 ns
     - 2.364 / 0.839 ns
     - 2.372 / 0.842 ns
     - 2.372 / 0.842 ns
     - 2.380 / 0.842 ns
     - ``make clock-report``
   * - Clock slew / port register skew
     - 150 ps / 0.5 ns
     - 113.99 ps / 0.116 ns
     - 113.99 ps / 0.117 ns
     - 113.99 ps / 0.116 ns
     - 104.7 ps / 0.118 ns
     - 104.8 ps / 0.115 ns
     - 104.8 ps / 0.115 ns
     - 104.8 ps / 0.116 ns
     - ``signoff`` clocks
   * - Electrical, crossings
     - met, pass
     - met, pass
     - met, pass
     - met, pass
     - met, pass
     - met, pass
     - met, pass
     - met, pass
     - ``signoff`` electrical, crossings
   * - Netlist against RTL
     - equal
     - pass (rtl, equiv, gatesim 24 of 24)
     - pass (rtl, equiv, gatesim 24 of 24)
     - rtl and equiv pass; gatesim 24 of 24 in R15; 22 of 24 in R17, where run ``overflow_cont`` fails on the defect with CONT on both netlists, as in RTL, and run ``overflow`` passes
     - rtl, equiv and gatesim (24 of 24) pass
     - rtl, equiv and gatesim (24 of 24) pass
     - rtl, equiv and gatesim (24 of 24) pass
     - rtl, equiv and gatesim (24 of 24) pass
     - ``signoff`` rtl, equiv, gatesim
   * - Static IR drop
     - 2%
     - 0.0965%
     - 0.0965%
     - 0.0965%
     - 0.0965%
     - 0.0965%
     - 0.0965%
     - 0.0965%
     - ``signoff`` ir
   * - DRC, LVS
     - clean
     - clean, both databases
     - clean, all three databases
     - clean
     - clean
     - clean
     - clean
     - clean
     - ``signoff`` drc, lvs
   * - Coverage
     - 90% lines and branches
     - pass
     - 99.06% / 97.37%
     - 99.07% / 97.46% (R15, before the trials with CONT); unmeasured since, while run ``overflow_cont`` fails (R17)
     - 99.07% / 97.46%
     - 99.07% / 97.47%
     - 99.07% / 97.48%
     - 99.07% / 97.48%
     - ``signoff`` coverage
   * - Mutants
     - 26 of 30
     - 25 of 30, open
     - 25 of 30, open
     - 25 of 30, open (R15, before the trials with CONT); unmeasured since, while run ``overflow_cont`` fails (R17)
     - 25 of 30, open
     - 25 of 30, open
     - 25 of 30, open
     - 25 of 30, open
     - ``signoff`` mutants

Continuous integration
======================

CI runs ``.ci/run``, which installs what it needs and runs ``make -j 4 ci``. Times of that command measured from clean clones with an empty HOME: 752a33f 16.5 minutes, e49fb1f 18 minutes, 2f7a9cc 15.5 minutes, c897cdc 15 minutes, d36b738 (release 1.1) 15 minutes, 34adde9 13.5 minutes, and fc520b6, with ``prd_eco1``'s checks and the environment check in CI, 7 minutes 24 seconds (``.ci/run``, real 7m23.7s, on a machine with nothing else running), and 0a8c946 (release 1.3's documents), with ``prd_eco2``'s checks in CI, 9 minutes 36 seconds (real 9m36.2s, nothing else running), and 10a46da (release 1.4), with ``prd_eco3``'s checks in CI, 9 minutes 52 seconds (real 9m51.7s, while the release run's flow of 1.1 ran beside it). The current figure is in the README.
