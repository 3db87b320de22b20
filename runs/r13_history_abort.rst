=====================================================
R13: the software abort against a late history read
=====================================================

R13 tests the last case of the interface's table that release 1.2 (R12e, commit 9a6053e) left untested: ``CTRL.ENABLE`` written to 0 around a history read that is found late (ERROR record 2). It changes the testbench patch ``eco/tb.patch`` only; the RTL, the ECO and the layout of 1.2 are not changed. The walk and its trials are described in the verification document (Release 1.2, the sweeps).

The walk
========

Run ``overrun`` ends with the walk, on ``noise_zero``. The samples come at the history's own rate, so symbol 1's first sample lies more than 3,070 samples back when its forward frame starts, and that frame's first read is late. ``fft_out_tready`` is held low from the first beat of the inverse frame of symbol 0 and rises a whole number of core cycles from the reference edge, the first ``core_clk`` edge after the APB edge that takes the CTRL write. The engine then reaches the late read 4,180 cycles after that beat, so each step of the offset moves the late read by one core cycle against the abort.

The first trials placed the release relative to the setup edge's core edge, as the overflow walk does. The abort then reached the sequencer 5 or 6 cycles after that edge, depending on the phase of the two clocks, and the walk skipped a cycle (the trials' offsets of abort to late read read 3, 3, 2, 0, -1). Relative to the core edge after the APB access edge the latency is 3 cycles in every trial, and the walk moves one cycle a trial. These timelines were read from a copy of the bench with a monitor of internal signals, which the committed bench does not have.

The history finds a late read in one cycle and reports it in the next. No stall can hold the report longer, since the core stalls only for a gap inside an FFT answer or for a record that finds the result queue full, and while a forward frame is read no answer is owed and no record is made (read from the RTL, not proved). So the walk's orders are: the abort ahead of the late read, in its cycle, in the cycle of its report, and after the report.

Release 1.2's RTL
=================

``signoff run signoff/prd_eco1.toml --only lock,design,bench,coverage,mutants -j 4`` on the patched sources printed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    ERROR coverage     1 of 2 items passed, 107 s
            error run: run test=overrun of prd_tb does not pass: BENCH FAIL abort against a late history read (fft_out_tready -4175 cycles from the reference edge): ERROR record 3 with STATUS 00000020 (at 2769411.234 ns), [...]
    FAIL  bench        15 of 16 items passed, 109 s
            fail run/test=overrun: BENCH FAIL abort against a late history read (fft_out_tready -4175 cycles from the reference edge): ERROR record 3 with STATUS 00000020 (at 2769411.234 ns), [...]
    ERROR mutants      0 of 1 items passed, 131 s
            error run: with no mutant on, run test=overrun of prd_tb does not pass on the RTL as Yosys reads it: BENCH FAIL [...]
    SIGNOFF FAIL prd_eco1 (not signed off): 2 passed; failed: bench, coverage, mutants; not run: [...]

The run's last lines::

    abort against a late history read: fft_out_tready -4076 cycles from the reference edge, abort first
    abort against a late history read: fft_out_tready -4276 cycles from the reference edge, late read first
    abort against a late history read: fft_out_tready -4177 cycles from the reference edge, late read first
    abort against a late history read: fft_out_tready -4176 cycles from the reference edge, late read first
    BENCH FAIL abort against a late history read (fft_out_tready -4175 cycles from the reference edge): ERROR record 3 with STATUS 00000020

The abort 100 cycles ahead of the late read gave ERROR record 3 and no STATUS bit; 99 cycles after the report, in the cycle of the report and in the cycle of the late read it gave ERROR record 2 with OVERRUN, each as the interface asks. With the abort one cycle ahead of the late read, ERROR record 3 left with STATUS.OVERRUN set. The sequencer takes the abort in that cycle; the transmitter, which the sequencer stops one cycle later, starts the forward frame in the next, and the history finds its first read late there and reports it. The interface says that the abort comes first (ERROR record 3, no STATUS bit), and the specification that the record and the STATUS bits always agree. This is a defect of release 1.2. The failing trial stays in the bench, and ``signoff/pending`` holds its rows: ``prd_eco1:bench:run/test=overrun``, and ``coverage:run`` and ``mutants:run``, which cannot run while a run fails on the RTL. The row ``prd_eco1:mutants:all`` was removed, since nothing fails under it now. With the rows, the same command prints ``SIGNOFF PARTIAL`` with ``open: bench, coverage, mutants``.

