============
Verification
============

The reference model ``model/prd_model.py`` implements ``plan.rst`` bit for bit, together with a model of the FFT engine. ``model/gen_cases.py`` builds the stimulus of each case, runs the model on it and writes the case files into ``tests/cases/``. The self-checking testbench ``tb/prd_tb.sv`` drives the ports from those files and compares every FFT frame that the detector sends and every result record with the model's.

Case files
==========

A case NAME consists of the following files in ``tests/cases/``, all read with ``$readmemh``. Each line is one hexadecimal word.

.. list-table::
   :header-rows: 1

   * - File
     - Line format
     - Contents
   * - NAME.cfg
     - 32 bits
     - word 0 CTRL value that starts the case, 1 THRESH, 2 sample count, 3 record count, 4 FFT output beat count, 5 FFT input beat count, 6 acquisitions, 7 LAST_METRIC at the end, 8 core cycles from one sample beat to the next at the case's sample rate
   * - NAME.ref
     - 64 bits, 512 lines
     - reference memory image, loaded over APB before the start
   * - NAME.smp
     - 32 bits
     - sample beats (smp_tdata)
   * - NAME.fto
     - 48 bits: tuser (47:40), tlast (39:32), data (31:0)
     - expected FFT output beats, flush frames left out
   * - NAME.fti
     - 48 bits: tuser (47:40), tlast (39:32), data (31:0)
     - FFT input beats, frame by frame, the answers to the frames of NAME.fto in order
   * - NAME.res
     - 72 bits: tlast (71:64), data (63:0)
     - expected result records

The FFT engine model of the testbench answers a flush frame with one beat (``fft_in_tuser = 31``, ``fft_in_tlast`` high, data zero) and every other frame, after comparing it with NAME.fto, with the next frame of NAME.fti. The model's forward transform is ``X[j] = sum x[m] exp(-2 pi i j m / N)`` and its inverse the same with a positive exponent and no scaling. The engine sends ``round(X / 2^e)`` per component with the smallest e that fits 16 signed bits, round half to even.

Generated signals
=================

The cases use signals of the standards' structure built from the project's own sequences, because the standards' tables are software data that the block only receives over APB.

* Bootstrap: a Zadoff-Chu sequence of length 1,499 and root 137 on bins -749 to 749 with bin 0 empty, times a PN sequence from the 16-bit LFSR x^16 + x^14 + x^13 + x^11 + 1 with seed 0xACE1, one bit for each pair of bins +k and -k, 749 bits a symbol, running on across symbols. Symbols 1 to 3 carry 8-bit signaling values, each as the Gray code of the value times 8 added to the previous symbol's cyclic shift.
* P1: an own carrier map of 384 active carriers among the 853 used ones, S1 and S2 patterns from Walsh-Hadamard rows under a mask, an own scrambling sequence, and DBPSK over the active carriers.
* Channel: lead-in noise, integer and fractional carrier offset, white noise, and in ``atsc_offset`` a second path 12 samples later, which moves the detected timing by 9 samples.

Every case runs at least 2,048 samples past the last sample that it needs. In CONT mode the preambles are 8,000 samples apart, and the generator checks that the model re-arms detection before the next preamble begins and that the metric stays below THRESH until then. ``python3 model/gen_cases.py`` rewrites every case, and ``--check`` compares a fresh copy with ``tests/cases/``.

Directed checks
===============

Besides the comparison with the model, the testbench counts the beats of every FFT output frame at the port and requires the length given for its ``fft_out_tuser`` in the FFT link table of the specification, up to and including ``fft_out_tlast``. In run ``core_reset`` the flush beat that follows a core reset is held with ``fft_out_tready`` low until a 32-cycle gap in the bins that the FFT engine still owes has held the stall for two cycles, and is then accepted inside the gap. The output stage is outside the stall, so the beat must move exactly once, and the run fails if no beat moved while the gap lasted. The result term of the stall is not checked this way, because the sequencer produces every record between frames and no run can offer a beat while a record waits.

Run ``core_reset`` also drives ``core_rst_n`` low for a single ``core_clk`` edge while a THRESH read or a REF_DATA_HI write waits in the bridge, at several positions within the access, and once for two edges. The access must end within 64 ``apb_clk`` cycles of the pulse, and with ``apb_pslverr`` unless the core had already performed it, which a read shows by returning the THRESH value written before the reset and a write by its word in the reference memory. The next core-side access must then complete, and the flush must follow.

Software aborts
===============

In release 1.2 a software abort closes an open result packet with ERROR record 3. The testbench of 1.2 is ``tb/prd_tb.sv`` with ``eco/tb.patch`` applied, which ``make eco-source`` writes to ``build/eco/src/tb``. It keeps the twelve runs and adds the abort cases to four of them.

A framing monitor watches the result port in every run. A packet begins with TIMING and holds OFFSET and then BSYM 0 to 3 or P1SIG, in that order, with ``res_tlast`` on its last record only. An ERROR record has ``res_tlast`` and may end a packet early. Codes 1 and 2 may also stand alone, code 3 never. A core reset discards the rest of an open packet, and a run that ends with a packet open fails.

