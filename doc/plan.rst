=====================================
prd preamble detector: specification
=====================================

The preamble detector ``prd`` finds the ATSC 3.0 bootstrap and the DVB-T2 P1 symbol in a stream of complex baseband samples, measures their timing and carrier offsets, and decodes their signaling. It is one flat block in IHP SG13G2 with one instance per chip, clocked by ``core_clk`` at 117.5 MHz and ``apb_clk`` at 50 MHz. The shared FFT engine lies to the west and the equalizer to the east, and the detector uses the FFT engine for every transform.

Samples enter the sample FIFO and are written into the sample history, a ring of 3,072 samples in three SRAMs. The guard correlator runs on every sample and reports a preamble with its start and fractional carrier offset. The sequencer then sends the useful part of the symbol to the FFT engine, with the fractional offset removed, and the returned bins are normalized and written into the bin buffer. The lanes correlate the bins with the reference in passes, and the peak unit turns the lane sums into the integer offset and the signaling. Results leave as 64-bit records on the result stream. Ports, registers and records are specified in ``interface.rst``; this document gives the function, the arithmetic, the sequence and the physical plan.

The bit-exact reference model is ``model/prd_model.py``. Every number below is an integer, ``>>`` is an arithmetic shift right (floor), and ``sat_b(v)`` clamps ``v`` to the signed range of ``b`` bits.

Standards and sizes
===================

The block handles one standard at a time, selected by ``CTRL.STD``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - ATSC 3.0 bootstrap (STD = 0)
     - DVB-T2 P1 (STD = 1)
   * - Sample rate
     - 6.144 MSps
     - 9.14 MSps (64/7 MSps)
   * - Core cycles per sample
     - 19.1
     - 12.85
   * - Transform length N
     - 2,048
     - 1,024
   * - Symbol structure
     - symbol 0: C (520), A (2,048), B (504); symbols 1 to 3: B (504), C (520), A (2,048)
     - C (542), A (1,024), B (482)
   * - Active range of the passes
     - 1,500 bins, k = -750 to 749
     - 853 used carriers, k = -426 to 426, of which 384 are active
   * - Reference
     - ZC-times-PN bins of symbol 0, PN signs of symbols 1 to 3
     - carrier map, S1 and S2 chip patterns

Symbol structures follow ATSC A/321, System Discovery and Signaling (bootstrap signal structure), and ETSI EN 302 755, DVB-T2 (P1 symbol). In symbol 0 of the bootstrap, C is the last 520 samples of A, and B is the last 504 samples of A shifted up by one bin. In P1, C is the first 542 samples of A and B the last 482 samples of A, both shifted up by one carrier, with the shift's phase counted from the first sample of the P1 symbol. Bin k of an N-point transform is stored at index ``k mod N``.

Sample input
============

A beat on the sample port carries one sample, I in ``smp_tdata[11:0]`` and Q in ``smp_tdata[27:16]``, both two's complement. The other bits are ignored. ``smp_tready`` is high whenever the core domain is out of reset, because the source runs at a fixed rate and cannot wait. While the engine is running, each sample enters an 8-entry FIFO outside the stall. A sample that finds the FIFO full is dropped, and sets ``STATUS.OVERFLOW`` and aborts the acquisition (see Errors). While the engine is idle, samples are dropped without notice and the FIFO is empty.

The sample index n counts samples taken from the FIFO since the engine was enabled, from 0, in 32 bits.

Sample history
==============

The history is a ring of 1,536 words in ``u_hist0`` (words 0 to 511), ``u_hist1`` (512 to 1,023) and ``u_hist2`` (1,024 to 1,535). Word ``w`` holds samples ``2w`` and ``2w + 1`` of the ring, sample ``n`` at ring position ``n mod 3072``. A sample occupies 24 bits, I in bits 11:0 and Q in bits 23:12 of its half, and the even sample is in bits 23:0, the odd one in bits 55:32. Bits 31:24 and 63:56 are written as zero.

The history runs a fixed schedule of 8-cycle frames with slots 0 to 7, and the slot moves on in every cycle without a stall, also while the engine is idle. While the engine runs, a frame takes a pair of samples (n even, n + 1) from the FIFO if two are waiting as it begins. In such a frame slots 0 to 5 carry the guard correlator's reads in the order of the read table below (five for ATSC, four for P1), and slot 6 writes the pair. Slot 7 of every frame is the read for FFT transmit, whether or not the frame has taken a pair. A correlator read of the word that the frame writes therefore returns the old contents. Because every history offset is even, each read fetches an aligned pair. The history takes at most two samples every 8 cycles, so at the P1 rate the FIFO drains after a stall at about one sample every 12 cycles.

The fill count is the number of samples written since the engine was enabled, saturating at 3,072. A sample ``x(m)`` with ``m < 0`` is read as zero by the guard correlator, in the model and the RTL, so unwritten words are never used.

Guard correlator
================

Rotation table
--------------

A phase ``p`` is 11 bits, in units of 1/2,048 of a turn. The table ``T[i] = floor(2047 * cos(2 * pi * i / 2048) + 0.5)`` for i = 0 to 512 gives ``cos(p)`` and ``sin(p)`` by quadrant:

.. list-table::
   :header-rows: 1

   * - p[10:9]
     - cos(p)
     - sin(p)
   * - 0
     - T[i]
     - T[512 - i]
   * - 1
     - -T[512 - i]
     - T[i]
   * - 2
     - -T[i]
     - -T[512 - i]
   * - 3
     - T[512 - i]
     - -T[i]

where ``i = p[8:0]``. The rotation of a sample ``x`` by phase ``p`` is

``rot(x, p) = ((xI*c - xQ*s + 1024) >> 11, (xI*s + xQ*c + 1024) >> 11)`` with ``c = cos(p)``, ``s = sin(p)``,

which gives 13-bit components. The same table and rotation serve the guard correlator and FFT transmit (module ``prd_sincos``, its table generated by ``model/gen_sincos.py``).

Correlators
-----------

The two correlators compare a later sample with an earlier one at lag L over a window of W samples. Correlator 1 (C against A) runs D samples behind correlator 2 (A against B), so that both windows end on the last sample of B.

.. list-table::
   :header-rows: 1

   * - Parameter
     - ATSC
     - P1
   * - Correlator 1: L, W, D, rotated operand
     - 2,048, 520, 504, none
     - 542, 542, 964, earlier
   * - Correlator 2: L, W, D, rotated operand
     - 504, 504, 0, later
     - 482, 482, 0, later
   * - History reads (samples back from n)
     - 504, 1,008, 1,024, 2,552, 3,072
     - 482, 964, 1,506, 2,048

For a correlator and a time n, let ``a = x(n - D)`` be the later operand and ``b = x(n - D - L)`` the earlier one, and ``m`` the index of the rotated operand. The rotated operand is replaced by ``rot(x(m), (-(m mod N) * 2048 / N) mod 2048)``, which removes the one-bin shift. The product is

``q(n) = ((aI*bI + aQ*bQ) >> 8, (aQ*bI - aI*bQ) >> 8)``

and the moving sum is ``S(n) = S(n - 1) + q(n) - q(n - W)``, 32 bits per component, with ``S = 0`` before n = 0. ``q(n - W)`` is recomputed from the history with the same rule, so the sum is exact. Correlator 1 reaches ``D + W + L = 3,072`` samples back for ATSC, which is the whole ring. Its oldest read is the word that the current pair overwrites, and it is read in the same frame before the write.

Metric and detection
--------------------

The magnitude used throughout is ``mag(z) = min(2^31 - 1, max(|zI|, |zQ|) + (min(|zI|, |zQ|) >> 1))``. The metric is ``M(n) = min(2^32 - 1, mag(S1(n)) + mag(S2(n)))``, unsigned.

While detection is armed, the first n with ``M(n) >= THRESH`` starts a peak search with peak value ``M(n)`` at ``n_peak = n``. A later sample with a strictly greater metric moves the peak. When 64 samples have passed without a move (n = n_peak + 64), the preamble is detected. Its last sample is ``n_peak``, so symbol 0 starts at ``s0 = n_peak - 3071`` (ATSC) or ``s0 = n_peak - 2047`` (P1). The metric is compared from n = 64 on, which keeps the first samples after enable from detecting. Sample ``n_peak + 64`` is compared before the detection is declared, so a greater metric there still moves the peak. The sample index and s0 are counted modulo 2^32.

Fractional frequency offset
---------------------------

The offset, in units of 1/65,536 of a bin and signed 16 bits, is the angle of F in turns, where F is ``S1(n_peak)`` for ATSC and ``norm16(S1(n_peak)) * norm16(S2(n_peak))`` (complex product, exact) for P1. ``norm16(z)`` shifts both components right by the smallest k that brings both into 16 signed bits.

The angle is computed by CORDIC. F is first shifted right, both components by the smallest k that brings both into 23 signed bits. If ``FI < 0``, F is negated and the angle starts at 32,768, else at 0. Then for i = 0 to 15: if ``FQ >= 0``, ``(FI, FQ) = (FI + (FQ >> i), FQ - (FI >> i))`` and the angle grows by ``A[i]``, else ``(FI, FQ) = (FI - (FQ >> i), FQ + (FI >> i))`` and the angle falls by ``A[i]``, with ``A[i] = floor(65536 * atan(2^-i) / (2 * pi) + 0.5)``. Both new values come from the old ones. The result is the angle modulo 65,536, read as signed.

