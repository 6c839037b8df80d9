`timescale 1ns/1ps

module dijon_wdrc_tb;

localparam int LATENCY = 800;
localparam int SAMPLE_SPACING = 576;
localparam int FRAME_SAMPLES = 32;
localparam longint RING_PERIOD_PS = 40000;
localparam longint RING_OFFSET_PS = 3100;   // keeps ring edges off the clk edges at the start
localparam int MAX_ERRORS = 20;

localparam logic [7:0] DEVICE = 8'hD5;
localparam logic [7:0] COMMAND_WRITE = 8'h01;
localparam logic [7:0] COMMAND_READ = 8'h02;
localparam int TARGET_REGS = 8;
localparam int TARGET_RING = 9;

localparam int REG_CONTROL = 0;
localparam int REG_STATUS = 1;
localparam int REG_DROP_COUNT = 2;
localparam int REG_SOLVER_STEP = 3;
localparam int REG_SMOOTHING = 4;
localparam int REG_TOLERANCE = 5;
localparam int REG_SOLVE_INFO = 9;
localparam int REG_IDENT = 10;
localparam int REG_RING_STATUS = 0;

localparam logic [31:0] STATUS_HELD = 32'h1;
localparam logic [31:0] STATUS_READY = 32'h2;
localparam logic [31:0] STATUS_DROPPED = 32'h4;
localparam logic [31:0] STATUS_REFUSED = 32'h8;
localparam logic [31:0] STATUS_SOLVE_LATE = 32'h10;
localparam logic [31:0] STATUS_FIELDS = 32'h1F;
localparam logic [31:0] RING_COMPUTE_RESET = 32'h1;
localparam logic [31:0] RING_FIELDS = 32'h7;
localparam logic [31:0] IDENT_VALUE = 32'hD5C00001;

localparam logic [63:0] APPLIED_BITS = 64'hFFFFFFFF_00F00000;

// RUN RESULT
string test_name = "workload";
int errors = 0;
bit stop_now = 1'b0;
int latency_measured = -1;
int latency_wrong = -1;

task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, clk_edge, message);
    if (errors >= MAX_ERRORS)
        stop_now = 1'b1;
endtask

task automatic note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
endtask

task automatic finish_run();
    if (latency_wrong >= 0)
        $display("FIGURE latency_cycles %0d", latency_wrong);
    else if (latency_measured >= 0)
        $display("FIGURE latency_cycles %0d", latency_measured);
    $display("FIGURE cycles %0d", clk_edge);
    if (errors == 0)
        $display("BENCH PASS");
    else
        $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    $finish;
endtask

initial begin
    wait (stop_now);
    $display("stopping after %0d errors", errors);
    finish_run();
end

// CLOCKS
// Every delay in the bench is a constant. One delay computed at run time
// makes Verilator prepare each time step for #0 delays, which more than
// doubles the cost of every clock edge. The usual period therefore runs on
// constant delays, and any other one on constant steps of wait_ps().
localparam longint USUAL_HALF_PS = 4167;   // +period_ns=8.333 comes out as 8334 ps below
real period_ns = 8.333;
longint clk_period_ps = 8333;
longint clk_high_ps = 4166;
logic clk = 1'b0;
logic ring_clk = 1'b0;
longint clk_edge = 0;
longint ring_edge = 0;

// run-time wait in constant steps
task automatic wait_ps(input longint time_ps);
    longint left;
    left = time_ps;
    while (left >= 1000) begin
        #1.0;
        left -= 1000;
    end
    while (left >= 100) begin
        #0.1;
        left -= 100;
    end
    while (left >= 10) begin
        #0.01;
        left -= 10;
    end
    while (left > 0) begin
        #0.001;
        left--;
    end
endtask

initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_period_ps = longint'(period_ns * 1000.0 + 0.5);
    clk_high_ps = clk_period_ps / 2;
    if (clk_period_ps - clk_high_ps == USUAL_HALF_PS && clk_high_ps == USUAL_HALF_PS)
        forever begin
            #(real'(USUAL_HALF_PS) / 1000.0);
            clk = 1'b1;
            #(real'(USUAL_HALF_PS) / 1000.0);
            clk = 1'b0;
        end
    forever begin
        wait_ps(clk_period_ps - clk_high_ps);
        clk = 1'b1;
        wait_ps(clk_high_ps);
        clk = 1'b0;
    end
end

initial begin
    #(real'(RING_OFFSET_PS) / 1000.0);
    forever begin
        #(real'(RING_PERIOD_PS) / 2000.0);
        ring_clk = 1'b1;
        #(real'(RING_PERIOD_PS) / 2000.0);
        ring_clk = 1'b0;
    end
end

always @(posedge clk) clk_edge <= clk_edge + 1;
always @(posedge ring_clk) ring_edge <= ring_edge + 1;

// Bench processes act on falling edges. The falling edge after clk edge k
// is at k clk periods, and the one after ring edge m at the ring offset
// plus m ring periods, so a change can be aimed at one rising edge.
function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
endfunction

// DEVICE UNDER TEST
logic rst_n = 1'b1;
logic ring_rst_n = 1'b1;
logic s_axis_tvalid = 1'b0;
logic [15:0] s_axis_tdata = 16'h0000;
wire m_axis_tvalid;
wire [15:0] m_axis_tdata;
logic ring_in_valid = 1'b0;
logic [7:0] ring_in_data = 8'h00;
wire ring_out_valid;
wire [7:0] ring_out_data;
logic scan_en = 1'b0;
logic test_mode = 1'b0;
logic [7:0] scan_in = 8'h00;
wire [7:0] scan_out;

dijon_wdrc dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
);

// RING QUEUE
// The host queues ring cycles and the ring process plays one per falling
// edge, so frames go out at line rate whatever the host is doing.
localparam int QUEUE_SIZE = 65536;
localparam int ACTION_NONE = 0;
localparam int ACTION_ASSERT = 1;
localparam int ACTION_RELEASE = 2;

logic [7:0] queue_data [QUEUE_SIZE];
bit queue_valid [QUEUE_SIZE];
int queue_slot [QUEUE_SIZE];          // slot index within a read frame, or -1
int queue_frame [QUEUE_SIZE];
int queue_ring_reset [QUEUE_SIZE];
int queue_core_reset [QUEUE_SIZE];
longint queue_wait_ps [QUEUE_SIZE];   // hold until the next ring edge is later than this
int queue_head = 0;
int queue_tail = 0;

// FORWARDING CHECK
// Each byte is classed when it is driven: forwarded exactly two ring
// cycles later, never forwarded, or either, as a ring reset begins and
// the synchronizer decides.
localparam int FORWARD_EXACT = 0;
localparam int FORWARD_NONE = 1;
localparam int FORWARD_EITHER = 2;
localparam int STATE_NORMAL = 0;
localparam int STATE_RESET = 1;
localparam int STATE_BLOCKED = 2;
localparam int HISTORY = 16;
localparam int RX_FRAMES = 32;

bit history_valid [HISTORY];
logic [7:0] history_data [HISTORY];
int history_slot [HISTORY];
int history_frame [HISTORY];
int history_class [HISTORY];
int forward_state = STATE_NORMAL;
longint ring_reset_fall = 0;
longint ring_reset_rise = 0;
bit forward_check_on = 1'b0;
bit previous_valid = 1'b0;

logic [7:0] rx_data [RX_FRAMES][2048];
int rx_count [RX_FRAMES];

task automatic check_forwarding(input longint edge_now);
    int i;
    i = int'((edge_now - 2) % HISTORY);
    case (history_class[i])
        FORWARD_EXACT: begin
            if (ring_out_valid !== history_valid[i])
                fail($sformatf("ring cycle %0d: ring_out_valid %b, expected %b forwarded from ring cycle %0d (frame %0d)",
                               edge_now, ring_out_valid, history_valid[i], edge_now - 2, history_frame[i]));
            else if (history_valid[i] && history_slot[i] < 0 && ring_out_data !== history_data[i])
                fail($sformatf("ring cycle %0d: ring_out_data 0x%02h, expected forwarded byte 0x%02h (frame %0d)",
                               edge_now, ring_out_data, history_data[i], history_frame[i]));
        end
        FORWARD_NONE: begin
            if (ring_out_valid !== 1'b0)
                fail($sformatf("ring cycle %0d: ring_out_valid high during a ring reset or before a low ring_in_valid cycle after it",
                               edge_now));
        end
        default: begin
            if (ring_out_valid === 1'b1 && !history_valid[i])
                fail($sformatf("ring cycle %0d: ring_out_valid high with no byte to forward", edge_now));
            else if (ring_out_valid === 1'b1 && history_slot[i] < 0 && ring_out_data !== history_data[i])
                fail($sformatf("ring cycle %0d: ring_out_data 0x%02h, expected forwarded byte 0x%02h",
                               edge_now, ring_out_data, history_data[i]));
        end
    endcase
    if (ring_out_valid === 1'b1 && history_valid[i] && history_slot[i] >= 0 && history_class[i] != FORWARD_NONE) begin
        rx_data[history_frame[i] % RX_FRAMES][history_slot[i]] = ring_out_data;
        rx_count[history_frame[i] % RX_FRAMES]++;
    end
endtask

// The byte driven after ring edge c is captured at edge c+1, so the
// fourth edge that samples ring_rst_n high after a release driven at
// ring_reset_rise takes the byte of cycle ring_reset_rise + 3. A frame
// that starts before it is not forwarded, nor is the rest of it.
function automatic int forward_class(input longint edge_now, input bit valid);
    int result;
    result = FORWARD_EXACT;
    case (forward_state)
        STATE_RESET:
            result = (edge_now <= ring_reset_fall + 2) ? FORWARD_EITHER : FORWARD_NONE;
        STATE_BLOCKED:
            if (valid && !previous_valid && edge_now >= ring_reset_rise + 3)
                forward_state = STATE_NORMAL;
            else if (valid)
                result = FORWARD_NONE;
        default: result = FORWARD_EXACT;
    endcase
    return result;
endfunction

// RING PROCESS
bit ring_core_level = 1'b1;   // rst_n asked for by a queued action
int ring_core_changes = 0;    // counts those actions for the clk process

always @(negedge ring_clk) begin
    longint edge_now;
    int i;
    int slot;
    int frame;
    edge_now = ring_edge;

    if (forward_check_on && edge_now >= 2)
        check_forwarding(edge_now);

    // next queued cycle
    while (queue_head != queue_tail && queue_wait_ps[queue_head] > 0 &&
           now_ps() + RING_PERIOD_PS / 2 > queue_wait_ps[queue_head])
        queue_head = (queue_head + 1) % QUEUE_SIZE;
    slot = -1;
    frame = -1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'hE7;
    if (queue_head != queue_tail && queue_wait_ps[queue_head] == 0) begin
        if (queue_ring_reset[queue_head] == ACTION_ASSERT) begin
            ring_rst_n = 1'b0;
            forward_state = STATE_RESET;
            ring_reset_fall = edge_now;
            history_class[int'((edge_now - 1) % HISTORY)] = FORWARD_EITHER;
        end
        if (queue_ring_reset[queue_head] == ACTION_RELEASE) begin
            ring_rst_n = 1'b1;
            ring_reset_rise = edge_now;
            forward_state = STATE_BLOCKED;
        end
        if (queue_core_reset[queue_head] != ACTION_NONE) begin
            ring_core_level = queue_core_reset[queue_head] == ACTION_RELEASE;
            ring_core_changes++;
        end
        ring_in_valid = queue_valid[queue_head];
        if (queue_valid[queue_head])
            ring_in_data = queue_data[queue_head];
        slot = queue_slot[queue_head];
        frame = queue_frame[queue_head];
        queue_head = (queue_head + 1) % QUEUE_SIZE;
    end

    i = int'(edge_now % HISTORY);
    history_valid[i] = ring_in_valid;
    history_data[i] = ring_in_data;
    history_slot[i] = slot;
    history_frame[i] = frame;
    history_class[i] = forward_class(edge_now, ring_in_valid);
    previous_valid = ring_in_valid;
end

// HOST REQUESTS
// Ring, file and compare work runs in the host process. A run fills the
// op fields and calls host(), so each operation is built once. Loops
// around host requests carry unroll_disable for the same reason, since
// the simulator copies every task call into its caller.
localparam int OP_FRAME = 1;
localparam int OP_TAKE = 2;
localparam int OP_DRAIN = 3;
localparam int OP_REG_READ = 4;
localparam int OP_REG_EXPECT = 5;
localparam int OP_POLL = 6;
localparam int OP_BANK_WRITE = 7;
localparam int OP_QUEUE_READ = 8;
localparam int OP_COMPARE = 9;
localparam int OP_READ_BACK = 10;
localparam int OP_LOAD_FITTING = 11;
localparam int OP_WRITE_FITTING = 12;
localparam int OP_LOAD_CASE = 13;
localparam int OP_LOAD_SWITCHES = 14;
localparam int OP_CHECK_WORDS = 15;
localparam int OP_PUSH = 16;
localparam int OP_LOAD_READ_BACK = 17;

int op_code = 0;
bit op_pending = 1'b0;
logic [7:0] op_device = DEVICE;
logic [7:0] op_command = COMMAND_WRITE;
int op_target = 0;
int op_last_target = 0;
int op_address = 0;
int op_count = 1;
int op_length = -1;           // bytes sent of the frame, -1 for all
bit op_flag = 1'b0;
logic [31:0] op_value = 32'h0;
logic [31:0] op_mask = 32'hFFFFFFFF;
int op_frame = 0;
bit op_complete = 1'b0;
string op_text = "";
int op_seed = 0;
int op_reset_byte = 0;
int op_ring_action = 0;
int op_core_action = 0;
longint op_wait_ps = 0;
int act_ring_assert = -1;     // byte positions of reset actions in the next frame
int act_ring_release = -1;
int act_core_assert = -1;
int act_core_release = -1;

logic [63:0] write_words [512];
logic [63:0] read_words [512];
logic [31:0] status_value = 32'h0;

task automatic host(input int code);
    op_code = code;
    op_pending = 1'b1;
    wait (!op_pending);
endtask

task automatic ring_drain();
    host(OP_DRAIN);
endtask

task automatic queue_cycles(input int cycles, input int ring_action, input int core_action);
    op_count = cycles;
    op_ring_action = ring_action;
    op_core_action = core_action;
    op_wait_ps = 0;
    host(OP_PUSH);
endtask

task automatic queue_idle(input int cycles);
    queue_cycles(cycles, ACTION_NONE, ACTION_NONE);
endtask

task automatic queue_wait_after(input longint time_ps);
    op_count = 1;
    op_ring_action = ACTION_NONE;
    op_core_action = ACTION_NONE;
    op_wait_ps = time_ps;
    host(OP_PUSH);
endtask

task automatic send_frame(input logic [7:0] command, input int target, input int address, input int count,
                          output int frame);
    op_command = command;
    op_target = target;
    op_address = address;
    op_count = count;
    host(OP_FRAME);
    frame = op_frame;
endtask

task automatic read_take(input int frame, input int target, input int count, output bit complete);
    op_frame = frame;
    op_target = target;
    op_count = count;
    host(OP_TAKE);
    complete = op_complete;
endtask

task automatic reg_write(input int target, input int address, input logic [31:0] value);
    int frame;
    write_words[0] = {32'h0, value};
    send_frame(COMMAND_WRITE, target, address, 1, frame);
endtask

task automatic reg_read(input int target, input int address, output logic [31:0] value);
    op_target = target;
    op_address = address;
    host(OP_REG_READ);
    value = op_value;
endtask

task automatic reg_expect(input int target, input int address, input logic [31:0] expected,
                          input logic [31:0] mask, input string name);
    op_target = target;
    op_address = address;
    op_value = expected;
    op_mask = mask;
    op_text = name;
    host(OP_REG_EXPECT);
endtask

task automatic check_ring_status(input logic [31:0] expected, input string what);
    reg_expect(TARGET_RING, REG_RING_STATUS, expected, RING_FIELDS, {what, ": RING_STATUS"});
endtask

task automatic poll_status(input logic [31:0] mask, input logic [31:0] expected, input int limit,
                           input string what);
    op_target = TARGET_REGS;
    op_address = REG_STATUS;
    op_value = expected;
    op_mask = mask;
    op_count = limit;
    op_text = what;
    host(OP_POLL);
    status_value = op_value;
endtask

task automatic bank_write(input int target, input int address, input int count);
    op_target = target;
    op_address = address;
    op_count = count;
    host(OP_BANK_WRITE);
endtask

task automatic queue_read(input int target, input int address, input int count);
    op_target = target;
    op_address = address;
    op_count = count;
    host(OP_QUEUE_READ);
endtask

task automatic compare_reads(input bit skip_applied, input string what);
    op_flag = skip_applied;
    op_text = what;
    host(OP_COMPARE);
endtask

task automatic read_back(input int first_target, input int last_target, input bit skip_applied,
                         input string what);
    op_target = first_target;
    op_last_target = last_target;
    op_flag = skip_applied;
    op_text = what;
    host(OP_READ_BACK);
endtask

task automatic check_words(input int target, input int address, input int count, input int seed,
                           input int reset_byte, input string what);
    op_target = target;
    op_address = address;
    op_count = count;
    op_seed = seed;
    op_reset_byte = reset_byte;
    op_text = what;
    host(OP_CHECK_WORDS);
endtask

// BANK IMAGES
// The bench keeps what each bank word should hold. Words it never wrote
// are not known and are not compared.
logic [63:0] image64 [4][512];
bit known64 [4][512];
logic [31:0] image32 [4][512];
bit known32 [4][512];
logic [63:0] fitting64 [4][512];
logic [31:0] fitting32 [4][512];
logic [63:0] restart64 [4][512];
bit applied_stale = 1'b0;     // a restart has rewritten the applied weights

function automatic int bytes_per_word(input int target);
    return (target < 4) ? 8 : 4;
endfunction

function automatic bit applied_word(input int word);
    return word >= 128 && word < 256 && word % 8 == 7;
endfunction

function automatic logic [63:0] pattern(input int seed, input int target, input int word);
    logic [63:0] x;
    x = {32'(seed * 40503 + target * 7919 + word * 97 + 1), 32'(word * 32'h9E3779B1 ^ seed * 131 ^ target)};
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    x = x ^ (x >> 29);
    if (target >= 4)
        x = {32'h0, x[31:0] ^ x[63:32]};
    return x;
endfunction

// differs from pattern() in every byte, so a partial write shows
function automatic logic [63:0] other_pattern(input int seed, input int target, input int word);
    logic [63:0] x;
    x = pattern(seed, target, word) ^ (pattern(seed + 1000, target, word) | 64'h01010101_01010101);
    if (target >= 4)
        x[63:32] = 32'h0;
    return x;
endfunction

// A restart clears the states and may leave the staging words and the
// applied weights with values of its own.
task automatic note_restart();
    for (int b = 0; b < 4; b++)
        for (int w = 256; w < 512; w++)
            if (w < 384 || w >= 496)
                known64[b][w] = 1'b0;
    applied_stale = 1'b1;
endtask

task automatic image_set(input int target, input int word, input logic [63:0] value);
    if (target < 4) begin
        image64[target][word] = value;
        known64[target][word] = 1'b1;
    end else begin
        image32[target - 4][word] = value[31:0];
        known32[target - 4][word] = 1'b1;
    end
endtask

// CASE DATA
localparam int MAX_SAMPLES = 8192;
logic [63:0] hex_buffer [16384];
logic [31:0] config_words [8];
logic [31:0] input_line [MAX_SAMPLES];
logic [31:0] expected_line [MAX_SAMPLES];
int input_count = 0;
int expected_count = 0;
bit switch_flag [MAX_SAMPLES];
int switch_count = 0;
logic [63:0] read_back_words [64];
string fitting_names [2] = '{"fitting_loss", "fitting_flat"};

// HOST PROCESS
logic [7:0] tx [4200];
int tx_length = 0;
int frame_count = 0;
localparam int MAX_READS = 24;
int pending_target [MAX_READS];
int pending_address [MAX_READS];
int pending_count [MAX_READS];
int pending_frame [MAX_READS];
int pending_reads = 0;
int compare_errors = 0;

task automatic push(input bit valid, input logic [7:0] data, input int slot, input int frame,
                    input int ring_reset, input int core_reset, input longint wait_ps);
    while ((queue_tail + 1) % QUEUE_SIZE == queue_head)
        @(negedge ring_clk);
    queue_valid[queue_tail] = valid;
    queue_data[queue_tail] = data;
    queue_slot[queue_tail] = slot;
    queue_frame[queue_tail] = frame;
    queue_ring_reset[queue_tail] = ring_reset;
    queue_core_reset[queue_tail] = core_reset;
    queue_wait_ps[queue_tail] = wait_ps;
    queue_tail = (queue_tail + 1) % QUEUE_SIZE;
endtask

// Builds a frame from the op fields and write_words, queues it with one
// idle cycle behind, and leaves the device, length and actions at their
// defaults again. Reset actions fall on the cycle of their byte index,
// past the end of the frame if need be.
task automatic do_frame();
    int bytes;
    int slot_from;
    int last;
    int ring_action;
    int core_action;
    int slot;
    bytes = bytes_per_word(op_target);
    tx[0] = op_device;
    tx[1] = op_command;
    tx[2] = {op_target[3:0], 3'b000, op_address[8]};
    tx[3] = op_address[7:0];
    tx[4] = 8'(op_count - 1);
    tx_length = 5;
    slot_from = -1;
    if (op_command == COMMAND_READ) begin
        for (int p = 0; p < 8; p++)
            tx[tx_length++] = 8'hC0 + 8'(p);
        if (op_device == DEVICE)
            slot_from = tx_length;
        for (int s = 0; s < op_count * bytes; s++)
            tx[tx_length++] = 8'h5A ^ 8'(s * 37);
    end else begin
        for (int w = 0; w < op_count; w++)
            for (int b = 0; b < bytes; b++)
                tx[tx_length++] = write_words[w][8 * b +: 8];
    end
    if (op_length >= 0 && op_length < tx_length)
        tx_length = op_length;

    op_frame = frame_count++;
    rx_count[op_frame % RX_FRAMES] = 0;
    last = tx_length;
    if (act_ring_release >= last) last = act_ring_release + 1;
    if (act_core_release >= last) last = act_core_release + 1;
    for (int i = 0; i < last; i++) begin
        ring_action = (i == act_ring_assert) ? ACTION_ASSERT : (i == act_ring_release) ? ACTION_RELEASE : ACTION_NONE;
        core_action = (i == act_core_assert) ? ACTION_ASSERT : (i == act_core_release) ? ACTION_RELEASE : ACTION_NONE;
        slot = (slot_from >= 0 && i >= slot_from && i < tx_length) ? i - slot_from : -1;
        push(i < tx_length, (i < tx_length) ? tx[i] : 8'h00, slot, op_frame, ring_action, core_action, 0);
    end
    push(1'b0, 8'h00, -1, -1, ACTION_NONE, ACTION_NONE, 0);
    op_device = DEVICE;
    op_length = -1;
    act_ring_assert = -1;
    act_ring_release = -1;
    act_core_assert = -1;
    act_core_release = -1;
endtask

task automatic do_drain();
    wait (queue_head == queue_tail);
    repeat (3) @(negedge ring_clk);
endtask

// Collects the slots of read frame op_frame into read_words.
task automatic do_take();
    int k;
    int bytes;
    k = op_frame % RX_FRAMES;
    bytes = bytes_per_word(op_target);
    op_complete = (rx_count[k] == op_count * bytes);
    for (int w = 0; w < op_count; w++) begin
        read_words[w] = 64'h0;
        for (int b = 0; b < bytes; b++)
            read_words[w][8 * b +: 8] = rx_data[k][w * bytes + b];
    end
endtask

// Reads the known words queued so far and compares them with the image.
// With op_flag the applied weights of section 7 are left out.
task automatic do_compare();
    logic [63:0] expected;
    logic [63:0] mask;
    int word;
    do_drain();
    for (int r = 0; r < pending_reads; r++) begin
        op_frame = pending_frame[r];
        op_target = pending_target[r];
        op_count = pending_count[r];
        do_take();
        if (!op_complete)
            fail($sformatf("%s: read of target %0d words %0d..%0d lost slots", op_text, op_target,
                           pending_address[r], pending_address[r] + op_count - 1));
        for (int w = 0; w < op_count; w++) begin
            word = (pending_address[r] + w) % 512;
            if (op_target < 4) begin
                expected = image64[op_target][word];
                mask = ((op_flag || applied_stale) && applied_word(word)) ? ~APPLIED_BITS : 64'hFFFFFFFF_FFFFFFFF;
            end else begin
                expected = {32'h0, image32[op_target - 4][word]};
                mask = 64'h00000000_FFFFFFFF;
            end
            if ((read_words[w] & mask) !== (expected & mask)) begin
                compare_errors++;
                if (compare_errors <= 8)
                    fail($sformatf("%s: target %0d word %0d reads 0x%016h, expected 0x%016h (mask 0x%016h)",
                                   op_text, op_target, word, read_words[w], expected, mask));
            end
        end
    end
    pending_reads = 0;
endtask

task automatic do_queue_read(input int target, input int address, input int count);
    if (pending_reads == MAX_READS)
        do_compare();
    pending_target[pending_reads] = target;
    pending_address[pending_reads] = address;
    pending_count[pending_reads] = count;
    op_command = COMMAND_READ;
    op_target = target;
    op_address = address;
    op_count = count;
    do_frame();
    pending_frame[pending_reads] = op_frame;
    pending_reads++;
endtask

task automatic do_read_back();
    int start;
    bit known;
    compare_errors = 0;
    pending_reads = 0;
    for (int target = op_target; target <= op_last_target; target++) begin
        start = -1;
        for (int word = 0; word <= 512; word++) begin
            known = 1'b0;
            if (word < 512)
                known = (target < 4) ? known64[target][word] : known32[target - 4][word];
            if (known && start < 0)
                start = word;
            if (start >= 0 && (!known || word - start == 256)) begin
                do_queue_read(target, start, word - start);
                start = known ? word : -1;
            end
        end
    end
    do_compare();
    if (compare_errors > 8)
        fail($sformatf("%s: %0d words differ in all", op_text, compare_errors));
endtask

// Reads one hex word per line and skips // comment lines.
task automatic read_hex(input string path, output int count);
    int fd;
    string line;
    logic [63:0] value;
    count = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
        fail($sformatf("cannot open %s", path));
        return;
    end
    while (count < 16384 && $fgets(line, fd) != 0) begin
        if (line.len() >= 2 && line.substr(0, 1) == "//")
            continue;
        if ($sscanf(line, "%h", value) == 1)
            hex_buffer[count++] = value;
    end
    $fclose(fd);
endtask

task automatic do_load_fitting();
    string path;
    string image;
    int count;
    /*verilator unroll_disable*/
    for (int kind = 0; kind < 12; kind++) begin
        image = "restart64";
        if (kind < 8)
            image = "bank32";
        if (kind < 4)
            image = "bank64";
        path = $sformatf("tests/cases/%s/%s_%0d.hex", fitting_names[op_value & 1], image, kind % 4);
        read_hex(path, count);
        if (count != 512)
            fail($sformatf("%s holds %0d words, expected 512", path, count));
        for (int w = 0; w < 512; w++) begin
            if (kind < 4)
                fitting64[kind][w] = hex_buffer[w];
            else if (kind < 8)
                fitting32[kind - 4][w] = hex_buffer[w][31:0];
            else
                restart64[kind - 8][w] = hex_buffer[w];
        end
    end
endtask

// Writes a bank from write_words and records it in the image.
task automatic do_bank_write();
    op_command = COMMAND_WRITE;
    do_frame();
    for (int w = 0; w < op_count; w++)
        image_set(op_target, (op_address + w) % 512, write_words[w]);
endtask

// Brings the banks to the fitting at line rate, writing only the words
// that the image does not already hold, in frames of up to 256 words.
// Without op_flag the state words (256-383) and staging words (496-511)
// are left out, since a restart clears the states and the solver writes
// the staging words before use. Applied weights are not compared once a
// restart has replaced them, since the next restart replaces them again.
task automatic do_write_fitting();
    int start;
    bit needed;
    logic [63:0] value;
    logic [63:0] mask;
    /*verilator unroll_disable*/
    for (int target = 0; target < 8; target++) begin
        start = -1;
        for (int word = 0; word <= 512; word++) begin
            needed = 1'b0;
            if (word < 512 && (op_flag || target >= 4 || word < 256 || (word >= 384 && word < 496))) begin
                if (target < 4) begin
                    value = fitting64[target][word];
                    mask = (applied_stale && applied_word(word)) ? ~APPLIED_BITS : 64'hFFFFFFFF_FFFFFFFF;
                    needed = !known64[target][word] || ((image64[target][word] ^ value) & mask) != 0;
                end else begin
                    value = {32'h0, fitting32[target - 4][word]};
                    needed = !known32[target - 4][word] || image32[target - 4][word] != value[31:0];
                end
            end
            if (needed && start < 0)
                start = word;
            if (start >= 0 && (!needed || word - start == 256)) begin
                op_target = target;
                op_address = start;
                op_count = word - start;
                for (int w = 0; w < op_count; w++)
                    write_words[w] = (target < 4) ? fitting64[target][start + w] : {32'h0, fitting32[target - 4][start + w]};
                do_bank_write();
                start = needed ? word : -1;
            end
        end
    end
    do_drain();
endtask

task automatic do_load_case();
    int count;
    string folder;
    folder = {"tests/cases/", op_text};
    read_hex({folder, "/config.hex"}, count);
    if (count != 8)
        fail($sformatf("%s/config.hex holds %0d lines, expected 8", folder, count));
    for (int i = 0; i < 8; i++)
        config_words[i] = hex_buffer[i][31:0];
    if (config_words[7] > 1)
        fail($sformatf("%s/config.hex names fitting %0d", folder, config_words[7]));

    read_hex({folder, "/input.hex"}, count);
    input_count = 0;
    while (input_count < count && input_count < MAX_SAMPLES && hex_buffer[input_count][31:0] != 32'hFFFFFFFF) begin
        input_line[input_count] = hex_buffer[input_count][31:0];
        input_count++;
    end
    if (input_count == count || input_count == 0)
        fail($sformatf("%s/input.hex has no samples or no end marker", folder));

    read_hex({folder, "/expected.hex"}, count);
    expected_count = 0;
    while (expected_count < count && expected_count < MAX_SAMPLES && hex_buffer[expected_count][31:0] != 32'hFFFFFFFF) begin
        expected_line[expected_count] = hex_buffer[expected_count][31:0];
        expected_count++;
    end
    if (expected_count == count || expected_count == 0)
        fail($sformatf("%s/expected.hex has no outputs or no end marker", folder));
    for (int i = 1; i < expected_count; i++)
        if (expected_line[i][31:16] <= expected_line[i - 1][31:16])
            fail($sformatf("%s/expected.hex line %0d is out of order", folder, i));
    if (expected_count > 0 && expected_line[expected_count - 1][31:16] >= input_count)
        fail($sformatf("%s/expected.hex names a sample beyond input.hex", folder));
    for (int i = 0; i < MAX_SAMPLES; i++)
        switch_flag[i] = 1'b0;
    switch_count = 0;
    note($sformatf("case %s: %0d samples offered, %0d outputs expected, %s, full_solve %0d", op_text,
                   input_count, expected_count, fitting_names[config_words[7] & 1], config_words[0][0]));
endtask

// One flag per expected output, set where gains switched a frame late
// would give another value.
task automatic do_load_switches();
    int count;
    read_hex({"tests/cases/", op_text, "/gain_switch.hex"}, count);
    if (count != expected_count + 1 || hex_buffer[expected_count][31:0] != 32'hFFFFFFFF)
        fail($sformatf("gain_switch.hex holds %0d lines for %0d outputs", count, expected_count));
    switch_count = 0;
    for (int i = 0; i < expected_count && i < count; i++) begin
        switch_flag[i] = hex_buffer[i] != 0;
        if (switch_flag[i])
            switch_count++;
    end
    if (switch_count == 0)
        fail("gain_switch.hex flags no output");
endtask

// Applied weights of the last finished solve, one line per band.
task automatic do_load_read_back();
    int count;
    read_hex({"tests/cases/", op_text, "/read_back.hex"}, count);
    if (count != 65 || hex_buffer[64][31:0] != 32'hFFFFFFFF)
        fail($sformatf("read_back.hex holds %0d lines for 64 bands", count));
    for (int i = 0; i < 64; i++)
        read_back_words[i] = hex_buffer[i];
endtask

// Judges read_words after a transfer of other_pattern() over pattern()
// with a reset from byte op_reset_byte on. Every word must be whole,
// words complete ten cycles before the reset must be new, and words
// sent from the reset on must be old.
task automatic do_check_words();
    logic [63:0] old_value;
    logic [63:0] new_value;
    int first;
    int last;
    int bytes;
    bytes = bytes_per_word(op_target);
    for (int w = 0; w < op_count; w++) begin
        old_value = pattern(op_seed, op_target, op_address + w);
        new_value = other_pattern(op_seed, op_target, op_address + w);
        first = 5 + bytes * w;
        last = first + bytes - 1;
        if (read_words[w] !== old_value && read_words[w] !== new_value)
            fail($sformatf("%s: word %0d reads 0x%016h, neither old 0x%016h nor new 0x%016h", op_text,
                           op_address + w, read_words[w], old_value, new_value));
        else if (last + 10 <= op_reset_byte && read_words[w] !== new_value)
            fail($sformatf("%s: word %0d, complete 10 cycles before the reset, was not written", op_text,
                           op_address + w));
        else if (first >= op_reset_byte && read_words[w] !== old_value)
            fail($sformatf("%s: word %0d, sent after the reset began, was written", op_text, op_address + w));
        image_set(op_target, op_address + w, read_words[w]);
    end
endtask

initial begin
    int polls;
    int limit;
    logic [31:0] expected;
    forever begin
        wait (op_pending);
        case (op_code)
            OP_FRAME: do_frame();
            OP_TAKE: do_take();
            OP_DRAIN: do_drain();
            OP_REG_READ, OP_REG_EXPECT, OP_POLL: begin
                expected = op_value;
                limit = op_count;
                polls = 0;
                do begin
                    op_command = COMMAND_READ;
                    op_count = 1;
                    do_frame();
                    do_drain();
                    do_take();
                    if (!op_complete)
                        fail($sformatf("read of target %0d word %0d lost its slots", op_target, op_address));
                    op_value = read_words[0][31:0];
                    polls++;
                end while (op_code == OP_POLL && (op_value & op_mask) !== expected && polls < limit);
                if (op_code == OP_REG_EXPECT && (op_value & op_mask) !== (expected & op_mask))
                    fail($sformatf("%s (target %0d word %0d) reads 0x%08h, expected 0x%08h under mask 0x%08h",
                                   op_text, op_target, op_address, op_value, expected, op_mask));
                if (op_code == OP_POLL && (op_value & op_mask) !== expected)
                    fail($sformatf("%s: STATUS still 0x%08h after %0d reads", op_text, op_value, polls));
            end
            OP_BANK_WRITE: do_bank_write();
            OP_QUEUE_READ: do_queue_read(op_target, op_address, op_count);
            OP_COMPARE: begin
                compare_errors = 0;
                do_compare();
            end
            OP_READ_BACK: do_read_back();
            OP_LOAD_FITTING: do_load_fitting();
            OP_WRITE_FITTING: do_write_fitting();
            OP_LOAD_CASE: do_load_case();
            OP_LOAD_SWITCHES: do_load_switches();
            OP_LOAD_READ_BACK: do_load_read_back();
            OP_CHECK_WORDS: do_check_words();
            OP_PUSH:
                for (int i = 0; i < op_count; i++)
                    push(1'b0, 8'h00, -1, -1, (i == 0) ? op_ring_action : ACTION_NONE,
                         (i == 0) ? op_core_action : ACTION_NONE, op_wait_ps);
            default: fail($sformatf("unknown host request %0d", op_code));
        endcase
        op_pending = 1'b0;
    end
end

// SAMPLE STREAM
// The clk process drives samples and compute resets on falling edges and
// matches outputs there. A sample driven after clk edge k is captured at
// edge k+1, and an output seen after edge k left its register at edge k.
longint capture_edge [MAX_SAMPLES];
longint output_edge [MAX_SAMPLES];
bit output_checked [MAX_SAMPLES];
bit replay_on = 1'b0;
int replay_next = 0;
int replay_stop = 0;
longint replay_due = 0;
bit stream_check_on = 1'b0;
bit stream_broken = 1'b0;
int expect_next = 0;
int outputs_wrong = 0;
longint cut_edge = -1;
int extra_offers = 0;
logic [15:0] extra_value = 16'h4321;
longint extra_capture = -1;
longint rst_assert_at = -1;
longint rst_release_at = -1;
bit offer_at_release = 1'b0;
int ring_core_taken = 0;

function automatic string switch_text(input bit flag);
    return flag ? ", first sample with new gains" : "";
endfunction

task automatic check_output();
    int index;
    longint latency;
    if (!stream_check_on || stream_broken) begin
        if (!stream_broken)
            fail($sformatf("unexpected output 0x%04h with no sample pending", m_axis_tdata));
        return;
    end
    if (expect_next >= expected_count || expected_line[expect_next][31:16] >= replay_next) begin
        fail($sformatf("output 0x%04h has no expected line (output %0d, %0d samples offered)", m_axis_tdata,
                       expect_next, replay_next));
        stream_broken = 1'b1;
        return;
    end
    index = expected_line[expect_next][31:16];
    latency = clk_edge - capture_edge[index];
    if (latency != LATENCY) begin
        if (latency_wrong < 0)
            latency_wrong = int'(latency);
        fail($sformatf("output %0d (sample %0d captured at cycle %0d) left at cycle %0d, latency %0d instead of %0d",
                       expect_next, index, capture_edge[index], clk_edge, latency, LATENCY));
    end else
        latency_measured = int'(latency);
    if (m_axis_tdata !== expected_line[expect_next][15:0]) begin
        outputs_wrong++;
        fail($sformatf("output %0d (sample %0d) is 0x%04h, expected 0x%04h%s", expect_next, index, m_axis_tdata,
                       expected_line[expect_next][15:0], switch_text(switch_flag[expect_next])));
    end else if (latency == LATENCY)
        output_checked[expect_next] = 1'b1;
    if (cut_edge >= 0 && clk_edge > cut_edge + 6)
        fail($sformatf("output %0d left at cycle %0d, after the compute reset at cycle %0d", expect_next, clk_edge,
                       cut_edge));
    output_edge[expect_next] = clk_edge;
    expect_next++;
endtask

task automatic check_missing();
    int index;
    longint due;
    if (!stream_check_on || stream_broken || expect_next >= expected_count)
        return;
    index = expected_line[expect_next][31:16];
    if (index >= replay_next)
        return;
    due = capture_edge[index] + LATENCY;
    if (clk_edge > due && (cut_edge < 0 || due <= cut_edge + 1)) begin
        fail($sformatf("output %0d (sample %0d captured at cycle %0d) missing at cycle %0d", expect_next, index,
                       capture_edge[index], due));
        stream_broken = 1'b1;
    end
endtask

always @(negedge clk) begin
    if (clk_edge >= 16) begin
        if (m_axis_tvalid === 1'b1)
            check_output();
        else if (m_axis_tvalid !== 1'b0)
            fail("m_axis_tvalid is unknown");
        check_missing();
    end

    // compute reset
    if (ring_core_taken != ring_core_changes) begin
        rst_n = ring_core_level;
        ring_core_taken = ring_core_changes;
    end
    if (clk_edge == rst_assert_at)
        rst_n = 1'b0;
    if (clk_edge == rst_release_at)
        rst_n = 1'b1;

    // samples
    s_axis_tvalid = 1'b0;
    if (replay_on && replay_next < replay_stop && clk_edge >= replay_due) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = input_line[replay_next][15:0];
        capture_edge[replay_next] = clk_edge + 1;
        replay_next++;
        if (replay_next < input_count)
            replay_due = clk_edge + input_line[replay_next][31:16];
    end else if (extra_offers > 0) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = extra_value;
        extra_capture = clk_edge + 1;
        extra_offers--;
    end
    if (offer_at_release && clk_edge == rst_release_at) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = extra_value;
        offer_at_release = 1'b0;
    end
end

// STREAM CONTROL
task automatic stream_reset();
    replay_on = 1'b0;
    replay_next = 0;
    expect_next = 0;
    stream_broken = 1'b0;
    cut_edge = -1;
    stream_check_on = 1'b1;
    for (int i = 0; i < MAX_SAMPLES; i++)
        output_checked[i] = 1'b0;
endtask

task automatic replay_start(input int stop);
    replay_next = 0;
    replay_stop = stop;
    replay_due = clk_edge + input_line[0][31:16];
    replay_on = 1'b1;
endtask

function automatic int accepted_before(input int stop);
    int count;
    count = 0;
    while (count < expected_count && expected_line[count][31:16] < stop)
        count++;
    return count;
endfunction

task automatic replay_wait(input string what);
    int expected_outputs;
    wait (replay_next >= replay_stop);
    replay_on = 1'b0;
    wait (clk_edge >= capture_edge[replay_stop - 1] + LATENCY + 8);
    expected_outputs = accepted_before(replay_stop);
    if (!stream_broken && expect_next != expected_outputs)
        fail($sformatf("%s: %0d outputs seen, %0d expected", what, expect_next, expected_outputs));
endtask

task automatic offer_extra(input int count);
    extra_offers = count;
    wait (extra_offers == 0);
    repeat (4) @(negedge clk);
endtask

// CONFIGURATION
task automatic write_config();
    int frame;
    for (int i = 0; i < 6; i++)
        write_words[i] = {32'h0, config_words[1 + i]};
    send_frame(COMMAND_WRITE, TARGET_REGS, REG_SOLVER_STEP, 6, frame);
    reg_write(TARGET_REGS, REG_CONTROL, {30'h0, config_words[0][0], 1'b0});
    reg_write(TARGET_REGS, REG_DROP_COUNT, 32'h0);
    reg_write(TARGET_REGS, REG_STATUS, STATUS_DROPPED | STATUS_REFUSED | STATUS_SOLVE_LATE);
    check_config();
endtask

task automatic check_config();
    int frame;
    bit complete;
    logic [31:0] mask;
    send_frame(COMMAND_READ, TARGET_REGS, REG_SOLVER_STEP, 6, frame);
    ring_drain();
    read_take(frame, TARGET_REGS, 6, complete);
    if (!complete)
        fail("configuration read-back lost its slots");
    for (int i = 0; i < 6; i++) begin
        mask = (i == 4) ? 32'hFFFFFFFF : 32'h0000FFFF;
        if ((read_words[i][31:0] & mask) !== (config_words[1 + i] & mask))
            fail($sformatf("register %0d reads 0x%08h, configured 0x%08h", REG_SOLVER_STEP + i, read_words[i][31:0],
                           config_words[1 + i]));
    end
endtask

// Sets run and returns once STATUS.ready is seen, from which the gap of
// a case's first sample counts.
task automatic start_and_wait_ready();
    reg_write(TARGET_REGS, REG_CONTROL, {30'h0, config_words[0][0], 1'b1});
    note_restart();
    poll_status(STATUS_READY, STATUS_READY, 200, "restart");
    if ((status_value & STATUS_HELD) != 0)
        fail($sformatf("STATUS 0x%08h has held and ready together", status_value));
endtask

task automatic check_drops(input int expected_drops, input string what);
    reg_expect(TARGET_REGS, REG_DROP_COUNT, 32'(expected_drops), 32'h0000FFFF, {what, ": DROP_COUNT"});
    reg_read(TARGET_REGS, REG_STATUS, status_value);
    if (status_value[2] !== (expected_drops != 0))
        fail($sformatf("%s: STATUS 0x%08h, dropped should be %0d", what, status_value, expected_drops != 0));
endtask

// Replays a whole case from a restart and checks what it leaves.
task automatic replay_case(input string what);
    write_config();
    reg_read(TARGET_REGS, REG_SOLVE_INFO, solves_before);
    start_and_wait_ready();
    stream_reset();
    if (test_name == what)
        $display("FIGURE traffic_start_ns %0d", longint'($realtime));
    replay_start(input_count);
    replay_wait(what);
    if (test_name == what)
        $display("FIGURE traffic_end_ns %0d", longint'($realtime));
    check_drops(input_count - expected_count, what);
    reg_read(TARGET_REGS, REG_STATUS, status_value);
    if ((status_value & (STATUS_HELD | STATUS_READY | STATUS_REFUSED | STATUS_SOLVE_LATE)) !== STATUS_READY)
        fail($sformatf("%s: STATUS 0x%08h at the end, expected ready with no refused or late solve", what,
                       status_value));
endtask

// The solve of frame f ends during frame f+1, so at the end of a case
// either every frame's solve is counted or all but the last. The count
// is taken from solves_before when a restart does not clear it.
logic [31:0] solves_before = 32'h0;

task automatic check_solve_count(input bit wait_last, input string what);
    logic [31:0] info;
    int frames;
    int polls;
    int since_reset;
    int since_restart;
    bit counted;
    frames = expected_count / FRAME_SAMPLES;
    polls = 0;
    do begin
        reg_read(TARGET_REGS, REG_SOLVE_INFO, info);
        since_reset = info[31:16];
        since_restart = 16'(info[31:16] - solves_before[31:16]);
        counted = since_reset == frames || since_restart == frames;
        polls++;
    end while (wait_last && !counted && polls < 400);
    if (!wait_last)
        counted = counted || since_reset == frames - 1 || since_restart == frames - 1;
    if (!counted)
        fail($sformatf("%s: SOLVE_INFO 0x%08h counts %0d solves after %0d frames", what, info, info[31:16], frames));
    if (config_words[0][0] && frames > 1 && info[3:0] != 4'd8)
        fail($sformatf("%s: SOLVE_INFO 0x%08h, full_solve should give 8 iterations", what, info));
    if (!config_words[0][0] && frames > 1 && (info[3:0] == 0 || info[3:0] > 8))
        fail($sformatf("%s: SOLVE_INFO 0x%08h gives %0d iterations", what, info, info[3:0]));
endtask

// The stream keeps flagging outputs while a new case is read, but has
// nothing pending from the last one.
task automatic load_case(input string name);
    replay_on = 1'b0;
    replay_next = 0;
    expect_next = 0;
    op_text = name;
    host(OP_LOAD_CASE);
endtask

// The banks take ring writes only while the block is held, so a case
// that follows another one clears run first.
task automatic load_fitting(input bit all_words);
    reg_write(TARGET_REGS, REG_CONTROL, 32'h0);
    poll_status(STATUS_HELD, STATUS_HELD, 50, "hold before loading the fitting");
    reg_write(TARGET_REGS, REG_STATUS, STATUS_REFUSED);
    op_value = config_words[7];
    host(OP_LOAD_FITTING);
    op_flag = all_words;
    host(OP_WRITE_FITTING);
    reg_expect(TARGET_REGS, REG_STATUS, 32'h0, STATUS_REFUSED, "STATUS.refused after loading the fitting");
endtask

// STARTUP
// Both resets start high and fall after a few cycles, so that every
// synchronizer and every flop with an asynchronous reset sees an edge
// whatever its starting value. Nothing is judged before the resets act,
// and the bench's own records start empty since a gate-level run fills
// variables at random.
task automatic start_up();
    for (int b = 0; b < 4; b++)
        for (int w = 0; w < 512; w++) begin
            known64[b][w] = 1'b0;
            known32[b][w] = 1'b0;
        end
    for (int i = 0; i < RX_FRAMES; i++)
        rx_count[i] = 0;
    rst_assert_at = 8;
    rst_release_at = 48;
    queue_idle(4);
    queue_cycles(8, ACTION_ASSERT, ACTION_NONE);
    queue_cycles(1, ACTION_RELEASE, ACTION_NONE);
    wait (ring_edge >= 10);
    forward_check_on = 1'b1;
    wait (clk_edge >= 56);
    ring_drain();
    reg_expect(TARGET_REGS, REG_IDENT, IDENT_VALUE, 32'hFFFFFFFF, "IDENT after reset");
endtask

// RUNS
task automatic shorten_case(input string name, input int limit);
    if (limit > 0 && limit < input_count) begin
        input_count = limit;
        expected_count = accepted_before(limit);
        note($sformatf("case %s: first %0d samples, %0d outputs", name, input_count, expected_count));
    end
endtask

// Words 496 to 511 of each bank64 hold the applied weights that the last
// finished solve wrote, and clearing run leaves them.
task automatic check_read_back(input string name);
    int frame;
    bit complete;
    op_text = name;
    host(OP_LOAD_READ_BACK);
    reg_write(TARGET_REGS, REG_CONTROL, 32'h0);
    poll_status(STATUS_HELD, STATUS_HELD, 50, {name, ": hold before the read-back"});
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
        send_frame(COMMAND_READ, b, 496, 16, frame);
        ring_drain();
        read_take(frame, b, 16, complete);
        if (!complete)
            fail($sformatf("%s: read-back of bank64_%0d lost its slots", name, b));
        for (int i = 0; i < 16; i++)
            if ((read_words[i] & APPLIED_BITS) !== (read_back_words[16 * b + i] & APPLIED_BITS))
                fail($sformatf("%s: band %0d applied weights in word %0d of bank64_%0d read 0x%016h, expected 0x%016h",
                               name, 16 * b + i, 496 + i, b, read_words[i] & APPLIED_BITS,
                               read_back_words[16 * b + i] & APPLIED_BITS));
    end
endtask

// Replays a case, or its first limit samples, from the fitting it names.
task automatic run_case(input string name, input int limit);
    real interval;
    load_case(name);
    shorten_case(name, limit);
    if (name == "workload") begin
        op_text = name;
        host(OP_LOAD_SWITCHES);
    end
    load_fitting(1'b0);
    replay_case(name);
    check_ring_status(32'h0, name);
    check_solve_count(name == "workload" || name == "quiet_bands", name);
    if (name == "quiet_bands")
        check_read_back(name);
    if (name != "workload")
        return;

    // gain switches and the sample interval
    for (int i = 0; i < expected_count; i++)
        if (switch_flag[i] && !output_checked[i])
            fail($sformatf("gain switch at output %0d (sample %0d) was not checked", i, expected_line[i][31:16]));
    note($sformatf("workload: %0d outputs matched, %0d of them flagged in gain_switch.hex", expect_next - outputs_wrong,
                   switch_count));
    if (!stream_broken && outputs_wrong == 0 && latency_wrong < 0 && expect_next == expected_count &&
        input_count == expected_count && expected_count > 1) begin
        interval = real'(output_edge[expected_count - 1] - output_edge[0]) / real'(expected_count - 1);
        if (interval == real'(longint'(interval)))
            $display("FIGURE sample_interval_cycles %0d", longint'(interval));
        else
            $display("FIGURE sample_interval_cycles %0.3f", interval);
    end
endtask

logic [31:0] reset_values [11] = '{32'h0, STATUS_HELD, 32'h0, 32'h2000, 32'h063E, 32'h0040, 32'h1000,
                                   32'h78006000, 32'h00009000, 32'h0, IDENT_VALUE};
logic [31:0] field_masks [11] = '{32'h3, STATUS_FIELDS, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF, 32'hFFFF,
                                  32'hFFFFFFFF, 32'hFFFF, 32'hFFFF000F, 32'hFFFFFFFF};

task automatic check_registers(input int count, input string what);
    int frame;
    bit complete;
    send_frame(COMMAND_READ, TARGET_REGS, 0, count, frame);
    ring_drain();
    read_take(frame, TARGET_REGS, count, complete);
    if (!complete)
        fail({what, ": register read lost its slots"});
    for (int i = 0; i < count; i++)
        if (i < 11 && (read_words[i][31:0] & field_masks[i]) !== (reset_values[i] & field_masks[i]))
            fail($sformatf("%s: register %0d reads 0x%08h, expected 0x%08h", what, i, read_words[i][31:0],
                           reset_values[i]));
        else if (i >= 11 && read_words[i][31:0] !== 32'h0)
            fail($sformatf("%s: unlisted register %0d reads 0x%08h", what, i, read_words[i][31:0]));
endtask

// A frame with nothing to do, then every register, and every bank word
// written at line rate while a sample offered in every cycle drives
// DROP_COUNT to saturation. After a restart the words that it writes are
// read back, and the other words at the end of the run.
task automatic run_idle();
    int frame;
    bit complete;
    op_value = 0;
    host(OP_LOAD_FITTING);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    repeat (FRAME_SAMPLES * SAMPLE_SPACING) @(negedge clk);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));

    // wake-up: a bank write and its read in the next frame
    write_words[0] = pattern(1, 1, 300);
    bank_write(1, 300, 1);
    send_frame(COMMAND_READ, 1, 300, 1, frame);
    ring_drain();
    read_take(frame, 1, 1, complete);
    if (!complete || read_words[0] !== image64[1][300])
        fail($sformatf("first access after idle: bank64_1 word 300 reads 0x%016h, expected 0x%016h", read_words[0],
                       image64[1][300]));

    // reset values and zeros past the last register
    check_registers(16, "after reset");
    check_ring_status(32'h0, "after reset");
    reg_expect(TARGET_RING, 1, 32'h0, 32'hFFFFFFFF, "unlisted ring register 1");

    // read-write fields take two patterns
    /*verilator unroll_disable*/
    for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < 6; i++)
            write_words[i] = {32'h0, (p == 0) ? 32'hA5C3_5A3C ^ 32'(i) : 32'h5A3C_A5C3 ^ 32'(i << 4)};
        for (int i = 0; i < 6; i++)
            reset_values[REG_SOLVER_STEP + i] = write_words[i][31:0];
        send_frame(COMMAND_WRITE, TARGET_REGS, REG_SOLVER_STEP, 6, frame);
        reg_write(TARGET_REGS, REG_CONTROL, (p == 0) ? 32'hFFFF_FFFE : 32'h0);
        reset_values[REG_CONTROL] = (p == 0) ? 32'h2 : 32'h0;
        check_registers(11, $sformatf("register pattern %0d", p));
    end

    // read-only registers and unlisted words ignore writes
    reg_write(TARGET_REGS, REG_STATUS, 32'hFFFFFFFF);
    reg_write(TARGET_REGS, REG_SOLVE_INFO, 32'hFFFFFFFF);
    reg_write(TARGET_REGS, REG_IDENT, 32'h0);
    /*verilator unroll_disable*/
    for (int i = 11; i < 16; i++)
        reg_write(TARGET_REGS, i, 32'hFFFFFFFF);
    reg_write(TARGET_REGS, 511, 32'hFFFFFFFF);
    reg_write(TARGET_RING, REG_RING_STATUS, 32'hFFFFFFFF);
    reg_write(TARGET_RING, 1, 32'hFFFFFFFF);
    check_registers(16, "after writes to read-only and unlisted words");
    reg_expect(TARGET_REGS, 511, 32'h0, 32'hFFFFFFFF, "unlisted register 511");
    check_ring_status(32'h0, "after writing ones");
    reg_expect(TARGET_RING, 1, 32'h0, 32'hFFFFFFFF, "unlisted ring register 1 after a write");

    // back to reset values
    reset_values = '{32'h0, STATUS_HELD, 32'h0, 32'h2000, 32'h063E, 32'h0040, 32'h1000, 32'h78006000,
                     32'h00009000, 32'h0, IDENT_VALUE};
    for (int i = 0; i < 6; i++)
        write_words[i] = {32'h0, reset_values[REG_SOLVER_STEP + i]};
    send_frame(COMMAND_WRITE, TARGET_REGS, REG_SOLVER_STEP, 6, frame);
    check_registers(11, "after restoring reset values");

    // whole image at line rate, with the states, applied weights and
    // staging words scrambled so that the restart's work shows
    for (int b = 0; b < 4; b++)
        for (int w = 128; w < 512; w++)
            if ((w >= 256 && w < 384) || w >= 496)
                fitting64[b][w] = pattern(17, b, w);
            else if (applied_word(w))
                fitting64[b][w] = (fitting64[b][w] & ~APPLIED_BITS) | (pattern(17, b, w) & APPLIED_BITS);
    extra_offers = 65540;
    op_flag = 1'b1;
    host(OP_WRITE_FITTING);
    check_ring_status(32'h0, "image load");
    for (int b = 0; b < 4; b++)
        queue_read(b, 496, 16);
    compare_reads(1'b0, "staging words");

    // saturation, then the count and the sticky flag cleared apart
    wait (extra_offers == 0);
    repeat (4) @(negedge clk);
    reg_expect(TARGET_REGS, REG_DROP_COUNT, 32'hFFFF, 32'hFFFF, "DROP_COUNT after 65,540 drops");
    offer_extra(2);
    reg_expect(TARGET_REGS, REG_DROP_COUNT, 32'hFFFF, 32'hFFFF, "DROP_COUNT saturated");
    reg_expect(TARGET_REGS, REG_STATUS, STATUS_HELD | STATUS_DROPPED, STATUS_FIELDS, "STATUS after drops while held");
    reg_write(TARGET_REGS, REG_STATUS, 32'h0);
    reg_write(TARGET_REGS, REG_DROP_COUNT, 32'h0000_1234);
    reg_expect(TARGET_REGS, REG_DROP_COUNT, 32'd0, 32'hFFFF, "DROP_COUNT after a write");
    reg_expect(TARGET_REGS, REG_STATUS, STATUS_HELD | STATUS_DROPPED, STATUS_FIELDS, "STATUS after writing 0");
    reg_write(TARGET_REGS, REG_STATUS, STATUS_DROPPED);
    reg_expect(TARGET_REGS, REG_STATUS, STATUS_HELD, STATUS_FIELDS, "STATUS after clearing dropped");
    offer_extra(3);
    reg_expect(TARGET_REGS, REG_DROP_COUNT, 32'd3, 32'hFFFF, "DROP_COUNT after three samples while held");
    reg_write(TARGET_REGS, REG_DROP_COUNT, 32'h0);
    reg_write(TARGET_REGS, REG_STATUS, STATUS_DROPPED);

    // restart, then the states and applied weights that it wrote
    reg_write(TARGET_REGS, REG_CONTROL, 32'h1);
    poll_status(STATUS_READY, STATUS_READY, 200, "restart");
    reg_write(TARGET_REGS, REG_CONTROL, 32'h0);
    poll_status(STATUS_HELD | STATUS_READY, STATUS_HELD, 50, "hold after restart");
    note_restart();
    for (int b = 0; b < 4; b++)
        for (int w = 0; w < 496; w++) begin
            image64[b][w] = restart64[b][w];
            known64[b][w] = 1'b1;
        end
    applied_stale = 1'b0;
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
        queue_read(b, 256, 128);
        for (int w = 128 + 7; w < 256; w += 8)
            queue_read(b, w, 1);
        compare_reads(1'b0, $sformatf("restart image of bank64_%0d", b));
    end

    // every later restart and solve rewrites the applied weights
    applied_stale = 1'b1;
    reg_expect(TARGET_REGS, REG_STATUS, STATUS_HELD, STATUS_FIELDS, "STATUS after restart and hold");
    check_ring_status(32'h0, "idle");
endtask

// The case with its early samples, up to the third accepted sample of
// frame 2, with run cleared during that sample's pass while the solve of
// frame 1 runs.
task automatic run_early_samples();
    load_case("early_samples");
    if (expected_count <= 2 * FRAME_SAMPLES + 2)
        fail($sformatf("early_samples has %0d outputs, frame 2 not reached", expected_count));
    else
        shorten_case("early_samples", expected_line[2 * FRAME_SAMPLES + 2][31:16] + 1);
    load_fitting(1'b0);
    write_config();
    reg_read(TARGET_REGS, REG_SOLVE_INFO, solves_before);
    start_and_wait_ready();
    stream_reset();
    replay_start(input_count);
    wait (replay_next >= input_count);
    replay_on = 1'b0;
    reg_write(TARGET_REGS, REG_CONTROL, {30'h0, config_words[0][0], 1'b0});
    ring_drain();
    if (clk_edge >= capture_edge[input_count - 1] + 528)
        fail("the write of CONTROL.run = 0 did not land inside the pass");
    replay_wait("early_samples with run cleared during a pass");
    poll_status(STATUS_HELD | STATUS_READY, STATUS_HELD, 50, "hold after run cleared");
    offer_extra(2);
    repeat (LATENCY + 8) @(negedge clk);
    check_drops(input_count - expected_count + 2, "early_samples, run cleared and two held samples");
    reg_expect(TARGET_REGS, REG_STATUS, STATUS_HELD | STATUS_DROPPED, STATUS_FIELDS, "STATUS after early_samples");
    check_ring_status(32'h0, "early_samples");
    check_solve_count(1'b0, "early_samples");
endtask

// rst_n is seen low at capture + 200 + phase for 16 cycles, inside the
// pass of the sample captured at edge capture, and outputs due from then
// on are lost. A sample is offered in the first cycle after the reset and
// a ring write starts in the first ring cycle after it.
task automatic reset_in_pass(input int phase, input longint capture);
    int frame;
    logic [31:0] value;
    logic [31:0] ring_status;
    logic [31:0] drops;
    rst_assert_at = capture + 200 + phase - 1;
    rst_release_at = rst_assert_at + 16;
    cut_edge = rst_assert_at;
    offer_at_release = 1'b1;
    queue_wait_after(rst_release_at * clk_period_ps);
    write_words[0] = 64'h0123;
    send_frame(COMMAND_WRITE, TARGET_REGS, REG_SMOOTHING, 1, frame);
    wait (clk_edge > rst_release_at + LATENCY + 8);
    replay_on = 1'b0;

    // held, run = 0, the sample of the first cycle ignored or dropped
    reg_read(TARGET_REGS, REG_STATUS, status_value);
    reg_read(TARGET_REGS, REG_DROP_COUNT, drops);
    if ((status_value & (STATUS_HELD | STATUS_READY | STATUS_REFUSED | STATUS_SOLVE_LATE)) !== STATUS_HELD)
        fail($sformatf("reset at phase %0d: STATUS 0x%08h, expected held", phase, status_value));
    if (drops > 1 || status_value[2] !== (drops == 1))
        fail($sformatf("reset at phase %0d: DROP_COUNT %0d and STATUS 0x%08h after a sample in the first cycle", phase,
                       drops, status_value));
    reg_expect(TARGET_REGS, REG_CONTROL, 32'h0, 32'h3, $sformatf("reset at phase %0d: CONTROL", phase));

    // the ring write of the first cycle is done, or cut and flagged
    reg_read(TARGET_REGS, REG_SMOOTHING, value);
    reg_read(TARGET_RING, REG_RING_STATUS, ring_status);
    if ((value & 32'hFFFF) == 32'h0123 && ring_status[0] === 1'b0)
        note($sformatf("reset at phase %0d: ring write in the first cycle after the reset was done", phase));
    else if ((value & 32'hFFFF) == 32'h063E && ring_status[0] === 1'b1)
        note($sformatf("reset at phase %0d: ring write in the first cycle after the reset was cut and flagged", phase));
    else
        fail($sformatf("reset at phase %0d: SMOOTHING 0x%08h and RING_STATUS 0x%08h after a write in the first cycle",
                       phase, value, ring_status));

    // low words of every bank, where a cleared address would point
    for (int target = 0; target < 8; target++)
        queue_read(target, 0, 16);
    compare_reads(1'b1, $sformatf("low words after the compute reset at phase %0d", phase));
endtask

// Compute resets inside a pass, one per phase of the 8-cycle group. Six
// fall in frame 0 of short, each from a restart of its own. Phase 2 ends
// the replay of short with ring resets, in frame 1 while the solve of
// frame 0 runs, and phase 6 follows flat_fit while its last solve runs. A
// word that a reset corrupts stays corrupt, so after a quick look at the
// low words following each reset the whole fitting is read back once at
// the end of the run. The ring resets cut register writes while short
// runs, and the replay stops after the eighth of them.
int frame0_phases [6] = '{0, 1, 3, 4, 5, 7};

task automatic run_rst_mid_traffic();
    int sample;
    int frame;
    int steps;
    load_case("short");
    load_fitting(1'b0);

    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
        sample = expected_line[i + 1][31:16];
        reg_write(TARGET_RING, REG_RING_STATUS, RING_FIELDS);
        write_config();
        start_and_wait_ready();
        stream_reset();
        replay_start(input_count);
        wait (replay_next > sample);
        replay_stop = sample + 1;
        reset_in_pass(frame0_phases[i], capture_edge[sample]);
    end

    // the case with ring resets in register writes
    write_config();
    reg_read(TARGET_REGS, REG_SOLVE_INFO, solves_before);
    start_and_wait_ready();
    stream_reset();
    replay_start(input_count);
    steps = 0;
    while (replay_next < input_count && steps < 8) begin
        repeat (1500) @(negedge clk);
        for (int i = 0; i < 6; i++)
            write_words[i] = {32'h0, config_words[1 + i]};
        act_ring_assert = 3 + 4 * steps;
        act_ring_release = act_ring_assert + 3 + steps % 3;
        send_frame(COMMAND_WRITE, TARGET_REGS, REG_SOLVER_STEP, 6, frame);
        queue_idle(6);
        reg_expect(TARGET_REGS, REG_CONTROL, {30'h0, config_words[0][0], 1'b1}, 32'h3,
                   $sformatf("CONTROL after ring reset %0d", steps));
        reg_expect(TARGET_REGS, REG_IDENT, IDENT_VALUE, 32'hFFFFFFFF, $sformatf("IDENT after ring reset %0d", steps));
        steps++;
    end
    if (steps < 8)
        fail($sformatf("case short ended after %0d ring resets, 8 needed", steps));
    check_config();
    check_drops(0, "short with ring resets");
    reg_expect(TARGET_REGS, REG_STATUS, STATUS_READY, STATUS_FIELDS, "STATUS after short with ring resets");
    check_ring_status(32'h0, "rst_mid_traffic");

    sample = expected_line[FRAME_SAMPLES + 1][31:16];
    if (replay_next > sample)
        fail($sformatf("the ring resets outlasted sample %0d of short", sample));
    wait (replay_next > sample);
    replay_stop = sample + 1;
    reset_in_pass(2, capture_edge[sample]);
endtask

// Background words, then a transfer of other values with a ring reset
// from byte reset_byte on, then a read-back. The idle cycles let the
// background reach the bank before the reset can flush it.
task automatic ring_reset_case(input int target, input int base, input int count, input int reset_byte,
                               input int reset_cycles, input string what);
    int frame;
    bit complete;
    for (int w = 0; w < count; w++)
        write_words[w] = pattern(3, target, base + w);
    bank_write(target, base, count);
    queue_idle(8);
    for (int w = 0; w < count; w++)
        write_words[w] = other_pattern(3, target, base + w);
    act_ring_assert = reset_byte;
    act_ring_release = reset_byte + reset_cycles;
    send_frame(COMMAND_WRITE, target, base, count, frame);
    queue_idle(6);
    send_frame(COMMAND_READ, target, base, count, frame);
    ring_drain();
    read_take(frame, target, count, complete);
    if (!complete)
        fail($sformatf("%s: read-back lost its slots", what));
    check_words(target, base, count, 3, reset_byte, what);
endtask

task automatic run_ring_rst();
    int frame;

    // phases of a bank64 transfer: the header, each byte of two words, the gap
    /*verilator unroll_disable*/
    for (int p = 0; p <= 23; p++)
        ring_reset_case(2, 64 + 4 * p, 2, p, 4, $sformatf("ring reset at byte %0d", p));
    ring_reset_case(2, 200, 64, 5 + 8 * 30 + 3, 4, "ring reset inside a 64-word burst");
    ring_reset_case(5, 100, 64, 5 + 4 * 40 + 2, 20, "long ring reset inside a bank32 burst");

    // a read cut by a ring reset, then a clean read
    act_ring_assert = 13 + 20;
    act_ring_release = 13 + 24;
    send_frame(COMMAND_READ, 2, 200, 8, frame);
    queue_idle(6);
    read_back(2, 2, 1'b0, "read after a read cut by a ring reset");

    // reset over the gap, then a frame from the first to the fourth edge
    // that samples ring_rst_n high, each after a low cycle
    for (int w = 0; w < 4; w++)
        write_words[w] = pattern(9, 1, 40 + w);
    bank_write(1, 40, 4);
    /*verilator unroll_disable*/
    for (int start = 0; start < 4; start++) begin
        queue_cycles(1, ACTION_ASSERT, ACTION_NONE);
        queue_idle(4);
        if (start == 0)
            act_ring_release = 0;
        else
            queue_cycles(start, ACTION_RELEASE, ACTION_NONE);
        for (int w = 0; w < 4; w++)
            write_words[w] = pattern(10 + start, 1, 40 + w);
        if (start == 3)
            bank_write(1, 40, 4);
        else
            send_frame(COMMAND_WRITE, 1, 40, 4, frame);
        queue_idle(6);
        read_back(1, 1, 1'b0, $sformatf("write from edge %0d after a ring reset", start + 1));
    end

    // the compute side keeps its registers
    reg_expect(TARGET_REGS, REG_STATUS, STATUS_HELD, STATUS_FIELDS, "STATUS after the ring resets");
    check_ring_status(32'h0, "ring_rst");
endtask

// Background words, then a burst of other values with rst_n asserted at
// byte reset_byte (negative: that many cycles before the frame) for
// reset_cycles ring cycles. The frame is cut from the reset on.
task automatic compute_reset_burst(input int target, input int base, input int count, input int reset_byte,
                                   input int reset_cycles, input string what);
    int frame;
    bit complete;
    for (int w = 0; w < count; w++)
        write_words[w] = pattern(20, target, base + w);
    bank_write(target, base, count);
    queue_idle(8);
    if (reset_byte < 0) begin
        queue_cycles(-reset_byte, ACTION_NONE, ACTION_ASSERT);
        act_core_release = reset_cycles + reset_byte;
    end else begin
        act_core_assert = reset_byte;
        act_core_release = reset_byte + reset_cycles;
    end
    for (int w = 0; w < count; w++)
        write_words[w] = other_pattern(20, target, base + w);
    send_frame(COMMAND_WRITE, target, base, count, frame);
    queue_idle(4);
    send_frame(COMMAND_READ, target, base, count, frame);
    ring_drain();
    read_take(frame, target, count, complete);
    if (!complete)
        fail($sformatf("%s: read-back lost its slots", what));
    check_words(target, base, count, 20, reset_byte, what);
endtask

// Full image at line rate, frame rules, refusals while running, compute
// resets against frames and back-to-back frames.
task automatic run_ring_rules();
    int frame;
    int frame_write;
    bit complete;
    logic [63:0] expected;

    // background for the checks below, back to back at line rate
    /*verilator unroll_disable*/
    for (int target = 0; target < 9; target++) begin
        op_address = (target == 8) ? 392 : 0;
        op_count = (target == 8) ? 32 : (target < 4) ? 32 : 80;
        for (int w = 0; w < op_count; w++)
            write_words[w] = pattern(11, target % 8, op_address + w);
        bank_write(target % 8, op_address, op_count);
    end
    read_back(0, 7, 1'b0, "background at line rate");
    check_ring_status(32'h0, "background");

    // address wrap
    for (int w = 0; w < 4; w++)
        write_words[w] = pattern(12, 2, (510 + w) % 512);
    bank_write(2, 510, 4);
    for (int w = 0; w < 3; w++)
        write_words[w] = pattern(12, 6, (511 + w) % 512);
    bank_write(6, 511, 3);
    queue_read(2, 510, 4);
    queue_read(6, 511, 3);
    compare_reads(1'b0, "address wrap");

    // a write frame ending inside a word discards that word
    for (int w = 0; w < 3; w++)
        write_words[w] = pattern(13, 0, 20 + w);
    op_length = 5 + 8 * 2 + 5;
    send_frame(COMMAND_WRITE, 0, 20, 3, frame);
    image_set(0, 20, write_words[0]);
    image_set(0, 21, write_words[1]);
    for (int w = 0; w < 2; w++)
        write_words[w] = pattern(13, 7, 30 + w);
    op_length = 5 + 4 + 3;
    send_frame(COMMAND_WRITE, 7, 30, 2, frame);
    image_set(7, 30, write_words[0]);

    // a read frame ending early, then reads right behind it
    op_length = 13 + 8 + 3;
    send_frame(COMMAND_READ, 0, 20, 4, frame);
    queue_read(0, 18, 6);
    queue_read(7, 28, 4);
    compare_reads(1'b0, "frames ending early");

    // frames for other devices and other commands
    for (int w = 0; w < 2; w++)
        write_words[w] = pattern(14, 3, 7 + w);
    op_device = 8'hD4;
    send_frame(COMMAND_WRITE, 3, 7, 2, frame);
    op_device = 8'h55;
    send_frame(COMMAND_WRITE, 3, 7, 2, frame);
    send_frame(8'h03, 3, 7, 2, frame);
    send_frame(8'h81, 3, 7, 2, frame);
    op_device = 8'hD4;
    send_frame(COMMAND_READ, 3, 7, 2, frame);
    queue_read(3, 5, 6);
    compare_reads(1'b0, "frames for other devices or commands");

    // read slots with a write and a read right behind
    send_frame(COMMAND_READ, 4, 64, 8, frame);
    for (int w = 0; w < 8; w++)
        write_words[w] = pattern(15, 4, 64 + w);
    send_frame(COMMAND_WRITE, 4, 64, 8, frame_write);
    queue_read(4, 64, 8);
    ring_drain();
    read_take(frame, 4, 8, complete);
    for (int w = 0; w < 8; w++) begin
        expected = pattern(11, 4, 64 + w);
        if (!complete || read_words[w] !== expected)
            fail($sformatf("read followed by a write: word %0d reads 0x%08h, expected 0x%08h", 64 + w, read_words[w],
                           expected));
        image_set(4, 64 + w, pattern(15, 4, 64 + w));
    end
    compare_reads(1'b0, "read right after a write");

    // refusals during a restart and while running
    reg_write(TARGET_REGS, REG_CONTROL, 32'h1);
    note_restart();
    for (int w = 0; w < 2; w++)
        write_words[w] = ~pattern(16, 1, 5 + w);
    send_frame(COMMAND_WRITE, 1, 5, 2, frame);
    poll_status(STATUS_READY, STATUS_READY, 200, "restart");
    if ((status_value & STATUS_REFUSED) == 0)
        fail($sformatf("bank write during the restart not flagged: STATUS 0x%08h", status_value));
    reg_write(TARGET_REGS, REG_STATUS, STATUS_REFUSED);
    reg_expect(TARGET_REGS, REG_STATUS, STATUS_READY, STATUS_FIELDS, "STATUS after clearing refused");
    write_words[0] = ~pattern(16, 7, 77) & 64'h00000000_FFFFFFFF;
    send_frame(COMMAND_WRITE, 7, 77, 1, frame);
    send_frame(COMMAND_READ, 0, 3, 2, frame);
    ring_drain();
    read_take(frame, 0, 2, complete);
    if (!complete || read_words[0] !== 64'h0 || read_words[1] !== 64'h0)
        fail($sformatf("bank read while running returned 0x%016h 0x%016h, expected zeros", read_words[0],
                       read_words[1]));
    reg_expect(TARGET_REGS, REG_STATUS, STATUS_READY | STATUS_REFUSED, STATUS_FIELDS, "STATUS after refusals");
    reg_write(TARGET_REGS, REG_TOLERANCE, 32'h0000_0123);
    reg_expect(TARGET_REGS, REG_TOLERANCE, 32'h0000_0123, 32'hFFFF, "TOLERANCE written while running");
    reg_write(TARGET_REGS, REG_CONTROL, 32'h0);
    poll_status(STATUS_HELD | STATUS_READY, STATUS_HELD, 50, "hold");
    reg_expect(TARGET_REGS, REG_STATUS, STATUS_HELD | STATUS_REFUSED, STATUS_FIELDS, "refused stays set");
    reg_write(TARGET_REGS, REG_STATUS, STATUS_REFUSED);
    reg_expect(TARGET_REGS, REG_STATUS, STATUS_HELD, STATUS_FIELDS, "STATUS after clearing refused");
    queue_read(1, 5, 2);
    queue_read(7, 77, 1);
    compare_reads(1'b0, "words refused while running");

    // compute reset during a write burst
    compute_reset_burst(5, 0, 64, 5 + 4 * 20 + 1, 6, "compute reset in a bank32 burst");
    check_ring_status(RING_COMPUTE_RESET, "after a compute reset in a burst");
    reg_expect(TARGET_REGS, REG_STATUS, STATUS_HELD, STATUS_FIELDS, "STATUS after a compute reset");
    reg_expect(TARGET_REGS, REG_TOLERANCE, 32'h0040, 32'hFFFF, "TOLERANCE after a compute reset");
    reg_write(TARGET_RING, REG_RING_STATUS, RING_COMPUTE_RESET);
    check_ring_status(32'h0, "after clearing compute_reset");

    // a compute reset with the ring idle flags nothing
    queue_cycles(6, ACTION_NONE, ACTION_ASSERT);
    queue_cycles(6, ACTION_NONE, ACTION_RELEASE);
    check_ring_status(32'h0, "after a compute reset with the ring idle");

    // a frame starting during a compute reset is cut whole
    compute_reset_burst(0, 400, 8, -30, 60, "frame starting during a compute reset");
    check_ring_status(RING_COMPUTE_RESET, "after a frame started during a compute reset");

    // a read-back across a compute reset returns zeros from the cut on
    act_core_assert = 13 + 8 * 3;
    act_core_release = 13 + 8 * 3 + 6;
    send_frame(COMMAND_READ, 0, 400, 16, frame);
    queue_idle(1);
    ring_drain();
    read_take(frame, 0, 16, complete);
    if (!complete)
        fail("read across a compute reset lost its slots");
    for (int w = 0; w < 16; w++) begin
        if (complete && w >= 5 && read_words[w] !== 64'h0)
            fail($sformatf("read across a compute reset: word %0d reads 0x%016h after the cut", 400 + w,
                           read_words[w]));
        if (complete && w < 3 && read_words[w] !== image64[0][400 + w])
            fail($sformatf("read across a compute reset: word %0d reads 0x%016h before the cut, expected 0x%016h",
                           400 + w, read_words[w], image64[0][400 + w]));
    end
    read_back(0, 0, 1'b0, "read after a read cut by a compute reset");

    // only a ring reset clears RING_STATUS
    queue_cycles(4, ACTION_ASSERT, ACTION_NONE);
    queue_cycles(6, ACTION_RELEASE, ACTION_NONE);
    check_ring_status(32'h0, "after a ring reset");
endtask

// The block runs from a restart for a frame with no input, which must
// leave no drop and no solve, and then takes the first samples of the
// workload as if it had never waited. The stream check fails on any
// output while no sample is pending.
task automatic run_idle_running();
    load_case("workload");
    shorten_case("workload", 4);
    load_fitting(1'b0);
    write_config();
    start_and_wait_ready();
    stream_reset();
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    repeat (FRAME_SAMPLES * SAMPLE_SPACING) @(negedge clk);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    check_drops(0, "idle");
    reg_expect(TARGET_REGS, REG_STATUS, STATUS_READY, STATUS_FIELDS, "STATUS after a frame with no input");
    reg_expect(TARGET_REGS, REG_SOLVE_INFO, 32'h0, 32'hFFFF000F, "SOLVE_INFO after a frame with no input");
    check_ring_status(32'h0, "idle");

    // first samples after the idle frame
    replay_start(input_count);
    replay_wait("idle, first samples after a frame with no input");
    check_drops(0, "idle, first samples");
    reg_expect(TARGET_REGS, REG_STATUS, STATUS_READY, STATUS_FIELDS, "STATUS after the first samples");
endtask

// RUN CLEARED AT THE END OF A SOLVE
// Once held, words 496 to 511 of every bank64 must agree with SOLVE_INFO:
// either the count is unchanged and all 64 words are the restart's zeros,
// or one more solve is counted and all 64 words hold its weights. The
// hazard is a clear that lands during the read-back write, whose place
// depends on the solver's timing, so the clear time is bisected down to
// one ring cycle from a bracket that the reference's polls give.
localparam int CLEAR_TRIALS = 16;
localparam int CLEAR_MARGIN = 16;   // ring cycles, covers the write's crossing

logic [63:0] clear_reference [64];
logic [63:0] clear_words [64];
int clear_low = 0;
int clear_high = 0;

function automatic int ring_cycles(input longint cycles);
    return int'(cycles * clk_period_ps / RING_PERIOD_PS);
endfunction

// Frame 0 of the loaded case from a restart, with run cleared aim ring
// cycles after the edge that captures its 32nd sample. A negative aim is
// the reference: SOLVE_INFO is polled until the solve counts and run is
// cleared a sample period later.
task automatic clear_trial(input int aim, output bit counted);
    logic [31:0] info_before;
    logic [31:0] info;
    longint frame_end;
    longint poll_start;
    longint poll_unchanged;
    int frame [4];
    bit complete;
    int moved;
    int nonzero;
    int differ;
    int first_nonzero;
    int first_differ;
    string what;

    what = (aim < 0) ? "read-back reference" : $sformatf("run cleared %0d ring cycles after frame 0", aim);
    reg_read(TARGET_REGS, REG_SOLVE_INFO, info_before);
    start_and_wait_ready();
    stream_reset();
    replay_start(FRAME_SAMPLES);
    wait (replay_next >= FRAME_SAMPLES);
    frame_end = capture_edge[FRAME_SAMPLES - 1];

    // clear at the aim, or after the count moves
    if (aim >= 0) begin
        queue_wait_after(frame_end * clk_period_ps + longint'(aim) * RING_PERIOD_PS);
    end else begin
        poll_unchanged = frame_end;
        do begin
            poll_start = clk_edge;
            reg_read(TARGET_REGS, REG_SOLVE_INFO, info);
            if (info[31:16] == info_before[31:16])
                poll_unchanged = poll_start;
        end while (info[31:16] == info_before[31:16] && clk_edge < frame_end + 2 * FRAME_SAMPLES * SAMPLE_SPACING);
        clear_low = ring_cycles(poll_unchanged - frame_end) - CLEAR_MARGIN;
        clear_high = ring_cycles(clk_edge - frame_end) + 1;
        if (clear_low < 0)
            clear_low = 0;
        repeat (SAMPLE_SPACING) @(negedge clk);
    end
    reg_write(TARGET_REGS, REG_CONTROL, {30'h0, config_words[0][0], 1'b0});
    poll_status(STATUS_HELD, STATUS_HELD, 50, {what, ": hold"});
    replay_wait(what);

    // count and read-back words
    reg_read(TARGET_REGS, REG_SOLVE_INFO, info);
    moved = int'(16'(info[31:16] - info_before[31:16]));
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++)
        send_frame(COMMAND_READ, b, 496, 16, frame[b]);
    ring_drain();
    /*verilator unroll_disable*/
    for (int b = 0; b < 4; b++) begin
        read_take(frame[b], b, 16, complete);
        if (!complete)
            fail($sformatf("%s: read-back of bank64_%0d lost its slots", what, b));
        for (int i = 0; i < 16; i++)
            clear_words[16 * b + i] = read_words[i];
    end

    // judgement
    nonzero = 0;
    differ = 0;
    first_nonzero = -1;
    first_differ = -1;
    for (int i = 0; i < 64; i++) begin
        if (clear_words[i] !== 64'h0) begin
            nonzero++;
            if (first_nonzero < 0)
                first_nonzero = i;
        end
        if (aim < 0 ? (clear_words[i] & APPLIED_BITS) !== (read_back_words[i] & APPLIED_BITS)
                    : clear_words[i] !== clear_reference[i]) begin
            differ++;
            if (first_differ < 0)
                first_differ = i;
        end
    end
    counted = moved == 1;
    if (aim < 0) begin
        if (moved != 1 || nonzero == 0 || differ != 0)
            fail($sformatf("%s: SOLVE_INFO 0x%08h after 0x%08h, %0d of 64 words nonzero, %0d differ from read_back.hex",
                           what, info, info_before, nonzero, differ));
        clear_reference = clear_words;
    end else if (moved > 1) begin
        fail($sformatf("%s: SOLVE_INFO 0x%08h after 0x%08h counts %0d solves for one frame", what, info, info_before,
                       moved));
    end else if (moved == 0 && nonzero != 0) begin
        fail($sformatf("%s: SOLVE_INFO count unchanged at %0d, yet %0d of 64 words hold weights (band %0d, bank64_%0d word %0d reads 0x%016h)",
                       what, info[31:16], nonzero, first_nonzero, first_nonzero / 16, 496 + first_nonzero % 16,
                       clear_words[first_nonzero]));
    end else if (moved == 1 && differ != 0) begin
        fail($sformatf("%s: one more solve counted, yet %0d of 64 words differ from the reference (band %0d, bank64_%0d word %0d reads 0x%016h, expected 0x%016h)",
                       what, differ, first_differ, first_differ / 16, 496 + first_differ % 16, clear_words[first_differ],
                       clear_reference[first_differ]));
    end
endtask

// The reference, then each end of the bracket, moved outwards until it
// holds, then halves down to one ring cycle.
task automatic run_clear_read_back();
    int trials;
    int aim;
    int low;
    int high;
    bit low_held;
    bit high_held;
    bit counted;
    longint first_edge;

    load_case("quiet_bands");
    op_text = "quiet_bands";
    host(OP_LOAD_READ_BACK);
    load_fitting(1'b0);
    write_config();
    first_edge = clk_edge;

    clear_trial(-1, counted);
    low = clear_low;
    high = clear_high;
    low_held = 1'b0;
    high_held = 1'b0;
    trials = 1;
    /*verilator unroll_disable*/
    while (trials < CLEAR_TRIALS && !(low_held && high_held && high - low <= 1)) begin
        if (!low_held)
            aim = low;
        else if (!high_held)
            aim = high;
        else
            aim = (low + high) / 2;
        clear_trial(aim, counted);
        trials++;
        if (counted) begin
            if (!low_held && aim == low)
                low = (low > 4 * CLEAR_MARGIN) ? low - 4 * CLEAR_MARGIN : 0;
            high = aim;
            high_held = 1'b1;
        end else begin
            if (!high_held && aim == high)
                high = high + 4 * CLEAR_MARGIN;
            low = aim;
            low_held = 1'b1;
        end
    end
    if (!(low_held && high_held && high - low == 1))
        fail($sformatf("run cleared at the end of a solve: after %0d trials the count stays up to %0d%s and moves from %0d%s ring cycles after frame 0",
                       trials, low, low_held ? "" : " (not seen)", high, high_held ? "" : " (not seen)"));
    note($sformatf("run cleared at the end of a solve: the count moves between %0d and %0d ring cycles after frame 0, %0d trials, %0d cycles",
                   low, high, trials, clk_edge - first_edge));
endtask

// WATCHDOG
initial begin
    real limit_ns;
    #1;

    // constant waits, as for the clocks
    case (test_name)
        "cases": begin
            limit_ns = 1.2e7;
            #1.2e7;
        end
        "ring_rst", "ring_rules": begin
            limit_ns = 1.5e6;
            #1.5e6;
        end
        default: begin
            limit_ns = 4.0e6;
            #4.0e6;
        end
    endcase
    fail($sformatf("watchdog: run %s still going after %0.1f ms", test_name, limit_ns / 1.0e6));
    finish_run();
end

// MAIN
// Apart from the workload, half_load and idle, everything that needs a
// fitting shares one run and one load of the image, since only 32 words per
// bank differ between the two fittings and the flat fit comes last.
// full_scale_tone runs all six frames. Its channel 40 energy passes 2^41
// from frame 2 on, so only the outputs of frames 4 and 5 judge the top bits
// of the energy accumulators and of the solver's log2. The shortened cases
// stop two samples into frame 2, after the first solved gains, and the
// audio-rate case after four samples. noise_600 is broadband noise one
// sample every 600 cycles, where the weight copy meets a longer gap than at
// full load. quiet_bands is one frame whose solve is judged by its applied
// weights, read back from the banks once it has finished, and then by runs
// of the same frame with run cleared around the end of its solve.
task automatic run_cases();
    run_idle();
    run_early_samples();
    run_rst_mid_traffic();
    run_case("full_scale_tone", 0);
    run_case("tone_50hz", 2 * FRAME_SAMPLES + 2);
    run_case("audio_rate", 4);
    run_case("half_load", 2 * FRAME_SAMPLES + 2);
    run_case("noise_600", 2 * FRAME_SAMPLES + 2);
    run_case("quiet_bands", 0);
    run_clear_read_back();
    run_case("flat_fit", 0);
    offer_extra(1);
    reset_in_pass(6, extra_capture);
    read_back(0, 7, 1'b1, "fitting after the compute resets and the cases");
endtask

initial begin
    #2;
    start_up();
    case (test_name)
        "workload": run_case("workload", 0);
        "cases": run_cases();
        "ring_rst": run_ring_rst();
        "ring_rules": run_ring_rules();
        "half_load": run_case("half_load", 0);
        "idle": run_idle_running();
        default: fail($sformatf("unknown run %s", test_name));
    endcase
    ring_drain();
    repeat (16) @(negedge clk);
    finish_run();
end

endmodule
