// Sample input register, acceptance and sample history.
module wdrc_in (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        scan_en,

    input  wire        s_axis_tvalid,
    input  wire [15:0] s_axis_tdata,

    input  wire        ready,
    input  wire        restart,

    output reg         sample_start,    // capture edge t plus one
    output reg         history_load,
    output reg         drop_pulse,
    output reg  [15:0] sample_x0,
    output reg  [15:0] sample_x1,
    output reg  [15:0] sample_x2
);

    localparam [9:0] SAMPLE_SPACING = 10'd576;

    // INPUT REGISTER
    reg        valid_q;
    reg [15:0] data_q;
    wire       clk_data;

    wdrc_clock_gate u_gate_data (.clk(clk), .enable(s_axis_tvalid), .scan_en(scan_en), .gated_clk(clk_data));

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n)
            valid_q <= 1'b0;
        else
            valid_q <= s_axis_tvalid;
    end

    always @(posedge clk_data or negedge core_rst_n) begin
        if (!core_rst_n)
            data_q <= 16'd0;
        else
            data_q <= s_axis_tdata;
    end

    // ACCEPTANCE
    // spacing holds the cycles since the last accepted capture, saturated at 576.
    reg  [9:0] spacing;
    wire       spacing_done = spacing == SAMPLE_SPACING;
    wire       accept = valid_q & ready & spacing_done;
    wire       clk_spacing;

    wdrc_clock_gate u_gate_spacing (.clk(clk), .enable(!spacing_done | accept | restart), .scan_en(scan_en), .gated_clk(clk_spacing));

    always @(posedge clk_spacing or negedge core_rst_n) begin
        if (!core_rst_n)
            spacing <= SAMPLE_SPACING;
        else if (restart)
            spacing <= SAMPLE_SPACING;
        else if (accept)
            spacing <= 10'd1;
        else
            spacing <= spacing + 10'd1;
    end

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sample_start <= 1'b0;
            history_load <= 1'b0;
            drop_pulse <= 1'b0;
        end else begin
            sample_start <= accept;
            history_load <= accept | restart;
            drop_pulse <= valid_q & ~accept;
        end
    end

    // SAMPLE HISTORY
    wire clk_history;

    wdrc_clock_gate u_gate_history (.clk(clk), .enable(accept | restart), .scan_en(scan_en), .gated_clk(clk_history));

    always @(posedge clk_history or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sample_x0 <= 16'd0;
            sample_x1 <= 16'd0;
            sample_x2 <= 16'd0;
        end else if (restart) begin
            sample_x0 <= 16'd0;
            sample_x1 <= 16'd0;
            sample_x2 <= 16'd0;
        end else begin
            sample_x0 <= data_q;
            sample_x1 <= sample_x0;
            sample_x2 <= sample_x1;
        end
    end

endmodule
