=====================
prd ports and registers
=====================

Ports
=====

Every port except the clocks and resets is registered at the block edge. Inputs are sampled on the rising edge of their clock, and outputs change only on that edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - core_clk
     - in
     - 1
     -
     - core clock, 117.5 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - core domain reset, active low
   * - apb_clk
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to core_clk
   * - apb_rst_n
     - in
     - 1
     - async
     - APB domain reset, active low
   * - smp_tdata, smp_tvalid
     - in
     - 32, 1
     - core_clk
     - sample stream, I in bits 11:0, Q in bits 27:16
   * - smp_tready
     - out
     - 1
     - core_clk
     - high whenever the core domain is out of reset
   * - fft_out_tdata, fft_out_tuser, fft_out_tlast, fft_out_tvalid
     - out
     - 32, 2, 1, 1
     - core_clk
     - frames to the FFT engine, I in bits 15:0, Q in bits 31:16
   * - fft_out_tready
     - in
     - 1
     - core_clk
     - reaches only the two-entry output buffer, so a beat is loaded whatever its value in that cycle
   * - fft_in_tdata, fft_in_tuser, fft_in_tlast, fft_in_tvalid
     - in
     - 32, 5, 1, 1
     - core_clk
     - bins from the FFT engine (I in bits 15:0, Q in bits 31:16), block exponent on tuser
   * - fft_in_tready
     - out
     - 1
     - core_clk
     - from a register, low while the two-entry skid buffer is full
   * - pt_in_data, pt_in_valid
     - in
     - 72, 1
     - core_clk
     - pass-through bus from the FFT engine
   * - pt_out_data, pt_out_valid
     - out
     - 72, 1
     - core_clk
     - the same, exactly two cycles later
   * - res_tdata, res_tlast, res_tvalid
     - out
     - 64, 1, 1
     - core_clk
     - result records
   * - res_tready
     - in
     - 1
     - core_clk
     -
   * - apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata
     - in
     - 1, 1, 1, 12, 32
     - apb_clk
     - APB3 requester side
   * - apb_prdata, apb_pready, apb_pslverr
     - out
     - 32, 1, 1
     - apb_clk
     - APB3 completer side
   * - scan_en, test_mode
     - in
     - 1, 1
     -
     - low in functional mode
   * - scan_in, scan_out
     - in, out
     - 4, 4
     -
     - scan chains, bit 0 on apb_clk, bits 3:1 on core_clk

AXI4-Stream transfers follow the usual rules: a beat moves in a cycle with valid and ready high, and a source never drops valid or changes data before its beat has moved.

Pass-through
============

``pt_out_data`` and ``pt_out_valid`` equal ``pt_in_data`` and ``pt_in_valid`` of exactly two ``core_clk`` cycles earlier, in every cycle, through resets of either domain. The stages have no reset, so the outputs are unknown for the first two cycles after power-up.

Registers
=========

The APB slave answers with at least one wait state: ``apb_pready`` rises one or more cycles after the access phase begins. ID and SCRATCH are answered by the APB domain. Every other address is a core-side address, forwarded over the clock-domain bridge and answered when the core has performed it, within 12 APB cycles. Addresses are byte addresses of 32-bit registers, and bits 1:0 are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x50524431
     - identification
   * - 0x004
     - SCRATCH
     - RW
     - 0
     - 32 bits, APB domain
   * - 0x010
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE, bit 1 STD (0 ATSC, 1 P1), bit 2 CONT
   * - 0x014
     - STATUS
     - RO, W1C
     - 0
     - bit 0 BUSY, bit 1 FLUSHING, bit 4 OVERFLOW (W1C), bit 5 OVERRUN (W1C), bits 15:8 ACQ_COUNT
   * - 0x018
     - THRESH
     - RW
     - 0xFFFFFFFF
     - detection threshold
   * - 0x01C
     - LAST_METRIC
     - RO
     - 0
     - metric at the last detected peak
   * - 0x020
     - SAMPLE_COUNT
     - RO
     - 0
     - number of samples taken from the FIFO since the engine started, counted in pairs as the history writes them, held while idle
   * - 0x024
     - PASS_CYCLES
     - RO
     - 0
     - longest pass since ENABLE, in cycles (pass cycle budget in plan.rst)
   * - 0x028
     - SEARCH_CYCLES
     - RO
     - 0
     - cycles of the last offset search, from the first read of its first pass to the last lane value of its last pass, stalls left out
   * - 0x040
     - REF_ADDR
     - RW
     - 0
     - bits 8:0, reference word address
   * - 0x044
     - REF_DATA_LO
     - RW
     - 0
     - bits 31:0 of the reference word
   * - 0x048
     - REF_DATA_HI
     - RW
     - 0
     - bits 63:32 of the reference word

