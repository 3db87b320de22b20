================================================================
R17: the failing trials of 1.2 and 1.4 in runs of their own
================================================================

Until R17 the rows of ``signoff/pending`` for releases 1.2 and 1.4 were keyed on whole runs: ``prd_eco1`` on run ``overrun`` and ``prd_eco3`` on run ``overflow``, in RTL and on both netlists. Each of those runs also holds trials that pass and that test earlier repairs: run ``overflow`` of 1.4 holds 1.1's FIFO overflow abort, ECO 1's sweep of the software abort against an overflow and ECO 3's walk of the drop across the last record, the test of 1.4's own repair. While the trials with CTRL.CONT failed, any other failure of the run was accepted under a row that named the CONT defect alone. Built with ECO 3's RTL patch left out, ``prd_eco3``'s bench failed on the very drop in DONE that 1.4 repairs, and sign-off reported it OPEN under the CONT row and returned 0.

Change
======

The failing trials now sit in runs of their own, and the rows name those runs:

* 1.4's bench (``eco/eco3_tb.patch``): the trials with CONT leave run ``overflow`` for run ``overflow_cont``. Their latencies came from the walks without CONT of the same run, so run ``overflow_cont`` finds them with walks of its own with CONT, from the same start latencies, down to the first trial whose drop is no longer reported ahead of the last record. It then runs the held ATSC trial and the T2 trials in DONE and in the first cycle of DETECT. The two walks also try a drop two cycles ahead of the last record's cycle with CONT, which R16 had read from the RTL only. The judged trials are R16's five, and the run fails with R16's line.
* 1.2's bench under ``prd_eco1``: the walk of a software abort across a late history read leaves run ``overrun`` for run ``overrun_walk``. ``eco/tb.patch`` is locked as 1.2's testbench, so the change is a patch of its own, ``eco/eco1_tb_runs.patch``, which ``make eco-source`` applies after it to ECO 1's sources alone. The benches of 1.3 and 1.4 start from ``eco/tb.patch`` without it.
* Sign-off allows twelve runs, so in both benches runs ``apb_ref`` and ``apb_reset`` become one run, ``apb``: the register map and reference window after power-up, then the APB reset.

Changing ``design.json`` of ECO 1 and ECO 3 makes their synthesis run again. Both netlists, and every other database of the rebuild below, came out byte-equal to R16's.

Results
=======

``signoff run`` on the rebuilt ECO databases, checks ``lock``, ``design``, ``bench``, ``coverage``, ``mutants`` and ``gatesim``, ``-j 5``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - bench
     - gatesim
     - coverage, mutants
   * - ``prd_eco1`` (1.2)
     - 15 of 16; run ``overrun_walk`` fails, run ``overrun`` passes
     - 22 of 24; ``overrun_walk`` fails on both netlists from all four starts
     - cannot run while ``overrun_walk`` fails
   * - ``prd_eco3`` (1.4)
     - 15 of 16; run ``overflow_cont`` fails, run ``overflow`` passes
     - 22 of 24; ``overflow_cont`` fails on both netlists from all four starts
     - cannot run while ``overflow_cont`` fails

Each failure is OPEN under its row, and each verdict read ``SIGNOFF PARTIAL``. The failing lines are those of R13 and R16::

    fail run/test=overrun_walk: BENCH FAIL abort against a late history read (fft_out_tready -4175 cycles from the reference edge): ERROR record 3 with STATUS 00000020 (at 2397571.234 ns)
    fail run/test=overflow_cont: BENCH FAIL 2 of 5 drops with CONT differ from the specification; first: sample drop against the last record with CONT (ATSC, last FFT answer after 70 cycles, results held from BSYM 0, drop in the cycle of BSYM 3, with the stall high in DONE): ...

The bad input of the issue was run again on a copy of the tree: ECO 3's sources built with ``eco/eco3_rtl.patch`` left out (1.3's RTL under 1.4's bench), and ``signoff run signoff/prd_eco3.toml --only design,bench``. Run ``overflow`` failed on the drop in DONE, under no row, and the run ended ``SIGNOFF FAIL prd_eco3 (not signed off): 1 passed; failed: bench`` with exit status 1::

    fail run/test=overflow: BENCH FAIL sample drop against the last record (ATSC, last FFT answer after 69 cycles): every record and no ERROR record, but STATUS 00000210 (at 5189391.234 ns)

A copy of 1.4's sources whose DONE branch tests ``overflow_seen`` before ``ctrl_cont`` passed run ``overflow_cont``, and a copy of 1.2's bench on 1.3's RTL passed run ``overrun_walk``. ``make done-slots`` runs ``overflow_cont`` as well and shows each of its drops in the cycle named.

Sign-off's ``rtl_simulation_s``, which leaves out a failing run, read 30.3 s for ``prd_eco3``'s eleven passing runs and 17.8 s for ``prd_eco1``'s, on a machine that also ran the ECO flows. Run ``overflow`` took 7.5 s there. On 1.5's sources, where all twelve runs pass, the same figure read 35.4 s beside the detailed router of 1.1 and a mutant run (R18); it was not measured on an idle machine.

Rebuild
=======

The flow of 1.1 and the ECOs 1 to 3 ran from an empty build folder in the working tree of 65baf40, at the flow's eight threads. SHA-256 sums of all 27 files that R16 lists were compared with R16's and are equal, among them both synthesis netlists whose ``design.json`` changed. ``make views`` of 1.1 gave LEF and Liberty byte-equal to ``views/``.

Not run or not checked
======================

* The other checks of ``prd_eco1`` and ``prd_eco3`` (timing, power, layout, DRC, LVS and the rest) were not run in R17. Their databases are byte-equal to R16's, where they passed.
* The twelve runs of each bench were not timed on an idle machine.
* Coverage and mutants stay unmeasured for 1.2 and 1.4 while their failing runs fail.
* The later trials of the walk in run ``overrun_walk`` do not run on 1.2, which stops at the third.
