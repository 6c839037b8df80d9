module dijon_wdrc (clk,
    m_axis_tvalid,
    ring_clk,
    ring_in_valid,
    ring_out_valid,
    ring_rst_n,
    rst_n,
    s_axis_tvalid,
    scan_en,
    test_mode,
    m_axis_tdata,
    ring_in_data,
    ring_out_data,
    s_axis_tdata,
    scan_in,
    scan_out);
 input clk;
 output m_axis_tvalid;
 input ring_clk;
 input ring_in_valid;
 output ring_out_valid;
 input ring_rst_n;
 input rst_n;
 input s_axis_tvalid;
 input scan_en;
 input test_mode;
 output [15:0] m_axis_tdata;
 input [7:0] ring_in_data;
 output [7:0] ring_out_data;
 input [15:0] s_axis_tdata;
 input [7:0] scan_in;
 output [7:0] scan_out;

 sg13g2_dfrbpq_1 \u_in.valid_reg  (.CLK(clk),
    .D(s_axis_tvalid),
    .RESET_B(rst_n),
    .Q(m_axis_tvalid));
 sg13g2_dfrbpq_1 \u_ring.valid_reg  (.CLK(ring_clk),
    .D(ring_in_valid),
    .RESET_B(ring_rst_n),
    .Q(ring_out_valid));
endmodule