CTRL.ENABLE rising from 0 in idle starts the engine. STD and CONT may only be changed together with ENABLE rising, or while idle. Writing ENABLE to 0 while running aborts the acquisition, and closes its packet on the result stream with an ERROR record if one is open (see Result records). The engine clears ENABLE itself at the end of an acquisition without CONT and after an error. BUSY is high from ENABLE to the return to idle. ACQ_COUNT counts completed acquisitions, and wraps.

Reference window
----------------

A write to REF_DATA_LO holds its data. A write to REF_DATA_HI writes ``{REF_DATA_HI, held low half}`` to reference word REF_ADDR and then increments REF_ADDR. A read of REF_DATA_LO reads word REF_ADDR from the memory, returns bits 31:0 and holds bits 63:32. A read of REF_DATA_HI returns that held half and increments REF_ADDR. The half held for writes and the half held by reads are separate, so a read of REF_DATA_LO always returns memory contents. REF_ADDR wraps from 511 to 0. A reset of the core domain clears REF_ADDR and both held halves.

The three window registers, REF_ADDR included, are accepted only while the engine is idle (BUSY low and FLUSHING low), judged when the core performs the access. At any other time an access to them ends at once with ``apb_pslverr`` and has no effect, neither on the memory nor on REF_ADDR or the held halves, so that APB never touches the reference memory under a running pass.

Errors
------

``apb_pslverr`` is high with ``apb_pready`` for: an unmapped address (read data 0), a write to a read-only register other than STATUS, a window access while not idle, and any core-side address while the core domain is in reset or the bridge has not yet seen the core come out of reset. Such an access has no effect and reads as zero. Unmapped addresses above 0x00F are forwarded to the core, which refuses them. During the first three APB cycles after an APB reset, a core-side access waits rather than fails.

Result records
==============

Records are 64 bits on ``res_tdata``. Bits 63:60 give the type. Unused bits are zero.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Fields
   * - 1
     - TIMING
     - bit 59 STD, bits 47:32 fractional offset (signed, 1/65,536 bin), bits 31:0 s0, the sample index of the start of symbol 0
   * - 3
     - OFFSET
     - bits 47:16 peak lane value, bits 15:0 integer offset (signed, -64 to 64)
   * - 4
     - BSYM
     - bits 57:56 symbol s, bits 55:24 peak power (24 bits, zero-extended), bits 23:16 signaling value (0 for symbol 0), bits 10:0 tau_s
   * - 5
     - P1SIG
     - bits 55:52 S2, bits 50:48 S1, bits 47:32 bits 31:16 of the S2 peak value, bits 31:0 S1 peak value
   * - 15
     - ERROR
     - bits 3:0 code: 1 sample FIFO overflow, 2 history overrun, 3 software abort

An ATSC acquisition gives TIMING, OFFSET and BSYM 0 to 3, a P1 acquisition TIMING, OFFSET and P1SIG. The last record of each, and every ERROR record, has ``res_tlast`` high. The result output has a two-entry skid buffer behind a registered output.

The records of one acquisition form one packet, which ``res_tlast`` ends. An acquisition that ends early ends its packet with exactly one ERROR record, so the stream can be framed by ``res_tlast`` alone. Codes 1 and 2 come with their STATUS bit and are sent whether or not a record of the acquisition came before. Code 3 is sent when ``CTRL.ENABLE`` is written to 0 after the acquisition's first record has been produced and before its last one has, sets no STATUS bit, and never stands alone: a packet that ends in ERROR 3 holds at least TIMING. A record is produced in the cycle in which the sequencer hands it to the record register, and it reaches the port in order behind every earlier record.

