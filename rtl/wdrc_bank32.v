// Spreading weight bank with its lane and ring arbiter.
module wdrc_bank32 (
    input  wire        clk,
    input  wire        bank_rst,
    input  wire        core_rst_n,
    input  wire        scan_en,

    // lanes A and B, reads only
    input  wire        lane_a_req,
    input  wire [8:0]  lane_a_addr,
    input  wire        lane_b_req,
    input  wire [8:0]  lane_b_addr,

    // ring access
    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [8:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    input  wire [3:0]  cfg_wmask,
    output wire        cfg_grant,
    output reg         cfg_rvalid,

    output wire [31:0] rdata
);

    // ARBITER
    wire lane_access = lane_a_req | lane_b_req;
    assign cfg_grant = cfg_req & ~lane_access;

    wire       access = lane_access | cfg_grant;
    wire       next_write = ~lane_access & cfg_write;
    wire [8:0] next_addr = lane_a_req ? lane_a_addr : (lane_b_req ? lane_b_addr : cfg_addr);
    wire [31:0] next_mask = {{8{cfg_wmask[3]}}, {8{cfg_wmask[2]}}, {8{cfg_wmask[1]}}, {8{cfg_wmask[0]}}};

    // CLOCK GATES
    reg  macro_enable;
    reg  macro_write;
    reg  macro_read;
    reg  read_issued;
    reg  read_sampled;
    wire wrapper_enable = access | macro_enable | read_issued | read_sampled | cfg_rvalid | bank_rst;
    wire clk_bank;
    wire clk_address;
    wire clk_data;
    wire clk_macro;
    wire clk_capture;

    wdrc_clock_gate u_gate_bank (.clk(clk), .enable(wrapper_enable), .scan_en(scan_en), .gated_clk(clk_bank));
    wdrc_clock_gate u_gate_address (.clk(clk_bank), .enable(access), .scan_en(scan_en), .gated_clk(clk_address));
    wdrc_clock_gate u_gate_data (.clk(clk_bank), .enable(access & next_write), .scan_en(scan_en), .gated_clk(clk_data));
    wdrc_clock_gate u_gate_macro (.clk(clk_bank), .enable(macro_enable), .scan_en(scan_en), .gated_clk(clk_macro));
    wdrc_clock_gate u_gate_capture (.clk(clk_bank), .enable(read_sampled), .scan_en(scan_en), .gated_clk(clk_capture));

    // MACRO INPUT REGISTERS
    // No asynchronous reset here: bank_rst deselects the macro on a clock edge.
    reg [8:0]  macro_addr;
    reg [31:0] macro_data;
    reg [31:0] macro_mask;

    always @(posedge clk_bank) begin
        if (bank_rst) begin
            macro_enable <= 1'b0;
            macro_write <= 1'b0;
            macro_read <= 1'b0;
        end else begin
            macro_enable <= access;
            macro_write <= access & next_write;
            macro_read <= access & ~next_write;
        end
    end

    always @(posedge clk_address) begin
        macro_addr <= next_addr;
    end

    always @(posedge clk_data) begin
        macro_data <= cfg_wdata;
        macro_mask <= next_mask;
    end

    // READ RETURN
    reg owner_cfg_issued;
    reg owner_cfg_sampled;

    always @(posedge clk_bank or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_issued <= 1'b0;
            read_sampled <= 1'b0;
            owner_cfg_issued <= 1'b0;
            owner_cfg_sampled <= 1'b0;
            cfg_rvalid <= 1'b0;
        end else begin
            read_issued <= access & ~next_write & ~bank_rst;
            read_sampled <= read_issued;
            owner_cfg_issued <= cfg_grant & ~cfg_write & ~bank_rst;
            owner_cfg_sampled <= owner_cfg_issued;
            cfg_rvalid <= owner_cfg_sampled;
        end
    end

    // CAPTURE REGISTER
    wire [31:0] macro_dout;
    reg  [31:0] capture;

    always @(posedge clk_capture or negedge core_rst_n) begin
        if (!core_rst_n)
            capture <= 32'd0;
        else
            capture <= macro_dout;
    end

    assign rdata = capture;

    // MACRO
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK(clk_macro),
        .A_MEN(macro_enable),
        .A_WEN(macro_write),
        .A_REN(macro_read),
        .A_ADDR(macro_addr),
        .A_DIN(macro_data),
        .A_DLY(1'b1),
        .A_DOUT(macro_dout),
        .A_BM(macro_mask),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(9'd0),
        .A_BIST_DIN(32'd0),
        .A_BIST_BM(32'd0)
    );

endmodule
