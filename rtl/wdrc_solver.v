// Loudness solver with the band registers in four rings, one per bank64.
module wdrc_solver (
    input  wire         clk,
    input  wire         core_rst_n,
    input  wire         scan_en,

    // control registers
    input  wire         full_solve,
    input  wire [15:0]  solver_step,
    input  wire [15:0]  smoothing,
    input  wire [15:0]  tolerance,
    input  wire [15:0]  loudness,
    input  wire [47:0]  class_limits,
    output reg          solve_late,
    output reg          solve_done,
    output reg  [3:0]   last_iterations,

    // sequencer
    input  wire         restart,
    input  wire         frame_end,
    input  wire         cancel,
    output reg          restart_done,
    output reg          solver_busy,

    // bank64 ports
    output wire [3:0]   solver_req,
    output wire [3:0]   solver_write,
    output wire [35:0]  solver_addr,
    output wire [255:0] solver_wdata,
    output wire [255:0] solver_wmask,
    input  wire [3:0]   solver_grant,
    input  wire [3:0]   solver_rvalid,
    input  wire [255:0] solver_rdata,

    // lanes
    output reg  [3:0]   acc_select,
    output reg          energy_clear,
    input  wire [351:0] acc_data,
    output reg          spread_clear,
    output reg          class_valid,
    output reg  [5:0]   class_band,
    output reg  [1:0]   class_value,
    output reg          bcast_valid,
    output reg  [5:0]   bcast_band,
    output reg  [23:0]  bcast_value,
    input  wire [7:0]   lane_ready,
    input  wire [7:0]   lane_idle
);

    // PHASES
    localparam [4:0] PHASE_IDLE = 5'd0;
    localparam [4:0] PHASE_REALIGN = 5'd1;
    localparam [4:0] PHASE_CLEAR = 5'd2;
    localparam [4:0] PHASE_GAIN_READ = 5'd3;
    localparam [4:0] PHASE_GAIN_COPY = 5'd4;
    localparam [4:0] PHASE_MANTISSA_READ = 5'd5;
    localparam [4:0] PHASE_WORD_READ = 5'd6;
    localparam [4:0] PHASE_WEIGHT = 5'd7;
    localparam [4:0] PHASE_WEIGHT_WRITE = 5'd8;
    localparam [4:0] PHASE_SNAPSHOT = 5'd9;
    localparam [4:0] PHASE_LEVEL_READ = 5'd10;
    localparam [4:0] PHASE_TARGET_LOW = 5'd11;
    localparam [4:0] PHASE_TARGET_HIGH = 5'd12;
    localparam [4:0] PHASE_TARGET = 5'd13;
    localparam [4:0] PHASE_EXCITATION_READ = 5'd14;
    localparam [4:0] PHASE_BROADCAST = 5'd15;
    localparam [4:0] PHASE_SUMS = 5'd16;
    localparam [4:0] PHASE_LOUDNESS_READ = 5'd17;
    localparam [4:0] PHASE_UPDATE = 5'd18;
    localparam [4:0] PHASE_SMOOTH = 5'd19;

    // ENGINE MODES AND KINDS
    localparam [1:0] MODE_READ = 2'd0;
    localparam [1:0] MODE_WRITE = 2'd1;
    localparam [1:0] MODE_CLEAR = 2'd2;

    localparam [2:0] KIND_GAIN = 3'd0;
    localparam [2:0] KIND_WORD = 3'd1;
    localparam [2:0] KIND_EXP2 = 3'd2;
    localparam [2:0] KIND_LOG2 = 3'd3;
    localparam [2:0] KIND_LEVEL = 3'd4;
    localparam [2:0] KIND_TARGET_LOW = 3'd5;
    localparam [2:0] KIND_TARGET_HIGH = 3'd6;
    localparam [2:0] KIND_APPLIED = 3'd0;
    localparam [2:0] KIND_STAGING = 3'd1;

    // BROADCAST STATES
    localparam [1:0] CAST_WAIT = 2'd0;
    localparam [1:0] CAST_RUN = 2'd1;
    localparam [1:0] CAST_TAIL = 2'd2;

    genvar g;
    integer n;

    // STATE DECLARATIONS
    reg  [4:0]  phase;
    reg         phase_go;
    reg  [4:0]  realign_next;
    reg         restart_mode;
    reg         pending;
    reg         frame_request;
    reg  [3:0]  iteration;
    reg  [1:0]  engine_mode;
    reg  [2:0]  engine_kind;
    reg  [7:0]  block_exponent;
    reg  [7:0]  block_next;
    reg  [20:0] error_peak;

    reg         op_write;
    reg         op_update;
    reg         op_target;
    reg         op_smooth;
    reg         op_weight;
    reg         op_copy;
    reg  [1:0]  head_ring;
    reg  [2:0]  micro;
    reg  [6:0]  band_count;
    reg  [6:0]  cast_count;
    reg         cast_valid_1;
    reg         cast_valid_2;
    reg  [5:0]  cast_band_1;
    reg  [5:0]  cast_band_2;

    reg  [3:0]  read_group;
    reg  [2:0]  settle;
    reg  [3:0]  read_lane;
    reg         log_valid_1;
    reg         log_valid_2;
    reg         log_valid_3;
    reg  [2:0]  log_lane_1;
    reg  [2:0]  log_lane_2;
    reg  [2:0]  log_lane_3;
    reg  [43:0] log_value_1;
    reg  [43:0] log_value_2;
    reg  [5:0]  log_exponent_2;
    reg  [5:0]  log_exponent_3;
    reg         log_zero_2;
    reg         log_zero_3;
    reg  [6:0]  log_mantissa_3;

    reg  [1:0]  cast_state;
    reg  [2:0]  cast_gap;
    reg  [3:0]  cast_tail;
    reg  [7:0]  ready_q;
    reg  [7:0]  idle_q;

    // PHASE GROUPS
    wire engine_phase = (phase == PHASE_CLEAR) || (phase == PHASE_GAIN_READ) || (phase == PHASE_MANTISSA_READ)
                     || (phase == PHASE_WORD_READ) || (phase == PHASE_WEIGHT_WRITE) || (phase == PHASE_LEVEL_READ)
                     || (phase == PHASE_TARGET_LOW) || (phase == PHASE_TARGET_HIGH)
                     || (phase == PHASE_EXCITATION_READ) || (phase == PHASE_LOUDNESS_READ);
    wire write_phase = (phase == PHASE_GAIN_COPY) || (phase == PHASE_WEIGHT) || (phase == PHASE_TARGET)
                    || (phase == PHASE_UPDATE) || (phase == PHASE_SMOOTH);
    wire readout_phase = (phase == PHASE_SNAPSHOT) || (phase == PHASE_SUMS);
    // A solve is finished once its weights are computed. Its read-back write into words
    // 496 to 511 then always runs to the end: neither a clear of run nor a frame end cuts it.
    wire readback_write = !restart_mode && (phase == PHASE_WEIGHT_WRITE);
    wire solve_running = !restart_mode && (phase != PHASE_IDLE) && (phase != PHASE_REALIGN) && !readback_write;

    // ENGINE STATUS, FROM THE BANK GROUPS
    wire [3:0]   engine_run;
    wire [3:0]   engine_quiet;
    wire [3:0]   level_zero;
    wire [3:0]   scratch_zero;
    wire [3:0]   state_zero;
    wire [15:0]  state_count;
    wire         all_quiet = &engine_quiet;
    wire         any_run = |engine_run;
    wire         aligned = (&level_zero) && (&scratch_zero) && (&state_zero);
    reg          engine_start;
    reg  [1:0]   start_mode;
    reg  [2:0]   start_kind;

    // ring heads side by side
    wire [63:0]  level_head;
    wire [63:0]  gain_head;
    wire [63:0]  smoothed_head;
    wire [63:0]  target_head;
    wire [63:0]  scratch_head;

    // CLOCK GATES
    wire solver_awake = restart | frame_end | cancel | (phase != PHASE_IDLE) | frame_request | (~all_quiet)
                      | restart_done | solve_done | solve_late | solver_busy | energy_clear | spread_clear
                      | class_valid | bcast_valid;
    wire clk_solver;
    wire clk_compute;
    wire clk_cast;
    wire write_run;
    wire cast_advance;

    wdrc_clock_gate u_gate_solver (.clk(clk), .enable(solver_awake), .scan_en(scan_en), .gated_clk(clk_solver));
    wdrc_clock_gate u_gate_compute (.clk(clk_solver), .enable(write_run), .scan_en(scan_en), .gated_clk(clk_compute));
    wdrc_clock_gate u_gate_cast (.clk(clk_solver), .enable(cast_advance), .scan_en(scan_en), .gated_clk(clk_cast));

    // LANE STATUS INPUTS
    always @(posedge clk_solver or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ready_q <= 8'd0;
            idle_q <= 8'd0;
        end else begin
            ready_q <= lane_ready;
            idle_q <= lane_idle;
        end
    end

    // OPERATION FLAGS
    // Registered copies of the phase decode keep it off the datapath. A sweep starts at
    // least one cycle after its phase, so the flags are settled by then.
    always @(posedge clk_solver or negedge core_rst_n) begin
        if (!core_rst_n) begin
            op_write <= 1'b0;
            op_update <= 1'b0;
            op_target <= 1'b0;
            op_smooth <= 1'b0;
            op_weight <= 1'b0;
            op_copy <= 1'b0;
        end else begin
            op_write <= write_phase;
            op_update <= (phase == PHASE_UPDATE);
            op_target <= (phase == PHASE_TARGET);
            op_smooth <= (phase == PHASE_SMOOTH);
            op_weight <= (phase == PHASE_WEIGHT);
            op_copy <= (phase == PHASE_GAIN_COPY);
        end
    end

    // SWEEP CONTROL
    // A write-back sweep works on the head band of one ring for eight cycles, then turns
    // that ring with the results entering position 15, ring after ring. The broadcast
    // reads one band a cycle from the rings in turn.
    wire [1:0] sweep_ring = band_count[5:4];
    wire       cast_run = (phase == PHASE_BROADCAST) && phase_go && (cast_state == CAST_RUN);
    wire       cast_send_ok = (cast_gap >= 3'd5) && (&ready_q);
    wire       cast_busy = (cast_count < 7'd64) || cast_valid_1 || cast_valid_2;
    assign write_run = write_phase && phase_go && (band_count < 7'd64);
    assign cast_advance = cast_run && cast_busy && !(cast_valid_2 && !cast_send_ok);
    wire       long_band = op_update;
    wire [2:0] last_micro = long_band ? 3'd7 : 3'd4;
    wire       band_end = write_run && (micro == last_micro);
    wire       cast_read = cast_advance && (cast_count < 7'd64);
    wire       cast_emit = cast_advance && cast_valid_2;
    wire [6:0] band_count_next = band_end ? (band_count + 7'd1) : band_count;
    wire [6:0] cast_count_next = cast_read ? (cast_count + 7'd1) : cast_count;
    wire [3:0] compute_rotate = band_end ? (4'd1 << sweep_ring) : (cast_read ? (4'd1 << cast_count[1:0]) : 4'd0);

    // The ring whose head feeds the datapath is registered a cycle ahead, since it
    // selects some eighty multiplexers.
    always @(posedge clk_solver or negedge core_rst_n) begin
        if (!core_rst_n)
            head_ring <= 2'd0;
        else if (!phase_go)
            head_ring <= 2'd0;
        else if (op_write)
            head_ring <= band_count_next[5:4];
        else
            head_ring <= cast_count_next[1:0];
    end

    always @(posedge clk_solver or negedge core_rst_n) begin
        if (!core_rst_n) begin
            micro <= 3'd0;
            band_count <= 7'd0;
            cast_count <= 7'd0;
            cast_valid_1 <= 1'b0;
            cast_valid_2 <= 1'b0;
        end else if (!phase_go || !(write_phase || (phase == PHASE_BROADCAST))) begin
            micro <= 3'd0;
            band_count <= 7'd0;
            cast_count <= 7'd0;
            cast_valid_1 <= 1'b0;
            cast_valid_2 <= 1'b0;
        end else begin
            if (band_end)
                micro <= 3'd0;
            else if (write_run)
                micro <= micro + 3'd1;
            band_count <= band_count_next;
            if (cast_advance) begin
                cast_valid_1 <= cast_read;
                cast_valid_2 <= cast_valid_1;
            end
            cast_count <= cast_count_next;
        end
    end

    // HEAD SELECT
    wire [15:0] level_h = level_head[16*head_ring +: 16];
    wire [15:0] gain_h = gain_head[16*head_ring +: 16];
    wire [15:0] smoothed_h = smoothed_head[16*head_ring +: 16];
    wire [15:0] target_h = target_head[16*head_ring +: 16];
    wire [15:0] scratch_h = scratch_head[16*head_ring +: 16];
    wire [3:0]  band_h = state_count[4*head_ring +: 4];
    wire [5:0]  band_index = {head_ring, band_h[0], band_h[3:1]};

    // BAND DATAPATH
    // Cycle 0 loads the first operands, cycles 1 and 2 form the product from two half
    // products, cycle 3 takes the error and the first results, cycles 4 and 5 form the
    // second product, cycle 6 updates the gain and cycle 7 the exponent index. The other
    // sweeps end after cycle 4, the weights with their second product started in cycle 1.
    reg  [16:0] multiplier_a;
    reg  [20:0] multiplier_b;
    reg  [27:0] product_low;
    reg  [26:0] product_high;
    reg  [37:0] product;
    reg  [15:0] result_first;
    reg  [15:0] result_second;

    wire [17:0] loudness_h = {2'b00, scratch_h} + {block_exponent - 8'd37, 10'd0};
    wire        in_table_h = (level_h >= 16'd16384) && (level_h < 16'd40960);
    wire [16:0] gain_step_h = {gain_h[15], gain_h} - {smoothed_h[15], smoothed_h};
    wire [16:0] point_step_h = {scratch_h[15], scratch_h} - {target_h[15], target_h};
    wire [20:0] error_h = {{5{target_h[15]}}, target_h} - product[34:14];
    reg  [16:0] first_a;
    reg  [20:0] first_b;
    reg  [15:0] first_result;

    always @* begin
        if (op_update) begin
            first_a = {1'b0, loudness};
            first_b = {{3{loudness_h[17]}}, loudness_h};
        end else if (op_target) begin
            first_a = {5'd0, in_table_h ? level_h[11:0] : 12'd0};
            first_b = {{4{point_step_h[16]}}, point_step_h};
        end else if (op_smooth) begin
            first_a = {1'b0, smoothing};
            first_b = {{4{gain_step_h[16]}}, gain_step_h};
        end else begin
            first_a = {1'b0, scratch_h};
            first_b = {{5{target_h[15]}}, target_h};
        end
        if (op_target)
            first_result = target_h + product[27:12];
        else if (op_smooth)
            first_result = smoothed_h + product[30:15];
        else if (op_weight)
            first_result = product[31:16];
        else
            first_result = scratch_h;
    end

    wire [23:0] gain_sum = {{8{gain_h[15]}}, gain_h} + {product[37], product[37:15]};
    wire        gain_high = !gain_sum[23] && (gain_sum[22:14] != 9'd0);
    wire        gain_low = gain_sum[23] && (gain_sum[22:14] != 9'h1FF);
    wire [15:0] gain_clamped = gain_high ? 16'h3FFF : (gain_low ? 16'hC000 : gain_sum[15:0]);

    always @(posedge clk_compute) begin
        case (micro)
            3'd0: begin
                multiplier_a <= first_a;
                multiplier_b <= first_b;
            end
            3'd1: begin
                multiplier_a <= {1'b0, scratch_h};
                multiplier_b <= {{5{level_h[15]}}, level_h};
            end
            3'd3: begin
                multiplier_a <= {1'b0, solver_step};
                multiplier_b <= error_h;
                result_first <= first_result;
            end
            default: begin
            end
        endcase
        if (micro == last_micro - 3'd1) begin
            if (op_update)
                result_second <= gain_clamped;
            else if (op_copy)
                result_second <= scratch_h;
            else
                result_second <= gain_h;
        end
        product_low <= $signed(multiplier_a) * $signed({1'b0, multiplier_b[10:0]});
        product_high <= $signed(multiplier_a) * $signed(multiplier_b[20:11]);
        product <= {{10{product_low[27]}}, product_low} + {product_high, 11'd0};
    end

    // cycle 7: gained level, exponent index, block exponent and the values written back
    wire [17:0] gained = {2'b00, level_h} + {{2{result_second[15]}}, result_second};
    wire        index_phase = op_update || op_target;
    reg  [15:0] scratch_back;

    always @* begin
        if (op_weight)
            scratch_back = product[31:16];
        else if (op_smooth)
            scratch_back = {9'd0, result_first[10:4]};
        else if (op_copy)
            scratch_back = {9'd0, scratch_h[10:4]};
        else
            scratch_back = {9'd0, gained[9:3]};
    end

    wire       gain_back_phase = op_update || op_copy;
    wire       target_back_phase = op_target || op_weight;
    wire       smoothed_back_phase = op_smooth || op_copy;
    wire [3:0] write_ring = band_end ? (4'd1 << sweep_ring) : 4'd0;

    // BLOCK EXPONENT AND ERROR PEAK
    wire [20:0] error_magnitude = multiplier_b[20] ? (~multiplier_b + 21'd1) : multiplier_b;
    wire [7:0]  gained_exponent = gained[17:10];

    always @(posedge clk_solver or negedge core_rst_n) begin
        if (!core_rst_n) begin
            block_next <= 8'h80;
            error_peak <= 21'd0;
        end else if (write_phase && !phase_go) begin
            block_next <= 8'h80;
            error_peak <= 21'd0;
        end else if (write_run) begin
            if (band_end && index_phase && ($signed(gained_exponent) > $signed(block_next)))
                block_next <= gained_exponent;
            if ((micro == 3'd4) && op_update && (error_magnitude > error_peak))
                error_peak <= error_magnitude;
        end
    end

    // BROADCAST PIPELINE
    reg  [7:0]  cast_exponent;
    reg  [15:0] cast_mantissa;
    reg  [22:0] cast_excitation;
    wire [17:0] gained_h = {2'b00, level_h} + {{2{gain_h[15]}}, gain_h};
    wire [8:0]  cast_shift_full = {block_exponent[7], block_exponent} - {cast_exponent[7], cast_exponent};
    wire [4:0]  cast_shift = (cast_shift_full > 9'd22) ? 5'd23 : cast_shift_full[4:0];

    always @(posedge clk_cast) begin
        cast_exponent <= gained_h[17:10];
        cast_mantissa <= scratch_h;
        cast_band_1 <= band_index;
        cast_excitation <= {cast_mantissa, 7'd0} >> cast_shift;
        cast_band_2 <= cast_band_1;
    end

    // CLASS AND BROADCAST OUTPUTS
    wire [1:0] class_h = {1'b0, level_h >= class_limits[15:0]} + {1'b0, level_h >= class_limits[31:16]}
                       + {1'b0, level_h >= class_limits[47:32]};
    wire       class_send = write_run && (micro == 3'd0) && op_target;

    always @(posedge clk_solver or negedge core_rst_n) begin
        if (!core_rst_n) begin
            class_valid <= 1'b0;
            class_band <= 6'd0;
            class_value <= 2'd0;
            bcast_valid <= 1'b0;
            bcast_band <= 6'd0;
            bcast_value <= 24'd0;
            cast_gap <= 3'd0;
        end else begin
            class_valid <= class_send;
            if (class_send) begin
                class_band <= band_index;
                class_value <= class_h;
            end
            bcast_valid <= cast_emit;
            if (cast_emit) begin
                bcast_band <= cast_band_2;
                bcast_value <= {1'b0, cast_excitation};
            end
            if (cast_emit || spread_clear)
                cast_gap <= 3'd0;
            else if (cast_gap != 3'd7)
                cast_gap <= cast_gap + 3'd1;
        end
    end

    // ENERGY AND LOUDNESS READOUT
    // After a select changes, the lanes are read from the sixth cycle on, one a cycle.
    // The energy clear follows the last lane with the select unchanged.
    wire       snapshot = (phase == PHASE_SNAPSHOT);
    wire [2:0] select_next = read_group[2:0] + 3'd1;
    wire       readout_run = readout_phase && phase_go && (read_group < 4'd8);
    wire       lane_read = readout_run && (settle == 3'd5) && (read_lane < 4'd8);
    wire       group_end = readout_run && (read_lane == 4'd8) && (!snapshot || energy_clear);
    wire       readout_done = (read_group == 4'd8) && !log_valid_1 && !log_valid_2 && !log_valid_3;
    wire [43:0] lane_value = acc_data[44*read_lane[2:0] +: 44];

    always @(posedge clk_solver or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_group <= 4'd0;
            settle <= 3'd0;
            read_lane <= 4'd0;
            acc_select <= 4'd0;
            energy_clear <= 1'b0;
        end else if (!readout_phase || !phase_go) begin
            read_group <= 4'd0;
            settle <= 3'd0;
            read_lane <= 4'd0;
            energy_clear <= 1'b0;
            if (readout_phase)
                acc_select <= {!snapshot, 3'd0};
        end else begin
            energy_clear <= readout_run && snapshot && (read_lane == 4'd8) && !energy_clear;
            if (settle != 3'd5)
                settle <= settle + 3'd1;
            if (lane_read)
                read_lane <= read_lane + 4'd1;
            if (group_end) begin
                read_group <= read_group + 4'd1;
                read_lane <= 4'd0;
                settle <= 3'd0;
                acc_select <= {!snapshot, select_next};
            end
        end
    end

    // leading one, then the seven bits below it
    reg  [5:0] leading_one;
    wire [50:0] mantissa_wide = {log_value_2, 7'd0} >> log_exponent_2;

    always @* begin
        leading_one = 6'd0;
        for (n = 0; n < 44; n = n + 1) begin
            if (log_value_1[n])
                leading_one = n[5:0];
        end
    end

    always @(posedge clk_solver or negedge core_rst_n) begin
        if (!core_rst_n) begin
            log_valid_1 <= 1'b0;
            log_valid_2 <= 1'b0;
            log_valid_3 <= 1'b0;
        end else begin
            log_valid_1 <= lane_read;
            log_valid_2 <= log_valid_1 && readout_phase;
            log_valid_3 <= log_valid_2 && readout_phase;
        end
    end

    always @(posedge clk_solver) begin
        log_lane_1 <= read_lane[2:0];
        log_value_1 <= (!snapshot && lane_value[43]) ? 44'd0 : lane_value;
        log_lane_2 <= log_lane_1;
        log_value_2 <= log_value_1;
        log_exponent_2 <= leading_one;
        log_zero_2 <= (log_value_1 == 44'd0);
        log_lane_3 <= log_lane_2;
        log_exponent_3 <= log_exponent_2;
        log_zero_3 <= log_zero_2;
        log_mantissa_3 <= mantissa_wide[6:0];
    end

    // Bit 9 marks a zero value, whose logarithm is 0 whatever LOG2[0] holds.
    wire [15:0] log_word = {log_exponent_3, log_zero_3, 2'd0, log_mantissa_3};
    wire [3:0]  log_ring = log_valid_3 ? (4'd1 << log_lane_3[2:1]) : 4'd0;
    wire [3:0]  level_log_write = snapshot ? log_ring : 4'd0;
    wire [3:0]  scratch_log_write = snapshot ? 4'd0 : log_ring;

    // BROADCAST CONTROL
    wire cast_idle = &idle_q;

    always @(posedge clk_solver or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cast_state <= CAST_WAIT;
            cast_tail <= 4'd0;
            spread_clear <= 1'b0;
        end else begin
            spread_clear <= 1'b0;
            if ((phase != PHASE_BROADCAST) || !phase_go) begin
                cast_state <= CAST_WAIT;
                cast_tail <= 4'd0;
            end else if (cast_state == CAST_WAIT) begin
                if (cast_idle && !spread_clear) begin
                    spread_clear <= 1'b1;
                    cast_state <= CAST_RUN;
                end
            end else if (cast_state == CAST_RUN) begin
                if (!cast_busy)
                    cast_state <= CAST_TAIL;
            end else if (cast_tail != 4'd7) begin
                cast_tail <= cast_tail + 4'd1;
            end
        end
    end

    wire cast_done = (cast_state == CAST_TAIL) && (cast_tail == 4'd7) && cast_idle;

    // SEQUENCE
    wire last_iteration = (iteration == 4'd7) || (!full_solve && (error_peak < {5'd0, tolerance}));
    wire write_done = phase_go && (band_count == 7'd64);
    wire engine_done = phase_go && !any_run && !engine_start;

    always @* begin
        engine_start = 1'b0;
        start_mode = MODE_READ;
        start_kind = KIND_EXP2;
        case (phase)
            PHASE_CLEAR: start_mode = MODE_CLEAR;
            PHASE_GAIN_READ: start_kind = KIND_GAIN;
            PHASE_WORD_READ: start_kind = KIND_WORD;
            PHASE_LEVEL_READ: start_kind = KIND_LEVEL;
            PHASE_TARGET_LOW: start_kind = KIND_TARGET_LOW;
            PHASE_TARGET_HIGH: start_kind = KIND_TARGET_HIGH;
            PHASE_LOUDNESS_READ: start_kind = KIND_LOG2;
            PHASE_WEIGHT_WRITE: begin
                start_mode = MODE_WRITE;
                start_kind = restart_mode ? KIND_APPLIED : KIND_STAGING;
            end
            default: start_kind = KIND_EXP2;
        endcase
        if (!phase_go && all_quiet && engine_phase)
            engine_start = 1'b1;
        if ((phase == PHASE_IDLE) && frame_request && pending && all_quiet) begin
            engine_start = 1'b1;
            start_mode = MODE_WRITE;
            start_kind = KIND_APPLIED;
        end
    end

    always @(posedge clk_solver or negedge core_rst_n) begin
        if (!core_rst_n) begin
            phase <= PHASE_IDLE;
            phase_go <= 1'b0;
            realign_next <= PHASE_IDLE;
            restart_mode <= 1'b0;
            pending <= 1'b0;
            frame_request <= 1'b0;
            iteration <= 4'd0;
            engine_mode <= MODE_READ;
            engine_kind <= KIND_GAIN;
            block_exponent <= 8'd0;
            restart_done <= 1'b0;
            solve_done <= 1'b0;
            solve_late <= 1'b0;
            last_iterations <= 4'd0;
            solver_busy <= 1'b0;
        end else begin
            restart_done <= 1'b0;
            solve_done <= 1'b0;
            solve_late <= 1'b0;
            solver_busy <= (phase != PHASE_IDLE) || frame_request || !all_quiet || restart || frame_end;
            if (engine_start) begin
                engine_mode <= start_mode;
                engine_kind <= start_kind;
            end
            if (cancel && !readback_write) begin
                phase <= PHASE_REALIGN;
                phase_go <= 1'b0;
                realign_next <= PHASE_IDLE;
                restart_mode <= 1'b0;
                pending <= 1'b0;
                frame_request <= 1'b0;
            end else if (restart) begin
                phase <= PHASE_REALIGN;
                phase_go <= 1'b0;
                realign_next <= PHASE_CLEAR;
                restart_mode <= 1'b1;
                pending <= 1'b0;
                frame_request <= 1'b0;
            end else if (frame_end && solve_running) begin
                solve_late <= 1'b1;
                phase <= PHASE_REALIGN;
                phase_go <= 1'b0;
                realign_next <= PHASE_SNAPSHOT;
                iteration <= 4'd0;
            end else begin
                if (frame_end && !restart_mode)
                    frame_request <= 1'b1;
                // a clear of run during the read-back write cancels the weight copy
                if (cancel) begin
                    pending <= 1'b0;
                    frame_request <= 1'b0;
                end
                if (!phase_go && (engine_phase || write_phase) && all_quiet)
                    phase_go <= 1'b1;
                if (!phase_go && (readout_phase || (phase == PHASE_BROADCAST)))
                    phase_go <= 1'b1;
                case (phase)
                    PHASE_IDLE: begin
                        if (frame_request && all_quiet) begin
                            frame_request <= 1'b0;
                            pending <= 1'b0;
                            phase <= PHASE_SNAPSHOT;
                            phase_go <= 1'b0;
                            iteration <= 4'd0;
                        end
                    end
                    PHASE_REALIGN: begin
                        if (aligned) begin
                            phase <= realign_next;
                            phase_go <= 1'b0;
                            if (realign_next == PHASE_IDLE)
                                restart_done <= restart_mode;
                            if (realign_next == PHASE_IDLE)
                                restart_mode <= 1'b0;
                        end
                    end
                    PHASE_CLEAR: begin
                        if (engine_done) begin
                            phase <= PHASE_GAIN_READ;
                            phase_go <= 1'b0;
                        end
                    end
                    PHASE_GAIN_READ: begin
                        if (engine_done) begin
                            phase <= PHASE_GAIN_COPY;
                            phase_go <= 1'b0;
                        end
                    end
                    PHASE_GAIN_COPY: begin
                        if (write_done) begin
                            phase <= PHASE_MANTISSA_READ;
                            phase_go <= 1'b0;
                        end
                    end
                    PHASE_MANTISSA_READ: begin
                        if (engine_done) begin
                            phase <= PHASE_WORD_READ;
                            phase_go <= 1'b0;
                        end
                    end
                    PHASE_WORD_READ: begin
                        if (engine_done) begin
                            phase <= PHASE_WEIGHT;
                            phase_go <= 1'b0;
                        end
                    end
                    PHASE_WEIGHT: begin
                        if (write_done) begin
                            phase <= PHASE_WEIGHT_WRITE;
                            phase_go <= 1'b0;
                            if (!restart_mode) begin
                                pending <= 1'b1;
                                solve_done <= 1'b1;
                                last_iterations <= iteration;
                            end
                        end
                    end
                    PHASE_WEIGHT_WRITE: begin
                        if (engine_done) begin
                            phase <= PHASE_REALIGN;
                            phase_go <= 1'b0;
                            realign_next <= PHASE_IDLE;
                        end
                    end
                    PHASE_SNAPSHOT: begin
                        if (phase_go && readout_done) begin
                            phase <= PHASE_LEVEL_READ;
                            phase_go <= 1'b0;
                        end
                    end
                    PHASE_LEVEL_READ: begin
                        if (engine_done) begin
                            phase <= PHASE_TARGET_LOW;
                            phase_go <= 1'b0;
                        end
                    end
                    PHASE_TARGET_LOW: begin
                        if (engine_done) begin
                            phase <= PHASE_TARGET_HIGH;
                            phase_go <= 1'b0;
                        end
                    end
                    PHASE_TARGET_HIGH: begin
                        if (engine_done) begin
                            phase <= PHASE_TARGET;
                            phase_go <= 1'b0;
                        end
                    end
                    PHASE_TARGET: begin
                        if (write_done) begin
                            phase <= PHASE_EXCITATION_READ;
                            phase_go <= 1'b0;
                            block_exponent <= block_next;
                        end
                    end
                    PHASE_EXCITATION_READ: begin
                        if (engine_done) begin
                            phase <= PHASE_BROADCAST;
                            phase_go <= 1'b0;
                        end
                    end
                    PHASE_BROADCAST: begin
                        if (phase_go && cast_done) begin
                            phase <= PHASE_SUMS;
                            phase_go <= 1'b0;
                        end
                    end
                    PHASE_SUMS: begin
                        if (phase_go && readout_done) begin
                            phase <= PHASE_LOUDNESS_READ;
                            phase_go <= 1'b0;
                        end
                    end
                    PHASE_LOUDNESS_READ: begin
                        if (engine_done) begin
                            phase <= PHASE_UPDATE;
                            phase_go <= 1'b0;
                        end
                    end
                    PHASE_UPDATE: begin
                        if (write_done) begin
                            phase <= last_iteration ? PHASE_SMOOTH : PHASE_EXCITATION_READ;
                            phase_go <= 1'b0;
                            block_exponent <= block_next;
                            iteration <= iteration + 4'd1;
                        end
                    end
                    PHASE_SMOOTH: begin
                        if (write_done) begin
                            phase <= PHASE_MANTISSA_READ;
                            phase_go <= 1'b0;
                        end
                    end
                    default: begin
                        phase <= PHASE_IDLE;
                        phase_go <= 1'b0;
                    end
                endcase
            end
        end
    end

    wire abort = (cancel && !readback_write) || restart || (frame_end && solve_running);

    // BANK GROUPS
    // Group g holds bands 16g to 16g+15 of bank64 g. Ring position p holds the band
    // k = count + p of that group; band k is i = 8*k[0] + k[3:1] of the bank, so one
    // select of the lanes reads positions k = 2c and 2c+1 of every group.
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_group
            // ring registers
            reg  [255:0] level;
            reg  [255:0] scratch;
            reg  [255:0] gain;
            reg  [255:0] smoothed;
            reg  [255:0] target;
            reg  [3:0]   level_count;
            reg  [3:0]   scratch_count;
            reg  [3:0]   ring_count;

            // engine registers
            reg          run;
            reg  [7:0]   issued;
            reg  [4:0]   returned;
            reg          request;
            reg          request_write;
            reg          request_full;
            reg  [8:0]   request_addr;
            reg  [35:0]  request_data;
            reg  [1:0]   request_select;
            reg  [1:0]   outstanding;
            reg  [5:0]   select_line;

            wire [63:0]  rdata = solver_rdata[64*g +: 64];
            wire [1:0]   return_select = select_line[5:4];
            wire [15:0]  entry = rdata[16*return_select +: 16];
            wire         grant = solver_grant[g] & request;
            wire         slot = run & (~request | grant);
            wire         mode_read = (engine_mode == MODE_READ);
            wire         mode_write = (engine_mode == MODE_WRITE);
            wire         mode_clear = (engine_mode == MODE_CLEAR);
            wire         read_load = slot && mode_read && (issued < 8'd16);
            wire         write_load = slot && mode_write && (issued < 8'd16);
            wire         clear_load = slot && mode_clear && (issued < 8'd144);
            wire         any_load = read_load | write_load | clear_load;
            wire         read_return = solver_rvalid[g] && run && mode_read;
            wire         sweep_end = (mode_write && (issued == 8'd16)) || (mode_clear && (issued == 8'd144));

            // Reads run up to four bands ahead of the head, which moves on as data returns.
            wire [2:0]   ahead = issued[2:0] - returned[2:0];
            wire [3:0]   read_band = ring_count + {1'b0, ahead};
            wire [3:0]   read_i = {read_band[0], read_band[3:1]};
            wire [6:0]   level_ahead = level[16*ahead +: 7];
            wire [6:0]   scratch_ahead = scratch[16*ahead +: 7];
            wire [6:0]   read_index = (engine_kind == KIND_LEVEL) ? level_ahead : scratch_ahead;
            wire [6:0]   read_index_high = read_index + 7'd1;
            reg  [8:0]   read_addr;
            reg  [1:0]   read_select;

            always @* begin
                read_addr = {4'b1101, read_index[6:2]};
                read_select = read_index[1:0];
                case (engine_kind)
                    KIND_GAIN: begin
                        read_addr = {7'b1111011, read_i[3:2]};
                        read_select = read_i[1:0];
                    end
                    KIND_WORD: begin
                        read_addr = 9'd476 + {5'd0, read_i};
                        read_select = 2'd0;
                    end
                    KIND_LOG2: read_addr = {4'b1100, read_index[6:2]};
                    KIND_LEVEL: read_addr = {4'b1100, read_index[6:2]};
                    KIND_TARGET_LOW: read_addr = {4'b1110, read_index[6:2]};
                    KIND_TARGET_HIGH: begin
                        read_addr = {4'b1110, read_index_high[6:2]};
                        read_select = read_index_high[1:0];
                    end
                    default: read_addr = {4'b1101, read_index[6:2]};
                endcase
            end

            // head band for writes and returns
            wire [3:0]   head_i = {ring_count[0], ring_count[3:1]};
            wire [15:0]  head_scratch = scratch[15:0];
            wire [15:0]  head_target = target[15:0];
            wire [15:0]  head_smoothed = smoothed[15:0];
            wire [15:0]  head_level = level[15:0];
            wire [3:0]   applied_shift = {~head_smoothed[14], head_smoothed[13:11]};
            wire [8:0]   write_addr = (engine_kind == KIND_STAGING) ? {5'b11111, head_i} : {2'b01, head_i, 3'b111};
            wire [8:0]   clear_addr = issued[7] ? {5'b11111, issued[3:0]} : {2'b10, issued[6:0]};

            // table index of the target point below the level: 7i + p
            wire [5:0]   level_exponent = head_level[15:10];
            wire [5:0]   exponent_above = level_exponent - 6'd16;
            wire [2:0]   point = (level_exponent < 6'd16) ? 3'd0 : ((level_exponent >= 6'd40) ? 3'd6 : exponent_above[4:2]);
            wire [3:0]   level_i = {level_count[0], level_count[3:1]};
            wire [6:0]   target_entry = {level_i, 3'd0} - {3'd0, level_i} + {4'd0, point};

            // request
            always @(posedge clk_solver or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    request <= 1'b0;
                    request_write <= 1'b0;
                    request_full <= 1'b1;
                    request_addr <= 9'd0;
                    request_data <= 36'd0;
                    request_select <= 2'd0;
                end else if (any_load) begin
                    request <= 1'b1;
                    request_write <= write_load | clear_load;
                    request_full <= clear_load || (engine_kind == KIND_STAGING);
                    if (write_load)
                        request_addr <= write_addr;
                    else if (clear_load)
                        request_addr <= clear_addr;
                    else
                        request_addr <= read_addr;
                    request_data <= clear_load ? 36'd0 : {head_scratch, head_target, applied_shift};
                    request_select <= read_select;
                end else if (grant) begin
                    request <= 1'b0;
                end
            end

            // sweep counters; the select of each read follows it to its data, three cycles on
            always @(posedge clk_solver or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    run <= 1'b0;
                    issued <= 8'd0;
                    returned <= 5'd0;
                    outstanding <= 2'd0;
                    select_line <= 6'd0;
                end else begin
                    select_line <= {select_line[3:0], request_select};
                    outstanding <= outstanding + {1'b0, grant && !request_write} - {1'b0, solver_rvalid[g]};
                    if (abort) begin
                        run <= 1'b0;
                    end else if (engine_start) begin
                        run <= 1'b1;
                        issued <= 8'd0;
                        returned <= 5'd0;
                    end else begin
                        if (any_load)
                            issued <= issued + 8'd1;
                        if (read_return)
                            returned <= returned + 5'd1;
                        if (read_return && (returned == 5'd15))
                            run <= 1'b0;
                        if (slot && sweep_end)
                            run <= 1'b0;
                    end
                end
            end

            // ring rotations
            wire realign = (phase == PHASE_REALIGN);
            wire rotate_level = read_return | compute_rotate[g] | level_log_write[g] | (realign && (level_count != 4'd0));
            wire rotate_scratch = read_return | compute_rotate[g] | write_load | scratch_log_write[g]
                                | (realign && (scratch_count != 4'd0));
            wire rotate_state = read_return | compute_rotate[g] | write_load | (realign && (ring_count != 4'd0));
            wire clk_level;
            wire clk_scratch;
            wire clk_state;

            wdrc_clock_gate u_gate_level (.clk(clk_solver), .enable(rotate_level), .scan_en(scan_en), .gated_clk(clk_level));
            wdrc_clock_gate u_gate_scratch (.clk(clk_solver), .enable(rotate_scratch), .scan_en(scan_en), .gated_clk(clk_scratch));
            wdrc_clock_gate u_gate_state (.clk(clk_solver), .enable(rotate_state), .scan_en(scan_en), .gated_clk(clk_state));

            // values entering position 15
            wire return_level = read_return && ((engine_kind == KIND_LEVEL) || (engine_kind == KIND_WORD));
            wire return_target = read_return && ((engine_kind == KIND_TARGET_LOW) || (engine_kind == KIND_WORD));
            wire return_scratch = read_return && (engine_kind != KIND_WORD) && (engine_kind != KIND_TARGET_LOW);
            wire [15:0] level_log = head_level[9] ? 16'd0 : {head_level[15:10], entry[15:6]};
            wire [15:0] scratch_log = head_scratch[9] ? 16'd0 : {head_scratch[15:10], entry[15:6]};
            wire [15:0] level_return = (engine_kind == KIND_WORD) ? rdata[31:16] : level_log;
            wire [15:0] scratch_return = (engine_kind == KIND_LOG2) ? scratch_log
                                       : (engine_kind == KIND_LEVEL) ? {9'd0, target_entry}
                                       : entry;
            wire [15:0] level_tail = level_log_write[g] ? log_word : (return_level ? level_return : head_level);
            wire [15:0] scratch_kept = write_ring[g] ? scratch_back : head_scratch;
            wire [15:0] scratch_tail = scratch_log_write[g] ? log_word : (return_scratch ? scratch_return : scratch_kept);
            wire [15:0] target_kept = (write_ring[g] && target_back_phase) ? result_first : head_target;
            wire [15:0] target_tail = return_target ? entry : target_kept;
            wire [15:0] gain_tail = (write_ring[g] && gain_back_phase) ? result_second : gain[15:0];
            wire [15:0] smoothed_tail = (write_ring[g] && smoothed_back_phase) ? result_first : head_smoothed;

            always @(posedge clk_level) begin
                level <= {level_tail, level[255:16]};
            end

            always @(posedge clk_scratch) begin
                scratch <= {scratch_tail, scratch[255:16]};
            end

            always @(posedge clk_state) begin
                gain <= {gain_tail, gain[255:16]};
                smoothed <= {smoothed_tail, smoothed[255:16]};
                target <= {target_tail, target[255:16]};
            end

            always @(posedge clk_level or negedge core_rst_n) begin
                if (!core_rst_n)
                    level_count <= 4'd0;
                else
                    level_count <= level_count + 4'd1;
            end

            always @(posedge clk_scratch or negedge core_rst_n) begin
                if (!core_rst_n)
                    scratch_count <= 4'd0;
                else
                    scratch_count <= scratch_count + 4'd1;
            end

            always @(posedge clk_state or negedge core_rst_n) begin
                if (!core_rst_n)
                    ring_count <= 4'd0;
                else
                    ring_count <= ring_count + 4'd1;
            end

            // status and positions
            assign engine_run[g] = run;
            assign engine_quiet[g] = !run && !request && (outstanding == 2'd0);
            assign level_zero[g] = (level_count == 4'd0);
            assign scratch_zero[g] = (scratch_count == 4'd0);
            assign state_zero[g] = (ring_count == 4'd0);
            assign state_count[4*g +: 4] = ring_count;
            assign level_head[16*g +: 16] = level[15:0];
            assign gain_head[16*g +: 16] = gain[15:0];
            assign smoothed_head[16*g +: 16] = smoothed[15:0];
            assign target_head[16*g +: 16] = target[15:0];
            assign scratch_head[16*g +: 16] = scratch[15:0];

            // bank port
            assign solver_req[g] = request;
            assign solver_write[g] = request_write;
            assign solver_addr[9*g +: 9] = request_addr;
            assign solver_wdata[64*g +: 64] = {request_data[35:4], 8'd0, request_data[3:0], 20'd0};
            assign solver_wmask[64*g +: 64] = {32'hFFFFFFFF, {8{request_full}}, 4'hF, {20{request_full}}};
        end
    endgenerate

endmodule
