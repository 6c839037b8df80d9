// Filter lane with a 24x16 Booth multiplier shared by filter, energy, synthesis and spreading.
module wdrc_lane #(
    parameter LANE = 0
) (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        scan_en,

    // sequencer, one cycle early
    input  wire        pass_enable,
    input  wire        restart,

    // sample broadcast
    input  wire [15:0] sample_x0,
    input  wire [15:0] sample_x1,
    input  wire [15:0] sample_x2,

    // bank64 pass port
    output reg         bank_req,
    output reg         bank_write,
    output reg  [8:0]  bank_addr,
    output wire [47:0] bank_wdata,
    input  wire [63:0] bank_rdata,

    // bank32 weight port
    output wire        weight_req,
    output wire [8:0]  weight_addr,
    input  wire [31:0] weight_rdata,

    // solver bus
    input  wire [3:0]  acc_select,
    input  wire        energy_clear,
    input  wire        spread_clear,
    input  wire        class_valid,
    input  wire [5:0]  class_band,
    input  wire [1:0]  class_value,
    input  wire        bcast_valid,
    input  wire [5:0]  bcast_band,
    input  wire [23:0] bcast_value,
    output reg  [43:0] acc_data,
    output reg         lane_ready,
    output reg         lane_idle,

    // synthesis
    output reg  [59:0] partial_sum
);

    localparam [0:0] SIDE = (LANE % 2 == 1) ? 1'b1 : 1'b0;   // lane B of its bank
    localparam [9:0] PASS_LAST = 10'd535;   // last schedule step of a pass
    localparam [6:0] FIRST_BAND = LANE * 8;

    // DEST CODES
    localparam [1:0] DEST_FILTER = 2'd0;
    localparam [1:0] DEST_ENERGY = 2'd1;
    localparam [1:0] DEST_SYNTH = 2'd2;
    localparam [1:0] DEST_SPREAD = 2'd3;

    integer entry_index;
    integer class_index;
    integer flag_index;

    // UNGATED CONTROL
    // phase_q gives lane A the even and lane B the odd bank32 cycles. All lanes
    // leave reset on the same edge, so their phases agree without a shared wire.
    reg pass_q;
    reg restart_q;
    reg phase_q;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pass_q <= 1'b0;
            restart_q <= 1'b0;
            phase_q <= 1'b0;
        end else begin
            pass_q <= pass_enable;
            restart_q <= restart;
            phase_q <= ~phase_q;
        end
    end

    // COARSE GATE
    reg        trail_q;
    reg        refresh_q;
    reg  [3:0] select_q;
    reg  [2:0] queue_count;
    reg  [2:0] fetch_valid;
    reg        op_valid;
    reg        m1_valid;
    reg        a_filter;        // A stage one-hot selects
    reg        a_energy;
    reg        a_synth;
    reg        a_spread;
    reg        r_pending;
    wire       m2_valid = a_filter | a_energy | a_synth | a_spread;

    wire select_moved = (acc_select != select_q);
    wire bus_event = bcast_valid | class_valid | energy_clear | spread_clear | select_moved;
    wire work_left = (queue_count != 3'd0) | (|fetch_valid) | op_valid | m1_valid | m2_valid | r_pending;
    wire lane_enable = pass_q | trail_q | restart_q | refresh_q | bus_event | work_left;
    wire clk_lane;

    wdrc_clock_gate u_gate_lane (
        .clk(clk),
        .enable(lane_enable),
        .scan_en(scan_en),
        .gated_clk(clk_lane)
    );

    // PASS SCHEDULE
    // Step m counts from 0 at G0 - 8 of this lane; group g starts at m = 8g + 8.
    reg [9:0] step;

    always @(posedge clk_lane or negedge core_rst_n) begin
        if (!core_rst_n) begin
            step <= 10'd0;
            trail_q <= 1'b0;
        end else begin
            trail_q <= pass_q;
            if (!pass_q)
                step <= 10'd0;
            else if (step != PASS_LAST)
                step <= step + 10'd1;
        end
    end

    wire [6:0] step_group = step[9:3];
    wire [2:0] step_slot = step[2:0];
    wire       read_group = pass_q && step_group <= 7'd63;
    wire [2:0] filter_section = step_group[2:0] - 3'd1;
    wire [5:0] write_group = step_group[5:0] - 6'd2;
    wire       filter_step = pass_q && step_group >= 7'd1 && step_group <= 7'd64 && step_slot <= 3'd4;
    wire       energy_group = pass_q && step_group[2:0] == 3'd1 && step_group >= 7'd9 && step_group <= 7'd65;
    wire       synth_group = pass_q && step_group[2:0] == 3'd2 && step_group >= 7'd10 && step_group <= 7'd66;
    wire       first_section = filter_section == 3'd0;
    wire [2:0] energy_channel = step_group[5:3] - 3'd1;

    // BANK64 REQUESTS
    wire request_coef0 = read_group && step_slot == 3'd0;
    wire request_state = read_group && step_slot == 3'd1;
    wire request_write = pass_q && step_slot == 3'd2 && step_group >= 7'd2 && step_group <= 7'd65;
    wire request_coef1 = read_group && step_slot == 3'd3;

    always @(posedge clk_lane or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bank_req <= 1'b0;
            bank_write <= 1'b0;
            bank_addr <= 9'd0;
        end else begin
            bank_req <= request_coef0 | request_state | request_write | request_coef1;
            bank_write <= request_write;
            if (request_write)
                bank_addr <= {2'b10, SIDE, write_group};
            else if (request_state)
                bank_addr <= {2'b10, SIDE, step_group[5:0]};
            else if (request_coef1)
                bank_addr <= {2'b01, SIDE, step_group[5:0]};
            else
                bank_addr <= {2'b00, SIDE, step_group[5:0]};
        end
    end

    // WORD REGISTERS
    reg [63:0] coef0_word;      // b0, b1, b2, a1
    reg [47:0] state_word;      // y[n-1], y[n-2] of this section
    reg [47:0] prior_state;     // old state of the previous section
    reg [15:0] coef_a2;
    reg [3:0]  coef_shift;
    reg [15:0] synth_a0;
    reg [15:0] synth_a1;
    reg [3:0]  synth_shift;
    reg [23:0] synth_y1;
    reg [23:0] section_out;     // R stage

    wire load_coef0 = read_group && step_slot == 3'd4;
    wire load_state = read_group && step_slot == 3'd5;
    wire load_prior = pass_q && step_group <= 7'd64 && step_slot == 3'd5;
    wire load_coef1 = read_group && step_slot == 3'd7;
    wire last_section = step_group[2:0] == 3'd7;
    wire load_synth_weight = load_coef1 && last_section;
    wire load_synth_state = load_state && last_section;

    wire clk_coef0;
    wire clk_state;
    wire clk_prior;
    wire clk_coef1;
    wire clk_synth_weight;
    wire clk_synth_state;

    wdrc_clock_gate u_gate_coef0 (.clk(clk_lane), .enable(load_coef0), .scan_en(scan_en), .gated_clk(clk_coef0));
    wdrc_clock_gate u_gate_state (.clk(clk_lane), .enable(load_state), .scan_en(scan_en), .gated_clk(clk_state));
    wdrc_clock_gate u_gate_prior (.clk(clk_lane), .enable(load_prior), .scan_en(scan_en), .gated_clk(clk_prior));
    wdrc_clock_gate u_gate_coef1 (.clk(clk_lane), .enable(load_coef1), .scan_en(scan_en), .gated_clk(clk_coef1));
    wdrc_clock_gate u_gate_synth_weight (.clk(clk_lane), .enable(load_synth_weight), .scan_en(scan_en), .gated_clk(clk_synth_weight));
    wdrc_clock_gate u_gate_synth_state (.clk(clk_lane), .enable(load_synth_state), .scan_en(scan_en), .gated_clk(clk_synth_state));

    always @(posedge clk_coef0 or negedge core_rst_n) begin
        if (!core_rst_n)
            coef0_word <= 64'd0;
        else
            coef0_word <= bank_rdata;
    end

    always @(posedge clk_state or negedge core_rst_n) begin
        if (!core_rst_n)
            state_word <= 48'd0;
        else
            state_word <= bank_rdata[47:0];
    end

    always @(posedge clk_prior or negedge core_rst_n) begin
        if (!core_rst_n)
            prior_state <= 48'd0;
        else
            prior_state <= state_word;
    end

    always @(posedge clk_coef1 or negedge core_rst_n) begin
        if (!core_rst_n) begin
            coef_a2 <= 16'd0;
            coef_shift <= 4'd0;
        end else begin
            coef_a2 <= bank_rdata[15:0];
            coef_shift <= bank_rdata[19:16];
        end
    end

    always @(posedge clk_synth_weight or negedge core_rst_n) begin
        if (!core_rst_n) begin
            synth_shift <= 4'd0;
            synth_a0 <= 16'd0;
            synth_a1 <= 16'd0;
        end else begin
            synth_shift <= bank_rdata[23:20];
            synth_a0 <= bank_rdata[47:32];
            synth_a1 <= bank_rdata[63:48];
        end
    end

    always @(posedge clk_synth_state or negedge core_rst_n) begin
        if (!core_rst_n)
            synth_y1 <= 24'd0;
        else
            synth_y1 <= bank_rdata[23:0];
    end

    // State write of the previous group: new y[n-1] from R, new y[n-2] from the old y[n-1].
    assign bank_wdata = {prior_state[23:0], section_out};

    // SPREADING QUEUE
    reg  [1:0]  level_class [0:7];
    wire [4:0]  queue_offset [0:3];
    wire [22:0] queue_value [0:3];
    reg  [1:0]  queue_write;
    reg  [1:0]  queue_head;
    reg  [2:0]  queue_unread;
    reg         band_started;
    reg  [2:0]  band_next;
    reg  [1:0]  fetch_entry [0:2];
    reg  [2:0]  fetch_band [0:2];
    reg  [2:0]  fetch_half;
    reg  [2:0]  fetch_last;

    // Offset d = j - 8*LANE + 8 covers the bands i of this lane with k = d - (i - 8*LANE).
    wire [6:0] bcast_offset = {1'b0, bcast_band} + 7'd8 - FIRST_BAND;
    wire       bcast_hit = bcast_valid && bcast_offset <= 7'd22;
    wire       enqueue = bcast_hit && !restart_q;

    wire [4:0] head_offset = queue_offset[queue_head];
    wire [2:0] head_first = (head_offset >= 5'd15) ? head_offset[2:0] - 3'd7 : 3'd0;
    wire [2:0] head_last = (head_offset >= 5'd7) ? 3'd7 : head_offset[2:0];
    wire [2:0] fetch_now = band_started ? band_next : head_first;
    wire [3:0] fetch_k = head_offset[3:0] - {1'b0, fetch_now};
    wire       fetch_final = fetch_now == head_last;

    // A weight read at e issues its product at e + 3; the slot must be free then.
    wire [9:0] ahead = step + 10'd3;
    wire [6:0] ahead_group = ahead[9:3];
    wire [2:0] ahead_slot = ahead[2:0];
    wire ahead_filter = ahead_group >= 7'd1 && ahead_group <= 7'd64 && ahead_slot <= 3'd4;
    wire ahead_energy = ahead_group[2:0] == 3'd1 && ahead_group >= 7'd9 && ahead_group <= 7'd65 && ahead_slot >= 3'd5;
    wire ahead_synth = ahead_group[2:0] == 3'd2 && ahead_group >= 7'd10 && ahead_group <= 7'd66 && ahead_slot == 3'd5;
    wire ahead_busy = pass_q && (ahead_filter || ahead_energy || ahead_synth);
    wire fetch = (queue_unread != 3'd0) && (phase_q == SIDE) && !ahead_busy && !restart_q;

    assign weight_req = fetch;
    assign weight_addr = {SIDE, fetch_now, level_class[fetch_now], fetch_k[3:1]};

    wire release_entry = fetch_valid[2] && fetch_last[2];
    wire spread_flight;
    wire [2:0] count_next = queue_count + {2'b00, enqueue} - {2'b00, release_entry};

    always @(posedge clk_lane or negedge core_rst_n) begin
        if (!core_rst_n) begin
            queue_write <= 2'd0;
            queue_head <= 2'd0;
            queue_count <= 3'd0;
            queue_unread <= 3'd0;
            band_started <= 1'b0;
            band_next <= 3'd0;
            fetch_valid <= 3'd0;
            fetch_half <= 3'd0;
            fetch_last <= 3'd0;
            for (entry_index = 0; entry_index < 3; entry_index = entry_index + 1) begin
                fetch_entry[entry_index] <= 2'd0;
                fetch_band[entry_index] <= 3'd0;
            end
            lane_ready <= 1'b1;
            lane_idle <= 1'b1;
        end else if (restart_q) begin
            queue_write <= 2'd0;
            queue_head <= 2'd0;
            queue_count <= 3'd0;
            queue_unread <= 3'd0;
            band_started <= 1'b0;
            fetch_valid <= 3'd0;
            lane_ready <= 1'b1;
            lane_idle <= 1'b1;
        end else begin
            if (enqueue)
                queue_write <= queue_write + 2'd1;
            queue_count <= count_next;
            queue_unread <= queue_unread + {2'b00, enqueue} - {2'b00, fetch && fetch_final};
            if (fetch) begin
                band_started <= !fetch_final;
                band_next <= fetch_now + 3'd1;
                if (fetch_final)
                    queue_head <= queue_head + 2'd1;
            end
            fetch_valid <= {fetch_valid[1:0], fetch};
            fetch_half <= {fetch_half[1:0], fetch_k[0]};
            fetch_last <= {fetch_last[1:0], fetch_final};
            fetch_entry[0] <= queue_head;
            fetch_band[0] <= fetch_now;
            for (entry_index = 1; entry_index < 3; entry_index = entry_index + 1) begin
                fetch_entry[entry_index] <= fetch_entry[entry_index-1];
                fetch_band[entry_index] <= fetch_band[entry_index-1];
            end
            lane_ready <= count_next <= 3'd3;
            lane_idle <= count_next == 3'd0 && !enqueue && !(|fetch_valid) && !spread_flight;
        end
    end

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_queue
            localparam [1:0] ENTRY = e;
            reg  [4:0]  offset;
            reg  [22:0] value;
            wire        clk_entry;

            wdrc_clock_gate u_gate_entry (
                .clk(clk_lane),
                .enable(enqueue && queue_write == ENTRY),
                .scan_en(scan_en),
                .gated_clk(clk_entry)
            );

            always @(posedge clk_entry or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    offset <= 5'd0;
                    value <= 23'd0;
                end else begin
                    offset <= bcast_offset[4:0];
                    value <= bcast_value[22:0];
                end
            end

            assign queue_offset[e] = offset;
            assign queue_value[e] = value;
        end
    endgenerate

    // LEVEL CLASSES
    wire class_hit = class_valid && class_band[5:3] == FIRST_BAND[5:3];
    wire clk_class;

    wdrc_clock_gate u_gate_class (.clk(clk_lane), .enable(class_hit | restart_q), .scan_en(scan_en), .gated_clk(clk_class));

    always @(posedge clk_class or negedge core_rst_n) begin
        if (!core_rst_n) begin
            for (class_index = 0; class_index < 8; class_index = class_index + 1)
                level_class[class_index] <= 2'd0;
        end else begin
            for (class_index = 0; class_index < 8; class_index = class_index + 1) begin
                if (restart_q)
                    level_class[class_index] <= 2'd0;
                else if (class_band[2:0] == class_index[2:0])
                    level_class[class_index] <= class_value;
            end
        end
    end

    // OPERAND SELECT
    reg         issue;
    reg  [23:0] issue_x;
    reg  [15:0] issue_y;
    reg         issue_neg;
    reg  [1:0]  issue_dest;
    reg  [2:0]  issue_index;
    reg  [4:0]  issue_shift;    // arithmetic right shift of product << 15
    reg         issue_round;
    reg         issue_first;
    reg         issue_last;

    wire [15:0] fetch_weight = fetch_half[2] ? weight_rdata[31:16] : weight_rdata[15:0];
    wire [4:0]  filter_shift = 5'd15 + {1'b0, coef_shift};
    wire [4:0]  synth_left = 5'd15 - {1'b0, synth_shift};

    always @* begin
        issue = 1'b0;
        issue_x = section_out;
        issue_y = coef0_word[15:0];
        issue_neg = 1'b0;
        issue_dest = DEST_FILTER;
        issue_index = energy_channel;
        issue_shift = 5'd15;
        issue_round = 1'b0;
        issue_first = 1'b0;
        issue_last = 1'b0;
        if (filter_step) begin
            issue = 1'b1;
            case (step_slot)
                3'd0: begin
                    issue_x = state_word[23:0];
                    issue_y = coef0_word[63:48];
                    issue_neg = 1'b1;
                    issue_first = 1'b1;
                end
                3'd1: begin
                    issue_x = state_word[47:24];
                    issue_y = coef_a2;
                    issue_neg = 1'b1;
                end
                3'd2: begin
                    issue_x = first_section ? {sample_x1, 8'd0} : prior_state[23:0];
                    issue_y = coef0_word[31:16];
                    issue_shift = filter_shift;
                end
                3'd3: begin
                    issue_x = first_section ? {sample_x2, 8'd0} : prior_state[47:24];
                    issue_y = coef0_word[47:32];
                    issue_shift = filter_shift;
                end
                default: begin
                    issue_x = first_section ? {sample_x0, 8'd0} : section_out;
                    issue_y = coef0_word[15:0];
                    issue_shift = filter_shift;
                    issue_last = 1'b1;
                end
            endcase
        end else if (energy_group && step_slot == 3'd5) begin
            issue = 1'b1;
            issue_y = section_out[23:8];
            issue_dest = DEST_ENERGY;
        end else if (energy_group && step_slot == 3'd6) begin
            issue = 1'b1;
            issue_y = {8'd0, section_out[7:0]};
            issue_dest = DEST_ENERGY;
            issue_shift = 5'd23;
            issue_round = 1'b1;
        end else if (energy_group && step_slot == 3'd7) begin
            issue = 1'b1;
            issue_y = synth_a0;
            issue_dest = DEST_SYNTH;
            issue_shift = synth_left;
        end else if (synth_group && step_slot == 3'd5) begin
            issue = 1'b1;
            issue_x = synth_y1;
            issue_y = synth_a1;
            issue_dest = DEST_SYNTH;
            issue_shift = synth_left;
        end else if (fetch_valid[2]) begin
            issue = 1'b1;
            issue_x = {1'b0, queue_value[fetch_entry[2]]};
            issue_y = fetch_weight;
            issue_dest = DEST_SPREAD;
            issue_index = fetch_band[2];
        end
        if (restart_q)
            issue = 1'b0;
    end

    // OPERAND REGISTERS
    reg [23:0] op_x;
    reg [15:0] op_y;
    reg        op_neg;
    reg [1:0]  op_dest;
    reg [2:0]  op_index;
    reg [4:0]  op_shift;
    reg        op_round;
    reg        op_first;
    reg        op_last;
    wire       clk_op;

    wdrc_clock_gate u_gate_op (.clk(clk_lane), .enable(issue), .scan_en(scan_en), .gated_clk(clk_op));

    always @(posedge clk_op or negedge core_rst_n) begin
        if (!core_rst_n) begin
            op_x <= 24'd0;
            op_y <= 16'd0;
            op_neg <= 1'b0;
            op_dest <= 2'd0;
            op_index <= 3'd0;
            op_shift <= 5'd0;
            op_round <= 1'b0;
            op_first <= 1'b0;
            op_last <= 1'b0;
        end else begin
            op_x <= issue_x;
            op_y <= issue_y;
            op_neg <= issue_neg;
            op_dest <= issue_dest;
            op_index <= issue_index;
            op_shift <= issue_shift;
            op_round <= issue_round;
            op_first <= issue_first;
            op_last <= issue_last;
        end
    end

    // M1 BOOTH PARTIAL PRODUCTS
    // Radix-4 digits of op_y select 0, x or 2x; a subtraction flips every digit sign.
    // Sign extension uses the inverted sign bit and one constant row, 2^40 - 21845 * 2^24.
    localparam [39:0] SIGN_CONSTANT = 40'hAAAB000000;

    wire [16:0] booth_y = {op_y, 1'b0};
    wire [24:0] x_single = {op_x[23], op_x};
    wire [24:0] x_double = {op_x, 1'b0};
    wire [39:0] row [0:8];
    wire [7:0]  digit_neg;

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_booth
            wire [2:0]  bits = booth_y[2*j+2:2*j];
            wire        single = bits[1] ^ bits[0];
            wire        double = (bits == 3'b100) | (bits == 3'b011);
            wire [24:0] magnitude = single ? x_single : (double ? x_double : 25'd0);
            wire [24:0] partial = magnitude ^ {25{digit_neg[j]}};
            wire [39:0] placed = {15'd0, ~partial[24], partial[23:0]} << (2 * j);

            assign digit_neg[j] = bits[2] ^ op_neg;
            if (j == 0) begin : g_first
                assign row[j] = placed;
            end else begin : g_next
                assign row[j] = placed | ({39'd0, digit_neg[j-1]} << (2 * j - 2));
            end
        end
    endgenerate

    assign row[8] = SIGN_CONSTANT | ({39'd0, digit_neg[7]} << 14);

    // M1 CARRY-SAVE TREE
    wire [39:0] l1_sum [0:2];
    wire [39:0] l1_carry [0:2];
    wire [39:0] l2_sum [0:1];
    wire [39:0] l2_carry [0:1];
    wire [39:0] l3_sum;
    wire [39:0] l3_carry;
    wire [39:0] tree_sum;
    wire [39:0] tree_carry;

    generate
        for (j = 0; j < 3; j = j + 1) begin : g_level1
            assign l1_sum[j] = row[3*j] ^ row[3*j+1] ^ row[3*j+2];
            assign l1_carry[j] = ((row[3*j] & row[3*j+1]) | (row[3*j] & row[3*j+2]) | (row[3*j+1] & row[3*j+2])) << 1;
        end
    endgenerate

    assign l2_sum[0] = l1_sum[0] ^ l1_carry[0] ^ l1_sum[1];
    assign l2_carry[0] = ((l1_sum[0] & l1_carry[0]) | (l1_sum[0] & l1_sum[1]) | (l1_carry[0] & l1_sum[1])) << 1;
    assign l2_sum[1] = l1_carry[1] ^ l1_sum[2] ^ l1_carry[2];
    assign l2_carry[1] = ((l1_carry[1] & l1_sum[2]) | (l1_carry[1] & l1_carry[2]) | (l1_sum[2] & l1_carry[2])) << 1;

    assign l3_sum = l2_sum[0] ^ l2_carry[0] ^ l2_sum[1];
    assign l3_carry = ((l2_sum[0] & l2_carry[0]) | (l2_sum[0] & l2_sum[1]) | (l2_carry[0] & l2_sum[1])) << 1;

    assign tree_sum = l3_sum ^ l3_carry ^ l2_carry[1];
    assign tree_carry = ((l3_sum & l3_carry) | (l3_sum & l2_carry[1]) | (l3_carry & l2_carry[1])) << 1;

    // M1 REGISTERS
    reg [39:0] m1_sum;
    reg [39:0] m1_carry;
    reg [1:0]  m1_dest;
    reg [2:0]  m1_index;
    reg [4:0]  m1_shift;
    reg        m1_round;
    reg        m1_first;
    reg        m1_last;
    wire       clk_m1;

    wdrc_clock_gate u_gate_m1 (.clk(clk_lane), .enable(op_valid), .scan_en(scan_en), .gated_clk(clk_m1));

    always @(posedge clk_m1 or negedge core_rst_n) begin
        if (!core_rst_n) begin
            m1_sum <= 40'd0;
            m1_carry <= 40'd0;
            m1_dest <= 2'd0;
            m1_index <= 3'd0;
            m1_shift <= 5'd0;
            m1_round <= 1'b0;
            m1_first <= 1'b0;
            m1_last <= 1'b0;
        end else begin
            m1_sum <= tree_sum;
            m1_carry <= tree_carry;
            m1_dest <= op_dest;
            m1_index <= op_index;
            m1_shift <= op_shift;
            m1_round <= op_round;
            m1_first <= op_first;
            m1_last <= op_last;
        end
    end

    // M2 CARRY-PROPAGATE ADD
    reg [39:0] product;
    reg [2:0]  m2_index;
    reg [4:0]  m2_shift;
    reg        m2_round;
    reg        m2_first;
    reg        m2_last;
    wire       clk_m2;

    wdrc_clock_gate u_gate_m2 (.clk(clk_lane), .enable(m1_valid), .scan_en(scan_en), .gated_clk(clk_m2));

    always @(posedge clk_m2 or negedge core_rst_n) begin
        if (!core_rst_n) begin
            product <= 40'd0;
            m2_index <= 3'd0;
            m2_shift <= 5'd0;
            m2_round <= 1'b0;
            m2_first <= 1'b0;
            m2_last <= 1'b0;
        end else begin
            product <= m1_sum + m1_carry;
            m2_index <= m1_index;
            m2_shift <= m1_shift;
            m2_round <= m1_round;
            m2_first <= m1_first;
            m2_last <= m1_last;
        end
    end

    // PIPELINE VALIDS
    // The A stage selects are registered one-hot, and so are the accumulator picks,
    // which keeps decoding out of the shift and accumulate path.
    reg [2:0] energy_pick;
    reg [2:0] spread_pick;
    wire      m1_live = m1_valid & !restart_q;

    always @(posedge clk_lane or negedge core_rst_n) begin
        if (!core_rst_n) begin
            op_valid <= 1'b0;
            m1_valid <= 1'b0;
            a_filter <= 1'b0;
            a_energy <= 1'b0;
            a_synth <= 1'b0;
            a_spread <= 1'b0;
            energy_pick <= 3'd0;
            spread_pick <= 3'd0;
            r_pending <= 1'b0;
        end else begin
            op_valid <= issue;
            m1_valid <= op_valid & !restart_q;
            a_filter <= m1_live && m1_dest == DEST_FILTER;
            a_energy <= m1_live && m1_dest == DEST_ENERGY;
            a_synth <= m1_live && m1_dest == DEST_SYNTH;
            a_spread <= m1_live && m1_dest == DEST_SPREAD;
            energy_pick <= (m1_live && m1_dest == DEST_ENERGY) ? m1_index : acc_select[2:0];
            spread_pick <= (m1_live && m1_dest == DEST_SPREAD) ? m1_index : acc_select[2:0];
            r_pending <= a_filter && m2_last;
        end
    end

    assign spread_flight = (op_valid && op_dest == DEST_SPREAD) || (m1_valid && m1_dest == DEST_SPREAD) || a_spread || fetch_valid[2];

    // A STAGE SHIFT
    // The product sits at bit 15 of a 55-bit word, so one right shift by 0 to 30
    // covers both the synthesis left shift and the filter right shift.
    wire signed [54:0] shift_in = {product, 15'd0};
    wire signed [54:0] shift_out = shift_in >>> m2_shift;
    wire [59:0] addend = {{5{shift_out[54]}}, shift_out};
    wire round_up = m2_round && product[7] && (product[8] || (|product[6:0]));

    // A STAGE ACCUMULATORS
    reg  [43:0] filter_acc;
    wire [43:0] energy_acc [0:7];
    wire [43:0] spread_acc [0:7];

    // The A stage and the readout share one multiplexer per accumulator bank.
    wire [43:0] energy_read = energy_acc[energy_pick];
    wire [43:0] spread_read = spread_acc[spread_pick];

    // A cleared accumulator keeps its old bits and a flag, which zeroes it as an addend and in the readout.
    reg  [7:0]  energy_cleared;
    reg  [7:0]  spread_cleared;
    reg         psum_cleared;
    wire [43:0] energy_value = energy_cleared[energy_pick] ? 44'd0 : energy_read;
    wire [43:0] spread_value = spread_cleared[spread_pick] ? 44'd0 : spread_read;

    wire [59:0] base = ({60{a_filter && !m2_first}} & {{16{filter_acc[43]}}, filter_acc})
                     | ({60{a_energy}} & {16'd0, energy_value})
                     | ({60{a_synth && !psum_cleared}} & partial_sum)
                     | ({60{a_spread}} & {{16{spread_value[43]}}, spread_value});

    wire [59:0] total = base + addend + {59'd0, round_up};

    wire clk_filter;
    wire clk_psum;
    wire pass_begin = pass_q && step == 10'd0;

    wdrc_clock_gate u_gate_filter (.clk(clk_lane), .enable(a_filter), .scan_en(scan_en), .gated_clk(clk_filter));
    wdrc_clock_gate u_gate_psum (.clk(clk_lane), .enable(a_synth), .scan_en(scan_en), .gated_clk(clk_psum));

    always @(posedge clk_filter or negedge core_rst_n) begin
        if (!core_rst_n)
            filter_acc <= 44'd0;
        else
            filter_acc <= total[43:0];
    end

    always @(posedge clk_psum or negedge core_rst_n) begin
        if (!core_rst_n)
            partial_sum <= 60'd0;
        else
            partial_sum <= total;
    end

    wire energy_clear_hit = energy_clear && !acc_select[3];

    always @(posedge clk_lane or negedge core_rst_n) begin
        if (!core_rst_n) begin
            energy_cleared <= 8'hFF;
            spread_cleared <= 8'hFF;
            psum_cleared <= 1'b1;
        end else begin
            for (flag_index = 0; flag_index < 8; flag_index = flag_index + 1) begin
                if (restart_q || (energy_clear_hit && acc_select[2:0] == flag_index[2:0]))
                    energy_cleared[flag_index] <= 1'b1;
                else if (a_energy && m2_index == flag_index[2:0])
                    energy_cleared[flag_index] <= 1'b0;
                if (restart_q || spread_clear)
                    spread_cleared[flag_index] <= 1'b1;
                else if (a_spread && m2_index == flag_index[2:0])
                    spread_cleared[flag_index] <= 1'b0;
            end
            if (restart_q || pass_begin)
                psum_cleared <= 1'b1;
            else if (a_synth)
                psum_cleared <= 1'b0;
        end
    end

    generate
        for (e = 0; e < 8; e = e + 1) begin : g_band
            localparam [2:0] BAND = e;
            reg  [43:0] energy;
            reg  [43:0] spread;
            wire        clk_energy;
            wire        clk_spread;

            wdrc_clock_gate u_gate_energy (.clk(clk_lane), .enable(a_energy && m2_index == BAND), .scan_en(scan_en), .gated_clk(clk_energy));
            wdrc_clock_gate u_gate_spread (.clk(clk_lane), .enable(a_spread && m2_index == BAND), .scan_en(scan_en), .gated_clk(clk_spread));

            always @(posedge clk_energy or negedge core_rst_n) begin
                if (!core_rst_n)
                    energy <= 44'd0;
                else
                    energy <= total[43:0];
            end

            always @(posedge clk_spread or negedge core_rst_n) begin
                if (!core_rst_n)
                    spread <= 44'd0;
                else
                    spread <= total[43:0];
            end

            assign energy_acc[e] = energy;
            assign spread_acc[e] = spread;
        end
    endgenerate

    // R STAGE
    wire [29:0] acc_integer = filter_acc[43:14];
    wire        acc_round = filter_acc[13] && (filter_acc[14] || (|filter_acc[12:0]));
    wire [30:0] acc_rounded = {acc_integer[29], acc_integer} + {30'd0, acc_round};
    wire        acc_high = !acc_rounded[30] && (|acc_rounded[29:23]);
    wire        acc_low = acc_rounded[30] && !(&acc_rounded[29:23]);
    wire        clk_r;

    wdrc_clock_gate u_gate_r (.clk(clk_lane), .enable(r_pending), .scan_en(scan_en), .gated_clk(clk_r));

    always @(posedge clk_r or negedge core_rst_n) begin
        if (!core_rst_n)
            section_out <= 24'd0;
        else if (acc_high)
            section_out <= 24'h7FFFFF;
        else if (acc_low)
            section_out <= 24'h800000;
        else
            section_out <= acc_rounded[23:0];
    end

    // READOUT
    wire readout_busy = select_q[3] ? a_spread : a_energy;
    wire clk_readout;

    wdrc_clock_gate u_gate_readout (.clk(clk_lane), .enable(!readout_busy), .scan_en(scan_en), .gated_clk(clk_readout));

    always @(posedge clk_lane or negedge core_rst_n) begin
        if (!core_rst_n) begin
            select_q <= 4'd0;
            refresh_q <= 1'b0;
        end else begin
            select_q <= acc_select;
            refresh_q <= select_moved | a_energy | a_spread | energy_clear | spread_clear | restart_q;
        end
    end

    always @(posedge clk_readout or negedge core_rst_n) begin
        if (!core_rst_n)
            acc_data <= 44'd0;
        else if (select_q[3])
            acc_data <= spread_value;
        else
            acc_data <= energy_value;
    end

endmodule