FFT link
========

Every transform is one frame on the FFT output stream and one frame back on the FFT input stream. The output beat carries I in bits 15:0 and Q in bits 31:16, and ``fft_out_tlast`` marks the last beat. ``fft_out_tuser`` gives the kind of frame:

.. list-table::
   :header-rows: 1

   * - fft_out_tuser
     - Frame
     - Beats
   * - 0
     - forward, 2,048 points
     - 2,048
   * - 1
     - forward, 1,024 points
     - 1,024
   * - 2
     - inverse, 2,048 points
     - 2,048
   * - 3
     - flush
     - 1

The engine returns N bins for each transform in order of index, with one block exponent for the whole frame on ``fft_in_tuser`` and ``fft_in_tlast`` on the last bin. A bin times 2^e is the transform sum of the frame's N beats x[m], ``X[j] = sum x[m] exp(-2 pi i j m / N)`` over m = 0 to N - 1 for a forward frame and the same with a positive exponent for an inverse frame, with no 1/N or other scaling, to within the rounding of the 16-bit bin. The exponent e is the smallest with which every bin of the frame fits 16 signed bits. An engine that scales the transform (by 1/N, for example) must add that scale to e, because smaller bins round the P1 differential products to zero. A flush frame ends any partial input frame in the engine, which discards it. After the output of every earlier complete frame, the engine answers a flush with one beat with ``fft_in_tlast`` high and ``fft_in_tuser = 31``. Exponent 31 appears in no other beat. The detector takes a beat with exponent 31 as a flush answer in every mode, never as a bin or the end of a frame. It sends a flush beat only while no flush answer is owed, so the engine owes at most one at a time, and which answer ends the flush wait is given under Acquisition sequence. The longest gap between two bins inside a frame is 32 cycles.

The engine must return the first bin of a frame within the latency limit below, counted from the cycle in which the frame's last beat moves. A flush answer is the first bin of its flush frame. Cycles in which the engine pauses inside an answer or holds ``fft_out_tready`` low count against the limit, and cycles in which ``fft_in_tready`` is low, as during a reset of the core domain, do not, since the engine cannot give a bin in them. The limit comes from the history deadline of bootstrap symbol 1. Its forward frame starts only after the forward frame of symbol 0, the offset search and the inverse frame of symbol 0, so two latencies come before its first read. That read, of sample ``s0 + 4096``, is late once wcount reaches ``s0 + 7166``, which is 4,030 samples or 77,070 cycles after the detection at wcount = ``s0 + 3136``. In that time the detector needs 8,192 cycles for the forward frame, 2,048 cycles each for its bins, the product frame and the inverse values, ``ceil(129 / LANES)`` offset passes of 1,500 + LANES cycles, and about 100 cycles for pipelines and records. The two latencies may take the rest. The limits are that half rounded down to 500 cycles, which leaves 1,000 to 1,500 cycles of the deadline for a sample source up to about 1% fast. P1 and bootstrap symbols 2 and 3 leave more time.

.. list-table::
   :header-rows: 1

   * - LANES
     - Offset passes
     - Rest of the deadline (cycles)
     - Latency limit (cycles)
   * - 6
     - 22
     - 29,502
     - 14,000
   * - 7
     - 19
     - 34,001
     - 16,500
   * - 8
     - 17
     - 36,998
     - 18,000
   * - 9
     - 15
     - 39,999
     - 19,500
   * - 10
     - 13
     - 43,004
     - 21,000

FFT transmit
------------

Forward frames are the useful part of a symbol, read from the history: A of symbol 0 is samples ``s0 + 520`` to ``s0 + 2567`` (ATSC) or ``s0 + 542`` to ``s0 + 1565`` (P1), and A of bootstrap symbol k is ``s0 + 3072k + 1024`` to ``s0 + 3072k + 3071``. Each sample is sent as ``rot(x(m), p)`` sign-extended to 16 bits, which removes the fractional offset. A sample with ``m < 0`` is sent as zero. With ``inc = ffo * 65536 / N`` (32 bits, modulo 2^32) and ``r = m - a0``, where ``a0`` is the first sample of A of symbol 0,

``p = (((-inc * r) mod 2^32) + 2^20) >> 21, modulo 2048``.

Inverse frames carry the products of a product pass (below), as ``(sat_16(re >> 2), sat_16(im >> 2))`` of the lane 0 product, in index order.

A forward frame starts once its last sample is in the history. Before each read the history checks that the pair has not been overwritten: the read of the word that holds sample m is an overrun if ``wcount - m >= 3070``, where wcount is the number of samples written. The deadline is therefore 518 samples after the end of B for the bootstrap (about 9,900 core cycles) and 1,564 samples for P1 (about 20,100 cycles), less the detection latency of 64 samples. FFT transmit reads one word (two samples) of the history in slot 7 of every frame, so a forward frame leaves at one beat every 4 cycles at most. It reads at most four samples ahead of its two-entry output buffer. They wait in the read pipeline, the rotator or the four-entry sample buffer, and an abort discards them, so the frame goes on with zero beats after the beats already in the output buffer. If m is the next sample to be read when the abort comes, the first zero beat therefore stands for one of the samples m - 4 to m. The next read is checked in every cycle while the frame is being read, also while it waits for its slot or for buffer space, so it is found late as soon as wcount - m reaches 3070, also while ``fft_out_tready`` is low.

FFT receive
-----------

Each bin is normalized with its exponent e (0 to 30): ``y = sat_12(((x * 2^e) + 8) >> 4)`` for both components, round half up with saturation. Forward bins are written into the bin buffer at their index. For P1 the magnitude ``mag12(y) = min(2047, max(|yI|, |yQ|) + (min(|yI|, |yQ|) >> 1))`` of each bin is written too (below). Inverse frames are not stored, and they are normalized without the exponent, ``y = sat_12((x + 8) >> 4)``, because the engine scales each frame to its peak and the absolute scale would saturate most values. For each value of an inverse frame the power ``yI^2 + yQ^2`` (24 bits) goes to the peak unit.

Bin buffer
==========

``u_bin0`` and ``u_bin1`` hold words 0 to 511 and 512 to 1,023. Word w holds bins 2w (bits 23:0) and 2w + 1 (bits 55:32), each as I in the low and Q in the high 12 bits. For ATSC the 2,048 bins fill both macros. For P1 the 1,024 bins are in ``u_bin0`` and their magnitudes, as (m, 0), at the same positions in ``u_bin1``. The P1 differential products (below) later replace the magnitudes in ``u_bin1``, product i at position i. A pass reads one bin per cycle and accesses a macro only when the next bin lies in a new word, since a macro with ``A_MEN`` low keeps its output.

Reference memory
================

``u_ref`` is loaded over APB while the engine is idle (``interface.rst``). Its layout is fixed:

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
   * - 0 to 299
     - ZC-times-PN bins of bootstrap symbol 0, reference index u = 0 to 1,499 (bin k = u - 750), five per word: entry u in word u / 5 at bits ``12(u mod 5) + 11 : 12(u mod 5)``, I in the low and Q in the high 6 bits
   * - 300 to 371
     - PN signs of symbols 1, 2, 3 relative to symbol 0, 24 words each, bit ``u mod 64`` of word ``300 + 24(k - 1) + u / 64``; 1 negates entry u
   * - 372 to 387
     - S1 chips, chip positions i = 0 to 63 and 320 to 383 (128 positions, scrambling included), 8 positions a word, position j (0 to 127) at bits ``8(j mod 8) + 7 : 8(j mod 8)`` of word ``372 + j / 8``, bit t of that byte for pattern t
   * - 388 to 451
     - S2 chips, chip positions i = 64 to 319 (256 positions), 4 a word, position j at bits ``16(j mod 4) + 15 : 16(j mod 4)`` of word ``388 + j / 4``, bit t for pattern t
   * - 452 to 465
     - P1 carrier map, bit ``u mod 64`` of word ``452 + u / 64`` for used carrier u = k + 426 (0 to 852); 1 marks an active carrier

Words 466 to 511 are free. The contents of the ZC, PN, chip and carrier tables are those of the standards, prepared by software, so the block holds no standard's sequence.

Passes and lanes
================

A pass streams bins past the ``LANES`` lanes (8, set at synthesis, 6 to 10 allowed), one bin per cycle. The bin enters a broadcast register and each pair of lanes has its own input register. In offset passes the reference enters lane 0 and moves one lane per cycle, so lane l sees at time t the reference of time t - l. In pattern passes each lane takes its own chip and the chain is bypassed. Lane arithmetic with a 12-bit bin b and a 6-bit reference r is

``p = (bI*rI + bQ*rQ, bQ*rI - bI*rQ)`` (b times the conjugate of r),

from four 12 x 6 products, with the sums one stage later and the 32-bit accumulators one stage after that. Each accumulator component saturates at the signed 32-bit range. The largest sum that a pass can reach is about 197.5 million (1,507 terms of at most 2^17), below 2^31, so the saturation is a guard that no input within this specification reaches. At the end of a pass each lane gives one value to the peak unit: ``mag(acc)`` in magnitude passes and ``accI`` in real passes (signed 32 bits).