After an abort that ends an acquisition early, the engine must become idle with no error bit in STATUS and the ACQ_COUNT of its start, and CTRL must read ENABLE low with STD and CONT as written. Records before the abort are compared with the case as usual, and the abort must add exactly the ERROR record given below.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Expected at the ports
   * - abort while detection is armed, after 300 samples of ``p1_short``
     - ``overflow``
     - no record and no FFT frame
   * - abort 100 beats into the forward frame of ``p1_short``
     - ``overflow``
     - TIMING and ERROR record 3, the frame finished with zero beats (1.1's testbench expected TIMING alone)
   * - abort while TIMING waits with ``res_tready`` low, then ENABLE written to 1
     - ``overflow``
     - BUSY high and ENABLE 1 while the owed bins are discarded, TIMING and ERROR record 3 once ``res_tready`` rises, then a complete ``p1_short`` acquisition in a packet of its own
   * - abort in the cycle of the detection (sweep)
     - ``overflow``
     - no record, or TIMING and ERROR record 3
   * - abort against a sample FIFO overflow (sweep)
     - ``overflow``
     - ERROR record 1 with OVERFLOW, or ERROR record 3 with no STATUS bit
   * - abort against a late history read (sweep, R13)
     - ``overrun`` (``overrun_walk`` under ``prd_eco1``)
     - TIMING, OFFSET, BSYM 0 and ERROR record 2 with OVERRUN, or ERROR record 3 with no STATUS bit; then a TIMING record that begins a new packet
   * - abort while the last record of ``p1_short`` waits with ``res_tready`` low
     - ``apb_ref``
     - no record, P1SIG leaves with ``res_tlast``, BUSY high until it has left, ACQ_COUNT counts the acquisition
   * - abort 100 beats into the inverse frame of symbol 2 of ``noise_zero``, with BSYM 0 and BSYM 1 held by ``res_tready``
     - ``noise``
     - BUSY high while they wait, then BSYM 0, BSYM 1 and ERROR record 3, and LAST_METRIC of the case
   * - abort after OFFSET of ``noise_zero``
     - ``noise``
     - TIMING, OFFSET and ERROR record 3
   * - abort in CONT mode between acquisitions, at the end of ``p1_sweep``
     - ``p1_sweep``
     - no record after the 48 of the case
   * - abort after OFFSET of the next ``p1_sweep`` acquisition
     - ``p1_sweep``
     - TIMING, OFFSET and ERROR record 3, TIMING beginning a new packet

The restart after ERROR record 3 is not seen at the ports, and the specification does not say what becomes of samples that arrive while an abort completes. The testbench therefore sends no sample from the abort until 64 cycles after ERROR record 3 has left, and then sends the case again from its first sample. The acquisition that follows the overflow in run ``overflow`` is this restarted one. ``noise_zero`` is no longer run to its end, so its BSYM 2 and BSYM 3 are compared only in the other ATSC cases.

The two sweeps run on ``noise_zero``, whose detection needs only 130 samples at THRESH 0. The CTRL write is issued on a falling ``apb_clk`` edge, so the time of its setup edge is known beforehand, and the sample that causes the event is placed a whole number of core cycles from the first ``core_clk`` edge at or after the setup edge. Each trial is a new acquisition. A walk moves the sample one core cycle per trial, away from the outcome of its first trial, until the outcome has changed and for one trial more, so both outcomes occur. It fails after 40 trials. The samples come every 4 cycles, and the FFT engine model answers after 64 cycles instead of 2,100, because every answer in a trial is discarded.

* Detection. The samples stop before sample 128, and samples 128 and 129 arrive in consecutive cycles at the chosen offset. The walk starts 50 cycles before the setup edge. On release 1.2 the outcome changes between 52 and 56 cycles before it, because TIMING is produced about 60 cycles after the pair.
* Overflow. The first forward frame is sent, the samples stop on an even count, and a gap of 400 cycles after the fourth bin of its answer holds the stall. Eight samples then fill the FIFO, which the stall keeps from draining, and the ninth arrives at the chosen offset and overflows it. A first trial places the ninth sample 4 cycles before the setup edge, which must give ERROR record 1 because the abort cannot act before its setup edge. The walk then starts 2 cycles after the setup edge.

The first trial of the overflow walk failed on the first RTL patch of 1.2, with ERROR record 3 and no OVERFLOW bit: the drop waited for the end of the stall to be reported, and the software abort discarded it, as release 1.1 also does. The RTL patch was then extended so that a drop or a late history read that waits for its report takes precedence over a software abort (see Errors and aborts in the specification). With it every run passes, the detection walk changes its outcome between 54 and 55 cycles before the setup edge, and the overflow walk between 5 and 6 cycles after it. Release 1.1's RTL fails runs ``overflow``, ``noise`` and ``p1_sweep``, each waiting for ERROR record 3.

Sign-off's bench check (``signoff run signoff/prd_eco1.toml --only design,bench``) measured an ``rtl_simulation_s`` of 32.7 s for the twelve runs on the final patch, on a machine shared with other jobs. The runs of 1.1's testbench simulate 18.7 ms together, and those of 1.2's about 1 ms more.

With R13's sweep, sign-off's bench check measured an ``rtl_simulation_s`` of 18.5 s for the twelve runs on 1.2's RTL, in which run ``overrun`` stops at the walk's failing trial. On the repaired copy, where the walk runs to its end, run ``overrun`` took 2.5 s against 0.8 s before R13, so all twelve runs stay within about 21 s of the 40 s allowed.

Run ``overrun`` ends with a third sweep (R13), of the abort against a late history read. It runs on ``noise_zero`` with the samples every 4 cycles, the history's own rate, and answers after 64 cycles. At that rate symbol 1's first sample lies more than 3,070 samples back when its forward frame starts, so the first read of that frame is late. ``fft_out_tready`` is held low from the first beat of the inverse frame of symbol 0, which holds the engine, and rises a whole number of core cycles from the reference edge, the first ``core_clk`` edge after the APB edge that takes the CTRL write (the setup edge's core edge varies by a cycle with the phase of the two clocks, the access edge's does not). From that beat the engine reaches the late read in a fixed number of cycles, so each step moves the late read by one core cycle against the abort. Each trial is a new acquisition and must end with exactly one ERROR record that closes the packet after TIMING, OFFSET and BSYM 0 (or after OFFSET, for an abort ahead of BSYM 0): code 2 with STATUS.OVERRUN set, or code 3 with no STATUS bit; STATUS must then read idle with the ACQ_COUNT of the start, and CTRL ENABLE low with STD and CONT as written. The trials:

* ``fft_out_tready`` 4,076 cycles before the reference edge, which puts the abort 100 cycles ahead of the late read on release 1.2: must give ERROR record 3;
* 4,276 cycles before it, the abort 100 cycles after the late read and 99 after its report: must give ERROR record 2;
* a walk from 4,177 cycles before it, one cycle a trial, away from the outcome of its first trial until the outcome has changed and for one trial more. The last trial in which the late read comes first has the abort in the cycle of the late read, and the one before it the abort in the next cycle, in which the history reports the read. The walk fails when the outcomes are not ordered, after 40 trials, or when it has not reached both of those cycles. It prints each trial's order, and at its end the offsets of the four orders reached;
* an acquisition after the walk, aborted after TIMING, whose TIMING record must begin a new packet (each trial's TIMING is checked the same way by the framing monitor).

The history reports a late read in the cycle after it finds it, and no stall can hold that report longer: the core stalls only for a gap inside an FFT answer or for a record that finds the result queue full, and while a forward frame is read no answer is owed and no record is made. The three sweeps' notion of a report that waits through stalled cycles therefore applies to the sample drop only; for the history the wait is the one cycle that the walk reaches. This rests on reading the RTL and on the timelines of the trials, not on a proof.

On release 1.2's RTL the walk fails at its third trial, with the abort one cycle ahead of the late read (R13)::

    abort against a late history read: fft_out_tready -4076 cycles from the reference edge, abort first
    abort against a late history read: fft_out_tready -4276 cycles from the reference edge, late read first
    abort against a late history read: fft_out_tready -4177 cycles from the reference edge, late read first
    abort against a late history read: fft_out_tready -4176 cycles from the reference edge, late read first
    BENCH FAIL abort against a late history read (fft_out_tready -4175 cycles from the reference edge): ERROR record 3 with STATUS 00000020

The sequencer takes the abort, and in the next cycle the transmitter, which stops one cycle later, starts the forward frame, whose first read the history finds late and reports. ERROR record 3 leaves with OVERRUN set, which the interface document now lists as a known defect of release 1.2; the run stays failing, with its rows in ``signoff/pending``. The orders before it passed: the abort 100 cycles ahead (ERROR record 3, no STATUS bit), 99 cycles after the report (ERROR record 2 and OVERRUN), in the cycle of the report and in the cycle of the late read (ERROR record 2 and OVERRUN). On a copy of 1.2's RTL outside the repository in which ``u_front.u_hist.overrun_pending`` is set only while ``run`` is high, all twelve runs passed and the walk reached every order (abort first at -4175 and -4174); with ``overrun_seen`` of the history also reduced to the reported overrun on that copy, the walk failed with the abort in the late read's cycle (``-4176 ...: ERROR record 3 with STATUS 00000020``); on release 1.1's RTL the first trial failed (``no ERROR record after 2 records``), since 1.1 sends no ERROR record 3.

Sign-off's configuration ``prd_eco1`` runs 1.2's bench with ``eco/eco1_tb_runs.patch`` applied after ``eco/tb.patch``, which ``make eco-source`` also writes: the walk leaves run ``overrun`` for a run of its own, ``overrun_walk``, and runs ``apb_ref`` and ``apb_reset`` become one run, ``apb``, so that the bench keeps twelve runs. The benches of 1.3 and 1.4 start from ``eco/tb.patch`` without it. On 1.2's RTL run ``overrun_walk`` fails with the line above, in RTL and in ``gatesim`` on the patched synthesis netlist and on the ECO's final netlist from all four starts, and the other eleven runs pass (R17). The row ``prd_eco1:bench:run/test=overrun_walk`` in ``signoff/pending`` lists it with its gate-level runs; while the run fails, sign-off measures neither coverage nor mutants for 1.2.

Release 1.3
===========

The testbench of 1.3 is that of 1.2 with ``eco/eco2_tb.patch`` applied after ``eco/tb.patch``, and its RTL is that of 1.2 with ``eco/eco2_rtl.patch`` applied after ``eco/rtl.patch``. ``make eco2-source`` writes them to ``build/eco2/src``. During R14 the same sources were made with ``make eco-source ECO_PATCHES="eco/rtl.patch eco/tb.patch eco/eco2_rtl.patch eco/eco2_tb.patch"``, before that target existed. R13's walk of the software abort is not changed and is the acceptance test of the repair. The patch adds two trials to run ``overrun``, after that walk, both on ``noise_zero`` with the samples every 4 cycles and the FFT answers after 64 cycles. The bench also notes the core cycle of the first FFT output beat of each case.

Drop walk
---------

A trial is set up as the history trial, with ``fft_out_tready`` held low from the first beat of the inverse frame of symbol 0 and raised at an offset from a reference edge, but with no CTRL write. A burst of 16 samples in consecutive cycles overflows the FIFO at a fixed cycle after the reference edge instead. The history takes its pairs in slot 0 of its 8-cycle frames, and no stall occurs in these trials, so the frame phase is fixed from the first beat of the forward frame of symbol 0 on. The reference edge is therefore placed a whole number of frames after that beat, at least 4,400 cycles after the OFFSET record. The samples pause 32 cycles before the reference edge, so the FIFO drains to the parity of the samples taken, and an odd count starts the burst one cycle later.

Each trial must close the packet after TIMING, OFFSET and BSYM 0 with one ERROR record and leave the engine idle with the ACQ_COUNT of its start and CTRL as written without ENABLE. Its outcome must be one of these, and anything else fails:

.. list-table::
   :header-rows: 1

   * - Outcome
     - Record and STATUS
   * - drop first
     - ERROR record 1, OVERFLOW alone
   * - both seen
     - ERROR record 1, OVERFLOW and OVERRUN
   * - late read first
     - ERROR record 2, OVERRUN alone

The walk starts with ``fft_out_tready`` 4,166 cycles before the reference edge and moves it one cycle earlier per trial. Its first trial must give drop first, the outcomes must follow the order of the table, and it stops at the first late read first, after at most 40 trials. Exactly three trials must give both seen: the drop reported in the late read's cycle, the drop in that cycle, and the drop in the cycle in which the late read is reported.

That each step moves the late read by one cycle against a drop that stays in place was read from a copy of the bench with a monitor of internal signals (R14), in a walk of ten trials from 4,162 cycles. In each of the nine trials in which a sample was dropped, the drop fell at the same cycle after the reference edge and in the same slot of the history frame. In each trial in which the history found a read late, it did so 4,180 cycles after ``fft_out_tready`` rose, as in R13.

Core reset
----------

A trial set up in the same way raises ``fft_out_tready`` 4,177 cycles before a reference edge about 4,400 cycles after the OFFSET record, and drives ``core_rst_n`` low for one ``core_clk`` edge at the reference edge. In the monitored copy the core domain entered reset in the cycle in which the history reported the late read. No ERROR record may leave, and once the core-side registers answer and the flush has been answered, STATUS must show no error bit and ACQ_COUNT 0, and CTRL must read 0. The trial does not depend on the repair, because 1.2's RTL also clears a waiting report at a core reset (read from the RTL, since 1.2's bench stops at R13's walk first).

Results
-------

``signoff run signoff/prd_eco1.toml --only design,bench -j 4`` on the sources of 1.3 (R14) passed all twelve runs. Its only failing item was the pending row ``prd_eco1:bench:run/test=overrun`` of release 1.2, under which nothing fails any more. Run ``overrun`` printed::

    sample drop against a late history read: fft_out_tready -4166 cycles from the reference edge, ERROR record 1 with OVERFLOW, drop first
    sample drop against a late history read: fft_out_tready -4167 cycles from the reference edge, ERROR record 1 with OVERFLOW, drop first
    sample drop against a late history read: fft_out_tready -4168 cycles from the reference edge, ERROR record 1 with OVERFLOW and OVERRUN, both seen
    sample drop against a late history read: fft_out_tready -4169 cycles from the reference edge, ERROR record 1 with OVERFLOW and OVERRUN, both seen
    sample drop against a late history read: fft_out_tready -4170 cycles from the reference edge, ERROR record 1 with OVERFLOW and OVERRUN, both seen
    sample drop against a late history read: fft_out_tready -4171 cycles from the reference edge, ERROR record 2 with OVERRUN, late read first
    core reset against a late history read: no ERROR record, STATUS 00000000 after the flush
    framing: 14 result packets closed
    BENCH PASS

R13's walk gave the lines of its repaired copy: abort first at -4175 and -4174, late read first at -4176 and -4177.

The trials were also run on copies of the sources outside the repository. The drop walk follows R13's walk, which stops the run at its first failure, so each copy was run once as it is and once with R13's walk taken out of its bench.

.. list-table::
   :header-rows: 1

   * - RTL
     - Run ``overrun``
   * - release 1.2 (without ``eco/eco2_rtl.patch``)
     - R13's walk fails as in R13: ``BENCH FAIL abort against a late history read (fft_out_tready -4175 cycles from the reference edge): ERROR record 3 with STATUS 00000020``. Without it the drop walk fails, since the drop reported one cycle ahead of the late read (-4167) also gives OVERRUN: ``BENCH FAIL sample drop against a late history read: both seen in 4 trials, expected 3``
   * - release 1.3 with the report also gated by ``run`` (``assign overrun = overrun_pending && !stall && run;``), which drops a report that waits through the abort
     - R13's walk fails with the abort in the late read's cycle: ``BENCH FAIL abort against a late history read (fft_out_tready -4176 cycles from the reference edge): ERROR record 2 with STATUS 00000000``. Without it the drop walk fails, since the drop reported in the late read's cycle (-4168) gives OVERFLOW alone: ``BENCH FAIL sample drop against a late history read: both seen in 2 trials, expected 3``

Run ``overrun`` took 2.6 s without the two trials and 5.3 s with them, each run alone on the machine. Sign-off's ``rtl_simulation_s`` for the twelve runs read 24.3 s and 28.8 s in two runs of the check with them, and 17.5 s without them earlier in the same session, while the machine also ran other jobs. The limit is 40 s.

On the sources of 1.3, ``signoff run signoff/prd_eco2.toml --only lock,design,bench,coverage,mutants,gatesim -j 6`` (R14, on the ECO's first build) passed the bench (16 of 16 items, ``rtl_simulation_s`` 26.3 s), coverage (99.064% of lines, 97.371% of branches) and gatesim (24 of 24: all twelve runs, R13's walk and the drop walk included, from all four starts on the patched synthesis netlist and on the ECO's final netlist). The mutants caught 25 of 30 (control 19 of 20), the five survivors of ``prd`` (``signoff/pending``, ``prd_eco2:mutants:all``). The release run repeated these checks (:doc:`../runs/r14_eco2`).

Not run or not checked:

* The outcomes at the normal end of an acquisition and at an APB reset (see Errors and aborts in the specification) are read from the RTL and not tested.
* The phase of the history frames, and the cycle in which the core reset lands, were read from the monitored copy, not from the ports.

Release 1.4
===========

The testbench of 1.4 is that of 1.3 with ``eco/eco3_tb.patch`` applied after ``eco/eco2_tb.patch``, and its RTL is that of 1.3 with ``eco/eco3_rtl.patch`` applied after ``eco/eco2_rtl.patch``. ``make eco3-source`` writes them to ``build/eco3/src``. No trial of 1.3's bench is changed. The patch adds a walk of a sample drop across the last record to run ``overflow``, after its other trials, without ``CTRL.CONT``.

Walk across the last record
---------------------------

Each FFT answer comes 64 cycles after its frame except the answer to the last frame, whose latency is the walk's variable, and each cycle of that latency moves the last record one cycle later. The samples stop after the last frame, and a burst of 11 samples in consecutive cycles starts at a reference edge a fixed time after that frame's last beat (2,112 cycles in ATSC, 21,936 in T2), rounded up to the history frames as in the drop walk of 1.3. The eleventh beat finds the FIFO full and is the only one dropped, and an odd sample already in the FIFO takes the place of the first beat. After the OFFSET record of an ATSC acquisition the samples come every 6 cycles (the engine takes about 5 cycles a sample with 64-cycle answers).

Each trial checks STATUS before the start, the records and packets that leave, STATUS (BUSY, FLUSHING, OVERFLOW, OVERRUN and ACQ_COUNT) and CTRL once the engine is idle, that no FFT or result traffic follows, and that OVERFLOW clears. Its outcome must be one of these, and anything else fails:

.. list-table::
   :header-rows: 1

   * - Outcome
     - Records, STATUS and CTRL
   * - ERROR record in place of the last record
     - every record but the last, then ERROR record 1 with ``res_tlast``, one packet. OVERFLOW alone, ACQ_COUNT unchanged, ENABLE cleared
   * - ERROR record after every record
     - every record in one packet, then ERROR record 1 in a second. OVERFLOW alone, ACQ_COUNT unchanged, ENABLE cleared
   * - no ERROR record
     - every record in one packet, no error bit, ACQ_COUNT counts the acquisition, ENABLE cleared

The walk starts with the last answer after 72 cycles (ATSC) or 68 cycles (T2) and lowers it by one cycle per trial. Outcomes must follow the order of the table, and the walk stops at the first trial without an ERROR record, after at most 40 trials. At least two trials must give the ERROR record in place of the last record, and exactly two after every record: the drop in the last record's cycle and the drop in DONE. The ATSC walk runs on ``noise_zero`` and the T2 walk on ``p1_short``. Between them, two more ATSC trials repeat the latencies of the two middle trials with ``res_tready`` held low from the arrival of BSYM 0, so that BSYM 0 waits at the port and BSYM 1 and 2 fill the result skid buffer when BSYM 3 is produced. The result term of the stall is then high in DONE. Each of them must give the ERROR record after every record, and the bench checks at the port that BSYM 0 is still waiting after the burst.

That each step moves the drop one cycle against the last record was read from a copy of the bench with a monitor of internal signals. In R15 that copy was outside the repository. Since R16 ``make done-slots`` builds it under ``build/done_slots`` from ``eco/monitor/`` and prints the cycle and the sequencer's state of each drop in the walks, and the slot of each DONE cycle for R15's cases (see DONE slots below). In every trial exactly one sample was dropped, in slot 3 of the history frame, and the last record came 2,052 (ATSC) or 21,884 (T2) cycles after the last frame's last beat plus the latency. In both standards the drops fell two cycles before the last record's cycle, one cycle before it, in it, and in DONE, and the last trial, one cycle later, dropped nothing because ``run`` had fallen. In the held trials the stall was high in DONE.

.. list-table::
   :header-rows: 1

   * - Last answer, ATSC / T2
     - Drop
     - Release 1.4
     - Release 1.3
   * - 72 / 68 cycles
     - two cycles before the last record's cycle
     - ERROR record in place of the last record
     - the same
   * - 71 / 67
     - one cycle before
     - ERROR record in place of the last record
     - the same
   * - 70 / 66
     - the last record's cycle
     - ERROR record after every record
     - the same
   * - 69 / 65
     - DONE
     - ERROR record after every record
     - no ERROR record, but OVERFLOW set and the acquisition counted
   * - 68 / 64
     - none, ``run`` is low
     - no ERROR record
     - not reached
   * - 70 and 69 in ATSC, results held
     - the last record's cycle and DONE, stall high in DONE
     - ERROR record after every record
     - no ERROR record, but OVERFLOW set and the acquisition counted

The walk fails on release 1.3's RTL: ``BENCH FAIL sample drop against the last record (ATSC, last FFT answer after 69 cycles): every record and no ERROR record, but STATUS 00000210``. It also fails on a repair that takes the DONE abort only in an unstalled cycle (``else if (overflow_seen & !stall)`` in the DONE branch), which passes both unstalled walks: ``BENCH FAIL sample drop against the last record (ATSC, last FFT answer after 70 cycles, results held from BSYM 0): every record and no ERROR record, but STATUS 00000210``. Both were run on copies of the sources outside the repository, and the row of 1.3 for the held trials and the T2 walk comes from a copy whose walk printed its failures and went on.

Run ``overflow`` took 1.3 to 1.4 s without the walk and 6.8 to 8.7 s with it, on a machine that also ran other jobs.

Walk with CONT
--------------

Run ``overflow_cont`` (``eco/eco3_tb.patch``) holds the trials with ``CTRL.CONT`` set, with the burst and the reference edge of the walks without CONT. In the bench of 1.4 runs ``apb_ref`` and ``apb_reset`` are one run, ``apb``, which checks the register map and the reference window after power-up and then takes the APB reset, so that the bench keeps twelve runs.

Each trial sets CONT with ENABLE, and checks STATUS before the start, every record and its ``res_tlast`` against the case, the packets, STATUS (BUSY, FLUSHING, OVERFLOW, OVERRUN and ACQ_COUNT) and CTRL (ENABLE cleared, STD and CONT kept) once the engine is idle, that no FFT or result traffic follows, and that OVERFLOW clears. With CONT every drop ends in an ERROR record. A trial fails at once on anything but these three outcomes:

.. list-table::
   :header-rows: 1

   * - Outcome
     - Records, STATUS and CTRL
   * - ERROR record in place of the last record
     - every record but the last, then ERROR record 1 with ``res_tlast``, one packet. OVERFLOW alone, ACQ_COUNT unchanged, ENABLE cleared
   * - ERROR record after every record, not counted
     - every record in one packet, then ERROR record 1 in a second. OVERFLOW alone, ACQ_COUNT unchanged, ENABLE cleared
   * - ERROR record after every record, counted
     - as the row above, but ACQ_COUNT counts the acquisition

Up to the DONE cycle CONT changes nothing, so a walk with CONT starts at the latency of the walk without CONT of the same standard (72 cycles in ATSC, 68 in T2) and lowers it one cycle per trial until the drop is no longer reported ahead of the last record. That trial's drop is in the last record's cycle; the walk fails unless at least two trials came before it, or after 40 trials. The ATSC walk runs on ``noise_zero``, and one more ATSC trial at the latency of its last trial holds ``res_tready`` low from the arrival of BSYM 0, so that the result term of the stall is high in DONE. The T2 walk runs on ``p1_short``, and two more T2 trials put the drop in DONE and in the first cycle of the DETECT that CONT starts. A T2 acquisition is about a third as long as an ATSC one, which keeps the run's time down. The last trial of each walk and the three trials after the walks are each followed by one more acquisition of the same case with CONT, which must give every FFT beat and record exactly, no error bit, ACQ_COUNT one higher and the case's LAST_METRIC, and is ended by a software abort while detection is armed again, which sends no record.

The outcome that the specification gives each of five cycles (Errors and aborts) is then compared. A trial with another outcome prints a line beginning ``MISS``, and at its end the run fails with the number of misses and the first. ``make done-slots`` shows each drop in the cycle named, with the stall high in DONE in the held trial.

.. list-table::
   :header-rows: 1

   * - Last answer
     - Drop
     - Specification
     - Release 1.4
   * - ATSC 72 and 71, T2 68 and 67 (walks)
     - two cycles and one cycle before the last record's
     - ERROR record in place of the last record
     - the same
   * - ATSC 70, T2 66 (last trials of the walks)
     - the last record's cycle
     - ERROR record after every record, not counted
     - the same
   * - ATSC 70, results held
     - the last record's cycle, stall high in DONE
     - ERROR record after every record, not counted
     - **miss**: counted
   * - T2 65
     - DONE
     - ERROR record after every record, not counted
     - **miss**: counted
   * - T2 64
     - the first cycle of DETECT
     - ERROR record after every record, counted
     - the same

On 1.4's RTL run ``overflow_cont`` fails: ``BENCH FAIL 2 of 5 drops with CONT differ from the specification; first: sample drop against the last record with CONT (ATSC, last FFT answer after 70 cycles, results held from BSYM 0, drop in the cycle of BSYM 3, with the stall high in DONE): every record, counted, then ERROR record 1 alone, expected every record, then ERROR record 1 alone, not counted``. This is a defect of 1.4, listed in ``signoff/pending`` under ``prd_eco3:bench:run/test=overflow_cont`` with its gate-level runs; while the run fails, sign-off measures neither coverage nor mutants for 1.4. The other eleven runs, run ``overflow`` among them, pass and are not under any row. On a copy of the sources outside the repository whose DONE branch tests ``overflow_seen`` before ``ctrl_cont``, run ``overflow_cont`` passes (R17).

DONE slots
----------

``make done-slots`` builds the monitored copy of 1.4's bench under ``build/done_slots``: ECO 3's sources, the run ``done_slots`` of ``eco/monitor/done_slots_tb.patch``, the monitor ``eco/monitor/done_slot_monitor.sv`` bound into the bench, and a model of the clock gate written from its function. The bench that sign-off runs has none of them and reads nothing inside the design. Run ``done_slots`` repeats R15's cases ``atsc_work`` and ``p1_short`` with the FFT answer's latency raised by 0 to 7 cycles and prints a ``MON DONE`` line for each DONE cycle with its slot in the history's 8-cycle frame. Runs ``overflow`` and ``overflow_cont`` print a ``MON DROP`` line for each dropped sample with the sequencer's state, and the target shows those of the walks against the last record beside each trial's line. The target fails if a build or run fails, if run ``done_slots`` does not pass or gives other than 16 DONE cycles, or if run ``overflow`` or ``overflow_cont`` gives no verdict or no drop in the walks. It failed with a monitor that waits for a state code that the sequencer never takes (``run done_slots: not 16 DONE cycles``). Its DONE cycles and slots equal those of R15's monitored copy line for line.

Not run or not checked:

* No drop later than the first cycle of DETECT is tried with CONT; that case is read from the RTL.
* The cycle of each drop against the last record and the stall in DONE are read from the monitored copy of ``make done-slots``, not from the ports.

Release 1.5
===========

The testbench of 1.5 is that of 1.4 with ``eco/eco4_tb.patch`` applied after ``eco/eco3_tb.patch``, and its RTL is that of 1.4 with ``eco/eco4_rtl.patch`` applied after ``eco/eco3_rtl.patch``. ``make eco4-source`` writes them to ``build/eco4/src``. Run ``overflow_cont`` is the test of the repair with CTRL.CONT, and passes on 1.5 with the specification's outcome in each of its five judged trials. The patch adds one trial to run ``core_reset``, before its last full case.

Two flushes outstanding
-----------------------

The FFT engine model holds every flush answer that it takes while the trial asks, until the trial gives it a time. A core reset sends the first flush frame, and 500 cycles after that frame a second core reset sends the second, with the first still unanswered. STATUS.FLUSHING must read high with both answers owed. The first answer is then given, and once the engine is idle only the second may be owed. A ``p1_short`` acquisition starts, the second answer is given when 100 beats of its forward frame have been sent, and the frame's own bins follow it. Every FFT output beat, record, ACQ_COUNT and LAST_METRIC must be the case's.

On 1.4's RTL the trial fails with the OFFSET record of a frame that ended on the flush answer: ``BENCH FAIL result record 1: expected 00300000d55b56fff9, got 00300000000000ffc0``. It fails the same with only the sequencer repaired, and passes with the FFT receiver's repair alone (R18, on copies of the sources outside the repository).

Release 1.6
===========

The testbench of 1.6 is that of 1.5 with ``eco/eco5_tb.patch`` applied after ``eco/eco4_tb.patch``, and its RTL is that of 1.5 with ``eco/eco5_rtl.patch`` applied after ``eco/eco4_rtl.patch``. ``make eco5-source`` writes them to ``build/eco5/src``. The patch replaces 1.5's trial of two flushes outstanding and ends run ``core_reset`` with three trials of the flush wait, numbered 5 to 7 in the order in which they run. The FFT engine model now holds data answers as well as flush answers while a trial asks, and an answer that is still owed when the next case is loaded keeps its own bins.

Flush answers owed across core resets
-------------------------------------

In trial 5 a core reset sends a flush frame whose answer is held, and a second core reset follows 500 cycles later. The held answers are given one at a time, and STATUS is read 64 cycles after each has been taken, until FLUSHING falls. A ``p1_short`` acquisition then starts, and a third core reset comes right after the last beat of its forward frame, whose bins are held. The held answers are again given until FLUSHING falls. A ``noise_zero`` acquisition follows, and any answer still held is given once its forward frame has been sent. Every FFT output beat and record must be the case's. After the case, no answer may have been owed when FLUSHING fell, at either fall, nor when the ``noise_zero`` frame began. These counts are judged after the case, so a flush wait that ends early shows first as the wrong records that it causes.

Trial 6 checks the order of the flushes. A core reset sends a flush frame whose answer is held, and a second core reset follows 500 cycles later. For 3,000 cycles no flush frame may move and FLUSHING must read high. The first answer is then given, and the second flush frame must move only after it. FLUSHING must stay high for 2,000 cycles while the second answer is held. Once that answer has been given the engine must become idle with nothing owed, and a ``p1_short`` acquisition must pass.

Trial 7 drives resets of both domains that overlap while a flush answer is owed. A core reset sends a flush frame whose answer is held. 500 cycles later ``apb_rst_n`` is driven low for 10 ``apb_clk`` cycles and ``core_rst_n`` for 16 ``core_clk`` cycles, starting together, so the core domain leaves reset while the APB reset is still asserted. The engine model is reset with the block and drops the held answer. The first APB access after the APB reset must read SCRATCH as 0. The next flush frame must move within 200 cycles of ``core_rst_n`` rising, and FLUSHING must stay high for 1,000 cycles while its answer is held and read low once the answer has been given. The ``p1_short`` case that ends the run follows.

On 1.5's RTL run ``core_reset`` fails in trial 5, after the line ``core reset 5: FLUSHING fell after 0 bins and 1 flush answers, 2 FFT answers owed``::

    BENCH FAIL result record 1: expected 00300000000000ffc0, got 0030000009cb990020

The ``noise_zero`` acquisition took the bins of the ``p1_short`` frame as its own, and its OFFSET record gives offset 32 with value 641,945 where the case gives offset -64 with value 0. On copies of 1.6's sources outside the repository, each weakened in one way, the run failed as follows (the first four with the bench before trial 7 was added and the trials took their numbers, so their lines are given with the present numbers): with ``flush_owed`` never set, with every core reset clearing it, or with the flush beat not held, trial 5 fails with the same record; with the flush wait ending on any flush answer, trial 5 fails with ``core reset 5: no flush frame after the third reset``, since the first answer reaches the receiver after the second flush frame has started; and without the clear of overlapping resets, trials 5 and 6 pass and trial 7 fails with ``core reset 7: no flush frame within 200 cycles of the overlapping resets``.

Not run or not checked:

* Trial 7 tries one order of release, the core domain first while the APB reset is still asserted. Resets that overlap at the pins but not after their synchronizers are not tried in the benches of 1.6 to 1.8, whose core sees the APB reset only through the APB side's state, seven to nine ``core_clk`` edges after the pin falls; release 1.9's bench tries them (trial 11). In the RTL the synchronizers are held released in ``test_mode``, so the flag is not cleared there, but the ECO's cone reads the two synchronizers' flops directly, because its plan proves nets equal with ``test_mode`` held low, as sign-off's ``equiv`` compares the netlists. In capture the netlist can therefore clear the flag where the RTL does not. No run covers ``test_mode``.
* An FFT engine that loses an owed flush answer, for example because it is reset alone, leaves the next flush beat waiting, FLUSHING high and CTRL.ENABLE without effect until both resets of the block overlap. No trial drives it, and the integration notes ask that the engine be reset only with the block.
* Trial 7 has no acquisition of its own and relies on the full case that ends the run.

Release 1.7
===========

The testbench of 1.7 is that of 1.6 with ``eco/eco6_tb.patch`` applied after ``eco/eco5_tb.patch``, and its RTL is that of 1.6 with ``eco/eco6_rtl.patch`` applied after ``eco/eco5_rtl.patch``. ``make eco6-source`` writes them to ``build/eco6/src``. The patch adds three trials to run ``core_reset`` and changes 1.6's trial of overlapping resets, whose number is now 8. The trials run in the order of their numbers, 5 to 10, and the ``p1_short`` case ends the run.

Overlapping resets with an FFT engine that is not reset
--------------------------------------------------------

Trial 7 is trial 5 with its second reset replaced by resets of both domains. A core reset sends a flush frame whose answer is held. 500 cycles later ``apb_rst_n`` is driven low for 10 ``apb_clk`` cycles and ``core_rst_n`` for 16 ``core_clk`` cycles, starting together, and the engine model is not reset, so it still owes the held answer. Held answers are given one at a time until FLUSHING falls, a ``p1_short`` acquisition starts, and a core reset alone comes right after the last beat of its forward frame, whose bins are held. The held answers are again given until FLUSHING falls, a ``noise_zero`` acquisition follows, and any answer still held is given once its forward frame has been sent. Every FFT output beat and record must be the case's. After the case, FLUSHING must have fallen after two flush frames and two flush answers, with no answer owed at either fall nor when the ``noise_zero`` frame began.

Trial 8 is 1.6's trial 7 with the engine model reset with the block, so the held answer never comes, but with the core's reset lasting 22,000 cycles, longer than the guard at any LANES. For 13,800 cycles after ``core_rst_n`` rises no flush frame may move and FLUSHING must read high. The flush frame must then move between 14,000 and 21,200 cycles after ``core_rst_n`` rises, the latency limit at LANES = 6 to 10 (the bench does not know LANES), FLUSHING must stay high for 1,000 cycles while its answer is held and read low once it has been given.

Trial 9 gives the owed answer 12,000 cycles after the overlapping resets, within the latency limit of its beat. The next flush frame must move only after it, and its answer is held until 21,200 cycles after the resets, past the guard at any LANES. A core reset alone then comes, and for 2,000 cycles no flush frame may move and FLUSHING must read high. That answer and the last one are then given, and the engine must become idle with nothing owed.

Trial 10 drives the overlapping resets with the core's reset lasting 22,000 cycles and the engine not reset. No flush frame may move for 2,000 cycles after ``core_rst_n`` rises, since the engine could not give the answer while ``fft_in_tready`` was low; the answer is then given, and the next flush frame must move only after it.

On 1.6's RTL run ``core_reset`` fails in trial 7::

    BENCH FAIL result record 1: expected 00300000000000ffc0, got 003000000e51b3fff7

The overlapping resets cleared ``flush_owed``, so the second flush frame moved at once, the first answer ended the wait, the flush frame of the third reset moved at once and its wait ended on the second answer, and the ``noise_zero`` acquisition took the bins of the ``p1_short`` frame as its own. On copies of 1.7's sources outside the repository, each weakened in one way, the run failed as follows: with a guard of 1,000 cycles, trial 7 with the same record; with a flush answer that does not clear the guard, trial 9 with ``core reset 9: a flush frame moved while the answer to the flush after the overlapping resets was owed``; with the guard counting also while ``fft_in_tready`` is low, trial 8 with ``core reset 8: no flush frame within 21200 cycles of the overlapping resets``, because the guard reaches its end during the reset, where it cannot clear the flag; and with that and the end of the guard not waiting for ``fft_in_tready`` either, trial 8 with ``core reset 8: a flush frame moved while the latency limit of the FFT link had not passed``. Trial 10 fails on none of these copies; it checks the described behaviour of a long reset with the engine not reset.

Not run or not checked:

* The trials try one order of release, the core domain first while the APB reset is still asserted, as in 1.6.
* The ECO's netlist can set ``flush_owed`` and load ``flush_guard`` in scan capture where the RTL does not, for the reason given under release 1.6. No run covers ``test_mode``.
* An FFT engine that loses an owed flush answer without resets of both domains, for example because it is reset alone, leaves FLUSHING high until both resets of the block overlap and the guard has run out after them. No trial drives it.
* Power-up with the engine reset takes the guard of about 14,000 cycles before the flush beat in every run, which lengthens each run by about 0.12 ms of simulated time.

Release 1.9
===========

The testbench of 1.9 is that of 1.8, which is 1.7's, with ``eco/eco8_tb.patch`` applied after ``eco/eco6_tb.patch``, and its RTL is that of 1.8 with ``eco/eco8_rtl.patch`` applied after ``eco/eco6_rtl.patch``. ``make eco8-source`` writes them to ``build/eco8/src``. The patch changes the power-up of run ``core_reset`` and adds trial 11 to it, before the full case that ends the run. The other eleven runs are 1.8's.

Resets that overlap only at the pins
------------------------------------

Run ``core_reset`` powers up with both reset pins low from the start and releases them together 0.3 ``core_clk`` periods after the third ``core_clk`` edge, the shortest overlap that the integration notes allow. Its port checks begin with the sixth edge, as after the longer power-up reset of the other runs. The flush frame after power-up must move between 14,000 and 21,200 cycles after the pins rose.

In trial 11 a core reset alone sends a flush frame whose answer is held. 500 cycles later both pins fall at one instant, 0.3 ``core_clk`` periods after an edge, and rise at one instant, the same phase after the third, fifth or eighth ``core_clk`` edge from the fall. The engine model is reset at the fall and drops the held answer. SCRATCH, written before the resets, must read 0 in the first access after them. For 13,800 cycles no flush frame may move and FLUSHING must read high. The flush frame must then move between 14,000 and 21,200 cycles after the pins rose, FLUSHING must stay high for 200 cycles while its answer is held and read low once it has been given, and a ``p1_short`` acquisition must then pass. The trial runs once for each of the three overlaps.

On 1.8's RTL (a copy of 1.9's sources outside the repository with 1.8's ``prd.sv``, built with Verilator as sign-off builds the bench, run R22) run ``core_reset`` fails in trial 11 at the first overlap::

    BENCH FAIL core reset 11: no flush frame within 21200 cycles of resets 3 edges long

The power-up passes there: Verilator starts every flop at zero, so 1.8's synchronized APB state reads low from the first edge and the short power-up reset is seen as overlapping. On 1.9's RTL the run passes, with the flush frame 14,006 cycles after the pins rose at power-up and at each of the three overlaps.

Not run or not checked:

* Trial 11 tries one phase of the pins against ``core_clk`` and ``apb_clk`` for each overlap. A synchronizer that resolves an edge a cycle late is not simulated; that two synchronizers of the same clock and depth leave at least one common cycle for pins that overlap for three edges is read from the RTL (specification, Resets).
* Resets of both domains that overlap only at the pins while an engine that is not reset owes only the bins of a frame that the reset cut are not tried.
* A core reset that begins within three ``apb_clk`` cycles after an APB reset alone, which the set term takes through the APB side's state, is not tried, as in 1.6 to 1.8. On a copy of 1.9's sources outside the repository whose set term reads the pin's synchronizer alone, without ``apb_up_core``, runs ``core_reset`` and ``apb`` pass (R22), so the bench does not see that term.
* The gate-level runs of sign-off start the flops at random and at all ones. Whether the power-up of run ``core_reset`` fails on 1.8's netlists from such starts was not run.
* As in 1.7, the netlist can set ``flush_owed`` and load ``flush_guard`` in scan capture where the RTL does not, and no run covers ``test_mode``.

Antennas
========

Sign-off's antenna check is ``check_antennas`` on the routed database. It sees an SRAM only through the antenna figures of its LEF, not through its layout, and it credits a net's driver or diode at every metal step. ``scripts/antenna_strict`` stands in for it on the GDS. It writes a run-time copy of the kit's KLayout antenna deck (``libs.tech/klayout/tech/drc/rule_decks/antenna.drc``) with three changes: no net is taken to have a diode as a whole, each layer's ratio is zero once the gate's net at that step holds more than 0.16 um2 of diffusion, and so the cumulative ratio of each gate sums the metal that reaches it before a diode or driver does, judged against the limit without a diode (rule Ant.b, 200). The deck then runs on the GDS with the SRAMs' own layouts, and the check fails on any marker of any rule of the deck, on a report without one of the deck's 31 rules, on a deck whose text no longer takes the changes, and on a missing tool, file or report. It prints each failing gate once, with the cell of the DEF beside the GDS that holds it and the cumulative ratio of each rule that it breaks, computed from the layer ratios that the deck attaches to the marker. A gate inside an SRAM is named by the SRAM only. ``make antenna-strict`` runs it on 1.1's GDS and ``make ecoN-antenna`` on an ECO's, at ``ANTENNA_THREADS`` (4) threads; at two threads it took about 15 minutes on the full block in R21.

``make antenna-strict-test``, which CI runs, draws three small layouts (``tests/antenna/make_cases.py``): a gate whose poly carries a 200 um2 Metal1 plate (ratio 985), the same with a diode joined on Metal1, and the same with the diode joined only through Metal2, which the kit's deck passes because it finds a diode on the net. The check must fail on the first and the third, naming the gate's cell and its Metal1 ratio, pass on the second, and fail on the second's report with rule Ant.g removed.

R21 ran the check on the GDS of 1.1 and of each ECO release (:doc:`../runs/r21_eco7`). On 1.1 to 1.7 it failed with the same 46 gates, two behind each of 23 SRAM inputs: three of ``u_front.u_hist.u_hist0.u_mem`` at 254 (Metal2), 236 and 225 (Metal4), and twenty of ``u_hist0``, ``u_hist2`` and ``u_engine.u_refmem.u_ref.u_mem`` at 200 to 206. On 1.8 it passed with no marker of any of the deck's 31 rules (939 s at four threads). R22 ran it on 1.9's GDS, which keeps 1.8's diodes, and it passed with no marker (1,045 s at four threads, :doc:`../runs/r22_eco8`). Each configuration's antenna check has a ``tool:`` row in ``signoff/pending`` with these figures. A trial of the ECO on 1.1's database with diodes that the legalizer had moved aside left one SRAM input at 206, its diode joined through Metal3, which is why the release's diodes sit in the Metal2 column of their pins.

Not run or not checked:

* The check judges the rules Ant.a to Ant.i of the kit's deck only; the kit's other decks are sign-off's DRC.
* A gate inside an SRAM is named by its SRAM, not by its pin; R21 matched markers to pins by hand where the text names one.
* The strict reading is the check's own, from the kit's deck; it is not the kit's sign-off deck, which passes most such nets.

Timing reports
==============

Two reports of the project's own follow the stall and the clock tree at the ports on a routed database (``REPORT_DB``, by default ``build/flow/final.odb``). Each corner is timed in an OpenROAD session of its own with that corner's Liberty views, ``constraints/prd_func.sdc`` read after ``clock_tree_built``, propagated clocks, on-chip variation and gated clock checks. The files go to ``build/reports/``.

Parasitics are extracted once for each database by ``scripts/extract_spef.tcl`` with OpenRCX and the kit's rules, after every cut layer has taken the via resistance of the technology LEF. The slow and fast SPEF files are that extraction with the capacitance unit of the header scaled by ``rc_corner_scale`` of the flow settings (1.12 and 0.88), which are the corners that sign-off extracts. ``REPORT_SPEF_SLOW`` and ``REPORT_SPEF_FAST`` name other files. With ``REPORT_SPEF=none`` the wires are estimated from placement, and every line of the report then begins with ``estimated``. A clock arrival is the mean of the early and late arrival of the rising edge at the clock pin, so the OCV derates cancel.

``make stall-report`` finds the stall in the netlist. Its source registers are the registers that reach all six ``A_MEN`` pins, and the stall is the first gate output in which all of them meet. Every endpoint in the fan-out of that gate is a target of the path group ``stall``, which runs from the source registers to the targets: the clock-gate enables (``GATE``), the ``A_MEN`` pins and the register inputs that the stall reaches in the same cycle. Antenna diode pins are not endpoints and are left out. Each corner reports the following lines.

.. list-table::
   :header-rows: 1

   * - Line
     - Contents
   * - ``stall CORNER source NAME clock_ns T``
     - a source register and its clock arrival
   * - ``stall CORNER targets clock_gates N sram_enables M of 6 other_endpoints K``
     - the targets found
   * - ``stall CORNER untimed N NAMES``
     - targets to which the group times no setup path, the first ten by name
   * - ``stall CORNER setup_wns_ns W tns_ns T endpoints N failing F``
     - the group's setup slack (``hold_wns_ns`` alike)
   * - ``stall CORNER gate NAME x_um X y_um Y clock_ns T loss_ns L``
     - a clock gate, its placement, its clock arrival and its loss, which is the latest source arrival less its own

``stall_slow.txt`` and ``stall_fast.txt`` hold these lines and the worst setup and hold path with the expanded clock. The group also holds any path from the source registers to the targets that does not pass through the stall gate.

``make clock-report`` gives, for each clock and corner, the insertion delay and skew at the register clock pins and, apart from them, at the SRAM ``A_CLK`` pins. Clock gates are not counted as sinks. The port registers of an interface are the registers at which the fan-out of its input ports ends and from which the fan-in of its output ports starts. For each interface the report gives their mean arrival and their largest deviation from the mean arrival of all registers of the clock, from which the port budgets count. The lines are ``clocks CORNER CLOCK registers N min_ns mean_ns max_ns skew_ns`` and ``ports CORNER CLOCK INTERFACE registers N mean_ns deviation_ns at NAME``, and ``clocks_slow.txt`` and ``clocks_fast.txt`` also contain them as tables.

``make power-report`` breaks down the power and the cell area of a finished build (``POWER_BUILD``, by default ``build``) on the activity of its sign-off run. It reads sign-off's power per instance, the workload's activity and the typical extraction, and the place, clock tree, route, ECO and final databases. The clock network is given by part (clock gates, tree buffers above and below the gates, delay buffers, dummy loads, the register and SRAM clock pins and the clock wires), each clock gate with its enable duty, registers and branch power, and the area by kind and by the stage that added it. The register clock pins' internal power, which sign-off counts in the sequential group, is an estimate from the Liberty tables. The report fails unless its clock parts add up to sign-off's ``clock_power_mw`` within 1% and its area parts to ``cell_area_um2`` within 0.1%. ``make power-report-test`` runs it on eleven damaged inputs (missing or cut files, a gate or register without activity, a missing figure or section, sums that do not close), each of which must fail with its named cause.

``make stall-report-test`` and ``make clock-report-test`` run each report on bad inputs. They pass only when every session fails with the message that names the fault: a missing SPEF, a truncated database, an SRAM enable cut from its driver, exceptions that leave the stall group empty (false paths to the gate enables, the ``A_MEN`` pins and every register data pin), and ``apb_clk`` cut from its tree.
