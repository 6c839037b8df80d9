// Latch-based clock gate with a scan test enable.
module wdrc_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clk
);

    sg13g2_slgcp_1 u_cell (
        .GCLK(gated_clk),
        .GATE(enable),
        .CLK(clk),
        .SCE(scan_en)
    );

endmodule