The passes are:

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Bins read, t from 0
     - Reference
     - Lane value
   * - 0
     - ATSC offset pass, base ``o_b``
     - ``d(t) = dn(b(j(t)), b(j(t - 1)))`` with ``j(t) = (-750 + o_b + t) mod 2048``, t = 0 to 1499 + LANES - 1
     - ``dr(t) = dn6(r(t), r(t - 1))`` for t = 0 to 1,499, ``r(-1) = 0``, zero beyond
     - mag
   * - 1
     - ATSC product pass, symbol s, offset o
     - ``b((j + o) mod 2048)`` for j = 0 to 2,047
     - ``r_s(u)`` with u = j + 750 for j <= 749, u = j - 1298 for j >= 1298, and zero between
     - lane 0 product to FFT transmit
   * - 2
     - P1 offset pass, base ``o_b``
     - magnitude at ``(-426 + o_b + t) mod 1024``, t = 0 to 852 + LANES - 1, as (m, 0)
     - (31, 0) for an active carrier u = t, (-31, 0) for an unused one, zero beyond 852
     - real
   * - 3
     - P1 differential pass, offset o
     - ``b((k + o) mod 1024)`` for k = -426 to 426
     - carrier map
     - none: writes ``dn`` of each active carrier and the previous active one into ``u_bin1``
   * - 4, 5
     - P1 S1 or S2 pattern pass, base ``t_b``
     - differential products of the S1 positions (128) or S2 positions (256) in order
     - lane l: (31, 0) for chip 0, (-31, 0) for chip 1 of pattern ``t_b + l``
     - real

Here ``dn(c, d) = (sat_12((cI*dI + cQ*dQ + 1024) >> 11), sat_12((cQ*dI - cI*dQ + 1024) >> 11))`` is a bin times the conjugate of the previous one, and ``dn6`` the same for references with ``+ 16) >> 5`` and ``sat_6``. In the differential pass, the first active carrier has no predecessor and its product is zero. ``r_s(u)`` is entry u of the ZC table, negated with ``sat_6`` where the PN sign bit of symbol s is 1 (s >= 1), so that -32 becomes 31. Lanes beyond the last pattern of a pattern pass get a zero reference.

Kind 0 is differential so that a timing error of the guard correlator, which turns into a phase ramp across the bins, becomes a common phase that the magnitude ignores. Lane l of an offset pass with base ``o_b`` measures the offset ``o_b + l``. The ATSC and P1 searches use ``o_b = -64 + pass * LANES`` for ``ceil(129 / LANES)`` passes (17 at 8 lanes) and consider offsets up to 64 only.

Pass cycle budget
-----------------

A pass's cycle count runs from its first read to the cycle in which its last lane sum is complete, and leaves out stalled cycles. For an ATSC offset pass at eight lanes:

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - Bins (1,500 plus LANES - 1 for the reference skew)
     - 1,507
   * - The previous bin of the first difference
     - 1
   * - Read pipeline: SRAM read, capture register at the macro, word select, difference product, normalize and broadcast register
     - 5
   * - Lane: input register, products, sums, accumulator
     - 4
   * - Total
     - 1,517 of 1,520

The lane values move to the peak unit through a chain of LANES registers, which it reads in the following LANES cycles while the next pass fills the pipeline, so passes follow back to back. The search of 17 passes takes about 17 x 1,508 + 9 = 25,645 cycles (218 us), against 58,750.

Peak and decode
===============

The peak unit keeps the largest lane value of a search, over lanes and passes, with its index (offset or pattern). The first value considered always sets the peak, and after it only a strictly greater value replaces it, so the lowest index wins a tie. Lanes beyond offset 64, pattern 7 (S1) or pattern 15 (S2) are ignored.

For a bootstrap symbol s, the peak of the inverse frame is the index ``tau_s`` (0 to 2,047) of the largest power, the first one on a tie. Symbol 0 carries no signaling and gives the reference ``tau_0``. For s = 1 to 3, the relative shift is ``delta = (tau_s - tau_(s-1)) mod 2048``, the code is ``g = ((delta + 4) >> 3) mod 256`` and the signaling value is its Gray decoding (bit 7 of the value is g[7], and each lower bit is the higher value bit XOR g at that bit). Taking the difference to the previous symbol removes the timing error of the guard correlator, which is common to all four symbols.

P1 gives S1 (0 to 7) and S2 (0 to 15) as the indices of the largest real lane values of the S1 and S2 searches.

Acquisition sequence
====================

Writing ``CTRL.ENABLE`` to 1 in idle starts the engine: the sample index, fill count and correlator sums are cleared and detection is armed. One acquisition follows:

1. Detection. Record TIMING.
2. Forward frame of A of symbol 0. The bins are written into the bin buffer.
3. ATSC: offset passes (kind 0). P1: offset passes (kind 2). Record OFFSET.
4. ATSC: for symbol s = 0 to 3, the product pass of symbol s at the found offset, sent as an inverse frame, and its peak. Record BSYM s. For s >= 1, the forward frame of A of symbol s and its bins come first.
5. P1: differential pass, S1 pattern passes, S2 pattern passes. Record P1SIG.

The last record of an acquisition has ``res_tlast`` high. With ``CTRL.CONT`` set, detection is armed again once the last record has been handed to the result output, with a new peak search, while the sums and the sample index run on. Otherwise ``CTRL.ENABLE`` is cleared and the engine becomes idle once every record has left the port. The engine starts whenever it is idle with ``CTRL.ENABLE`` high, so a start written during a flush or a software abort takes effect when that ends. Writing ``CTRL.ENABLE`` to 0 while running is a software abort (see Errors and aborts).

Errors and aborts
-----------------

An overflow of the sample FIFO or an overrun of the history aborts the acquisition. The sticky bit (``STATUS.OVERFLOW`` or ``STATUS.OVERRUN``) is set, and an ERROR record with ``res_tlast`` is sent. The engine finishes a forward or inverse frame that it has begun with zero beats, and discards the bins of every frame it has sent whose bins have not all returned. A frame is owed from its start until its last bin has been taken, and since frames are sent one at a time at most one is owed. An abort sends no flush frame. The ERROR record is produced once the frame in progress has been finished and every owed bin has been taken. The STATUS bit is set at once, and BUSY stays high until the record has left. Then ``CTRL.ENABLE`` is cleared, also when software has written it to 1 during the abort, and the engine is idle.

A software abort stops the engine in the same way and sets no STATUS bit. The records of one acquisition form one packet on the result stream, which is open from its first record to its last. A record is produced in the cycle in which the sequencer hands it to the peak unit's record register. If the acquisition has produced a record but not its last one, the abort produces an ERROR record with code 3 and ``res_tlast``, which closes the packet and leaves the port behind every record still waiting there. An abort before the first record (detection armed, also in ``CTRL.CONT`` mode between acquisitions) or after the last record has been produced sends no record. An abort in the cycle in which a record would be produced takes precedence, so that record is not produced.

A dropped sample or a late history read is reported to the sequencer in the first cycle without a stall, so it can wait several cycles. A software abort in the cycle of the drop or the late read, or while it waits, ends as that error's abort: one ERROR record with its code, and its STATUS bit. The ERROR record and the STATUS bits therefore always agree, and a sample dropped while the engine runs always sets ``STATUS.OVERFLOW``.

The sequencer stops the acquisition in the cycle in which it takes an abort (``u_seq.run`` falls at the end of that cycle), and FFT transmit stops its history reads one cycle later. The history therefore reports a late read only while ``run`` is high. A read that it finds late in the cycle after the abort is not reported, because the abort's record and STATUS bits are already decided. A read found late in the abort's cycle or before it is reported, also when the report waits for an unstalled cycle after the abort. A sample can only be dropped while ``run`` is high. When a drop and a late read are both seen by the abort, the ERROR record has code 1 and both STATUS bits are set, since each bit records its own event. ``run`` falls in the following cases.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - software abort taken in the cycle before a read is found late
     - ERROR record 3 and no STATUS bit, and the late read is not reported
   * - software abort in the late read's cycle or in the cycle of its report
     - ERROR record 2 and ``STATUS.OVERRUN``
   * - normal end of an acquisition without ``CTRL.CONT``
     - nothing to report. ``run`` falls after the last record has been produced, when every forward frame has been read, because each frame's bins return before the passes that follow it. With ``CTRL.CONT`` set ``run`` stays high
   * - sample drop reported before the cycle in which a read is found late
     - ERROR record 1 and ``STATUS.OVERFLOW`` alone, and the late read is not reported
   * - sample drop in the cycle before the late read's cycle, in that cycle, or in the cycle of its report
     - ERROR record 1 with ``STATUS.OVERFLOW`` and ``STATUS.OVERRUN``
   * - late read reported with no drop seen
     - ERROR record 2 and ``STATUS.OVERRUN`` alone. The report also ends the read in its own cycle, so no further read is found late
   * - reset of the core domain alone, while a late read waits for its report or the abort for its record
     - no ERROR record, and no error bit in STATUS after the reset. Every unit of the core domain takes the reset on the same edge, so ``run``, a waiting report and the STATUS bits are cleared together
   * - reset of the APB domain alone
     - ``run`` does not fall. The APB reset reaches neither the sequencer nor STATUS, and a CTRL write that it cuts short is either performed by the core, as a software abort, or not at all

The outcomes at the normal end and at an APB reset are read from the RTL and not proved. No read can be found late at the normal end, and an APB reset does not stop the engine, so the testbench has nothing to place against either. The other cases are tested in run ``overrun``.

Release 1.1 sent no record for any software abort, so an acquisition aborted after its TIMING record left its packet open, and the next acquisition's records joined it. A software abort while a drop waited for its report also discarded the drop, without ``STATUS.OVERFLOW``, and one in the cycle of the drop could give ``STATUS.OVERFLOW`` with no ERROR record. Release 1.2 changes only these, as an ECO on 1.1's layout.

