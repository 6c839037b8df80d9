// Four-entry asynchronous FIFO with Gray-coded pointers and a flush on each side.
module wdrc_async_fifo #(
    parameter WIDTH = 64
) (
    input  wire             scan_en,

    input  wire             write_clk,
    input  wire             write_rst_n,
    input  wire             write_flush,
    input  wire             write_enable,
    input  wire [WIDTH-1:0] write_data,
    output wire             write_full,
    output wire             write_pending,

    input  wire             read_clk,
    input  wire             read_rst_n,
    input  wire             read_flush,
    input  wire             read_enable,
    output wire             read_valid,
    output reg  [WIDTH-1:0] read_data,
    output reg              read_wake
);

    // WRITE POINTER
    reg  [2:0] write_gray;
    reg  [2:0] read_gray;
    wire [2:0] read_gray_synced;
    wire [2:0] write_binary = {write_gray[2], write_gray[2] ^ write_gray[1], write_gray[2] ^ write_gray[1] ^ write_gray[0]};
    wire [2:0] read_binary_synced = {read_gray_synced[2], read_gray_synced[2] ^ read_gray_synced[1], read_gray_synced[2] ^ read_gray_synced[1] ^ read_gray_synced[0]};
    wire [2:0] write_level = write_binary - read_binary_synced;
    wire [2:0] write_next = write_binary + 3'd1;
    wire       push = write_enable & ~write_full;

    assign write_full = write_flush | write_level[2];
    assign write_pending = write_level != 3'd0;

    wdrc_sync #(
        .WIDTH(3)
    ) u_read_pointer_sync (
        .clk(write_clk),
        .rst_n(write_rst_n),
        .d(read_gray),
        .q(read_gray_synced)
    );

    // The pointers have no reset. The flush clears them one edge after either
    // reset starts, so a cleared pointer never reaches the other side ahead of
    // the reset that caused it.
    always @(posedge write_clk) begin
        if (write_flush)
            write_gray <= 3'd0;
        else if (push)
            write_gray <= write_next ^ {1'b0, write_next[2:1]};
    end

    // ENTRIES
    reg  [WIDTH-1:0] entry0;
    reg  [WIDTH-1:0] entry1;
    reg  [WIDTH-1:0] entry2;
    reg  [WIDTH-1:0] entry3;
    wire             entry0_clk;
    wire             entry1_clk;
    wire             entry2_clk;
    wire             entry3_clk;

    wdrc_clock_gate u_entry0_gate (
        .clk(write_clk),
        .enable(push & (write_binary[1:0] == 2'd0)),
        .scan_en(scan_en),
        .gated_clk(entry0_clk)
    );

    wdrc_clock_gate u_entry1_gate (
        .clk(write_clk),
        .enable(push & (write_binary[1:0] == 2'd1)),
        .scan_en(scan_en),
        .gated_clk(entry1_clk)
    );

    wdrc_clock_gate u_entry2_gate (
        .clk(write_clk),
        .enable(push & (write_binary[1:0] == 2'd2)),
        .scan_en(scan_en),
        .gated_clk(entry2_clk)
    );

    wdrc_clock_gate u_entry3_gate (
        .clk(write_clk),
        .enable(push & (write_binary[1:0] == 2'd3)),
        .scan_en(scan_en),
        .gated_clk(entry3_clk)
    );

    always @(posedge entry0_clk)
        entry0 <= write_data;

    always @(posedge entry1_clk)
        entry1 <= write_data;

    always @(posedge entry2_clk)
        entry2 <= write_data;

    always @(posedge entry3_clk)
        entry3 <= write_data;

    // READ POINTER
    wire [2:0] write_gray_synced;
    wire [2:0] read_binary = {read_gray[2], read_gray[2] ^ read_gray[1], read_gray[2] ^ read_gray[1] ^ read_gray[0]};
    wire [2:0] read_next = read_binary + 3'd1;
    wire       pop = read_enable & read_valid;

    assign read_valid = ~read_flush & (write_gray_synced != read_gray);

    wdrc_sync #(
        .WIDTH(3)
    ) u_write_pointer_sync (
        .clk(read_clk),
        .rst_n(read_rst_n),
        .d(write_gray),
        .q(write_gray_synced)
    );

    always @(posedge read_clk) begin
        if (read_flush)
            read_gray <= 3'd0;
        else if (pop)
            read_gray <= read_next ^ {1'b0, read_next[2:1]};
    end

    always @(*) begin
        case (read_binary[1:0])
            2'd0: read_data = entry0;
            2'd1: read_data = entry1;
            2'd2: read_data = entry2;
            default: read_data = entry3;
        endcase
    end

    // WAKE
    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n)
            read_wake <= 1'b0;
        else
            read_wake <= read_valid;
    end

endmodule
