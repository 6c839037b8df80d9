// Scan flop with asynchronous set and reset, where the set wins while both are low.
module sg13g2_sdfbbp_1 (
    input  wire CLK,
    input  wire D,
    input  wire RESET_B,
    input  wire SCD,
    input  wire SCE,
    input  wire SET_B,
    output wire Q,
    output wire Q_N
);

    reg state;
    reg clock_level;

    // Either of set and reset may be released while the other still holds,
    // and the flop must then follow the one left. The block therefore wakes
    // on every change of the three and captures data only on a rising clock.
    always @(CLK or RESET_B or SET_B) begin
        if (!SET_B)
            state <= 1'b1;
        else if (!RESET_B)
            state <= 1'b0;
        else if (CLK && !clock_level)
            state <= SCE ? SCD : D;
        clock_level <= CLK;
    end

    assign Q = state;
    assign Q_N = ~state;

endmodule