Release 1.2 still reports a read that the history finds late in the cycle after the abort. An abort taken one cycle ahead of the late read, by software or by a drop, therefore leaves ``STATUS.OVERRUN`` set beside ERROR record 3 or 1. Release 1.3 changes only this. The history sets ``u_front.u_hist.overrun_pending`` on a late read only while ``run`` is high, and a report already waiting is kept. This changes one register's next state and nothing at the history's outputs. Gating the report itself with ``run`` would be no smaller, and would lose a report that was already waiting when the abort came, which the abort has taken as its cause (ERROR record 2 without ``STATUS.OVERRUN``). Release 1.2 places no spare cells, so the change cannot be made in metal alone (see Functional ECO of release 1.3).

The sequencer produces an acquisition's last record (BSYM of symbol 3, or the P1 signaling record) in state SYMBOL or SIGNALING, spends the next cycle in state DONE and, without ``CTRL.CONT``, lowers ``run`` at the end of it. A drop reaches the sequencer one cycle after it at the earliest, so a drop in the last record's cycle or in DONE is reported after the last record. Release 1.4 takes a drop that the sequencer sees in DONE, in that cycle or waiting there for an unstalled cycle, as an overflow abort. Every sample dropped while ``run`` is high therefore ends the acquisition with ERROR record 1 and ``STATUS.OVERFLOW``. Without ``CTRL.CONT`` a drop has these outcomes, by its cycle:

.. list-table::
   :header-rows: 1

   * - Drop
     - Releases 1.4 and 1.5
     - Releases 1.1 to 1.3
   * - two or more cycles before the last record's cycle
     - the abort comes first and the last record is not produced. ERROR record 1 closes the packet with ``res_tlast``, ``STATUS.OVERFLOW`` is set alone, ACQ_COUNT is unchanged and ``CTRL.ENABLE`` is cleared
     - the same
   * - in the cycle before the last record's cycle
     - reported in the last record's cycle, where the abort takes precedence, so as above
     - the same
   * - in the last record's cycle
     - every record, the last with ``res_tlast``, then ERROR record 1 in a packet of its own. ``STATUS.OVERFLOW`` alone, ACQ_COUNT unchanged, ``CTRL.ENABLE`` cleared
     - the same, unless the result term of the stall is high in DONE (last row)
   * - in DONE
     - as in the last record's cycle
     - every record and no ERROR record. ``STATUS.OVERFLOW`` is set and ACQ_COUNT counts the acquisition
   * - after ``run`` has fallen
     - the FIFO takes no sample and nothing is dropped. Every record, no ERROR record, no error bit, and ACQ_COUNT counts the acquisition
     - the same
   * - in the last record's cycle, with the result term of the stall high in DONE
     - as in the last record's cycle. The report is given once ``res_tready`` rises
     - as a drop in DONE

In every case the next acquisition starts clean, because the FIFO is emptied while ``run`` is low and the report clears in its first unstalled cycle.

With ``CTRL.CONT`` set, ``run`` stays high through DONE and the sequencer returns from DONE to DETECT with detection armed, so a sample can also be dropped after DONE. A drop then has the outcome it has without ``CTRL.CONT`` up to and including the DONE cycle: a drop that the sequencer sees by DONE, in its own cycle or waiting there through a stall, ends that acquisition with ERROR record 1 and leaves it uncounted. A drop in DETECT belongs to the acquisition that ``CTRL.CONT`` has started. The finished acquisition has then been counted, and ERROR record 1 ends the new one in a packet of its own, since the new one has produced no record. In every case ``STATUS.OVERFLOW`` is set alone, ``CTRL.ENABLE`` is cleared with STD and CONT kept, and the acquisition that software starts next runs clean. The reason is the one for which the DONE branch reads ``overflow_seen`` in stalled cycles. ACQ_COUNT beside the result stream then follows one rule in both modes, and ``res_tready`` never changes what a drop does.

Releases 1.1 to 1.4 do not meet this with ``CTRL.CONT``: their DONE branch takes the drop only without CONT, and with it pulses ``acq_done`` and returns to DETECT, where the drop is taken as an abort once it is reported, so ACQ_COUNT counts the acquisition. Release 1.5 tests ``overflow_seen`` before ``ctrl_cont`` in the DONE branch and pulses ``acq_done`` only without a drop. With ``CTRL.CONT`` set a drop has these outcomes, by its cycle:

.. list-table::
   :header-rows: 1

   * - Drop, with ``CTRL.CONT``
     - Outcome (release 1.5)
     - Releases 1.1 to 1.4
   * - two or more cycles before the last record's cycle, or in the cycle before it
     - the abort comes first and the last record is not produced. ERROR record 1 closes the packet with ``res_tlast``, ``STATUS.OVERFLOW`` alone, ACQ_COUNT unchanged, ``CTRL.ENABLE`` cleared
     - the same
   * - in the last record's cycle
     - every record, the last with ``res_tlast``, then ERROR record 1 in a packet of its own. ``STATUS.OVERFLOW`` alone, ACQ_COUNT unchanged, ``CTRL.ENABLE`` cleared
     - the same, unless the result term of the stall is high in DONE (row after next)
   * - in DONE
     - as in the last record's cycle
     - every record, then ERROR record 1 alone and ``STATUS.OVERFLOW``, but ACQ_COUNT counts the acquisition
   * - in the last record's cycle, with the result term of the stall high in DONE
     - as in the last record's cycle. The report is given once ``res_tready`` rises
     - as a drop in DONE
   * - in DETECT, from its first cycle
     - every record, ACQ_COUNT counts the acquisition, then ERROR record 1 alone, which ends the acquisition that ``CTRL.CONT`` started. ``STATUS.OVERFLOW`` alone, ``CTRL.ENABLE`` cleared
     - the same

Run ``overflow_cont`` tests the rows with ``CTRL.CONT`` from the ports (verification document, Walk with CONT): in each standard a walk that puts the drop two cycles and one cycle before the last record's and in it, then in ATSC the drop in the last record's cycle with the stall high in DONE, and in T2 the drops in DONE and in the first cycle of DETECT. On 1.4's RTL and netlists the trials of the DONE row and of the stalled row fail, and they are listed in ``signoff/pending`` under ``prd_eco3``.

Every row can be reached from the ports. The history takes a pair in slot 0 of its 8-cycle frame, so the FIFO cannot be full in slot 1. The last record follows the FFT engine's answer, whose latency is not tied to the frame, so DONE can fall on any slot, and a burst of samples faster than the specified rate fills the FIFO there. A ``res_tready`` held low for more than 32 cycles, or an FFT pause of more than 32 cycles, stalls the history and overflows the FIFO as well. The result term of the stall is high in DONE when the output register and both entries of the result skid buffer are full as the last record is produced, which takes ``res_tready`` low from the arrival of BSYM 0 on. T2 has too few records for this. Run ``overflow`` walks the drop one cycle at a time across the end of an ATSC and of a T2 acquisition, and across the stalled DONE in ATSC.

Releases 1.1 to 1.3 therefore set ``STATUS.OVERFLOW`` with no ERROR record for a drop in DONE. Release 1.4 changes only this, in the DONE branch of the sequencer. Without ``CTRL.CONT`` and with ``overflow_seen`` high, the sequencer goes to ABORT with ``u_seq.failed`` set and RECORD_OVERFLOW as the record kind, and ``acq_done`` is not pulsed. The drop then has the outcome that a drop one cycle earlier already had. Leaving ``STATUS.OVERFLOW`` clear for a sample that the acquisition no longer needed would take a new signal from the sequencer to the FIFO, would still have to cancel a report that waits through a stall, and would change the outcome in the last record's cycle as well, so it is the larger change. The branch reads ``overflow_seen`` in stalled cycles too, because DONE lasts one cycle either way. ``arm``, ``rx_mode`` and ``cancelled`` already hold their abort values in DONE, so the branch leaves them, and the sequence from ABORT on is that of every abort.

After a reset of the core domain the FFT engine may hold part of a frame or owe bins. The first action after the reset is therefore a flush frame, after which every beat up to and including the flush answer is discarded. The engine may also still owe the answer to a flush sent before the reset, so the detector keeps a flag, ``flush_owed``, that no core reset clears. A flush beat that moves on the FFT output sets it, and a beat with exponent 31 and ``fft_in_tlast`` that moves on the FFT input clears it. Both are judged at the ports, so a beat that moves in the edge where a core reset begins is counted. The flush frame starts at once after the reset, but its beat is held while ``flush_owed`` is set. The flush wait ends when the detector takes a flush answer after its own flush beat has moved and ``flush_owed`` is clear, which is the answer to its own flush. ``STATUS.FLUSHING`` is high from the reset until then, and the engine cannot start before it. A core reset while an earlier answer is owed therefore keeps FLUSHING high through that answer, the flush beat that follows it and the answer to that beat, and every beat up to the last of them is discarded, including the bins of any frame sent before the reset. A core reset that overlaps a reset of the APB domain (Resets) sets ``flush_owed``, because the detector cannot tell power-up from a later reset of both domains, after which an FFT engine that was not reset may still owe the answer to an earlier flush. It also loads ``flush_guard`` with the latency limit of the FFT link (14,000 cycles at LANES = 6, FFT link). The guard counts down in every cycle in which ``fft_in_tready`` is high, a flush answer clears it, and ``flush_owed`` also falls in the cycle in which it runs out. An answer owed from before the reset comes before that: its beat moved before the reset, and the guard counts only cycles in which the engine could give it, so that it runs out only after the limit has passed since that beat. After resets of both domains the flush beat therefore moves once the owed answer has come or, where none comes, as at power-up with the engine reset too, once the guard has run out, and FLUSHING falls with the answer to that beat. At power-up FLUSHING thus stays high for the latency limit, in cycles with ``fft_in_tready`` high, and the engine's answer to the flush: at LANES = 6 about 14,000 cycles (119 us) and that answer's latency after the core's reset ends.

