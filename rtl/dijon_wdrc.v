// Loudness-model compressor with 64 gammachirp channels, eight lanes and eight banks.
module dijon_wdrc #(
    parameter LANES = 8    // the schedule, the banks and the sum tree support 8 only
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        s_axis_tvalid,
    input  wire [15:0] s_axis_tdata,
    output wire        m_axis_tvalid,
    output wire [15:0] m_axis_tdata,

    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_valid,
    output wire [7:0]  ring_out_data,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    localparam BANKS = LANES / 2;

    assign scan_out = 8'd0;

    // RESETS
    wire bank_rst;
    wire core_rst_n;
    wire ring_core_rst_n;

    wdrc_reset_sync u_compute_reset_sync (
        .clk(clk),
        .reset_in_n(rst_n),
        .test_mode(test_mode),
        .bank_rst(bank_rst),
        .core_rst_n(core_rst_n)
    );

    wdrc_reset_sync u_ring_reset_sync (
        .clk(ring_clk),
        .reset_in_n(ring_rst_n),
        .test_mode(test_mode),
        .bank_rst(),
        .core_rst_n(ring_core_rst_n)
    );

    // CONTROL AND STATUS
    wire        run;
    wire        full_solve;
    wire [15:0] solver_step;
    wire [15:0] smoothing;
    wire [15:0] tolerance;
    wire [15:0] loudness;
    wire [47:0] class_limits;
    wire        held;
    wire        ready;
    wire        drop_pulse;
    wire        solve_late;
    wire        solve_done;
    wire [3:0]  last_iterations;

    // INPUT
    wire        sample_start;
    wire        history_load;
    wire [15:0] sample_x0;
    wire [15:0] sample_x1;
    wire [15:0] sample_x2;
    wire        restart;

    wdrc_in u_in (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .scan_en(scan_en),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tdata(s_axis_tdata),
        .ready(ready),
        .restart(restart),
        .sample_start(sample_start),
        .history_load(history_load),
        .drop_pulse(drop_pulse),
        .sample_x0(sample_x0),
        .sample_x1(sample_x1),
        .sample_x2(sample_x2)
    );

    // SEQUENCER
    wire             restart_done;
    wire             solver_busy;
    wire             out_busy;
    wire             cancel;
    wire             frame_end;
    wire             sum_start;
    wire [LANES-1:0] lane_pass;

    wdrc_seq #(
        .LANES(LANES)
    ) u_seq (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .scan_en(scan_en),
        .run(run),
        .sample_start(sample_start),
        .restart_done(restart_done),
        .solver_busy(solver_busy),
        .out_busy(out_busy),
        .ready(ready),
        .held(held),
        .restart(restart),
        .cancel(cancel),
        .frame_end(frame_end),
        .sum_start(sum_start),
        .lane_pass(lane_pass)
    );

    // SOLVER
    wire [BANKS-1:0]    solver_req;
    wire [BANKS-1:0]    solver_write;
    wire [BANKS*9-1:0]  solver_addr;
    wire [BANKS*64-1:0] solver_wdata;
    wire [BANKS*64-1:0] solver_wmask;
    wire [BANKS-1:0]    solver_grant;
    wire [BANKS-1:0]    solver_rvalid;
    wire [BANKS*64-1:0] solver_rdata;
    wire [3:0]          acc_select;
    wire                energy_clear;
    wire                spread_clear;
    wire                class_valid;
    wire [5:0]          class_band;
    wire [1:0]          class_value;
    wire                bcast_valid;
    wire [5:0]          bcast_band;
    wire [23:0]         bcast_value;
    wire [LANES*44-1:0] acc_data;
    wire [LANES-1:0]    lane_ready;
    wire [LANES-1:0]    lane_idle;

    wdrc_solver u_solver (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .scan_en(scan_en),
        .full_solve(full_solve),
        .solver_step(solver_step),
        .smoothing(smoothing),
        .tolerance(tolerance),
        .loudness(loudness),
        .class_limits(class_limits),
        .solve_late(solve_late),
        .solve_done(solve_done),
        .last_iterations(last_iterations),
        .restart(restart),
        .frame_end(frame_end),
        .cancel(cancel),
        .restart_done(restart_done),
        .solver_busy(solver_busy),
        .solver_req(solver_req),
        .solver_write(solver_write),
        .solver_addr(solver_addr),
        .solver_wdata(solver_wdata),
        .solver_wmask(solver_wmask),
        .solver_grant(solver_grant),
        .solver_rvalid(solver_rvalid),
        .solver_rdata(solver_rdata),
        .acc_select(acc_select),
        .energy_clear(energy_clear),
        .spread_clear(spread_clear),
        .acc_data(acc_data),
        .class_valid(class_valid),
        .class_band(class_band),
        .class_value(class_value),
        .bcast_valid(bcast_valid),
        .bcast_band(bcast_band),
        .bcast_value(bcast_value),
        .lane_ready(lane_ready),
        .lane_idle(lane_idle)
    );

    // BANK ACCESS FROM THE RING
    wire        cfg_req;
    wire        cfg_write;
    wire [2:0]  cfg_bank;
    wire [8:0]  cfg_addr;
    wire [63:0] cfg_wdata;
    wire [7:0]  cfg_wmask;
    wire [7:0]  cfg_grants;
    wire [7:0]  cfg_rvalids;
    wire [63:0] bank64_rdata [0:BANKS-1];
    wire [31:0] bank32_rdata [0:BANKS-1];
    reg  [63:0] cfg_rdata;
    integer     r;

    always @* begin
        cfg_rdata = 64'd0;
        for (r = 0; r < BANKS; r = r + 1) begin
            cfg_rdata = cfg_rdata | (bank64_rdata[r] & {64{cfg_rvalids[r]}});
            cfg_rdata = cfg_rdata | ({32'd0, bank32_rdata[r]} & {64{cfg_rvalids[4+r]}});
        end
    end

    wire cfg_grant = |cfg_grants;
    wire cfg_rvalid = |cfg_rvalids;

    // TILES
    // Each tile holds one bank64, one bank32 and lanes 2b and 2b+1. The solver
    // bus and the sample are registered once per tile, equally for every lane.
    wire [LANES*60-1:0] partial_sum;

    genvar b;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : g_tile
            reg  [3:0]  tile_select;
            reg         tile_energy_clear;
            reg         tile_spread_clear;
            reg         tile_class_valid;
            reg  [5:0]  tile_class_band;
            reg  [1:0]  tile_class_value;
            reg         tile_bcast_valid;
            reg  [5:0]  tile_bcast_band;
            reg  [23:0] tile_bcast_value;
            reg  [15:0] tile_x0;
            reg  [15:0] tile_x1;
            reg  [15:0] tile_x2;
            wire        clk_class;
            wire        clk_bcast;
            wire        clk_sample;

            wdrc_clock_gate u_gate_class (.clk(clk), .enable(class_valid), .scan_en(scan_en), .gated_clk(clk_class));
            wdrc_clock_gate u_gate_bcast (.clk(clk), .enable(bcast_valid), .scan_en(scan_en), .gated_clk(clk_bcast));
            wdrc_clock_gate u_gate_sample (.clk(clk), .enable(history_load), .scan_en(scan_en), .gated_clk(clk_sample));

            always @(posedge clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    tile_select <= 4'd0;
                    tile_energy_clear <= 1'b0;
                    tile_spread_clear <= 1'b0;
                    tile_class_valid <= 1'b0;
                    tile_bcast_valid <= 1'b0;
                end else begin
                    tile_select <= acc_select;
                    tile_energy_clear <= energy_clear;
                    tile_spread_clear <= spread_clear;
                    tile_class_valid <= class_valid;
                    tile_bcast_valid <= bcast_valid;
                end
            end

            always @(posedge clk_class or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    tile_class_band <= 6'd0;
                    tile_class_value <= 2'd0;
                end else begin
                    tile_class_band <= class_band;
                    tile_class_value <= class_value;
                end
            end

            always @(posedge clk_bcast or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    tile_bcast_band <= 6'd0;
                    tile_bcast_value <= 24'd0;
                end else begin
                    tile_bcast_band <= bcast_band;
                    tile_bcast_value <= bcast_value;
                end
            end

            always @(posedge clk_sample or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    tile_x0 <= 16'd0;
                    tile_x1 <= 16'd0;
                    tile_x2 <= 16'd0;
                end else begin
                    tile_x0 <= sample_x0;
                    tile_x1 <= sample_x1;
                    tile_x2 <= sample_x2;
                end
            end

            // lanes
            wire        pass_req [0:1];
            wire        pass_write [0:1];
            wire [8:0]  pass_addr [0:1];
            wire [47:0] pass_wdata [0:1];
            wire        weight_req [0:1];
            wire [8:0]  weight_addr [0:1];

            genvar s;
            for (s = 0; s < 2; s = s + 1) begin : g_lane
                wdrc_lane #(
                    .LANE(2 * b + s)
                ) u_lane (
                    .clk(clk),
                    .core_rst_n(core_rst_n),
                    .scan_en(scan_en),
                    .pass_enable(lane_pass[2*b+s]),
                    .restart(restart),
                    .sample_x0(tile_x0),
                    .sample_x1(tile_x1),
                    .sample_x2(tile_x2),
                    .bank_req(pass_req[s]),
                    .bank_write(pass_write[s]),
                    .bank_addr(pass_addr[s]),
                    .bank_wdata(pass_wdata[s]),
                    .bank_rdata(bank64_rdata[b]),
                    .weight_req(weight_req[s]),
                    .weight_addr(weight_addr[s]),
                    .weight_rdata(bank32_rdata[b]),
                    .acc_select(tile_select),
                    .energy_clear(tile_energy_clear),
                    .spread_clear(tile_spread_clear),
                    .class_valid(tile_class_valid),
                    .class_band(tile_class_band),
                    .class_value(tile_class_value),
                    .bcast_valid(tile_bcast_valid),
                    .bcast_band(tile_bcast_band),
                    .bcast_value(tile_bcast_value),
                    .acc_data(acc_data[(2*b+s)*44 +: 44]),
                    .lane_ready(lane_ready[2*b+s]),
                    .lane_idle(lane_idle[2*b+s]),
                    .partial_sum(partial_sum[(2*b+s)*60 +: 60])
                );
            end

            // banks
            wdrc_bank64 u_bank64 (
                .clk(clk),
                .bank_rst(bank_rst),
                .core_rst_n(core_rst_n),
                .scan_en(scan_en),
                .pass_a_req(pass_req[0]),
                .pass_a_write(pass_write[0]),
                .pass_a_addr(pass_addr[0]),
                .pass_a_wdata(pass_wdata[0]),
                .pass_b_req(pass_req[1]),
                .pass_b_write(pass_write[1]),
                .pass_b_addr(pass_addr[1]),
                .pass_b_wdata(pass_wdata[1]),
                .solver_req(solver_req[b]),
                .solver_write(solver_write[b]),
                .solver_addr(solver_addr[b*9 +: 9]),
                .solver_wdata(solver_wdata[b*64 +: 64]),
                .solver_wmask(solver_wmask[b*64 +: 64]),
                .solver_grant(solver_grant[b]),
                .solver_rvalid(solver_rvalid[b]),
                .cfg_req(cfg_req && cfg_bank == b),
                .cfg_write(cfg_write),
                .cfg_addr(cfg_addr),
                .cfg_wdata(cfg_wdata),
                .cfg_wmask(cfg_wmask),
                .cfg_grant(cfg_grants[b]),
                .cfg_rvalid(cfg_rvalids[b]),
                .rdata(bank64_rdata[b])
            );

            assign solver_rdata[b*64 +: 64] = bank64_rdata[b];

            wdrc_bank32 u_bank32 (
                .clk(clk),
                .bank_rst(bank_rst),
                .core_rst_n(core_rst_n),
                .scan_en(scan_en),
                .lane_a_req(weight_req[0]),
                .lane_a_addr(weight_addr[0]),
                .lane_b_req(weight_req[1]),
                .lane_b_addr(weight_addr[1]),
                .cfg_req(cfg_req && cfg_bank == 4 + b),
                .cfg_write(cfg_write),
                .cfg_addr(cfg_addr),
                .cfg_wdata(cfg_wdata[31:0]),
                .cfg_wmask(cfg_wmask[3:0]),
                .cfg_grant(cfg_grants[4+b]),
                .cfg_rvalid(cfg_rvalids[4+b]),
                .rdata(bank32_rdata[b])
            );
        end
    endgenerate

    // OUTPUT
    wdrc_out #(
        .LANES(LANES)
    ) u_out (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .scan_en(scan_en),
        .sum_start(sum_start),
        .partial_sum(partial_sum),
        .busy(out_busy),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tdata(m_axis_tdata)
    );

    // RING TO COMPUTE
    wire        ring_request_push;
    wire [77:0] ring_request_data;
    wire        ring_request_full;
    wire        ring_request_pending;
    wire        compute_request_valid;
    wire        compute_request_wake;
    wire [77:0] compute_request_data;
    wire        compute_request_pop;

    // COMPUTE TO RING
    wire        compute_reply_push;
    wire [63:0] compute_reply_data;
    wire        compute_reply_full;
    wire        compute_reply_pending;
    wire        ring_reply_valid;
    wire [63:0] ring_reply_data;
    wire        ring_reply_pop;
    wire        ring_reply_wake;

    // LINK
    wire        ring_flush;
    wire        compute_flush;
    wire        compute_link_up;
    wire        link_ack;

    wdrc_ring u_ring (
        .ring_clk(ring_clk),
        .ring_core_rst_n(ring_core_rst_n),
        .core_rst_n(core_rst_n),
        .scan_en(scan_en),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .compute_link_up(compute_link_up),
        .link_ack(link_ack),
        .ring_flush(ring_flush),
        .request_push(ring_request_push),
        .request_data(ring_request_data),
        .request_full(ring_request_full),
        .request_pending(ring_request_pending),
        .reply_valid(ring_reply_valid),
        .reply_data(ring_reply_data),
        .reply_pop(ring_reply_pop)
    );

    wdrc_async_fifo #(
        .WIDTH(78)
    ) u_request_fifo (
        .scan_en(scan_en),
        .write_clk(ring_clk),
        .write_rst_n(ring_core_rst_n),
        .write_flush(ring_flush),
        .write_enable(ring_request_push),
        .write_data(ring_request_data),
        .write_full(ring_request_full),
        .write_pending(ring_request_pending),
        .read_clk(clk),
        .read_rst_n(core_rst_n),
        .read_flush(compute_flush),
        .read_enable(compute_request_pop),
        .read_valid(compute_request_valid),
        .read_data(compute_request_data),
        .read_wake(compute_request_wake)
    );

    wdrc_async_fifo #(
        .WIDTH(64)
    ) u_reply_fifo (
        .scan_en(scan_en),
        .write_clk(clk),
        .write_rst_n(core_rst_n),
        .write_flush(compute_flush),
        .write_enable(compute_reply_push),
        .write_data(compute_reply_data),
        .write_full(compute_reply_full),
        .write_pending(compute_reply_pending),
        .read_clk(ring_clk),
        .read_rst_n(ring_core_rst_n),
        .read_flush(ring_flush),
        .read_enable(ring_reply_pop),
        .read_valid(ring_reply_valid),
        .read_data(ring_reply_data),
        .read_wake(ring_reply_wake)
    );

    wdrc_regs u_regs (
        .clk(clk),
        .core_rst_n(core_rst_n),
        .scan_en(scan_en),
        .ring_core_rst_n(ring_core_rst_n),
        .link_ack(link_ack),
        .compute_link_up(compute_link_up),
        .compute_flush(compute_flush),
        .request_valid(compute_request_valid),
        .request_wake(compute_request_wake),
        .request_data(compute_request_data),
        .request_pop(compute_request_pop),
        .reply_full(compute_reply_full),
        .reply_push(compute_reply_push),
        .reply_data(compute_reply_data),
        .run(run),
        .full_solve(full_solve),
        .solver_step(solver_step),
        .smoothing(smoothing),
        .tolerance(tolerance),
        .loudness(loudness),
        .class_limits(class_limits),
        .held(held),
        .ready(ready),
        .drop_pulse(drop_pulse),
        .solve_late(solve_late),
        .solve_done(solve_done),
        .last_iterations(last_iterations),
        .cfg_req(cfg_req),
        .cfg_write(cfg_write),
        .cfg_bank(cfg_bank),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_wmask(cfg_wmask),
        .cfg_grant(cfg_grant),
        .cfg_rvalid(cfg_rvalid),
        .cfg_rdata(cfg_rdata)
    );

endmodule
