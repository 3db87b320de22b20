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