Stall
=====

``fft_in_tvalid`` and ``res_tready`` are each registered once at the port. The stall is formed in the next cycle from these registers and the state of FFT receive and result output, and is the OR of two terms:

* the FFT term: FFT receive is inside a frame (after its first beat and up to its last) and the registered ``fft_in_tvalid`` is low, and
* the result term: a record is waiting to enter the result skid buffer and both of its entries are full.

The wait for the first bin of a frame is a sequencer state, not a stall. In the cycle after the port registers change, the stall holds every unit that reads or writes an SRAM: history writes and reads, the guard correlator, FFT transmit's history reads and product input, FFT receive's buffer writes, the bin and reference read pipelines, every lane and the peak unit. It acts through ``A_MEN`` of all six macros and through the enables of their clock gates, so no unit consumes a held macro output. The sample FIFO, the FFT output stage, the FFT input skid buffer and the result skid buffer are outside the stall, and ``fft_in_tready`` comes from a register.

Sample FIFO depth
-----------------

The FFT engine pauses at most 32 cycles inside a frame and ``res_tready`` is low for at most 32 consecutive cycles, so one stall lasts at most 64 cycles. At the P1 rate, at most ``ceil(64 / 12.85) + 1 = 7`` samples arrive meanwhile, plus one waiting for its pair, which the 8-entry FIFO holds. Afterwards the history drains the FIFO at a net 0.17 samples per cycle, so another stall of that length must wait at least 48 cycles. A longer stall overflows the FIFO.

Resets
======

Each domain has its own reset (``core_rst_n``, ``apb_rst_n``), taken through a two-stage synchronizer in its own domain, on assertion and on release, and used as a synchronous reset. The synchronized core reset is registered once more for each unit, so that no reset net spans the die, and the core domain therefore enters and leaves reset on the third ``core_clk`` edge after ``core_rst_n`` changes. Port outputs registered in the core domain follow on the fourth edge, and the testbench allows five. Every output therefore changes on a clock edge, also when a reset begins, and the clock must run during reset. In ``test_mode`` the synchronizers are held released.

* A reset of the core domain alone clears the engine, the registers of the core domain except ``flush_owed`` and ``flush_guard``, the FIFO, the skid buffers and the bridge's core side. During it, ``smp_tready``, ``fft_in_tready``, ``fft_out_tvalid`` and ``res_tvalid`` are low. The register file answers every core-side access with ``apb_pslverr`` after one wait state, without the bridge. A reset that spans a single ``core_clk`` edge is a full reset, and the core side keeps its out-of-reset state low for four cycles after every reset, longer than an ``apb_clk`` period, so the APB side always sees it. A waiting access then ends with ``apb_pslverr``, or with the core's answer where the core had answered it before the reset. After it, the flush of the FFT link follows, and the reference memory contents are kept.
* A reset of the APB domain alone clears the APB slave, ``SCRATCH`` and the bridge's APB side, and ``apb_pready`` stays low. The core's registers keep their values and the engine keeps running. A bridge access that the core had already performed stays performed.
* Resets of both domains that overlap reset the block as at power-up, and set ``flush_owed`` and load ``flush_guard`` with the latency limit of the FFT link (Acquisition sequence), because the FFT engine may or may not have been reset with the block. The core sees the APB reset in two ways, each through two flops of the core domain that no reset clears: the ``apb_rst_n`` pin itself, through a second synchronizer (``u_apb_reset_core``) built as the core reset's, and the APB side's out-of-reset state, which is low during an APB reset and for three ``apb_clk`` cycles after it. ``flush_owed`` is set and ``flush_guard`` loaded in every ``core_clk`` cycle in which the synchronized core reset is low and either of the two is low. The two reset pins pass through synchronizers of the same clock and depth, so pins that fall together and rise together after at least three ``core_clk`` edges are low together at the synchronizers' outputs for at least one cycle, also where a synchronizer resolves an edge a cycle late. A core reset that begins within three ``apb_clk`` cycles after an APB reset sets the flag too. In ``test_mode`` both synchronizers are held released.
* The pass-through stages have no reset and keep their two cycles of latency through either reset.

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Registers
   * - core_clk
     - 8.51 ns
     - 40 ns
     - everything except the APB slave and the bridge's APB side
   * - apb_clk
     - 20 ns
     - 40 ns
     - APB slave, ID, SCRATCH, bridge's APB side

The clocks are asynchronous. In ``shift`` mode ``scan_en`` and ``test_mode`` are high and both clock ports carry the scan clock. Every flip-flop is a scan flip-flop, and the chains are separate by clock domain (chain 0 on apb_clk, chains 1 to 3 on core_clk), so no lockup latch is needed. ``test_mode`` opens every clock gate through its test enable.

Clock gating is explicit, through ``prd_clock_gate`` (``sg13g2_slgcp_1``): one gate for each lane, each read pipeline stage group and each register bank. A gate's enable includes the synchronous reset, so that gated registers reset.

Units
=====

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``prd``
     - top: port registers, reset synchronizers, stall, ``flush_owed`` and ``flush_guard``, wiring
   * - ``prd_front``
     - ``prd_smp_in`` (FIFO), ``prd_hist`` (ring, frame schedule, overrun check, ``u_hist0`` to ``u_hist2``), ``prd_gcorr`` (correlators, detection, CORDIC), ``prd_fft_tx`` (rotator, frames, 16-entry product FIFO, two-entry output buffer), ``prd_sincos``
   * - ``prd_engine``
     - ``prd_binbuf`` (``u_bin0``, ``u_bin1``, bin read pipeline), ``prd_refmem`` (``u_ref``, reference read pipeline, APB access), ``prd_lane_array`` and ``prd_lane``, pass control
   * - ``prd_seq``
     - acquisition sequence, abort and flush, cycle counters
   * - ``prd_fft_rx``
     - FFT input skid buffer, normalization, magnitudes, inverse-frame power, discard
   * - ``prd_peak``
     - maxima over lanes and passes, inverse-frame peak, Gray decoding, record fields
   * - ``prd_res_out``
     - result skid buffer and registered output
   * - ``prd_core_regs``
     - registers of the core domain, reference window
   * - ``prd_apb_regs``
     - APB slave, ID, SCRATCH, bridge requests
   * - ``prd_cdc``
     - four-phase bridge, reset state of each side into the other, the APB side's state once more into the core domain without reset
   * - ``prd_pass``
     - pass-through stages
   * - ``prd_sram_512x64``, ``prd_clock_gate``, ``prd_sync``, ``prd_reset_sync``
     - wrappers of the macro, the clock gate, the two-stage synchronizer and the reset synchronizer

Unit interfaces
---------------

All unit signals are active high and on ``core_clk`` unless they belong to the APB side. A pulse lasts one cycle.

Front end (``prd_front``):

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - run
     - level: the FIFO accepts samples and the history and correlators process them; low flushes the FIFO
   * - start
     - pulse with run rising: clears the sample index, fill count, sums and detection
   * - arm
     - level: detection may fire; the sequencer lowers it after det_valid
   * - det_valid, det_start, det_ffo, det_metric
     - pulse once the fractional offset is computed; s0, offset and peak metric stay valid until the next detection
   * - tx_start, tx_mode, tx_symbol
     - pulse: mode 0 sends the forward frame of A of symbol tx_symbol (fft_out_tuser 0 or 1 by std), mode 1 the inverse frame from the products (tuser 2), mode 2 a flush (tuser 3)
   * - flush_owed
     - level from the top: a flush answer is owed, and a flush beat waits until it falls
   * - tx_abort
     - pulse: a frame in progress is finished with zero beats; without one it does nothing
   * - tx_busy, tx_done
     - level from tx_start until the last beat has moved; pulse when it moves
   * - prod_valid, prod_re, prod_im
     - lane 0 product of a product pass, 19 bits each, already qualified by the stall
   * - prod_free
     - free entries of the 16-entry product FIFO; the engine keeps its product reads in flight below it
   * - overflow, overrun
     - pulse on a dropped sample or on a history read that failed the overrun check; on an overrun FFT transmit finishes the frame with zero beats
   * - sample_count
     - sample index n

Engine (``prd_engine``):

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - bin_we, bin_index, bin_data, mag_data
     - one normalized bin from FFT receive, already qualified by the stall; bins arrive in index order, so the engine pairs them into words; mag_data goes to ``u_bin1`` at the same index when std is 1
   * - pass_start, pass_kind, pass_base, pass_offset, pass_symbol
     - pulse in a cycle with pass_ready: starts a pass of the kind in the passes table; base and offset are signed
   * - pass_ready
     - level: the reads of the previous pass have all been issued, so a new pass may start
   * - pass_done, pass_cycles
     - pulse when a pass has ended (after its last lane value, last product or last write); pass_cycles is its count by the budget rule, for kinds 0 and 2
   * - lane_valid, lane_value, lane_index
     - after an offset or pattern pass, LANES values in lane order, one per unstalled cycle
   * - ref_req, ref_write, ref_addr, ref_wdata, ref_ack, ref_rdata
     - reference word access from the register window, only while idle; ref_ack pulses when done, with the read word

