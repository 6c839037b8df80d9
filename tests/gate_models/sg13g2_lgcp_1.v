// Clock gate with a low-transparent enable latch.
module sg13g2_lgcp_1 (
    input  wire CLK,
    input  wire GATE,
    output wire GCLK
);

    reg enable_latch;

    always @(CLK or GATE) begin
        if (!CLK)
            enable_latch = GATE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
