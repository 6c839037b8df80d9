`timescale 1ns / 1ps

module scan_flush_tb;

    localparam CHAINS = 8;
    localparam COMPUTE_CHAINS = 7;
    localparam MAX_CYCLES = 16384;
    localparam MIN_WINDOW = 256;    // compared bits per chain, below which the run is refused

    // CLOCKS
    // Both clocks run at the 40 ns shift period. The ring clock trails by
    // 10 ns so that no edge of one domain meets an edge of the other.
    reg clk = 1'b0;
    reg ring_clk = 1'b0;

    always #20 clk = ~clk;

    initial begin
        #10;
        forever #20 ring_clk = ~ring_clk;
    end

    // DESIGN
    // Shift mode with both resets inactive throughout. The test bypass takes
    // the reset pins straight from the ports, so the chains need no reset and
    // start from whatever the flops power up to.
    reg  [7:0] scan_in = 8'h00;
    wire [7:0] scan_out;
    wire       m_axis_tvalid;
    wire [15:0] m_axis_tdata;
    wire       ring_out_valid;
    wire [7:0] ring_out_data;

    dijon_wdrc dut (
        .clk(clk),
        .rst_n(1'b1),
        .s_axis_tvalid(1'b0),
        .s_axis_tdata(16'h0000),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tdata(m_axis_tdata),
        .ring_clk(ring_clk),
        .ring_rst_n(1'b1),
        .ring_in_valid(1'b0),
        .ring_in_data(8'h00),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // PATTERN AND LENGTHS
    reg [CHAINS-1:0] pattern [0:MAX_CYCLES-1];
    reg [31:0] length [0:CHAINS-1];
    integer compared [0:CHAINS-1];
    integer mismatched [0:CHAINS-1];
    integer unknown [0:CHAINS-1];
    integer cycles;
    integer trace;
    integer chain;
    reg [1023:0] pattern_file;
    reg [1023:0] length_file;
    reg [1023:0] trace_file;

    initial begin
        if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("lengths=%s", length_file)
                || !$value$plusargs("trace=%s", trace_file) || !$value$plusargs("cycles=%d", cycles)) begin
            $display("FAIL scan_flush: +pattern, +lengths, +trace and +cycles are required");
            $finish;
        end
        if (cycles < 1 || cycles > MAX_CYCLES) begin
            $display("FAIL scan_flush: +cycles=%0d is outside 1 to %0d", cycles, MAX_CYCLES);
            $finish;
        end
        $readmemh(length_file, length);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (^length[chain] === 1'bx || length[chain] < 1 || length[chain] + MIN_WINDOW > cycles + 1) begin
                $display("FAIL scan_flush: chain %0d has no usable length for %0d cycles", chain, cycles);
                $finish;
            end
            compared[chain] = 0;
            mismatched[chain] = 0;
            unknown[chain] = 0;
        end
        $readmemb(pattern_file, pattern, 0, cycles - 1);
        trace = $fopen(trace_file, "w");
        if (trace == 0) begin
            $display("FAIL scan_flush: cannot write %0s", trace_file);
            $finish;
        end
        scan_in = pattern[0];
    end

    // SHIFT AND STROBE
    // Each domain strobes its scan outputs at the falling edge after e
    // rising edges, where the last flop of a chain of length L holds the bit
    // driven before edge e - L + 1, and then drives the bit for the next
    // edge.
    integer compute_edges = 0;
    integer ring_edges = 0;
    reg compute_done = 1'b0;
    reg ring_done = 1'b0;

    task strobe;
        input integer chain_index;
        input integer edges;
        input observed;
        reg expected;
        begin
            if (edges >= length[chain_index]) begin
                expected = pattern[edges - length[chain_index]][chain_index];
                compared[chain_index] = compared[chain_index] + 1;
                if (observed !== 1'b0 && observed !== 1'b1)
                    unknown[chain_index] = unknown[chain_index] + 1;
                else if (observed !== expected)
                    mismatched[chain_index] = mismatched[chain_index] + 1;
            end
        end
    endtask

    integer index;

    always @(negedge clk) begin
        if (compute_edges > 0 && compute_edges <= cycles) begin
            for (index = 0; index < COMPUTE_CHAINS; index = index + 1)
                strobe(index, compute_edges, scan_out[index]);
            $fwrite(trace, "c %0d %b\n", compute_edges, scan_out[COMPUTE_CHAINS-1:0]);
            if (compute_edges < cycles)
                scan_in[COMPUTE_CHAINS-1:0] = pattern[compute_edges][COMPUTE_CHAINS-1:0];
            else
                compute_done = 1'b1;
        end
    end

    always @(posedge clk)
        compute_edges = compute_edges + 1;

    always @(negedge ring_clk) begin
        if (ring_edges > 0 && ring_edges <= cycles) begin
            strobe(CHAINS - 1, ring_edges, scan_out[CHAINS-1]);
            $fwrite(trace, "r %0d %b\n", ring_edges, scan_out[CHAINS-1]);
            if (ring_edges < cycles)
                scan_in[CHAINS-1] = pattern[ring_edges][CHAINS-1];
            else
                ring_done = 1'b1;
        end
    end

    always @(posedge ring_clk)
        ring_edges = ring_edges + 1;

    // VERDICT
    reg failed;

    initial begin
        wait (compute_done && ring_done);
        $fclose(trace);
        failed = 1'b0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %0d  length %0d  compared %0d  mismatched %0d  unknown %0d", chain, length[chain],
                compared[chain], mismatched[chain], unknown[chain]);
            if (compared[chain] < MIN_WINDOW || mismatched[chain] != 0 || unknown[chain] != 0)
                failed = 1'b1;
        end
        if (failed)
            $display("FAIL scan_flush");
        else
            $display("PASS scan_flush");
        $finish;
    end

endmodule