Physical plan
=============

Area and outline
----------------

The outline is a rectangle of about 1.6:1 at 53% utilization, counted as standard cells (without fill, decap or tap cells) plus macros over the core area. The first estimate is 31,000 cells at about 19 um2 each after scan, clock tree and repair (0.59 mm2) plus six macros of 784.48 x 191.34 um (0.90 mm2), 1.49 mm2 in all. At 53% the core is 2.81 mm2, 2,121 x 1,326 um at 1.6:1. The outline is fixed at RTL freeze from the measured area, and the floorplan script derives every row, channel and region from the core size, so that only the two figures change.

The first synthesis of the full RTL at ``LANES`` = 6 gave about 59,000 logic cells (58,631 in run R04, 58,982 after the FFT output buffer), not 31,000, so the planned size is taken as that count and the estimate above stands only as the starting point. The first pass of the full design (run R02) measured 1,139,806 um2 of standard cells after the clock tree and timing repair, scan flip-flops included, against the plan's 0.59 mm2. With the 900,614 um2 of macros that is 2,040,420 um2, so 53% needs a core of 3.85 mm2. At 1.6:1 and on the site and row grid this is a core of 2,484.48 x 1,553.58 um (52.9% at that stage) and, with the 7.56 um margin on each side, a die of 2,499.6 x 1,568.7 um, 3.92 mm2. This outline is frozen with the RTL, and the floorplan script takes the core size as given (``core_size`` in the flow settings) instead of deriving it. The channels grow with it: channel A to about 383 um, channel B to about 527 um, and the east column to about 855 um.

Floorplan
---------

The six macros stand in three rows on the west three quarters of the core, two in each row with a 60 um gap between them (2 x 784.48 + 60 = 1,629 um). The gap is the vertical passage for the clock trunk and the stall. The rows leave two horizontal channels for logic, a corridor along the north edge and a column on the east side.

.. list-table::
   :header-rows: 1

   * - Row
     - West macro
     - East macro
     - y (um, first estimate)
     - Pins face
   * - South, flush with the core edge
     - ``u_hist0`` (MX)
     - ``u_hist1`` (MX)
     - 0
     - channel A
   * - Middle
     - ``u_hist2`` (R0)
     - ``u_ref`` (MX)
     - 481
     - channel A (hist2), channel B (ref)
   * - North
     - ``u_bin0`` (R0)
     - ``u_bin1`` (R0)
     - 1,075
     - channel B

.. list-table::
   :header-rows: 1

   * - Region
     - Extent (um)
     - Contents
     - Cell density
   * - Channel A
     - 1,629 x 290
     - sample input, history port logic, guard correlator, FFT transmit
     - about 35%
   * - Channel B, west half
     - 785 x 402
     - FFT receive, ``u_bin0`` port logic
     - about 20%
   * - Lane region
     - channel B east half and the middle band of the east column, about 1,277 x 402
     - lane array, broadcast register at the mouth of channel B, ``u_bin1`` and ``u_ref`` port logic
     - at most 55%
   * - East column, south
     - 492 x 672
     - peak unit, result output, sequencer
     - about 30%
   * - East column, north
     - 492 x 251
     - register file, bridge, pass-through stage 2
     - about 35%
   * - Corridor
     - 1,629 x 60
     - pass-through bus and stage 1
     - low

The heights add up as 191 (south row) + 290 (channel A) + 191 (middle row) + 402 (channel B) + 191 (north row) + 60 (corridor) = 1,326 um. The lane array holds about 0.27 mm2 of cells at eight lanes, so its region of about 0.51 mm2 runs at about 53%. The broadcast register at the mouth of channel B reaches every lane within about 800 um.

Pins are placed by interface: ``core_clk`` on the north edge above the macro gap; the APB, ``apb_clk``, resets and scan pins on the north edge of the east column; the sample and FFT output pins on the west edge at channel A, the FFT input pins at channel B and the pass-through input at the corridor; the results on the east edge at the south band and the pass-through output at the corridor. The pass-through bus runs west to east in the corridor, with stage 1 at about one third and stage 2 at about two thirds of the width, so it never enters the channels.

Signals route on Metal2 to Metal5. The supply grid uses Metal1 rails, Metal5 horizontal straps over each macro that cross its Metal4 supply pins (VDD and VDDARRAY on ``VDD``), and TopMetal1 vertical straps, which are the block's supply pins. TopMetal2 belongs to the chip grid and is never drawn. Static IR drop is at most 2% on each rail, with the feed points at the block's TopMetal1 pins.

The GDS meets the kit's antenna rule (ratio of metal to gate area at most 200 without a diode) read strictly: the metal and gates inside the SRAMs count, and a driver or diode protects a gate only from the metal step at which it joins the gate's net. ``check_antennas``, which the flow repairs against and sign-off runs, reads an SRAM only through its LEF and credits a net's driver at every metal, so the GDS is judged by ``scripts/antenna_strict`` on the kit's own deck (verification notes, Antennas). Every SRAM input has an ``sg13g2_antennanp`` diode beside its pin, just outside the pin edge's keep-out, and every input that an SRAM output drives has one beside its cell. Release 1.1 to 1.7 have no such diodes; release 1.8 adds them (Physical ECO of release 1.8).

Clock tree
----------

``core_clk`` enters on the north edge above the macro gap, and its trunk runs down the gap. OpenROAD's tree builder clusters the registers in groups of at most eight within 60 um, the fan-out limit of the kit's Liberty, and drives each group from a ``buf_4``. Above the leaves it uses ``buf_8``, with repeaters every 250 um, and the same type for its root and for the delay buffers with which it balances branches. A leaf ``buf_4`` keeps the clock pin slew under 115 ps at the typical corner (R09: 113.8 ps) against the limit of 150 ps.

The builder treats each clock gate as a sink of the trunk and builds a branch of its own below it, so the branch toggles only in the cycles that the gate's enable allows. On the workload run most enables are on for under 20% of the cycles. A gate is clocked ahead of its registers by the depth of its branch, up to about 1.1 ns at the slow corner, and its enable loses that time. A gate whose enable has less than 1.2 ns of slack with ideal clocks is therefore cloned before the tree is built, one clone for each group of its registers that fits in a 100 um square, at the group's centroid, with the enable shared. On R08's placement this applies to seven gates: the port, write-data and capture gates of the bin buffer and reference memory, two lane-pair gates and the FFT transmit setup gate.

The SRAM clock pins are taken off the builder's macro tree and each hangs on a ``buf_8`` of its own beside the nearest leaf buffer of free registers, so that a macro is clocked at the level of the registers that capture its reads. Those capture registers are placed at the macro's pin strip. The stall reaches every clock gate, so the stall group is timed over every endpoint that the stall reaches, gates, ``A_MEN`` pins and register inputs alike.

Timing budgets
--------------

The slow corner is 1.08 V and 125 C with 5% OCV, setup uncertainty 255 ps and hold uncertainty 50 ps. Hold is met at every corner.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Macro clock to capture register
     - 6.5 ns read plus 5% derate leaves about 1.4 ns for wire, setup and uncertainty, so no logic and no clock skew against the macro
   * - Macro input hold
     - up to 1.05 ns at the slow corner (A_DIN, A_BM) and 0.85 ns (A_ADDR), so every live input is driven from a register and gets delay cells at the macro pins
   * - Port registers
     - every port is registered at the edge, with its budget counted from the mean clock arrival
   * - Stall to clock-gate enables and A_MEN
     - one cycle across up to 2.9 mm (result ready register in the east column to ``u_hist0``), through the macro gap, about 4.4 ns against 7 ns
   * - Broadcast register to lane input registers
     - one cycle across the lane region
   * - Pass-through
     - three segments of about 710 um, each with a full cycle less the port budget
   * - Bridge
     - held data, bounded by ``set_max_delay -ignore_clock_latency`` with the hold check cut

Functional ECO of release 1.2
-----------------------------

Release 1.2 changes the software abort (see Errors and aborts) as an ECO on the routed database of release 1.1, whose RTL, constraints and flow scripts stay as they are, so that ``make`` still rebuilds 1.1 first. The RTL change and the testbench change are patches in ``eco/`` (``rtl.patch``, ``tb.patch``), which ``make eco-source`` applies to a copy of the sources under ``build/eco/src``. The RTL patch changes the next state of five registers. ``u_seq.failed`` also becomes 1 when a software abort finds the packet open (sequencer states FORWARD to SIGNALING), and ``record_data[0]``, the low bit of the ERROR code, is 1 for a software abort. The peak unit reads the abort from the sequencer's ``cancelled`` register gated by the ABORT_RECORD state, so that synthesis keeps the register's name. ``u_seq.cancelled`` and ``u_seq.record_kind[1]`` take a drop or a late read that waits for its report (``overflow_seen`` and ``overrun_seen`` from the sample FIFO and the history) as the cause of an abort, and ``u_front.u_smp_in.overflow_pending`` is no longer cleared when the engine stops, so that the drop is still reported. No register is added or removed, so the scan chains, the clock tree and its sinks stay as in 1.1.

