// Behavioural model of the kit's clock gate for the monitored bench of make done-slots, written
// from the cell's function (GCLK = CLK and a latch of GATE or SCE, open while CLK is low). Sign-off
// makes its own model of the cell from Liberty; this copy is used only by make done-slots.
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
    logic enable;
    always_latch
        if (!CLK)
            enable = GATE | SCE;
    assign GCLK = CLK & enable;
endmodule
