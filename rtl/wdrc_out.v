// Sum tree over the lane partial sums, rounding, saturation and timed release.
module wdrc_out #(
    parameter LANES = 8
) (
    input  wire              clk,
    input  wire              core_rst_n,
    input  wire              scan_en,

    input  wire              sum_start,
    input  wire [LANES*60-1:0] partial_sum,

    output wire              busy,
    output reg               m_axis_tvalid,
    output reg  [15:0]       m_axis_tdata
);

    // sum_start is seen at t + 548, the output register loads at t + 800.
    localparam [7:0] RELEASE_WAIT = 8'd251;

    // The carry-save tree is written for eight lanes.
    wire [62:0] term [0:7];

    genvar l;
    generate
        for (l = 0; l < 8; l = l + 1) begin : g_term
            assign term[l] = {{3{partial_sum[l*60+59]}}, partial_sum[l*60 +: 60]};
        end
    endgenerate

    // CARRY-SAVE TREE
    wire [62:0] l1_sum [0:1];
    wire [62:0] l1_carry [0:1];
    wire [62:0] l2_sum [0:1];
    wire [62:0] l2_carry [0:1];
    wire [62:0] l3_sum;
    wire [62:0] l3_carry;
    wire [62:0] tree_sum;
    wire [62:0] tree_carry;

    assign l1_sum[0] = term[0] ^ term[1] ^ term[2];
    assign l1_carry[0] = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
    assign l1_sum[1] = term[3] ^ term[4] ^ term[5];
    assign l1_carry[1] = ((term[3] & term[4]) | (term[3] & term[5]) | (term[4] & term[5])) << 1;

    assign l2_sum[0] = l1_sum[0] ^ l1_carry[0] ^ l1_sum[1];
    assign l2_carry[0] = ((l1_sum[0] & l1_carry[0]) | (l1_sum[0] & l1_sum[1]) | (l1_carry[0] & l1_sum[1])) << 1;
    assign l2_sum[1] = l1_carry[1] ^ term[6] ^ term[7];
    assign l2_carry[1] = ((l1_carry[1] & term[6]) | (l1_carry[1] & term[7]) | (term[6] & term[7])) << 1;

    assign l3_sum = l2_sum[0] ^ l2_carry[0] ^ l2_sum[1];
    assign l3_carry = ((l2_sum[0] & l2_carry[0]) | (l2_sum[0] & l2_sum[1]) | (l2_carry[0] & l2_sum[1])) << 1;

    assign tree_sum = l3_sum ^ l3_carry ^ l2_carry[1];
    assign tree_carry = ((l3_sum & l3_carry) | (l3_sum & l2_carry[1]) | (l3_carry & l2_carry[1])) << 1;

    // COARSE GATE
    reg  [7:0] release_wait;
    reg        tree_valid;
    wire       active = sum_start | tree_valid | (release_wait != 8'd0) | m_axis_tvalid;
    wire       clk_out;

    assign busy = active;

    wdrc_clock_gate u_gate_out (.clk(clk), .enable(active), .scan_en(scan_en), .gated_clk(clk_out));

    // TREE REGISTERS
    reg [62:0] stage_sum;
    reg [62:0] stage_carry;
    wire       clk_tree;

    wdrc_clock_gate u_gate_tree (.clk(clk_out), .enable(sum_start), .scan_en(scan_en), .gated_clk(clk_tree));

    always @(posedge clk_tree or negedge core_rst_n) begin
        if (!core_rst_n) begin
            stage_sum <= 63'd0;
            stage_carry <= 63'd0;
        end else begin
            stage_sum <= tree_sum;
            stage_carry <= tree_carry;
        end
    end

    // ROUND AND SATURATE
    wire [62:0] total = stage_sum + stage_carry;
    wire [32:0] total_integer = total[62:30];
    wire        total_round = total[29] && (total[30] || (|total[28:0]));
    wire [33:0] total_rounded = {total_integer[32], total_integer} + {33'd0, total_round};
    wire        total_high = !total_rounded[33] && (|total_rounded[32:15]);
    wire        total_low = total_rounded[33] && !(&total_rounded[32:15]);
    reg  [15:0] result;
    wire        clk_result;

    wdrc_clock_gate u_gate_result (.clk(clk_out), .enable(tree_valid), .scan_en(scan_en), .gated_clk(clk_result));

    always @(posedge clk_result or negedge core_rst_n) begin
        if (!core_rst_n)
            result <= 16'd0;
        else if (total_high)
            result <= 16'h7FFF;
        else if (total_low)
            result <= 16'h8000;
        else
            result <= total_rounded[15:0];
    end

    // RELEASE
    wire release_now = release_wait == 8'd1;
    wire clk_release;

    wdrc_clock_gate u_gate_release (.clk(clk_out), .enable(release_now), .scan_en(scan_en), .gated_clk(clk_release));

    always @(posedge clk_out or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tree_valid <= 1'b0;
            release_wait <= 8'd0;
            m_axis_tvalid <= 1'b0;
        end else begin
            tree_valid <= sum_start;
            if (sum_start)
                release_wait <= RELEASE_WAIT;
            else if (release_wait != 8'd0)
                release_wait <= release_wait - 8'd1;
            m_axis_tvalid <= release_now;
        end
    end

    always @(posedge clk_release or negedge core_rst_n) begin
        if (!core_rst_n)
            m_axis_tdata <= 16'd0;
        else
            m_axis_tdata <= result;
    end

endmodule