The repair, not applied in this job: the history sets ``u_front.u_hist.overrun_pending`` only while ``run`` is high, which the sequencer clears at the abort::

    -            overrun_pending <= tx_active && tx_late;
    +            overrun_pending <= tx_active && tx_late && run;

One register's next state changes; a pending report already set still holds through the abort, as the ERROR 2 precedence of 1.2 needs.

Bad inputs
==========

Each on a copy of the sources outside the repository, with R13's testbench:

.. list-table::
   :header-rows: 1

   * - RTL
     - Run ``overrun``
   * - release 1.2 with the repair above
     - passes; the walk printed ``orders reached: abort ahead of the late read (-4076 and -4175), in its cycle (-4176), in the cycle of its report (-4177), after the report (-4276)`` and 8 result packets closed. All twelve runs pass. ``signoff``'s coverage on that copy read 99.064% of lines and 97.371% of branches, and its mutants 25 of 30 (control 19 of 20) with prd's five survivors
   * - the repaired copy with ``overrun_seen`` of the history reduced to the reported overrun (``assign overrun_seen = overrun;``)
     - fails with the abort in the late read's cycle: ``BENCH FAIL abort against a late history read (fft_out_tready -4176 cycles from the reference edge): ERROR record 3 with STATUS 00000020``
   * - release 1.1
     - fails at the first trial: ``BENCH FAIL abort against a late history read (fft_out_tready -4076 cycles from the reference edge): no ERROR record after 2 records``, since 1.1 sends no ERROR record 3; runs ``overflow``, ``noise`` and ``p1_sweep`` fail as in R12

Gate level
==========

The machine held no build of 1.2, so R13 rebuilt it from the flow inputs of 9a6053e, which main still has: ``make finish`` and then ``make eco1`` in the main checkout (from fda6fcf; the commits made during the run changed no flow input) on an empty build folder, at the default eight threads, took 77 minutes beside the simulations above. Every database and netlist whose SHA-256 sum R12e recorded came out byte-equal to R12e's: ``floorplan.odb``, ``pdn.odb``, ``place.odb``, ``cts.odb``, ``route.odb``, ``final.odb``, ``prd_synth.v`` and ``final.v`` of 1.1, and ``prd_synth.v``, ``route.odb``, ``final.odb`` and ``final.v`` of the ECO. The ECO's finished database read setup +0.051 ns and hold +0.049 ns (fast) and +0.160 ns (slow), as in R12e.

``signoff run signoff/prd_eco1.toml --only gatesim -j 8`` on that build (2 minutes 52 seconds) printed::

    FAIL  gatesim      22 of 24 items passed, 170 s
            fail synth/test=overrun: fails from seed1, seed2, seed3, ones: BENCH FAIL abort against a late history read (fft_out_tready -4175 cycles from the reference edge): ERROR record 3 with STATUS 00000020 (at 2769411.234 ns), [...]
            fail final/test=overrun: fails from seed1, seed2, seed3, ones: BENCH FAIL abort against a late history read (fft_out_tready -4175 cycles from the reference edge): ERROR record 3 with STATUS 00000020 (at 2769411.234 ns), [...]

The ECO's final netlist and the patched synthesis netlist give the RTL's lines, at the same simulated time, from all four starts: the same four trials pass and the same trial fails. The other eleven runs pass on both netlists. Both items have rows in ``signoff/pending``; with them the same command printed ``OPEN  gatesim      22 of 24 items passed`` and ``SIGNOFF PARTIAL prd_eco1 (not signed off): 0 passed; open: gatesim``.

Times
=====

Run ``overrun`` took 0.8 s before R13. On 1.2's RTL it stops at the failing trial after 2.2 s; on the repaired copy, where the walk runs to its end, it took 2.5 s. Sign-off's ``rtl_simulation_s`` for the twelve runs read 18.5 s on 1.2's RTL, and 27.3 s on the repaired copy while the machine also ran the flow (8 threads) and other simulations; the limit is 40 s.

Not run or not checked
======================

* The repair was run on a copy of the RTL only; no netlist or layout has it.
* That no stall can hold a late read's report is read from the RTL, not proved; the bench cannot see the stall.
* The walk finds the late read's cycle from the outcomes alone; that one step of the offset is one cycle of the late read against the abort was read from the monitored copy of the bench in five trials.
