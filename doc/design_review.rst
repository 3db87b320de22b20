=============
Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, by working concrete cases through it. A second review of the plan added six cases (R2-1 to R2-6). Each row gives the failing case, its severity, the fix now in the specification, and the test or run that covers it. Bench runs are named by their plusargs (``tb/prd_tb.sv``); their current status is in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The PN generator runs on across bootstrap symbols, so symbol 1 against the reference of symbol 0 leaves a random sign sequence and no inverse-transform peak. Four full references need 1,200 words of 512.
     - serious
     - The reference memory holds symbol 0's ZC-times-PN bins and each later symbol's PN signs relative to it, applied as a negation in the reference read pipeline.
     - workload (four symbols with different cyclic shifts)
   * - DR-2
     - Eight S1 patterns of 64 chips need 512 distinct chip values per pass, but a shift chain takes one value a cycle, so the lanes would compute one pattern at eight lags.
     - serious
     - Pattern passes, in which each lane takes its own chip from a word that holds one chip position of every pattern, and the chain is bypassed.
     - p1_sweep (all 8 S1 and all 16 S2 values)
   * - DR-3
     - The P1 carriers carry unknown DBPSK chips, so a coherent sum against the carrier map has no peak at the true offset.
     - serious
     - P1 offset passes correlate bin magnitudes with the carrier map, and S1 and S2 are decided from differential products of adjacent active carriers.
     - p1_sweep (offsets -64, -63, 63, 64 among others)
   * - DR-4
     - An FFT stall term of "bins expected and none valid" held sample intake for a whole transform and backed up about 100 samples.
     - serious
     - The FFT term is asserted only inside a frame, and the wait for the first bin is a sequencer state.
     - workload (FFT latency above one transform, smp_tready never low)
   * - DR-5
     - The correlators read history words never written after reset, so X (or stale data) enters the recursive sums.
     - moderate
     - A fill count, and a sample older than the samples written reads as zero in the model and the RTL.
     - noise, noise_zero, the four-state simulation
   * - DR-6
     - A read issued one cycle into a stall returned a held macro output to a unit that kept running, which corrupted the moving sums and duplicated transmitted samples.
     - serious
     - The stall freezes every unit that reads or writes a macro in the same cycle as A_MEN, and the sample FIFO outside the stall is sized from the stated stall bounds. A longer stall overflows into an error record and an abort.
     - stall (bit-exact), overflow
   * - DR-7
     - An APB reference access while a record waits on a held res_tready never completes, or, if it bypassed the stall, reloads a macro output under a held pass.
     - serious
     - The reference window is accepted only in idle and otherwise ends at once with pslverr. An idle engine never stalls.
     - apb_ref
   * - DR-8
     - With toggle coding, a reset of one side of the bridge repeated a held command or performed a write of zero to address zero.
     - serious
     - A four-phase handshake that idles at zero, each side's reset state synchronized into the other, and the core ignoring a request until it has seen it low.
     - core_reset, apb_reset (odd and even transfer counts, access right after the reset)
   * - DR-9
     - Under FFT back-pressure FFT transmit sends overwritten samples as the start of A without notice.
     - serious
     - A stated deadline and an overrun check on every history read of FFT transmit, with an error record and an abort.
     - overrun
   * - DR-10
     - An asynchronously asserted core reset dropped valid outputs at any phase and lost pass-through beats.
     - serious
     - Resets act through the synchronizers on assertion too, and the pass-through stages have no reset.
     - core_reset (several phases, pass-through checker)
   * - DR-11
     - The lane array did not fit the east half of channel B.
     - serious
     - The lane region is the east half of channel B plus the middle band of the east column, at most 55%.
     - floorplan check (region densities), placement density map
   * - DR-12
     - The drawn core was not at 53% and the row stack did not fit its height.
     - serious
     - The core is derived from 53% of the measured area, and the floorplan script derives the rows and channels from it.
     - floorplan check (utilization, aspect ratio)
   * - R2-1
     - A coarse timing error of a few samples turns into a phase ramp across the bins, and the coherent offset search then picks a wrong offset.
     - serious
     - The ATSC offset passes correlate differential products of adjacent bins with those of the reference, so the ramp becomes a common phase.
     - atsc_offset (echo moves the detected timing by several samples)
   * - R2-2
     - A coarse timing error adds to the cyclic shift of the first signaling symbol and changes its code.
     - serious
     - Symbol 0 gets an inverse transform too, and each symbol is decoded from the difference of its peak and the previous symbol's.
     - atsc_offset, workload
   * - R2-3
     - After an abort or a core reset the FFT engine still holds part of a frame or owes bins, which mix into the next acquisition.
     - serious
     - A frame that was begun is finished with zero beats, owed bins are discarded up to their last beat, and a flush frame with a defined answer follows every core reset.
     - overrun, overflow, core_reset
   * - R2-4
     - The fractional offset is measured but not removed, so a fraction near one half lets the neighbouring integer offset win.
     - serious
     - FFT transmit rotates every sample by the measured fractional offset before the forward transform.
     - atsc_offset (fraction 0.49)
   * - R2-5
     - A core reset over a single core_clk edge could pass between two apb_clk edges unseen, so a waiting bridge access would never end.
     - serious
     - Already handled: the core side keeps its out-of-reset state low for four cycles after any reset, longer than an apb_clk period, and the APB side ends the access with ``apb_pslverr`` or with the answer the core had already given.
     - core_reset (one-edge and two-edge pulses during a waiting access)
   * - R2-6
     - A stall that froze FFT transmit with ``fft_out_tvalid`` high would let the engine take the same beat in every stalled cycle.
     - serious
     - Already handled: the FFT output stage is outside the stall and retires each beat on ``fft_out_tready`` alone.
     - core_reset (flush beat held and then taken during a stall of the FFT term) and the frame-length monitor in every run. The result term cannot meet an offered beat, because every record is issued before the next frame starts.

Points not changed
==================

* The cell ceiling in the limits is 62,000, twice the estimate. The real size is bound by the outline fixed at RTL freeze.
* The reset inputs have no port budget. They are asynchronous, and the constraints bound them by ``set_max_delay`` with a written reason.
* The broadcast register cannot drive every lane within the fanout limit of 8, so each pair of lanes has its own input register.
