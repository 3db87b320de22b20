=====================================================================
R16: release 1.4 rebuilt by its own make signoff, and the drop with CONT
=====================================================================

R16 settles three statements of R15 that the repository could not run again. Its bench tests the sample drop at the end of an acquisition with ``CTRL.CONT`` set, which R15 had read from the RTL, and finds a defect of 1.4. ``make done-slots`` builds the monitored copy of the bench that R15 used outside the repository and gives its DONE slots again. And one ``make signoff`` from a clean clone rebuilds release 1.4 whole, with the machine's memory sampled through the run. No RTL, constraint, flow script or locked patch changes: against 10a46da, the commit of release 1.4, the commit of this run (cc1fade) changes the bench patch ``eco/eco3_tb.patch``, adds ``eco/monitor/`` and the target ``done-slots`` at the end of ``flow/eco.mk``, the order and job counts of ``make signoff`` in the Makefile, ``scripts/sample_memory``, ``signoff/pending`` and documents.

The drop with CONT
==================

R15's walks move a burst's one dropped sample across the last record of an acquisition without ``CTRL.CONT``, by the latency of the last FFT answer. With ``CTRL.CONT`` set, ``run`` stays high after DONE and the sequencer returns to DETECT, so R15's statement that a drop in DONE is then taken in DETECT, after ACQ_COUNT has counted the acquisition, could be tested the same way. Five trials with CONT were added to run ``overflow`` (verification document, Release 1.4, Walk with CONT): in T2 the drop in the cycle before the last record's, in it, in DONE and in the first cycle of DETECT, and in ATSC the drop in the last record's cycle with ``res_tready`` held low from BSYM 0, so that the result term of the stall holds DONE. Each trial is followed by a clean acquisition of the same case with CONT.

The specification had to say first what each cycle should give. Without CONT, 1.4 takes a drop that the sequencer sees in DONE, in its cycle or waiting through a stall, as an overflow abort, and leaves the acquisition uncounted, so that the stall never changes what a drop does. With CONT, 1.4's DONE branch returns to DETECT and pulses ``acq_done`` whatever ``overflow_seen`` says. Read from the RTL, that makes two cases disagree with the rule that R15 gave the DONE branch: a drop in DONE is counted with CONT and not without, and a drop in the last record's cycle is counted with CONT when a stall holds DONE and not counted when none does, because the report then waits until DETECT. The specification now gives a drop the same outcome up to and including DONE whatever CONT and the stall, and a drop in DETECT to the acquisition that CONT has started (Errors and aborts). The trials compare each outcome with that and print a miss instead of failing at once, so that every trial runs, and the run fails at its end.

