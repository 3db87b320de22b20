// The monitor of the DONE slot figures (make done-slots). It is bound into a copy of the bench
// under build/done_slots and reads the design's inside, which the bench that sign-off runs may not.
module done_slot_monitor;
    // the sequencer's state codes, in the order of prd_seq's state_t
    function automatic string state_name(input logic [4:0] code);
        case (code)
            5'd3: return "DETECT";
            5'd8: return "SEARCH";
            5'd12: return "PRODUCT_WAIT";
            5'd13: return "SYMBOL";
            5'd16: return "SIGNALING";
            5'd17: return "DONE";
            5'd18: return "ABORT";
            5'd19: return "ABORT_RECORD";
            5'd20: return "DRAIN";
            default: return $sformatf("state %0d", code);
        endcase
    endfunction

    // each DONE cycle of u_seq, with its slot in the history's 8-cycle frame, and each sample that
    // the FIFO drops, with the sequencer's state in that cycle
    always @(posedge prd_tb.core_clk) begin
        if (prd_tb.dut.u_seq.state == 5'd17)
            $display("MON DONE cycle %0d slot %0d count %0d stall %b lat %0d",
                     prd_tb.core_cycle, prd_tb.dut.u_front.u_hist.slot, prd_tb.dut.u_front.u_smp_in.count,
                     prd_tb.dut.stall, prd_tb.fft_latency);
        if (prd_tb.dut.u_front.u_smp_in.dropped)
            $display("MON DROP cycle %0d slot %0d in %s stall %b lat %0d",
                     prd_tb.core_cycle, prd_tb.dut.u_front.u_hist.slot, state_name(prd_tb.dut.u_seq.state),
                     prd_tb.dut.stall, prd_tb.fft_latency);
    end
endmodule

bind prd_tb done_slot_monitor done_slot_monitor();
