// Pass sequencer with run, hold and restart control and the frame position.
module wdrc_seq #(
    parameter LANES = 8
) (
    input  wire             clk,
    input  wire             core_rst_n,
    input  wire             scan_en,

    input  wire             run,
    input  wire             sample_start,
    input  wire             restart_done,
    input  wire             solver_busy,
    input  wire             out_busy,

    output wire             ready,
    output wire             held,
    output reg              restart,
    output reg              cancel,
    output reg              frame_end,
    output reg              sum_start,
    output reg  [LANES-1:0] lane_pass
);

    // Step p counts edges from the capture edge t, so p = x - t in the cycle after edge x.
    localparam [9:0] LANE_A_FIRST = 10'd5;     // lane A sees its enable for p = 6 to 541
    localparam [9:0] LANE_A_LAST = 10'd540;
    localparam [9:0] LANE_B_FIRST = 10'd9;     // lane B four cycles later
    localparam [9:0] LANE_B_LAST = 10'd544;
    localparam [9:0] ENERGY_DONE = 10'd541;    // last energy product of lane B at t + 541, last bank access at t + 535
    localparam [9:0] SUMS_DONE = 10'd547;      // last synthesis product of lane B at t + 548
    localparam [9:0] PASS_END = 10'd549;

    localparam [1:0] STATE_HOLD = 2'd0;
    localparam [1:0] STATE_RESTART = 2'd1;
    localparam [1:0] STATE_READY = 2'd2;

    // RUN CONTROL
    reg  [1:0] state;
    reg        pass_busy;
    wire       quiet = !pass_busy && !out_busy && !solver_busy;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            state <= STATE_HOLD;
            restart <= 1'b0;
            cancel <= 1'b0;
        end else begin
            restart <= 1'b0;
            cancel <= 1'b0;
            case (state)
                STATE_HOLD: begin
                    if (run && quiet && !restart) begin
                        state <= STATE_RESTART;
                        restart <= 1'b1;
                    end
                end
                STATE_RESTART: begin
                    if (!run) begin
                        state <= STATE_HOLD;
                        cancel <= 1'b1;
                    end else if (restart_done) begin
                        state <= STATE_READY;
                    end
                end
                default: begin
                    if (!run) begin
                        state <= STATE_HOLD;
                        cancel <= 1'b1;
                    end
                end
            endcase
        end
    end

    assign ready = state == STATE_READY;
    assign held = !run && state == STATE_HOLD && quiet;

    // PASS STEP
    reg  [9:0] pass_step;
    reg  [4:0] frame_position;
    reg        frame_last;
    wire       clk_pass;

    wdrc_clock_gate u_gate_pass (.clk(clk), .enable(sample_start | pass_busy | restart), .scan_en(scan_en), .gated_clk(clk_pass));

    always @(posedge clk_pass or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pass_busy <= 1'b0;
            pass_step <= 10'd0;
            frame_position <= 5'd0;
            frame_last <= 1'b0;
            frame_end <= 1'b0;
            sum_start <= 1'b0;
        end else begin
            if (restart)
                frame_position <= 5'd0;
            else if (sample_start)
                frame_position <= frame_position + 5'd1;
            if (sample_start) begin
                pass_busy <= 1'b1;
                pass_step <= 10'd2;
                frame_last <= frame_position == 5'd31;
            end else if (pass_step == PASS_END) begin
                pass_busy <= 1'b0;
            end else begin
                pass_step <= pass_step + 10'd1;
            end
            frame_end <= pass_busy && pass_step == ENERGY_DONE && frame_last && state == STATE_READY;
            sum_start <= pass_busy && pass_step == SUMS_DONE;
        end
    end

    // LANE ENABLES
    // Each lane registers its enable before its clock gate, so it is issued a cycle early.
    wire lane_a_window = pass_busy && pass_step >= LANE_A_FIRST && pass_step <= LANE_A_LAST;
    wire lane_b_window = pass_busy && pass_step >= LANE_B_FIRST && pass_step <= LANE_B_LAST;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_enable
            always @(posedge clk_pass or negedge core_rst_n) begin
                if (!core_rst_n)
                    lane_pass[l] <= 1'b0;
                else if (l % 2 == 1)
                    lane_pass[l] <= lane_b_window;
                else
                    lane_pass[l] <= lane_a_window;
            end
        end
    endgenerate

endmodule
