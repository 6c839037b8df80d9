// Reset synchronizer that asserts and releases on clock edges.
module wdrc_reset_sync (
    input  wire clk,
    input  wire reset_in_n,
    input  wire test_mode,
    output wire bank_rst,    // synchronous, one cycle ahead of core_rst_n
    output wire core_rst_n
);

    // The stages have no asynchronous clear. Assertion is synchronized as
    // well, so bank inputs never change close to an edge while an access is
    // in flight, and the banks are deselected a cycle before the rest clears.
    reg sync_first;
    reg sync_second;
    reg core_stage;

    always @(posedge clk) begin
        sync_first <= reset_in_n;
        sync_second <= sync_first;
        core_stage <= sync_second;
    end

    // TEST BYPASS
    assign bank_rst = test_mode ? ~reset_in_n : ~sync_second;
    assign core_rst_n = test_mode ? reset_in_n : core_stage;

endmodule