Release 1.1 has no spare cells. The new cells therefore take free sites between the placed cells and are routed on Metal1 to Metal5, so this is an all-layer ECO, and the base layers change where the new cells are placed as well as the metal layers along their nets.

The ECO runs in four steps, each with a checkpoint under ``build/eco/flow``. The scripts are shared with later ECOs and take the ECO's name from ``PRD_ECO`` (here ``eco1``), which prefixes every new cell and net:

1. Plan (``flow/eco_plan.py``). The patched RTL is synthesized with the flow's own script. The routed netlist of the start and the new netlist are simulated on the same 16,384 random values (256 words of 64 bits) of every register output, input port and macro output, with ``scan_en`` and ``test_mode`` low, and every register, clock gate and macro input and every output port is compared. An input whose values differ has changed. Its fan-in cone is copied from the new netlist back to the first nets whose values a net of the routed netlist already carries, and those nets are reused once a SAT proof shows each equal to the net it replaces. Buffers of synthesis are left out, because the repairs size the new nets. Sign-off's ``equiv`` check compares the finished netlist with the new one.
2. Splice (``flow/eco_splice.tcl``) on the start's final database. The new cells and nets are created, the changed registers are moved onto them, and every cell left without a load is removed. Each new cell is placed at the mean of the pins that it shares with placed cells, and the new cells are legalized with every other cell locked. All fill is taken out first, because antenna diodes and repairs need free sites beside the pins that they serve. Only nets whose pins changed are routed again, globally and in detail, with antenna repair.
3. Repair (``flow/eco_repair.tcl``) on an extraction made as sign-off makes it (the flow's ``eco_extract.tcl``). Limits, setup (by sizing) and hold are repaired only where the patched database misses them, with a margin of zero, so that the start's own paths are left alone. Fill is placed once, at the end, with the flow's filler placement, which gives the start's fill wherever nothing changed.
4. Finish. The flow's ``finish.tcl`` writes the final database, netlist, DEF and GDS and the timing on extracted wires.

The shared stages run with ``PRD_BUILD=build/eco/flow``, which the flow's settings already read, so no script of 1.1 is edited. Sign-off's configuration ``signoff/prd_eco1.toml`` has the limits of ``prd``, the patched design, the netlist of the patched synthesis as ``files.synth``, and a ``[frozen]`` table whose start is 1.1's final database.

Functional ECO of release 1.3
-----------------------------

Release 1.3 repairs the late history read after an abort (see Errors and aborts) as a second ECO, on the routed database of release 1.2 (``build/eco/flow/final.odb``), so that ``make`` rebuilds 1.1 and then 1.2 first and both stay as released. Its patches ``eco/eco2_rtl.patch`` and ``eco/eco2_tb.patch`` apply after 1.2's two, to a copy under ``build/eco2/src`` (``make eco2-source``). The RTL patch changes the next state of one register, ``u_front.u_hist.overrun_pending``, which now also reads ``u_seq.run``. No register is added or removed, so the scan chains, the clock tree and its sinks stay as in 1.2.

The change cannot be made in metal only. Release 1.2 places no spare cell, and no placed cell computes the new next state or has a free input that could take ``run``. The new cone (an a21oi_1 and a nor3_1) therefore takes free sites beside the register, the old cone's nor3_1 is removed, and the routes of ``run`` and the other changed nets may need antenna diodes. ECO 2 is again an all-layer ECO. Activ, GatPoly and Cont change where cells are added or removed and where fill moves round them, Metal1 to Metal5 and Via1 to Via4 along the nets routed again. TopVia1 and TopMetal1, which carry only the power grid, do not change, nor do NWell and pSD, whose rows of fill and logic cells merge to the same shapes. ``flow/eco_layers.py`` lists the layers whose shapes differ between two GDS files.

ECO 2 runs ECO 1's four steps with ECO 1's scripts and ``PRD_ECO=eco2``, with its checkpoints under ``build/eco2/flow``. Sign-off's configuration ``signoff/prd_eco2.toml`` has the same limits, the design patched four times, and a ``[frozen]`` table whose start is 1.2's final database.

Functional ECO of release 1.4
-----------------------------

Release 1.4 repairs the sample drop in DONE (see Errors and aborts) as a third ECO, on the routed database of release 1.3 (``build/eco2/flow/final.odb``), so that ``make`` rebuilds 1.1, 1.2 and 1.3 first and each stays as released. Its patches ``eco/eco3_rtl.patch`` and ``eco/eco3_tb.patch`` apply after 1.3's four, to a copy under ``build/eco3/src`` (``make eco3-source``). The RTL patch changes only the DONE branch of ``u_seq``. In the netlist the next state of nine registers changes: ``acq_done``, ``u_seq.failed``, the state bits that synthesis names ``tx_abort`` (ABORT) and ``u_seq.state[4]`` (DRAIN), and five bits of the one-hot ``u_seq.record_kind``. No register is added or removed, so the scan chains, the clock tree and its sinks stay as in 1.3.

The three ECOs share one make fragment, ``flow/eco.mk``, in which each ECO names its folder, its patches, its start and the ECO before it. The plan of ECO 3 also proves by SAT every register input of the sequencer that the random words find unchanged (``--prove``). Random words seldom meet one exact code of a one-hot state register, and the next state of ``u_seq.failed`` differs only in such a code (DONE with ``overflow_seen`` high and ``CTRL.CONT`` low), so the simulation alone found eight of the nine registers. ECO 1 and ECO 2 are planned as before, without the option. The plan also counts the loads of each net of the start once the splice has removed the old cones. A reused net that the new cones would load past the fanout limit of 8 is not reused, and a register output or input port is fed to them through one buffer (``u_seq.state[2]`` here). The repair may size up cells of the start, but their placement is frozen, so a sized cell that the legalizer moves is put back at its old size, place and orientation and kept from the next round of repairs. In ECO 3 that took three rounds. Neither rule changes the plans or databases of ECO 1 and ECO 2.

The change cannot be made in metal only, for the reasons of ECO 2: release 1.3 places no spare cell, and no placed cell computes the new next states. The new cones take free sites near the sequencer, the cells of the old cones that lose their last load are removed, and ECO 3 is again an all-layer ECO. ``make eco3-layers`` lists 14 of the GDS's 34 layers as changed against 1.3: Activ, GatPoly and Cont at the new, removed and resized cells and the fill round them, Recog.diode at two antenna diodes that the repair's global route placed, Metal1 (shapes and pins) to Metal5 and Via1 to Via4 along the rerouted nets. NWell, pSD, TopVia1 and TopMetal1 do not change. Sign-off's configuration ``signoff/prd_eco3.toml`` has the same limits, the design patched six times, and a ``[frozen]`` table whose start is 1.3's final database.

Functional ECO of release 1.5
-----------------------------

Release 1.5 repairs two defects of 1.4 as a fourth ECO, on the routed database of release 1.4 (``build/eco3/flow/final.odb``): a flush answer that arrives outside the flush wait (FFT link) and a sample drop in DONE with ``CTRL.CONT`` (Errors and aborts). Its patches ``eco/eco4_rtl.patch`` and ``eco/eco4_tb.patch`` apply after 1.4's six, to a copy under ``build/eco4/src`` (``make eco4-source``). The RTL patch changes the DONE branch of ``u_seq`` and the terms ``keep`` and ``frame_end`` of ``u_fft_rx``. In the netlist 25 register inputs change. In the sequencer they are ``acq_done``, ``arm``, ``run``, ``tx_abort``, ``u_seq.failed``, ``u_seq.state[16]`` and five bits of ``u_seq.record_kind``. In the receiver they are ``rx_frame_end``, ``u_fft_rx.norm_valid``, the gate input of the bin pipeline's clock gate and the eleven bits of ``u_fft_rx.index``, which returns to zero on every beat that is not kept, now also on a beat of exponent 31 that does not end its frame, which the engine never sends. No register is added or removed.

The plan proves by SAT every register input of the sequencer and of the receiver that the random words find unchanged. ``u_seq.state[15]`` already drives eight loads and the new cones need it as well, so the plan feeds them through one buffer and moves its scan load (``SCD`` of the next flop in its chain) onto that buffer (``--scan-to-buffer``). The chain order does not change. The new cones join the receiver's head, next to the west pins, to its bin pipeline and the sequencer about 1.4 mm east, which 1.4 bridges with buffered wires. New cells placed next to their pins drive those distances unbuffered, and the spliced database read -5.77 ns of setup slack. ECO 4's repair therefore buffers the nets that the splice changed (``PRD_ECO_BUFFER``): ``repair_design`` with every other net kept out, then the setup repair with buffering allowed, both timed on placement estimates. ECO 1 to ECO 3 are planned, spliced and repaired as before, and their databases rebuild byte for byte.

The change cannot be made in metal only, for the reasons of ECO 2. ``make eco4-layers`` lists the layers that change against 1.4 (integration notes, Release 1.5). Sign-off's configuration ``signoff/prd_eco4.toml`` has the same limits, the design patched eight times, and a ``[frozen]`` table whose start is 1.4's final database.

Functional ECO of release 1.6
-----------------------------

Release 1.6 adds ``flush_owed`` (Acquisition sequence) as a fifth ECO, on the routed database of release 1.5 (``build/eco4/flow/final.odb``). Its patches ``eco/eco5_rtl.patch`` and ``eco/eco5_tb.patch`` apply after 1.5's eight, to a copy under ``build/eco5/src`` (``make eco5-source``). The RTL patch adds three registers: ``flush_owed`` at the top, and the two stages ``u_cdc.u_apb_up_core.stage1`` and ``stage2`` of a ``prd_reset_sync`` that carries ``u_cdc.apb_up`` into the core domain. FFT transmit starts a flush frame with a length of zero beats while ``flush_owed`` is set and sets the length to one beat once it is clear, and the sequencer's FLUSH_WAIT branch also reads ``tx_busy`` and ``flush_owed``. Besides the new registers, three register inputs change in the netlist: bit 0 of ``u_front.u_fft_tx.length`` and the state bits ``u_seq.state[6]`` and ``u_seq.state[11]``. Holding the beat through ``tx_start`` or through the load term of FFT transmit would have changed 120 or 36 register inputs, because both reach its counters.

ECO 1 to ECO 4 add no register, and their plan stops on a register of the new netlist alone. ECO 5 names a neighbour for each new register (``--neighbour``), a register of the start beside the new one's inputs. The new register is the scan twin of its synthesized cell under the synthesized name, takes the clock leaf and scan enable net of the first named register whose net has a free load, and joins the scan chain just ahead of the first neighbour's successor, whose ``SCD`` moves onto the new register's ``Q``. ``flush_owed`` follows ``fft_in_tready``'s register on chain 1 and takes the clock of ``u_fft_rx.in_frame``, and the two synchronizer stages follow ``u_cdc.apb_up_sync`` on chain 3 on the clock of ``u_cdc.req_sync``. The plan writes the chain report with them (``--scan-report``), which the ECO's scan check reads. An input port is read behind its hold delay and input buffer, since the port's own net is not reused. Both options change nothing in the plans of ECO 1 to ECO 4, which come out byte for byte as before.

``flush_owed``'s cone joins the FFT output pins to the FFT input pins 480 um north and to FFT transmit and the sequencer about 1.1 mm east. ECO 5's repair (``PRD_ECO_WIRE``) therefore splits the spliced wires longer than 200 um, times them with the layers' full capacitance rather than the scaled capacitance of global routes, and estimates the wires again at the start of every round, so that a cell put back at its old size is timed as such. A stage of its own, ``flow/eco_timing.tcl``, then extracts the repaired database and sizes cells of the paths within 20 ps of zero one at a time, each only where it improves the worst setup slack, keeps hold met and stays in place, because the detailed router's rerouting of neighbours can cost paths of the start a few picoseconds that no estimate shows. ECO 1 to ECO 4 run neither.

The change cannot be made in metal only, for the reasons of ECO 2. ``make eco5-layers`` lists the layers that change against 1.5 (integration notes, Release 1.6). Sign-off's configuration ``signoff/prd_eco5.toml`` has the same limits, the design patched ten times, and a ``[frozen]`` table whose start is 1.5's final database, with the new registers among the cells excepted from the clock tree.

Functional ECO of release 1.7
-----------------------------

Release 1.7 adds ``flush_guard`` (Acquisition sequence) as a sixth ECO, on the routed database of release 1.6 (``build/eco5/flow/final.odb``). Its patches ``eco/eco6_rtl.patch`` and ``eco/eco6_tb.patch`` apply after 1.6's ten, to a copy under ``build/eco6/src`` (``make eco6-source``). The RTL patch changes only the top: resets of both domains now set ``flush_owed`` and load the 14 bits of ``flush_guard`` with the latency limit of the FFT link, and ``flush_owed`` also falls when the guard runs out. In the netlist one register input changes, ``flush_owed``'s, and the fourteen bits of ``flush_guard`` are added, which with their cones take 96 cells of the patched synthesis.

The new registers follow ``flush_owed`` on chain 1. There is no ungated clock leaf with a free load within 250 um of ``flush_owed``, so they take the ungated leaves of the FFT input's port registers at the west edge, beside the ports whose values their cones read (``ECO6_NEIGHBOURS`` in ``flow/eco.mk``). The bits of a counter read each other's values, so the plan, building the cone of one bit, reaches the next bit's register while a shared net of the decrement is still being built, and built that net again for each bit: 174 cells. With ``--defer-registers`` it builds an added register's inputs once the cone that reached it is complete, so the bits share the decrement's cells. The option changes nothing in the plans of ECO 1 to ECO 5, which do not use it. The plan starts from ECO 5's chain report (``ECO6_SCAN_START``). The repair and the timing stage are those of ECO 5, with the same 200 um and 20 ps.

The change cannot be made in metal only, for the reasons of ECO 2. ``make eco6-layers`` lists the layers that change against 1.6 (integration notes, Release 1.7). Sign-off's configuration ``signoff/prd_eco6.toml`` has the same limits, the design patched twelve times, and a ``[frozen]`` table whose start is 1.6's final database, with the new registers among the cells excepted from the clock tree.

Physical ECO of release 1.8
---------------------------

Release 1.8 adds antenna diodes to the layout of release 1.7 as a seventh ECO, on its routed database (``build/eco6/flow/final.odb``), and changes neither RTL nor bench: its sources are 1.7's (``make eco7-source``). Read strictly (Physical plan), the GDS of 1.1 to 1.7 breaks the antenna rule on three address inputs of ``u_front.u_hist.u_hist0.u_mem``, where the SRAM's own metal and small input gates leave little room for the metal that reaches them before their driver does. The router's antenna repair cannot see this, and rerouting would move such faults to other SRAM nets, so every SRAM input gets a diode rather than the three.

The plan (``flow/eco_diodes.tcl`` with ``PRD_ECO_DIODES=plan``) lists every input pin of the six SRAMs with a net, clock and tied pins among them, and every standard cell input on a net that an SRAM output drives, and names a diode ``eco7_diode_N`` for each, in the order of macro, pin and load. A diode protects an SRAM input only from the metal step at which the router joins it to the pin, so it must be reached from the pin through Metal1 and Metal2 alone. The SRAM pins lie on Metal2 and leave the macro upright, so the splice (``PRD_ECO_DIODES=route``) puts each SRAM input's diode into the column of the Metal2 track nearest the pin, with its A pin under the track, in the first row outside the 20 um keep-out of the pin edge that has free sites there (at most 30 rows out), where a straight Metal2 wire from the pin and a Via1 reach it. A diode beside a cell that an SRAM output drives starts on that cell. Those, and any SRAM diode that finds no free column, are legalized with every cell of 1.7 locked. The splice stops if a diode lands in a keep-out, and routes every net that gained a diode again, with the other wires kept. The repair, timing and finish stages are those of ECO 6. The repair counts a net's fanout without its antenna diodes, as sign-off does (``PRD_ECO_DIODES``), since an SRAM output with its new diodes would otherwise read over the fanout limit and has no stronger size. Where a net that gained a diode is over a slew or load limit and its driver has no stronger size, such as a hold delay cell, the repair puts a buf_4 beside the driver for all its loads. No register, port or clock tree cell changes. Sign-off's configuration ``signoff/prd_eco7.toml`` has 1.7's limits and design and a ``[frozen]`` table whose start is 1.7's final database.

Functional ECO of release 1.9
-----------------------------

Release 1.9 takes the ``apb_rst_n`` pin into the core domain for the flush bookkeeping (Resets) as an eighth ECO, on the routed database of release 1.8 (``build/eco7/flow/final.odb``). Its patches ``eco/eco8_rtl.patch`` and ``eco/eco8_tb.patch`` apply after 1.8's twelve, which are 1.7's, to a copy under ``build/eco8/src`` (``make eco8-source``). The RTL patch changes only the top: it adds ``u_apb_reset_core``, a ``prd_reset_sync`` of ``apb_rst_n`` on ``core_clk``, and the term that sets ``flush_owed`` and loads ``flush_guard`` reads it beside ``apb_up_core``. In the netlist the inputs of ``flush_owed`` and of the fourteen bits of ``flush_guard`` change and the two stages of the synchronizer are added, which with the new cones take 59 cells of the patched synthesis. The splice removes the 43 cells of the old cones, all of ECO 6, that load nothing else.

The two stages share a clock leaf, so that they sit side by side. The core domain's leaves next to the APB reset pin have no free load, so they take ``clknet_leaf_40_core_clk_regs``, the nearest ungated leaf with two, and its scan enable, and follow bit 11 of ``bridge_rdata`` on its chain (``ECO8_NEIGHBOURS`` in ``flow/eco.mk``). The wire from the pin to the first stage is held to 2 ns by the constraints' bound on the reset pins. The plan starts from ECO 6's chain report, which is 1.8's, and proves by SAT the register inputs of ``flush_owed`` and ``flush_guard`` besides those of ECO 4 to ECO 6. The repair and the timing stage are those of ECO 6, with the same 200 um, but the timing stage sizes only paths within 10 ps of zero: sizing a buffer on a path at +0.015 ns loaded its start and its rerouted net, and a sibling path of the same start then read -0.013 ns once extracted (``ECO8_TIMING`` in ``flow/eco.mk``). The 2,075 antenna diodes of 1.8 stay; the strict antenna check reads 1.9's GDS as it read 1.8's (``make eco8-antenna``).

The change cannot be made in metal only, for the reasons of ECO 2. ``make eco8-layers`` lists the layers that change against 1.8 (integration notes, Release 1.9). Sign-off's configuration ``signoff/prd_eco8.toml`` has 1.7's and 1.8's limits, the design patched fourteen times, and a ``[frozen]`` table whose start is 1.8's final database, with the new registers and the removed cells excepted.
