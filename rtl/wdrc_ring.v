// Fitting ring interface with forwarding, frame parser, word assembly and read slots.
module wdrc_ring (
    input  wire        ring_clk,
    input  wire        ring_core_rst_n,
    input  wire        core_rst_n,
    input  wire        scan_en,

    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output reg         ring_out_valid,
    output reg  [7:0]  ring_out_data,

    input  wire        compute_link_up,
    output reg         link_ack,
    output wire        ring_flush,

    output wire        request_push,
    output wire [77:0] request_data,
    input  wire        request_full,
    input  wire        request_pending,

    input  wire        reply_valid,
    input  wire [63:0] reply_data,
    output wire        reply_pop
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] COMMAND = 3'd1;
    localparam [2:0] TARGET = 3'd2;
    localparam [2:0] ADDRESS = 3'd3;
    localparam [2:0] COUNT = 3'd4;
    localparam [2:0] PAYLOAD = 3'd5;
    localparam [2:0] SKIP = 3'd6;

    // INPUT REGISTER
    reg       in_valid;
    reg [7:0] in_data;
    reg       line_idle;

    // No reset here: the last cycle of a ring reset must be seen, so that a
    // frame may start in the first cycle after it.
    always @(posedge ring_clk) begin
        in_valid <= ring_in_valid;
        in_data <= ring_in_data;
    end

    always @(posedge ring_clk or negedge ring_core_rst_n) begin
        if (!ring_core_rst_n)
            line_idle <= 1'b0;
        else if (!in_valid)
            line_idle <= 1'b1;
    end

    // LINK TO THE COMPUTE DOMAIN
    wire compute_alive;
    wire compute_up;
    wire link_up_seen;
    reg  ring_live;
    reg  pending_seen;

    // The first synchronizer is cleared by the compute reset itself, so a
    // reset of any length is held until two ring edges after it ends. The
    // second one removes the metastability of that asynchronous clear.
    wdrc_sync u_compute_capture (
        .clk(ring_clk),
        .rst_n(core_rst_n),
        .d(1'b1),
        .q(compute_alive)
    );

    wdrc_sync u_compute_up_sync (
        .clk(ring_clk),
        .rst_n(ring_core_rst_n),
        .d(compute_alive),
        .q(compute_up)
    );

    wdrc_sync u_link_up_sync (
        .clk(ring_clk),
        .rst_n(ring_core_rst_n),
        .d(compute_link_up),
        .q(link_up_seen)
    );

    assign ring_flush = ~ring_live | ~compute_up;

    wire link_drop = ring_live & ~(compute_up & link_up_seen);

    // The link reopens only after two cycles with compute_up high, so a stale
    // sample taken just before a second short compute reset cannot reopen it.
    // The pending flag is taken a cycle late because the compute side may
    // clear its read pointer as its reset is seen here.
    always @(posedge ring_clk or negedge ring_core_rst_n) begin
        if (!ring_core_rst_n) begin
            ring_live <= 1'b0;
            pending_seen <= 1'b0;
        end else begin
            ring_live <= compute_up & link_up_seen;
            pending_seen <= request_pending;
        end
    end

    // Every compute reset clears the acknowledge, so the compute side only
    // resumes on a flush that started after its own reset.
    always @(posedge ring_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            link_ack <= 1'b0;
        else if (!compute_up)
            link_ack <= 1'b1;
    end

    // DECODER STATE
    reg  [2:0]  state;
    reg         frame_read;
    reg  [3:0]  target;
    reg  [8:0]  address;
    reg  [8:0]  request_left;
    reg  [8:0]  slot_left;
    reg  [2:0]  word_byte;
    reg  [3:0]  pad_left;
    reg         frame_cut;
    reg         frame_pushed;
    reg  [3:0]  stale;             // replies owed to slots that have passed
    reg  [1:0]  want_count;
    reg  [1:0]  want_flags;        // request of each pending slot word was queued
    reg  [2:0]  ring_status;
    reg  [55:0] word;

    // WORD POSITION
    wire payload = in_valid & (state == PAYLOAD);
    wire wide = ~target[3] & ~target[2];
    wire local_target = target[3] & target[0];
    wire word_first = word_byte == 3'd0;
    wire word_last = (word_byte[1:0] == 2'd3) & (word_byte[2] | ~wide);
    wire request_live = request_left != 9'd0;
    wire slot_live = (pad_left == 4'd0) & (slot_left != 9'd0);

    // REQUESTS
    wire write_word = payload & ~frame_read & request_live & word_last;
    wire read_request = payload & frame_read & ~local_target & request_live & word_first;
    wire push_due = (write_word & ~local_target) | read_request;
    wire cut_now = payload & ~local_target & ring_flush & (frame_pushed | push_due);
    wire cut = frame_cut | cut_now;
    wire push_attempt = push_due & ~cut;
    wire push_lost = push_attempt & request_full;

    wire [31:0] upper_word = {in_data, word[55:32]};
    wire [63:0] write_value = {upper_word, wide ? word[31:0] : upper_word};

    assign request_push = push_attempt;
    assign request_data = {~frame_read, target, address, write_value};

    // READ SLOTS
    wire slot_byte = payload & frame_read & slot_live;
    wire slot_start = slot_byte & word_first;
    wire linked_start = slot_start & ~local_target & ~cut;
    wire want_head = (want_count != 2'd0) & want_flags[0];
    wire reply_use = linked_start & want_head & (stale == 4'd0) & reply_valid;
    wire reply_missing = linked_start & ~reply_use;
    wire discard = (stale != 4'd0) & reply_valid;

    wire [2:0]  local_value = (address == 9'd0) ? ring_status : 3'd0;
    wire [63:0] slot_word = local_target ? {61'd0, local_value} : (reply_use ? reply_data : 64'd0);
    wire [7:0]  slot_out = slot_start ? slot_word[7:0] : word[7:0];

    assign reply_pop = reply_use | discard;

    // OUTPUT REGISTER
    always @(posedge ring_clk or negedge ring_core_rst_n) begin
        if (!ring_core_rst_n)
            ring_out_valid <= 1'b0;
        else
            ring_out_valid <= in_valid & line_idle;
    end

    always @(posedge ring_clk) begin
        if (slot_byte)
            ring_out_data <= slot_out;
        else
            ring_out_data <= in_data;
    end

    // CLOCK GATES
    wire decoder_enable = in_valid | (state != IDLE) | (stale != 4'd0) | link_drop;
    wire word_shift = (payload & ~frame_read & request_live) | slot_byte;
    wire decoder_clk;
    wire word_clk;

    wdrc_clock_gate u_decoder_gate (
        .clk(ring_clk),
        .enable(decoder_enable),
        .scan_en(scan_en),
        .gated_clk(decoder_clk)
    );

    wdrc_clock_gate u_word_gate (
        .clk(decoder_clk),
        .enable(word_shift),
        .scan_en(scan_en),
        .gated_clk(word_clk)
    );

    // FRAME STATE
    always @(posedge decoder_clk or negedge ring_core_rst_n) begin
        if (!ring_core_rst_n) begin
            state <= IDLE;
        end else if (!in_valid) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: state <= (line_idle && in_data == 8'hD5) ? COMMAND : SKIP;
                COMMAND: state <= (in_data == 8'h01 || in_data == 8'h02) ? TARGET : SKIP;
                TARGET: state <= (in_data[7:4] > 4'd9) ? SKIP : ADDRESS;
                ADDRESS: state <= COUNT;
                COUNT: state <= PAYLOAD;
                default: state <= state;
            endcase
        end
    end

    // HEADER FIELDS
    always @(posedge decoder_clk) begin
        if (in_valid && state == COMMAND)
            frame_read <= in_data[1];
    end

    always @(posedge decoder_clk) begin
        if (in_valid && state == TARGET)
            target <= in_data[7:4];
    end

    always @(posedge decoder_clk) begin
        if (in_valid && state == TARGET)
            address <= {in_data[0], address[7:0]};
        else if (in_valid && state == ADDRESS)
            address <= {address[8], in_data};
        else if (write_word | read_request | (slot_start & local_target))
            address <= address + 9'd1;
    end

    // PAYLOAD COUNTERS
    always @(posedge decoder_clk) begin
        if (in_valid && state == COUNT) begin
            request_left <= {1'b0, in_data} + 9'd1;
            slot_left <= {1'b0, in_data} + 9'd1;
            word_byte <= 3'd0;
            pad_left <= 4'd8;
        end else if (payload) begin
            if (write_word | read_request)
                request_left <= request_left - 9'd1;
            if (slot_byte & word_last)
                slot_left <= slot_left - 9'd1;
            if (word_last)
                word_byte <= 3'd0;
            else
                word_byte <= word_byte + 3'd1;
            if (pad_left != 4'd0)
                pad_left <= pad_left - 4'd1;
        end
    end

    always @(posedge decoder_clk or negedge ring_core_rst_n) begin
        if (!ring_core_rst_n) begin
            frame_cut <= 1'b0;
            frame_pushed <= 1'b0;
        end else if (in_valid && state == COUNT) begin
            frame_cut <= 1'b0;
            frame_pushed <= 1'b0;
        end else begin
            if (cut_now)
                frame_cut <= 1'b1;
            if (push_attempt & ~request_full)
                frame_pushed <= 1'b1;
        end
    end

    // WORD REGISTER
    always @(posedge word_clk) begin
        if (slot_start)
            word <= slot_word[63:8];
        else
            word <= {frame_read ? 8'h00 : in_data, word[55:8]};
    end

    // REPLY ACCOUNTING
    // Replies come back in request order. Each slot word that passes without
    // its reply, and each requested word of a frame that ends early, leaves a
    // reply that is popped and dropped when it arrives.
    wire       enqueue = read_request & ~cut;
    wire       frame_end = ~in_valid & (state != IDLE);
    wire [1:0] wanted_at_end = {1'b0, want_head} + {1'b0, (want_count == 2'd2) & want_flags[1]};
    wire [3:0] stale_add = {3'd0, reply_missing & want_head} + {2'd0, frame_end ? wanted_at_end : 2'd0};
    reg  [1:0] want_count_next;
    reg  [1:0] want_flags_next;

    always @(*) begin
        want_count_next = want_count;
        want_flags_next = want_flags;
        if (linked_start && want_count != 2'd0) begin
            want_flags_next = {1'b0, want_flags[1]};
            want_count_next = want_count - 2'd1;
        end
        if (enqueue) begin
            if (want_count_next == 2'd0)
                want_flags_next[0] = ~request_full;
            else
                want_flags_next[1] = ~request_full;
            want_count_next = want_count_next + 2'd1;
        end
    end

    always @(posedge decoder_clk or negedge ring_core_rst_n) begin
        if (!ring_core_rst_n) begin
            want_count <= 2'd0;
            want_flags <= 2'd0;
        end else if (ring_flush || !in_valid) begin
            want_count <= 2'd0;
            want_flags <= 2'd0;
        end else begin
            want_count <= want_count_next;
            want_flags <= want_flags_next;
        end
    end

    always @(posedge decoder_clk or negedge ring_core_rst_n) begin
        if (!ring_core_rst_n)
            stale <= 4'd0;
        else if (ring_flush)
            stale <= 4'd0;
        else
            stale <= stale - {3'd0, discard} + stale_add;
    end

    // RING_STATUS
    wire       status_write = write_word & local_target & (address == 9'd0);
    wire [2:0] status_clear = status_write ? write_value[2:0] : 3'd0;
    wire [2:0] status_set = {reply_missing, push_lost, cut_now | (link_drop & pending_seen)};

    always @(posedge decoder_clk or negedge ring_core_rst_n) begin
        if (!ring_core_rst_n)
            ring_status <= 3'd0;
        else
            ring_status <= (ring_status & ~status_clear) | status_set;
    end

endmodule