Release 1.1 had no code 3. Its software abort sent no record at all, and left a packet open after TIMING, OFFSET or any BSYM record, or after a P1 OFFSET record.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB window access while a pass or transform runs
     - ``apb_pslverr`` at once, no effect; the running pass is unchanged
   * - APB window access while res_tready is held low with a record waiting
     - the engine is not idle, so the access fails with ``apb_pslverr`` at once; it never waits for the result stream
   * - FFT term and result term of the stall together
     - one stall, lasting while either term holds
   * - Stall while a macro read is in flight
     - the macro output and every register behind it hold; the pass continues bit-exact when the stall ends
   * - Sample arrives with the FIFO full
     - sample dropped, OVERFLOW set, ERROR record 1, acquisition aborted
   * - Sample dropped in the cycle in which the last record is produced or in the next one (sequencer state DONE), without CTRL.CONT
     - every record, the last with ``res_tlast``, then ERROR record 1 alone with ``res_tlast``. OVERFLOW set, ACQ_COUNT unchanged, ENABLE cleared (run ``overflow``). **Known defect of releases 1.1 to 1.3, repaired in release 1.4**: a drop in DONE, or one in the last record's cycle while the result term of the stall is high in DONE, gives every record and no ERROR record, sets OVERFLOW and counts the acquisition
   * - Sample dropped in the cycle in which the last record is produced, in DONE, or later, with CTRL.CONT
     - a drop in the last record's cycle or in DONE: every record, the last with ``res_tlast``, then ERROR record 1 alone with ``res_tlast``, OVERFLOW set, ACQ_COUNT unchanged, ENABLE cleared with STD and CONT kept. A drop in the DETECT that CONT starts: the same, but ACQ_COUNT counts the finished acquisition, and the ERROR record ends the new one (run ``overflow_cont``). **Known defect of releases 1.1 to 1.4, repaired in release 1.5**: a drop in DONE, or one in the last record's cycle while the result term of the stall is high in DONE, is taken in DETECT, so ACQ_COUNT counts the acquisition; the records, OVERFLOW and CTRL are as above
   * - Core reset while a flush answer is owed, as after a second core reset before the engine answers the first flush
     - the flush beat waits for the owed answer, and FLUSHING falls with the answer to the detector's own flush. Every beat up to it is discarded, including the bins of a frame sent before the reset, and the next acquisition takes only its own frame's bins (run ``core_reset``). A flush answer outside the flush wait is discarded in every mode, neither a bin nor the end of a frame. **Known defect of releases 1.1 to 1.5, repaired in release 1.6**: the first flush answer after the flush frame ends the wait. After two resets with a frame sent between their answers, the next acquisition takes that frame's bins as its own. Releases 1.1 to 1.4 also take a flush answer outside the wait, in forward or inverse mode, as a bin that ends the frame
   * - fft_out_tready held low past the history deadline
     - ERROR record 2, OVERRUN set, the frame is finished with zero beats, acquisition aborted
   * - Core reset during a bridge transfer
     - the APB access ends with ``apb_pslverr``, unless the core had already answered it, in which case it ends with that answer. A write that the core had performed stays performed
   * - APB reset during a bridge transfer
     - the APB access is abandoned; the core completes or ignores it, and the next access after the reset works normally
   * - Core and APB resets that overlap
     - the block is reset as at power-up and takes the FFT engine to owe a flush answer, whether the engine was reset with it or not. The flush beat waits for that answer or, where none comes, until the latency limit of the FFT link has passed in cycles with ``fft_in_tready`` high (14,000 cycles at LANES = 6), and FLUSHING falls with the answer to the detector's own flush. Every beat up to it is discarded, and the next acquisition takes only its own frame's bins (run ``core_reset``). Resets whose pins overlap for at least three ``core_clk`` edges count as overlapping. At power-up FLUSHING therefore stays high for the latency limit and the engine's answer to the flush. **Known defect of releases 1.6 to 1.8, repaired in release 1.9**: the core took pins that overlap for fewer than about eight ``core_clk`` edges as a core reset alone followed by an APB reset alone, so it kept the record of an earlier flush beat, and 1.7 and 1.8 did not load the guard; with an engine reset at the same time the flush beat never moved, FLUSHING stayed high and CTRL.ENABLE had no effect until a longer reset of both domains. **Known defect of release 1.6, repaired in release 1.7**: the overlapping resets took the engine to owe no flush answer, so with an engine that was not reset the wait ended on the answer to an earlier flush, and after a further core reset the next acquisition took a frame's bins as its own
   * - Core reset while the FFT engine owes bins
     - after the reset, flush frame, every beat discarded up to and including the answer to that flush
   * - CTRL.ENABLE written to 0 while running, after the first record has been produced and before the last
     - abort as for an error, with ERROR record 3 and ``res_tlast``, and no STATUS bit (release 1.1: no record)
   * - CTRL.ENABLE written to 0 while detection is armed, also in CONT mode between acquisitions
     - abort without a record, as in release 1.1
   * - CTRL.ENABLE written to 0 in the cycle in which the first record would be produced
     - the abort takes precedence: TIMING is not produced, and no record is sent
   * - CTRL.ENABLE written to 0 while ``res_tready`` is held low with records waiting
     - the ERROR 3 record is queued behind them and leaves last, with ``res_tlast``; BUSY stays high until it has left
   * - CTRL.ENABLE written to 0 in the cycle in which a sample is dropped or a history read is late, or later while that error waits for an unstalled cycle to be reported
     - one ERROR record, with the hardware's code (1 or 2) and its STATUS bit, and no ERROR 3 (release 1.1: during a stall, no record and no STATUS bit; in the cycle of a drop, the STATUS bit without a record)
   * - CTRL.ENABLE written to 0 in the cycle before a history read is found late
     - the abort comes first: ERROR record 3 and no STATUS bit, and the late read is not reported (run ``overrun``, R13). **Known defect of release 1.2, repaired in release 1.3**: the history still finds the read late in the next cycle, because the transmitter stops one cycle after the sequencer, and sets OVERRUN, so ERROR record 3 leaves with STATUS.OVERRUN set
   * - Sample dropped with its report ahead of the cycle in which a history read is found late
     - ERROR record 1 and OVERFLOW alone, and the late read is not reported (run ``overrun``, R14). Release 1.2 also sets OVERRUN when the late read follows in the next cycle
   * - Sample dropped in the cycle before a history read is found late, in that cycle, or in the cycle in which the late read is reported
     - ERROR record 1 with both OVERFLOW and OVERRUN set, as in release 1.2 (run ``overrun``, R14)
   * - History read found late, with no sample dropped up to the cycle of its report
     - ERROR record 2 and OVERRUN alone. Samples that arrive after the abort are not taken (run ``overrun``, R14)
   * - Core reset while a late history read waits for its report
     - no ERROR record, no error bit in STATUS after the reset, and the flush follows (run ``overrun``, R14)
   * - CTRL.ENABLE written to 1 again before the ERROR 3 record has left
     - the abort completes and the ERROR record leaves; the engine then starts a new acquisition from idle, whose first record begins a new packet. BUSY stays high throughout and ENABLE stays 1
   * - CTRL.ENABLE written to 1 while an overflow or overrun abort completes, or while the last records of an acquisition without CONT wait to leave
     - ENABLE is cleared when the engine returns to idle, and no acquisition starts. Software writes it again once BUSY is low
   * - CTRL.ENABLE written to 0 after the last record has been produced, before it has left the port
     - no record: the packet is already closed. The last record leaves as produced
   * - STATUS write with bit 4 or 5 set in the same cycle as the event that sets it
     - the bit stays set
   * - CTRL write in the same cycle as the engine clears ENABLE
     - ENABLE is cleared; STD and CONT take the written values
