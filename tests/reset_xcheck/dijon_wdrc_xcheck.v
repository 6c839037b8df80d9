`timescale 1ns / 1ps

module dijon_wdrc_xcheck;

    localparam COMPUTE_RESET_CYCLES = 48;
    localparam RING_RESET_CYCLES = 16;
    localparam COMPUTE_RUN_CYCLES = 600;
    localparam RING_SCRIPT_LENGTH = 64;
    localparam MAX_REPORTS = 10;
    localparam [31:0] IDENT = 32'hD5C00001;

    // CLOCKS
    // Half periods of 4.166 and 4.167 ns keep the period at 8.333 ns. The
    // ring clock starts 3.1 ns late so that its edges stay off the clk edges.
    reg clk = 1'b0;
    reg ring_clk = 1'b0;

    always begin
        #4.166 clk = 1'b1;
        #4.167 clk = 1'b0;
    end

    initial begin
        #3.1;
        forever #20 ring_clk = ~ring_clk;
    end

    // DESIGN
    reg         rst_n = 1'b0;
    reg         s_axis_tvalid = 1'b0;
    reg  [15:0] s_axis_tdata = 16'h0000;
    reg         ring_rst_n = 1'b0;
    reg         ring_in_valid;
    reg  [7:0]  ring_in_data;
    wire        m_axis_tvalid;
    wire [15:0] m_axis_tdata;
    wire        ring_out_valid;
    wire [7:0]  ring_out_data;
    wire [7:0]  scan_out;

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
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(8'h00),
        .scan_out(scan_out)
    );

    // EDGE COUNTS
    // Counted at the rising edge from the port values, which the stimulus
    // changes only at falling edges.
    integer compute_low_edges = 0;
    integer compute_high_edges = 0;
    integer ring_low_edges = 0;
    integer ring_high_edges = 0;
    integer idle_age = -1;    // ring edges since ring_in_valid was seen low after the ring reset

    always @(posedge clk) begin
        if (!rst_n)
            compute_low_edges = compute_low_edges + 1;
        else
            compute_high_edges = compute_high_edges + 1;
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            ring_low_edges = ring_low_edges + 1;
            ring_high_edges = 0;
            idle_age = -1;
        end else begin
            ring_high_edges = ring_high_edges + 1;
            if (idle_age >= 0)
                idle_age = idle_age + 1;
            else if (ring_high_edges >= 3 && !ring_in_valid)
                idle_age = 0;
        end
    end

    // COMPUTE STIMULUS
    // An offered sample every 37 cycles, during the reset and after it. The
    // block is held after a reset, so none of them may produce an output.
    reg [15:0] lfsr = 16'hACE1;

    always @(negedge clk) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        s_axis_tvalid <= (compute_low_edges + compute_high_edges) % 37 == 5;
        s_axis_tdata <= lfsr;
        if (compute_low_edges >= COMPUTE_RESET_CYCLES)
            rst_n <= 1'b1;
    end

    // RING STIMULUS
    // Bytes arrive through the ring reset and for some cycles after it, and
    // none of them may be forwarded. After an idle cycle come a read of
    // IDENT and a frame for another device.
    reg [8:0] ring_script [0:RING_SCRIPT_LENGTH-1];
    integer   ring_edges = 0;
    integer   index;

    initial begin
        for (index = 0; index < RING_SCRIPT_LENGTH; index = index + 1)
            ring_script[index] = 9'h000;
        for (index = 0; index < 23; index = index + 1)
            ring_script[index] = {1'b1, 8'h30 + index[7:0]};
        ring_script[24] = 9'h1D5;
        ring_script[25] = 9'h102;
        ring_script[26] = 9'h180;
        ring_script[27] = 9'h10A;
        ring_script[28] = 9'h100;
        for (index = 29; index < 41; index = index + 1)
            ring_script[index] = 9'h1A5;
        for (index = 43; index < 51; index = index + 1)
            ring_script[index] = {1'b1, 8'h3C + index[7:0]};
        {ring_in_valid, ring_in_data} = ring_script[0];
    end

    always @(posedge ring_clk)
        ring_edges = ring_edges + 1;

    always @(negedge ring_clk) begin
        if (ring_low_edges >= RING_RESET_CYCLES)
            ring_rst_n <= 1'b1;
        if (ring_edges < RING_SCRIPT_LENGTH)
            {ring_in_valid, ring_in_data} <= ring_script[ring_edges];
        else
            {ring_in_valid, ring_in_data} <= 9'h000;
    end

    // CHECKS
    // Each synchronizer takes two edges, and the third clears the flops, so
    // the outputs that a reset clears are checked from the falling edge after
    // the third rising edge that sees the reset low. ring_out_data has no
    // reset and is loaded from cleared state one edge later. ring_out_valid
    // stays low until two edges after ring_in_valid is first seen low out of
    // reset, and m_axis_tvalid stays low since the block is held.
    integer failures = 0;
    integer compute_checks = 0;
    integer ring_checks = 0;
    integer forwarded = 0;

    task report;
        input [8*40-1:0] name;
        input [31:0] value;
        begin
            failures = failures + 1;
            if (failures <= MAX_REPORTS)
                $display("FAIL at %0.3f ns: %0s = %h", $realtime, name, value);
        end
    endtask

    always @(negedge clk) begin
        if (^scan_out === 1'bx || scan_out !== 8'h00)
            report("scan_out", scan_out);
        if (compute_low_edges >= 3) begin
            compute_checks = compute_checks + 1;
            if (^m_axis_tdata === 1'bx)
                report("m_axis_tdata", m_axis_tdata);
            if (m_axis_tvalid !== 1'b0)
                report("m_axis_tvalid", m_axis_tvalid);
        end
    end

    always @(negedge ring_clk) begin
        if (ring_low_edges >= 3) begin
            ring_checks = ring_checks + 1;
            if (ring_out_valid === 1'bx || ring_out_valid === 1'bz)
                report("ring_out_valid", ring_out_valid);
            else if (ring_out_valid && idle_age < 2)
                report("ring_out_valid before the line is idle", ring_out_valid);
            if (ring_out_valid === 1'b1) begin
                if (forwarded >= 13 && forwarded < 17 && ring_out_data !== IDENT[8*(forwarded-13) +: 8])
                    report("IDENT slot byte", ring_out_data);
                forwarded = forwarded + 1;
            end
        end
        if (ring_low_edges >= 4 && ^ring_out_data === 1'bx)
            report("ring_out_data", ring_out_data);
    end

    // VERDICT
    // The read of IDENT must come back through both domains, so that the
    // gated logic is known to run after the reset and not just to hold its
    // reset values.
    initial begin
        wait (compute_high_edges == COMPUTE_RUN_CYCLES);
        if (forwarded != 25)
            report("forwarded bytes", forwarded);
        $display("compute checks %0d, ring checks %0d, forwarded bytes %0d, failures %0d",
            compute_checks, ring_checks, forwarded, failures);
        if (failures != 0)
            $fatal(1, "FAIL reset_xcheck: %0d unknown or wrong output values", failures);
        $display("PASS reset_xcheck: no output unknown after the resets have acted");
        $finish;
    end

endmodule