``make done-slots`` shows each drop where the trial names it (``MON DROP`` lines; the state is the sequencer's in the cycle of the drop)::

    MON DROP cycle 1009738 slot 3 in SYMBOL stall 0 lat 70
    MON DONE cycle 1009739 slot 4 count 8 stall 1 lat 70
    sample drop against the last record with CONT (ATSC, last FFT answer after 70 cycles, results held from BSYM 0, drop in the cycle of BSYM 3, with the stall high in DONE): every record, counted, then ERROR record 1 alone, STATUS 00000310
    MON DROP cycle 1331593 slot 3 in SEARCH stall 0 lat 67
    sample drop against the last record with CONT (P1, last FFT answer after 67 cycles, drop in the cycle before the last record's): ERROR record 1 in place of the last record, not counted, STATUS 00000510
    MON DROP cycle 1405611 slot 3 in SIGNALING stall 0 lat 66
    MON DONE cycle 1405612 slot 4 count 8 stall 0 lat 66
    sample drop against the last record with CONT (P1, last FFT answer after 66 cycles, drop in the last record's cycle): every record, then ERROR record 1 alone, not counted, STATUS 00000610
    MON DONE cycle 1479629 slot 3 count 8 stall 0 lat 65
    MON DROP cycle 1479629 slot 3 in DONE stall 0 lat 65
    sample drop against the last record with CONT (P1, last FFT answer after 65 cycles, drop in DONE): every record, counted, then ERROR record 1 alone, STATUS 00000810
    MON DONE cycle 1553646 slot 2 count 7 stall 0 lat 64
    MON DROP cycle 1553647 slot 3 in DETECT stall 0 lat 64
    sample drop against the last record with CONT (P1, last FFT answer after 64 cycles, drop in the first cycle of DETECT): every record, counted, then ERROR record 1 alone, STATUS 00000a10

On 1.4's RTL two trials miss, the P1 drop in DONE and the held ATSC drop, and run ``overflow`` ends::

    BENCH FAIL 2 of 5 drops with CONT differ from the specification; first: sample drop against the last record with CONT (ATSC, last FFT answer after 70 cycles, results held from BSYM 0, drop in the cycle of BSYM 3, with the stall high in DONE): every record, counted, then ERROR record 1 alone, expected every record, then ERROR record 1 alone, not counted

The records, ``res_tlast``, the packets, STATUS.OVERFLOW and CTRL are as specified in all five trials, and each following acquisition ran clean. Only ACQ_COUNT differs. This is a defect of 1.4, listed under ``prd_eco3`` in ``signoff/pending`` with the failing line, and stated in the specification, the interface document and the integration notes. It is not repaired here, and 1.4's RTL, netlists and layout stay as released.

Copies of the sources outside the repository were run too. The same five trials, in a run that calls them alone, give 1.4's outcomes on the RTL of 1.1, 1.2 and 1.3 (two misses each), so no release has met the rule with CONT. A DONE branch that tests ``overflow_seen`` before ``ctrl_cont`` and pulses ``acq_done`` only without it gives the specification's outcome in all five trials, and all twelve runs of the bench pass on it. The named bad input, a repair that takes the drop in DONE only without CONT, is 1.4's own branch, on which the trials fail as above.

Run ``overflow`` took 8.8 s in R15's first check and now 10.9 s on 1.4's RTL, which runs every trial before it fails, and 10.2 s on the repaired copy, each alone on the machine. The twelve runs of the repaired copy took 30.6 s together; the limit is 40 s. Sign-off's ``rtl_simulation_s`` for 1.4 leaves out the failing run, whose log gives no time.

The DONE slots
==============

``make done-slots`` copies ECO 3's sources to ``build/done_slots``, applies ``eco/monitor/done_slots_tb.patch`` (a run ``done_slots`` that repeats R15's cases ``atsc_work`` and ``p1_short`` with the FFT answer's latency raised by 0 to 7 cycles), binds ``eco/monitor/done_slot_monitor.sv`` into the bench, and builds it with Verilator, the kit's SRAM models and a model of the clock gate written from its function. It then runs ``done_slots`` and ``overflow``. It took 1 minute 26 seconds. All sixteen DONE cycles of R15's monitored copy came out with the same cycle, slot and FIFO count, on 1.4's sources where R15 had used 1.3's. R15's record now quotes the lines as the target prints them, and its statement that DONE always fell in slot 1 at the bench's fixed latency, which the lines do not show, was corrected: at 2,100 cycles DONE falls in slot 2 in ``atsc_work`` and in slot 6 in ``p1_short``. The target failed, as it should, with a monitor that waits for a state code that the sequencer never takes (``run done_slots: not 16 DONE cycles``). CI runs it.

make signoff of 1.4, whole
==========================

``make signoff`` ran once in a clean clone of cc1fade on an empty build folder, started at 08:04 with nothing else on the machine (15 cores, 48 GB, no swap), and returned 0 after 3 hours 0 minutes (``real 180m19.556s``). ``scripts/sample_memory record`` ran the command and sampled the machine every 10 seconds (1,081 samples): the used memory (MemTotal less MemAvailable) and the resident memory of each sign-off's process tree. The phases, from the files' times and the samples:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Running
     - Peak used, machine
   * - 08:04
     - 08:50
     - 1.1's flow to ``build/flow/final.gds``
     - 5.6 GB (detailed routing, one openroad process)
   * - 08:50
     - 09:31
     - 1.1's checks, views and ``signoff run signoff/prd.toml -j 8``; beside them ``make eco3`` (ECO 1 done 09:05, ECO 2 09:16, ECO 3 09:31)
     - 23.0 GB at 09:03, of which 22.8 GB under ``prd``'s sign-off
   * - 09:31
     - 10:20
     - ``make eco1-signoff-run`` and ``make eco3-signoff-run`` side by side, each at ``-j 5``
     - 36.9 GB at 09:52 (``prd_eco1`` 17.6 GB, ``prd_eco3`` 19.6 GB)
   * - 10:20
     - 11:04
     - ``make eco2-signoff-run`` at ``-j 8``
     - 19.3 GB

The run's peak was 36.9 GB of 47.0 GB at 09:51:57, with ``prd_eco1``'s and ``prd_eco3``'s sign-offs running. The largest processes then were each sign-off's own python3 (6.9 and 6.6 GB), an openroad of ``prd_eco3`` (4.5 GB) and klayout DRC and LVS runs of 2.9 to 3.0 GB. Each sign-off's own peak (its process tree, at its own peak sample):

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Jobs
     - Own peak
     - Machine then
   * - ``prd``
     - 8
     - 22.8 GB (09:03)
     - 23.0 GB
   * - ``prd_eco1``
     - 5
     - 18.4 GB (09:45)
     - 27.3 GB
   * - ``prd_eco3``
     - 5
     - 19.6 GB (09:52)
     - 36.9 GB
   * - ``prd_eco2``
     - 8
     - 19.0 GB (10:52)
     - 19.3 GB

These agree with R15's kill: three sign-offs at ``-j 5`` held about 16 GB each when the kernel stopped one. One sign-off at ``-j 8`` needs about 23 GB, two at ``-j 5`` side by side about 37 GB. ``ECO_SIGNOFF_JOBS=5`` was set before this run from R15's kernel report and is kept. On a machine with less than about 40 GB, ``make signoff ECO_SIGNOFF_TOGETHER=no`` runs the three ECO sign-offs one at a time at ``SIGNOFF_JOBS`` (about 23 GB at 8, not measured at lower counts), which would add about 45 minutes here; that mode was not run.

It printed::

    SIGNOFF OPEN prd (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN prd_eco3 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: levels, faults, record
    SIGNOFF OPEN prd_eco1 (not signed off): 28 passed; open: bench, coverage, mutants, gatesim; not applicable: levels, faults
    SIGNOFF OPEN prd_eco2 (not signed off): 31 passed; open: mutants; not applicable: levels, faults

``prd`` and ``prd_eco2`` are open on the mutants alone and ``prd_eco1`` on 1.2's rows, as in R15. ``prd_eco3`` is open on the mutants and on the new miss, the defect with CONT: run ``overflow`` fails in ``bench``, on both netlists from all four starts in ``gatesim`` (22 of 24), and with it ``coverage`` and ``mutants`` cannot run (``signoff/pending``, ``prd_eco3``). Its other checks pass, among them ``frozen`` (7 of 7), ``goals`` (13 of 13), ``equiv``, ``rtl``, ``lvs`` and ``drc`` (2,296 s). Setup +0.0510 ns, hold +0.0467 ns, power 25.97 mW and cell area 1,102,200 um2 are R15's. ``prd`` and ``prd_eco3`` rewrote their rows of ``runs/signoff.csv`` with ``--record`` (the file's time is that of ``prd_eco3``'s end, 10:20), and the file came out byte-equal to R15's.

Sums
====

SHA-256 sums of the 27 files compared, each equal to the same file of R15's release build (its build folder was kept)::

    9c14c66b12399d477ea68af6aed24588a057622fb64a17a7200851fc81b474c0  flow/floorplan.odb
    e31cc165a292022c6f9f4cb8186b7444d39c42cca586db3d980ac9fcfc03a539  flow/pdn.odb
    b64c6ef5170baa5c8921165b7d6d02cedaa969a6fa08f79b48f77c2478d1851b  flow/place.odb
    fe880798567229d9249a9315d9cb96c70946c58724c6186878b4f2ad1ea49114  flow/cts.odb
    a8142ec297aafde6a0ce0db1f5e44ddf663a25a0ad48c55da91f466af8d557b7  flow/route.odb
    05f36e597ff3cbe2517d7502ddf0edb347f7bc766da72cdb64ddce245c01ee96  flow/eco.odb
    05f36e597ff3cbe2517d7502ddf0edb347f7bc766da72cdb64ddce245c01ee96  flow/final.odb
    692d3d9f8e47ef7ecd4e6e7c57ac3e522835486f83db22f36ce1c6ec04e35189  flow/prd_synth.v
    5f869197c9e556dd2462a4a9d4e522a9b90271592e9d36745f485850b12136c6  flow/final.v
    e64b735c6eb30bf222883f8d526a1be6a440e00fc5edf33090344e89beb4202f  eco/flow/prd_synth.v
    d12f27421f4136970555cb58925d81663955c48158ad23ffdc52ae0dd94f8fe4  eco/flow/eco1_plan.tcl
    f4c43947ac013f0d311cbf92318ee5041933f0cff74e0ab3e117a115c77c159f  eco/flow/route.odb
    d9999aec5131e329f4919e26cd2431dea526cf8b3773b84343dcc82d012c5846  eco/flow/eco.odb
    d9999aec5131e329f4919e26cd2431dea526cf8b3773b84343dcc82d012c5846  eco/flow/final.odb
    4f60986941abfc4ac62e8a4749ea0f09a35ca47dac5b671a051234147c7ec2f4  eco/flow/final.v
    ef169fc1170d20bb3ded7587bf69a835396077eb7d4e0d9d9f1a360e7060828f  eco2/flow/prd_synth.v
    845da78f27f043923d873a2c636bbbf6ece60ba42349253f6163eaa00f00e9d8  eco2/flow/eco2_plan.tcl
    467136c8fad471302d5414e50b3472b183e16a2848b8f00eb5fb2f913d2c133c  eco2/flow/route.odb
    8961d431554e001e25d280982a2946057c1d3a10d14016296d0ac078fc72f488  eco2/flow/eco.odb
    8961d431554e001e25d280982a2946057c1d3a10d14016296d0ac078fc72f488  eco2/flow/final.odb
    d8a3562949ceaf6d961e28b6f9a1185e4b34ef87486b8cad02fa76e331774179  eco2/flow/final.v
    2424f97c5867f7609a9825ce02e26dc2570788fb5cee923e495a8aa9a64bd8b5  eco3/flow/prd_synth.v
    7060e5462110635b6ed3fa6f4e4ec99eb202550be6d82f25b3c03c4862b34f25  eco3/flow/eco3_plan.tcl
    404d1b836acadbefc7f2bf5870a4a2700ce725e8f4a85173ecfb133bfc2fc49e  eco3/flow/route.odb
    d704b68558dd61768acd69f280364d5a9575d5ab366121e9881c186c525b4198  eco3/flow/eco.odb
    d704b68558dd61768acd69f280364d5a9575d5ab366121e9881c186c525b4198  eco3/flow/final.odb
    4bd75d105175d44b69e322b0475db4665da142d2665754cb9800948ecdf046fc  eco3/flow/final.v

The release verdict and CI
==========================

``signoff run signoff/prd_eco3.toml --release -j 8`` on the same build, after ``make signoff`` had ended, took about 18 minutes and printed::

    SIGNOFF FAIL prd_eco3 (not signed off): 28 passed; failed: bench, coverage, mutants, gatesim; not applicable: levels, faults

In R15 it had failed on the mutants alone. ``bench`` and ``gatesim`` fail on run ``overflow`` (the defect with CONT), and ``coverage`` and ``mutants`` cannot run while it fails.

``.ci/run`` from a clean clone of cc1fade with an empty HOME passed in 10 minutes 7 seconds (``real 10m7.148s``). It ran after ``make signoff``, beside the ``--release`` run. ``make done-slots`` is now part of it.

Not run or not checked
======================

* 1.4 has a defect with CONT, listed and not repaired; the repaired branch was run only on a copy of the sources outside the repository, with no synthesis or layout.
* With CONT, a drop two or more cycles ahead of the last record's cycle and a drop after the first cycle of DETECT are read from the RTL and not tried.
* The mutants stay at R15's 25 of 30 on the bench before R16 and could not run in R16.
* ``make signoff ECO_SIGNOFF_TOGETHER=no`` and lower job counts were not run, so their memory and time are estimates from this run's figures.
* The memory figures are 10-second samples and may miss a shorter peak. A process counts under a sign-off only when it runs below its ``signoff run`` command, so the project's own checks of each ECO (floorplan, scan, four-state, reports and views, before its sign-off) are in the machine's figure only.
* The cycle of each drop is read from the monitored copy of ``make done-slots``, not from the ports.
