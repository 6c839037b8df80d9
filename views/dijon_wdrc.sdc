###############################################################################
# Created by write_sdc
###############################################################################
current_design dijon_wdrc
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 8.3330 [get_ports {clk}]
set_clock_uncertainty -setup 0.2500 clk
set_clock_uncertainty -hold 0.0500 clk
set_propagated_clock [get_clocks {clk}]
create_clock -name ring_clk -period 40.0000 [get_ports {ring_clk}]
set_clock_uncertainty -setup 0.2500 ring_clk
set_clock_uncertainty -hold 0.0500 ring_clk
set_propagated_clock [get_clocks {ring_clk}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_in_data[0]}]
set_input_delay 18.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_in_data[0]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_in_data[1]}]
set_input_delay 18.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_in_data[1]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_in_data[2]}]
set_input_delay 18.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_in_data[2]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_in_data[3]}]
set_input_delay 18.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_in_data[3]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_in_data[4]}]
set_input_delay 18.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_in_data[4]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_in_data[5]}]
set_input_delay 18.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_in_data[5]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_in_data[6]}]
set_input_delay 18.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_in_data[6]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_in_data[7]}]
set_input_delay 18.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_in_data[7]}]
set_input_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_in_valid}]
set_input_delay 18.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_in_valid}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[0]}]
set_input_delay 3.3000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[10]}]
set_input_delay 3.3000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[10]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[11]}]
set_input_delay 3.3000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[11]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[12]}]
set_input_delay 3.3000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[12]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[13]}]
set_input_delay 3.3000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[13]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[14]}]
set_input_delay 3.3000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[14]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[15]}]
set_input_delay 3.3000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[15]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[1]}]
set_input_delay 3.3000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[1]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[2]}]
set_input_delay 3.3000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[2]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[3]}]
set_input_delay 3.3000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[3]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[4]}]
set_input_delay 3.3000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[4]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[5]}]
set_input_delay 3.3000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[5]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[6]}]
set_input_delay 3.3000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[6]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[7]}]
set_input_delay 3.3000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[7]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[8]}]
set_input_delay 3.3000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[8]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[9]}]
set_input_delay 3.3000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tdata[9]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tvalid}]
set_input_delay 3.3000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {s_axis_tvalid}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[0]}]
set_output_delay 3.7500 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[0]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[10]}]
set_output_delay 3.7500 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[10]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[11]}]
set_output_delay 3.7500 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[11]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[12]}]
set_output_delay 3.7500 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[12]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[13]}]
set_output_delay 3.7500 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[13]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[14]}]
set_output_delay 3.7500 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[14]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[15]}]
set_output_delay 3.7500 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[15]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[1]}]
set_output_delay 3.7500 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[1]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[2]}]
set_output_delay 3.7500 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[2]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[3]}]
set_output_delay 3.7500 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[3]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[4]}]
set_output_delay 3.7500 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[4]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[5]}]
set_output_delay 3.7500 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[5]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[6]}]
set_output_delay 3.7500 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[6]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[7]}]
set_output_delay 3.7500 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[7]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[8]}]
set_output_delay 3.7500 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[8]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[9]}]
set_output_delay 3.7500 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tdata[9]}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tvalid}]
set_output_delay 3.7500 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {g_tile[0].g_lane[0].u_lane.g_band[7].spread[1]_reg/CLK}] [get_ports {m_axis_tvalid}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_out_data[0]}]
set_output_delay 18.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_out_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_out_data[1]}]
set_output_delay 18.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_out_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_out_data[2]}]
set_output_delay 18.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_out_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_out_data[3]}]
set_output_delay 18.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_out_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_out_data[4]}]
set_output_delay 18.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_out_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_out_data[5]}]
set_output_delay 18.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_out_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_out_data[6]}]
set_output_delay 18.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_out_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_out_data[7]}]
set_output_delay 18.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_out_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {ring_clk}] -min -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_out_valid}]
set_output_delay 18.0000 -clock [get_clocks {ring_clk}] -max -add_delay -reference_pin [get_pins {u_request_fifo.entry1[0]_reg/CLK}] [get_ports {ring_out_valid}]
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_compute_reset_sync.core_stage_reg}]\
           [get_cells {u_regs.compute_link_up_reg}]\
           [get_cells {u_reply_fifo.entry0[0]_reg}]\
           [get_cells {u_reply_fifo.entry0[10]_reg}]\
           [get_cells {u_reply_fifo.entry0[11]_reg}]\
           [get_cells {u_reply_fifo.entry0[12]_reg}]\
           [get_cells {u_reply_fifo.entry0[13]_reg}]\
           [get_cells {u_reply_fifo.entry0[14]_reg}]\
           [get_cells {u_reply_fifo.entry0[15]_reg}]\
           [get_cells {u_reply_fifo.entry0[16]_reg}]\
           [get_cells {u_reply_fifo.entry0[17]_reg}]\
           [get_cells {u_reply_fifo.entry0[18]_reg}]\
           [get_cells {u_reply_fifo.entry0[19]_reg}]\
           [get_cells {u_reply_fifo.entry0[1]_reg}]\
           [get_cells {u_reply_fifo.entry0[20]_reg}]\
           [get_cells {u_reply_fifo.entry0[21]_reg}]\
           [get_cells {u_reply_fifo.entry0[22]_reg}]\
           [get_cells {u_reply_fifo.entry0[23]_reg}]\
           [get_cells {u_reply_fifo.entry0[24]_reg}]\
           [get_cells {u_reply_fifo.entry0[25]_reg}]\
           [get_cells {u_reply_fifo.entry0[26]_reg}]\
           [get_cells {u_reply_fifo.entry0[27]_reg}]\
           [get_cells {u_reply_fifo.entry0[28]_reg}]\
           [get_cells {u_reply_fifo.entry0[29]_reg}]\
           [get_cells {u_reply_fifo.entry0[2]_reg}]\
           [get_cells {u_reply_fifo.entry0[30]_reg}]\
           [get_cells {u_reply_fifo.entry0[31]_reg}]\
           [get_cells {u_reply_fifo.entry0[32]_reg}]\
           [get_cells {u_reply_fifo.entry0[33]_reg}]\
           [get_cells {u_reply_fifo.entry0[34]_reg}]\
           [get_cells {u_reply_fifo.entry0[35]_reg}]\
           [get_cells {u_reply_fifo.entry0[36]_reg}]\
           [get_cells {u_reply_fifo.entry0[37]_reg}]\
           [get_cells {u_reply_fifo.entry0[38]_reg}]\
           [get_cells {u_reply_fifo.entry0[39]_reg}]\
           [get_cells {u_reply_fifo.entry0[3]_reg}]\
           [get_cells {u_reply_fifo.entry0[40]_reg}]\
           [get_cells {u_reply_fifo.entry0[41]_reg}]\
           [get_cells {u_reply_fifo.entry0[42]_reg}]\
           [get_cells {u_reply_fifo.entry0[43]_reg}]\
           [get_cells {u_reply_fifo.entry0[44]_reg}]\
           [get_cells {u_reply_fifo.entry0[45]_reg}]\
           [get_cells {u_reply_fifo.entry0[46]_reg}]\
           [get_cells {u_reply_fifo.entry0[47]_reg}]\
           [get_cells {u_reply_fifo.entry0[48]_reg}]\
           [get_cells {u_reply_fifo.entry0[49]_reg}]\
           [get_cells {u_reply_fifo.entry0[4]_reg}]\
           [get_cells {u_reply_fifo.entry0[50]_reg}]\
           [get_cells {u_reply_fifo.entry0[51]_reg}]\
           [get_cells {u_reply_fifo.entry0[52]_reg}]\
           [get_cells {u_reply_fifo.entry0[53]_reg}]\
           [get_cells {u_reply_fifo.entry0[54]_reg}]\
           [get_cells {u_reply_fifo.entry0[55]_reg}]\
           [get_cells {u_reply_fifo.entry0[56]_reg}]\
           [get_cells {u_reply_fifo.entry0[57]_reg}]\
           [get_cells {u_reply_fifo.entry0[58]_reg}]\
           [get_cells {u_reply_fifo.entry0[59]_reg}]\
           [get_cells {u_reply_fifo.entry0[5]_reg}]\
           [get_cells {u_reply_fifo.entry0[60]_reg}]\
           [get_cells {u_reply_fifo.entry0[61]_reg}]\
           [get_cells {u_reply_fifo.entry0[62]_reg}]\
           [get_cells {u_reply_fifo.entry0[63]_reg}]\
           [get_cells {u_reply_fifo.entry0[6]_reg}]\
           [get_cells {u_reply_fifo.entry0[7]_reg}]\
           [get_cells {u_reply_fifo.entry0[8]_reg}]\
           [get_cells {u_reply_fifo.entry0[9]_reg}]\
           [get_cells {u_reply_fifo.entry1[0]_reg}]\
           [get_cells {u_reply_fifo.entry1[10]_reg}]\
           [get_cells {u_reply_fifo.entry1[11]_reg}]\
           [get_cells {u_reply_fifo.entry1[12]_reg}]\
           [get_cells {u_reply_fifo.entry1[13]_reg}]\
           [get_cells {u_reply_fifo.entry1[14]_reg}]\
           [get_cells {u_reply_fifo.entry1[15]_reg}]\
           [get_cells {u_reply_fifo.entry1[16]_reg}]\
           [get_cells {u_reply_fifo.entry1[17]_reg}]\
           [get_cells {u_reply_fifo.entry1[18]_reg}]\
           [get_cells {u_reply_fifo.entry1[19]_reg}]\
           [get_cells {u_reply_fifo.entry1[1]_reg}]\
           [get_cells {u_reply_fifo.entry1[20]_reg}]\
           [get_cells {u_reply_fifo.entry1[21]_reg}]\
           [get_cells {u_reply_fifo.entry1[22]_reg}]\
           [get_cells {u_reply_fifo.entry1[23]_reg}]\
           [get_cells {u_reply_fifo.entry1[24]_reg}]\
           [get_cells {u_reply_fifo.entry1[25]_reg}]\
           [get_cells {u_reply_fifo.entry1[26]_reg}]\
           [get_cells {u_reply_fifo.entry1[27]_reg}]\
           [get_cells {u_reply_fifo.entry1[28]_reg}]\
           [get_cells {u_reply_fifo.entry1[29]_reg}]\
           [get_cells {u_reply_fifo.entry1[2]_reg}]\
           [get_cells {u_reply_fifo.entry1[30]_reg}]\
           [get_cells {u_reply_fifo.entry1[31]_reg}]\
           [get_cells {u_reply_fifo.entry1[32]_reg}]\
           [get_cells {u_reply_fifo.entry1[33]_reg}]\
           [get_cells {u_reply_fifo.entry1[34]_reg}]\
           [get_cells {u_reply_fifo.entry1[35]_reg}]\
           [get_cells {u_reply_fifo.entry1[36]_reg}]\
           [get_cells {u_reply_fifo.entry1[37]_reg}]\
           [get_cells {u_reply_fifo.entry1[38]_reg}]\
           [get_cells {u_reply_fifo.entry1[39]_reg}]\
           [get_cells {u_reply_fifo.entry1[3]_reg}]\
           [get_cells {u_reply_fifo.entry1[40]_reg}]\
           [get_cells {u_reply_fifo.entry1[41]_reg}]\
           [get_cells {u_reply_fifo.entry1[42]_reg}]\
           [get_cells {u_reply_fifo.entry1[43]_reg}]\
           [get_cells {u_reply_fifo.entry1[44]_reg}]\
           [get_cells {u_reply_fifo.entry1[45]_reg}]\
           [get_cells {u_reply_fifo.entry1[46]_reg}]\
           [get_cells {u_reply_fifo.entry1[47]_reg}]\
           [get_cells {u_reply_fifo.entry1[48]_reg}]\
           [get_cells {u_reply_fifo.entry1[49]_reg}]\
           [get_cells {u_reply_fifo.entry1[4]_reg}]\
           [get_cells {u_reply_fifo.entry1[50]_reg}]\
           [get_cells {u_reply_fifo.entry1[51]_reg}]\
           [get_cells {u_reply_fifo.entry1[52]_reg}]\
           [get_cells {u_reply_fifo.entry1[53]_reg}]\
           [get_cells {u_reply_fifo.entry1[54]_reg}]\
           [get_cells {u_reply_fifo.entry1[55]_reg}]\
           [get_cells {u_reply_fifo.entry1[56]_reg}]\
           [get_cells {u_reply_fifo.entry1[57]_reg}]\
           [get_cells {u_reply_fifo.entry1[58]_reg}]\
           [get_cells {u_reply_fifo.entry1[59]_reg}]\
           [get_cells {u_reply_fifo.entry1[5]_reg}]\
           [get_cells {u_reply_fifo.entry1[60]_reg}]\
           [get_cells {u_reply_fifo.entry1[61]_reg}]\
           [get_cells {u_reply_fifo.entry1[62]_reg}]\
           [get_cells {u_reply_fifo.entry1[63]_reg}]\
           [get_cells {u_reply_fifo.entry1[6]_reg}]\
           [get_cells {u_reply_fifo.entry1[7]_reg}]\
           [get_cells {u_reply_fifo.entry1[8]_reg}]\
           [get_cells {u_reply_fifo.entry1[9]_reg}]\
           [get_cells {u_reply_fifo.entry2[0]_reg}]\
           [get_cells {u_reply_fifo.entry2[10]_reg}]\
           [get_cells {u_reply_fifo.entry2[11]_reg}]\
           [get_cells {u_reply_fifo.entry2[12]_reg}]\
           [get_cells {u_reply_fifo.entry2[13]_reg}]\
           [get_cells {u_reply_fifo.entry2[14]_reg}]\
           [get_cells {u_reply_fifo.entry2[15]_reg}]\
           [get_cells {u_reply_fifo.entry2[16]_reg}]\
           [get_cells {u_reply_fifo.entry2[17]_reg}]\
           [get_cells {u_reply_fifo.entry2[18]_reg}]\
           [get_cells {u_reply_fifo.entry2[19]_reg}]\
           [get_cells {u_reply_fifo.entry2[1]_reg}]\
           [get_cells {u_reply_fifo.entry2[20]_reg}]\
           [get_cells {u_reply_fifo.entry2[21]_reg}]\
           [get_cells {u_reply_fifo.entry2[22]_reg}]\
           [get_cells {u_reply_fifo.entry2[23]_reg}]\
           [get_cells {u_reply_fifo.entry2[24]_reg}]\
           [get_cells {u_reply_fifo.entry2[25]_reg}]\
           [get_cells {u_reply_fifo.entry2[26]_reg}]\
           [get_cells {u_reply_fifo.entry2[27]_reg}]\
           [get_cells {u_reply_fifo.entry2[28]_reg}]\
           [get_cells {u_reply_fifo.entry2[29]_reg}]\
           [get_cells {u_reply_fifo.entry2[2]_reg}]\
           [get_cells {u_reply_fifo.entry2[30]_reg}]\
           [get_cells {u_reply_fifo.entry2[31]_reg}]\
           [get_cells {u_reply_fifo.entry2[32]_reg}]\
           [get_cells {u_reply_fifo.entry2[33]_reg}]\
           [get_cells {u_reply_fifo.entry2[34]_reg}]\
           [get_cells {u_reply_fifo.entry2[35]_reg}]\
           [get_cells {u_reply_fifo.entry2[36]_reg}]\
           [get_cells {u_reply_fifo.entry2[37]_reg}]\
           [get_cells {u_reply_fifo.entry2[38]_reg}]\
           [get_cells {u_reply_fifo.entry2[39]_reg}]\
           [get_cells {u_reply_fifo.entry2[3]_reg}]\
           [get_cells {u_reply_fifo.entry2[40]_reg}]\
           [get_cells {u_reply_fifo.entry2[41]_reg}]\
           [get_cells {u_reply_fifo.entry2[42]_reg}]\
           [get_cells {u_reply_fifo.entry2[43]_reg}]\
           [get_cells {u_reply_fifo.entry2[44]_reg}]\
           [get_cells {u_reply_fifo.entry2[45]_reg}]\
           [get_cells {u_reply_fifo.entry2[46]_reg}]\
           [get_cells {u_reply_fifo.entry2[47]_reg}]\
           [get_cells {u_reply_fifo.entry2[48]_reg}]\
           [get_cells {u_reply_fifo.entry2[49]_reg}]\
           [get_cells {u_reply_fifo.entry2[4]_reg}]\
           [get_cells {u_reply_fifo.entry2[50]_reg}]\
           [get_cells {u_reply_fifo.entry2[51]_reg}]\
           [get_cells {u_reply_fifo.entry2[52]_reg}]\
           [get_cells {u_reply_fifo.entry2[53]_reg}]\
           [get_cells {u_reply_fifo.entry2[54]_reg}]\
           [get_cells {u_reply_fifo.entry2[55]_reg}]\
           [get_cells {u_reply_fifo.entry2[56]_reg}]\
           [get_cells {u_reply_fifo.entry2[57]_reg}]\
           [get_cells {u_reply_fifo.entry2[58]_reg}]\
           [get_cells {u_reply_fifo.entry2[59]_reg}]\
           [get_cells {u_reply_fifo.entry2[5]_reg}]\
           [get_cells {u_reply_fifo.entry2[60]_reg}]\
           [get_cells {u_reply_fifo.entry2[61]_reg}]\
           [get_cells {u_reply_fifo.entry2[62]_reg}]\
           [get_cells {u_reply_fifo.entry2[63]_reg}]\
           [get_cells {u_reply_fifo.entry2[6]_reg}]\
           [get_cells {u_reply_fifo.entry2[7]_reg}]\
           [get_cells {u_reply_fifo.entry2[8]_reg}]\
           [get_cells {u_reply_fifo.entry2[9]_reg}]\
           [get_cells {u_reply_fifo.entry3[0]_reg}]\
           [get_cells {u_reply_fifo.entry3[10]_reg}]\
           [get_cells {u_reply_fifo.entry3[11]_reg}]\
           [get_cells {u_reply_fifo.entry3[12]_reg}]\
           [get_cells {u_reply_fifo.entry3[13]_reg}]\
           [get_cells {u_reply_fifo.entry3[14]_reg}]\
           [get_cells {u_reply_fifo.entry3[15]_reg}]\
           [get_cells {u_reply_fifo.entry3[16]_reg}]\
           [get_cells {u_reply_fifo.entry3[17]_reg}]\
           [get_cells {u_reply_fifo.entry3[18]_reg}]\
           [get_cells {u_reply_fifo.entry3[19]_reg}]\
           [get_cells {u_reply_fifo.entry3[1]_reg}]\
           [get_cells {u_reply_fifo.entry3[20]_reg}]\
           [get_cells {u_reply_fifo.entry3[21]_reg}]\
           [get_cells {u_reply_fifo.entry3[22]_reg}]\
           [get_cells {u_reply_fifo.entry3[23]_reg}]\
           [get_cells {u_reply_fifo.entry3[24]_reg}]\
           [get_cells {u_reply_fifo.entry3[25]_reg}]\
           [get_cells {u_reply_fifo.entry3[26]_reg}]\
           [get_cells {u_reply_fifo.entry3[27]_reg}]\
           [get_cells {u_reply_fifo.entry3[28]_reg}]\
           [get_cells {u_reply_fifo.entry3[29]_reg}]\
           [get_cells {u_reply_fifo.entry3[2]_reg}]\
           [get_cells {u_reply_fifo.entry3[30]_reg}]\
           [get_cells {u_reply_fifo.entry3[31]_reg}]\
           [get_cells {u_reply_fifo.entry3[32]_reg}]\
           [get_cells {u_reply_fifo.entry3[33]_reg}]\
           [get_cells {u_reply_fifo.entry3[34]_reg}]\
           [get_cells {u_reply_fifo.entry3[35]_reg}]\
           [get_cells {u_reply_fifo.entry3[36]_reg}]\
           [get_cells {u_reply_fifo.entry3[37]_reg}]\
           [get_cells {u_reply_fifo.entry3[38]_reg}]\
           [get_cells {u_reply_fifo.entry3[39]_reg}]\
           [get_cells {u_reply_fifo.entry3[3]_reg}]\
           [get_cells {u_reply_fifo.entry3[40]_reg}]\
           [get_cells {u_reply_fifo.entry3[41]_reg}]\
           [get_cells {u_reply_fifo.entry3[42]_reg}]\
           [get_cells {u_reply_fifo.entry3[43]_reg}]\
           [get_cells {u_reply_fifo.entry3[44]_reg}]\
           [get_cells {u_reply_fifo.entry3[45]_reg}]\
           [get_cells {u_reply_fifo.entry3[46]_reg}]\
           [get_cells {u_reply_fifo.entry3[47]_reg}]\
           [get_cells {u_reply_fifo.entry3[48]_reg}]\
           [get_cells {u_reply_fifo.entry3[49]_reg}]\
           [get_cells {u_reply_fifo.entry3[4]_reg}]\
           [get_cells {u_reply_fifo.entry3[50]_reg}]\
           [get_cells {u_reply_fifo.entry3[51]_reg}]\
           [get_cells {u_reply_fifo.entry3[52]_reg}]\
           [get_cells {u_reply_fifo.entry3[53]_reg}]\
           [get_cells {u_reply_fifo.entry3[54]_reg}]\
           [get_cells {u_reply_fifo.entry3[55]_reg}]\
           [get_cells {u_reply_fifo.entry3[56]_reg}]\
           [get_cells {u_reply_fifo.entry3[57]_reg}]\
           [get_cells {u_reply_fifo.entry3[58]_reg}]\
           [get_cells {u_reply_fifo.entry3[59]_reg}]\
           [get_cells {u_reply_fifo.entry3[5]_reg}]\
           [get_cells {u_reply_fifo.entry3[60]_reg}]\
           [get_cells {u_reply_fifo.entry3[61]_reg}]\
           [get_cells {u_reply_fifo.entry3[62]_reg}]\
           [get_cells {u_reply_fifo.entry3[63]_reg}]\
           [get_cells {u_reply_fifo.entry3[6]_reg}]\
           [get_cells {u_reply_fifo.entry3[7]_reg}]\
           [get_cells {u_reply_fifo.entry3[8]_reg}]\
           [get_cells {u_reply_fifo.entry3[9]_reg}]\
           [get_cells {u_reply_fifo.write_gray[0]_reg}]\
           [get_cells {u_reply_fifo.write_gray[1]_reg}]\
           [get_cells {u_reply_fifo.write_gray[2]_reg}]\
           [get_cells {u_request_fifo.read_gray[0]_reg}]\
           [get_cells {u_request_fifo.read_gray[1]_reg}]\
           [get_cells {u_request_fifo.read_gray[2]_reg}]]\
    -to [get_clocks {ring_clk}] 8.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_cells {u_reply_fifo.read_gray[0]_reg}]\
           [get_cells {u_reply_fifo.read_gray[1]_reg}]\
           [get_cells {u_reply_fifo.read_gray[2]_reg}]\
           [get_cells {u_request_fifo.entry0[0]_reg}]\
           [get_cells {u_request_fifo.entry0[10]_reg}]\
           [get_cells {u_request_fifo.entry0[11]_reg}]\
           [get_cells {u_request_fifo.entry0[12]_reg}]\
           [get_cells {u_request_fifo.entry0[13]_reg}]\
           [get_cells {u_request_fifo.entry0[14]_reg}]\
           [get_cells {u_request_fifo.entry0[15]_reg}]\
           [get_cells {u_request_fifo.entry0[16]_reg}]\
           [get_cells {u_request_fifo.entry0[17]_reg}]\
           [get_cells {u_request_fifo.entry0[18]_reg}]\
           [get_cells {u_request_fifo.entry0[19]_reg}]\
           [get_cells {u_request_fifo.entry0[1]_reg}]\
           [get_cells {u_request_fifo.entry0[20]_reg}]\
           [get_cells {u_request_fifo.entry0[21]_reg}]\
           [get_cells {u_request_fifo.entry0[22]_reg}]\
           [get_cells {u_request_fifo.entry0[23]_reg}]\
           [get_cells {u_request_fifo.entry0[24]_reg}]\
           [get_cells {u_request_fifo.entry0[25]_reg}]\
           [get_cells {u_request_fifo.entry0[26]_reg}]\
           [get_cells {u_request_fifo.entry0[27]_reg}]\
           [get_cells {u_request_fifo.entry0[28]_reg}]\
           [get_cells {u_request_fifo.entry0[29]_reg}]\
           [get_cells {u_request_fifo.entry0[2]_reg}]\
           [get_cells {u_request_fifo.entry0[30]_reg}]\
           [get_cells {u_request_fifo.entry0[31]_reg}]\
           [get_cells {u_request_fifo.entry0[32]_reg}]\
           [get_cells {u_request_fifo.entry0[33]_reg}]\
           [get_cells {u_request_fifo.entry0[34]_reg}]\
           [get_cells {u_request_fifo.entry0[35]_reg}]\
           [get_cells {u_request_fifo.entry0[36]_reg}]\
           [get_cells {u_request_fifo.entry0[37]_reg}]\
           [get_cells {u_request_fifo.entry0[38]_reg}]\
           [get_cells {u_request_fifo.entry0[39]_reg}]\
           [get_cells {u_request_fifo.entry0[3]_reg}]\
           [get_cells {u_request_fifo.entry0[40]_reg}]\
           [get_cells {u_request_fifo.entry0[41]_reg}]\
           [get_cells {u_request_fifo.entry0[42]_reg}]\
           [get_cells {u_request_fifo.entry0[43]_reg}]\
           [get_cells {u_request_fifo.entry0[44]_reg}]\
           [get_cells {u_request_fifo.entry0[45]_reg}]\
           [get_cells {u_request_fifo.entry0[46]_reg}]\
           [get_cells {u_request_fifo.entry0[47]_reg}]\
           [get_cells {u_request_fifo.entry0[48]_reg}]\
           [get_cells {u_request_fifo.entry0[49]_reg}]\
           [get_cells {u_request_fifo.entry0[4]_reg}]\
           [get_cells {u_request_fifo.entry0[50]_reg}]\
           [get_cells {u_request_fifo.entry0[51]_reg}]\
           [get_cells {u_request_fifo.entry0[52]_reg}]\
           [get_cells {u_request_fifo.entry0[53]_reg}]\
           [get_cells {u_request_fifo.entry0[54]_reg}]\
           [get_cells {u_request_fifo.entry0[55]_reg}]\
           [get_cells {u_request_fifo.entry0[56]_reg}]\
           [get_cells {u_request_fifo.entry0[57]_reg}]\
           [get_cells {u_request_fifo.entry0[58]_reg}]\
           [get_cells {u_request_fifo.entry0[59]_reg}]\
           [get_cells {u_request_fifo.entry0[5]_reg}]\
           [get_cells {u_request_fifo.entry0[60]_reg}]\
           [get_cells {u_request_fifo.entry0[61]_reg}]\
           [get_cells {u_request_fifo.entry0[62]_reg}]\
           [get_cells {u_request_fifo.entry0[63]_reg}]\
           [get_cells {u_request_fifo.entry0[64]_reg}]\
           [get_cells {u_request_fifo.entry0[65]_reg}]\
           [get_cells {u_request_fifo.entry0[66]_reg}]\
           [get_cells {u_request_fifo.entry0[67]_reg}]\
           [get_cells {u_request_fifo.entry0[68]_reg}]\
           [get_cells {u_request_fifo.entry0[69]_reg}]\
           [get_cells {u_request_fifo.entry0[6]_reg}]\
           [get_cells {u_request_fifo.entry0[70]_reg}]\
           [get_cells {u_request_fifo.entry0[71]_reg}]\
           [get_cells {u_request_fifo.entry0[72]_reg}]\
           [get_cells {u_request_fifo.entry0[73]_reg}]\
           [get_cells {u_request_fifo.entry0[74]_reg}]\
           [get_cells {u_request_fifo.entry0[75]_reg}]\
           [get_cells {u_request_fifo.entry0[76]_reg}]\
           [get_cells {u_request_fifo.entry0[77]_reg}]\
           [get_cells {u_request_fifo.entry0[7]_reg}]\
           [get_cells {u_request_fifo.entry0[8]_reg}]\
           [get_cells {u_request_fifo.entry0[9]_reg}]\
           [get_cells {u_request_fifo.entry1[0]_reg}]\
           [get_cells {u_request_fifo.entry1[10]_reg}]\
           [get_cells {u_request_fifo.entry1[11]_reg}]\
           [get_cells {u_request_fifo.entry1[12]_reg}]\
           [get_cells {u_request_fifo.entry1[13]_reg}]\
           [get_cells {u_request_fifo.entry1[14]_reg}]\
           [get_cells {u_request_fifo.entry1[15]_reg}]\
           [get_cells {u_request_fifo.entry1[16]_reg}]\
           [get_cells {u_request_fifo.entry1[17]_reg}]\
           [get_cells {u_request_fifo.entry1[18]_reg}]\
           [get_cells {u_request_fifo.entry1[19]_reg}]\
           [get_cells {u_request_fifo.entry1[1]_reg}]\
           [get_cells {u_request_fifo.entry1[20]_reg}]\
           [get_cells {u_request_fifo.entry1[21]_reg}]\
           [get_cells {u_request_fifo.entry1[22]_reg}]\
           [get_cells {u_request_fifo.entry1[23]_reg}]\
           [get_cells {u_request_fifo.entry1[24]_reg}]\
           [get_cells {u_request_fifo.entry1[25]_reg}]\
           [get_cells {u_request_fifo.entry1[26]_reg}]\
           [get_cells {u_request_fifo.entry1[27]_reg}]\
           [get_cells {u_request_fifo.entry1[28]_reg}]\
           [get_cells {u_request_fifo.entry1[29]_reg}]\
           [get_cells {u_request_fifo.entry1[2]_reg}]\
           [get_cells {u_request_fifo.entry1[30]_reg}]\
           [get_cells {u_request_fifo.entry1[31]_reg}]\
           [get_cells {u_request_fifo.entry1[32]_reg}]\
           [get_cells {u_request_fifo.entry1[33]_reg}]\
           [get_cells {u_request_fifo.entry1[34]_reg}]\
           [get_cells {u_request_fifo.entry1[35]_reg}]\
           [get_cells {u_request_fifo.entry1[36]_reg}]\
           [get_cells {u_request_fifo.entry1[37]_reg}]\
           [get_cells {u_request_fifo.entry1[38]_reg}]\
           [get_cells {u_request_fifo.entry1[39]_reg}]\
           [get_cells {u_request_fifo.entry1[3]_reg}]\
           [get_cells {u_request_fifo.entry1[40]_reg}]\
           [get_cells {u_request_fifo.entry1[41]_reg}]\
           [get_cells {u_request_fifo.entry1[42]_reg}]\
           [get_cells {u_request_fifo.entry1[43]_reg}]\
           [get_cells {u_request_fifo.entry1[44]_reg}]\
           [get_cells {u_request_fifo.entry1[45]_reg}]\
           [get_cells {u_request_fifo.entry1[46]_reg}]\
           [get_cells {u_request_fifo.entry1[47]_reg}]\
           [get_cells {u_request_fifo.entry1[48]_reg}]\
           [get_cells {u_request_fifo.entry1[49]_reg}]\
           [get_cells {u_request_fifo.entry1[4]_reg}]\
           [get_cells {u_request_fifo.entry1[50]_reg}]\
           [get_cells {u_request_fifo.entry1[51]_reg}]\
           [get_cells {u_request_fifo.entry1[52]_reg}]\
           [get_cells {u_request_fifo.entry1[53]_reg}]\
           [get_cells {u_request_fifo.entry1[54]_reg}]\
           [get_cells {u_request_fifo.entry1[55]_reg}]\
           [get_cells {u_request_fifo.entry1[56]_reg}]\
           [get_cells {u_request_fifo.entry1[57]_reg}]\
           [get_cells {u_request_fifo.entry1[58]_reg}]\
           [get_cells {u_request_fifo.entry1[59]_reg}]\
           [get_cells {u_request_fifo.entry1[5]_reg}]\
           [get_cells {u_request_fifo.entry1[60]_reg}]\
           [get_cells {u_request_fifo.entry1[61]_reg}]\
           [get_cells {u_request_fifo.entry1[62]_reg}]\
           [get_cells {u_request_fifo.entry1[63]_reg}]\
           [get_cells {u_request_fifo.entry1[64]_reg}]\
           [get_cells {u_request_fifo.entry1[65]_reg}]\
           [get_cells {u_request_fifo.entry1[66]_reg}]\
           [get_cells {u_request_fifo.entry1[67]_reg}]\
           [get_cells {u_request_fifo.entry1[68]_reg}]\
           [get_cells {u_request_fifo.entry1[69]_reg}]\
           [get_cells {u_request_fifo.entry1[6]_reg}]\
           [get_cells {u_request_fifo.entry1[70]_reg}]\
           [get_cells {u_request_fifo.entry1[71]_reg}]\
           [get_cells {u_request_fifo.entry1[72]_reg}]\
           [get_cells {u_request_fifo.entry1[73]_reg}]\
           [get_cells {u_request_fifo.entry1[74]_reg}]\
           [get_cells {u_request_fifo.entry1[75]_reg}]\
           [get_cells {u_request_fifo.entry1[76]_reg}]\
           [get_cells {u_request_fifo.entry1[77]_reg}]\
           [get_cells {u_request_fifo.entry1[7]_reg}]\
           [get_cells {u_request_fifo.entry1[8]_reg}]\
           [get_cells {u_request_fifo.entry1[9]_reg}]\
           [get_cells {u_request_fifo.entry2[0]_reg}]\
           [get_cells {u_request_fifo.entry2[10]_reg}]\
           [get_cells {u_request_fifo.entry2[11]_reg}]\
           [get_cells {u_request_fifo.entry2[12]_reg}]\
           [get_cells {u_request_fifo.entry2[13]_reg}]\
           [get_cells {u_request_fifo.entry2[14]_reg}]\
           [get_cells {u_request_fifo.entry2[15]_reg}]\
           [get_cells {u_request_fifo.entry2[16]_reg}]\
           [get_cells {u_request_fifo.entry2[17]_reg}]\
           [get_cells {u_request_fifo.entry2[18]_reg}]\
           [get_cells {u_request_fifo.entry2[19]_reg}]\
           [get_cells {u_request_fifo.entry2[1]_reg}]\
           [get_cells {u_request_fifo.entry2[20]_reg}]\
           [get_cells {u_request_fifo.entry2[21]_reg}]\
           [get_cells {u_request_fifo.entry2[22]_reg}]\
           [get_cells {u_request_fifo.entry2[23]_reg}]\
           [get_cells {u_request_fifo.entry2[24]_reg}]\
           [get_cells {u_request_fifo.entry2[25]_reg}]\
           [get_cells {u_request_fifo.entry2[26]_reg}]\
           [get_cells {u_request_fifo.entry2[27]_reg}]\
           [get_cells {u_request_fifo.entry2[28]_reg}]\
           [get_cells {u_request_fifo.entry2[29]_reg}]\
           [get_cells {u_request_fifo.entry2[2]_reg}]\
           [get_cells {u_request_fifo.entry2[30]_reg}]\
           [get_cells {u_request_fifo.entry2[31]_reg}]\
           [get_cells {u_request_fifo.entry2[32]_reg}]\
           [get_cells {u_request_fifo.entry2[33]_reg}]\
           [get_cells {u_request_fifo.entry2[34]_reg}]\
           [get_cells {u_request_fifo.entry2[35]_reg}]\
           [get_cells {u_request_fifo.entry2[36]_reg}]\
           [get_cells {u_request_fifo.entry2[37]_reg}]\
           [get_cells {u_request_fifo.entry2[38]_reg}]\
           [get_cells {u_request_fifo.entry2[39]_reg}]\
           [get_cells {u_request_fifo.entry2[3]_reg}]\
           [get_cells {u_request_fifo.entry2[40]_reg}]\
           [get_cells {u_request_fifo.entry2[41]_reg}]\
           [get_cells {u_request_fifo.entry2[42]_reg}]\
           [get_cells {u_request_fifo.entry2[43]_reg}]\
           [get_cells {u_request_fifo.entry2[44]_reg}]\
           [get_cells {u_request_fifo.entry2[45]_reg}]\
           [get_cells {u_request_fifo.entry2[46]_reg}]\
           [get_cells {u_request_fifo.entry2[47]_reg}]\
           [get_cells {u_request_fifo.entry2[48]_reg}]\
           [get_cells {u_request_fifo.entry2[49]_reg}]\
           [get_cells {u_request_fifo.entry2[4]_reg}]\
           [get_cells {u_request_fifo.entry2[50]_reg}]\
           [get_cells {u_request_fifo.entry2[51]_reg}]\
           [get_cells {u_request_fifo.entry2[52]_reg}]\
           [get_cells {u_request_fifo.entry2[53]_reg}]\
           [get_cells {u_request_fifo.entry2[54]_reg}]\
           [get_cells {u_request_fifo.entry2[55]_reg}]\
           [get_cells {u_request_fifo.entry2[56]_reg}]\
           [get_cells {u_request_fifo.entry2[57]_reg}]\
           [get_cells {u_request_fifo.entry2[58]_reg}]\
           [get_cells {u_request_fifo.entry2[59]_reg}]\
           [get_cells {u_request_fifo.entry2[5]_reg}]\
           [get_cells {u_request_fifo.entry2[60]_reg}]\
           [get_cells {u_request_fifo.entry2[61]_reg}]\
           [get_cells {u_request_fifo.entry2[62]_reg}]\
           [get_cells {u_request_fifo.entry2[63]_reg}]\
           [get_cells {u_request_fifo.entry2[64]_reg}]\
           [get_cells {u_request_fifo.entry2[65]_reg}]\
           [get_cells {u_request_fifo.entry2[66]_reg}]\
           [get_cells {u_request_fifo.entry2[67]_reg}]\
           [get_cells {u_request_fifo.entry2[68]_reg}]\
           [get_cells {u_request_fifo.entry2[69]_reg}]\
           [get_cells {u_request_fifo.entry2[6]_reg}]\
           [get_cells {u_request_fifo.entry2[70]_reg}]\
           [get_cells {u_request_fifo.entry2[71]_reg}]\
           [get_cells {u_request_fifo.entry2[72]_reg}]\
           [get_cells {u_request_fifo.entry2[73]_reg}]\
           [get_cells {u_request_fifo.entry2[74]_reg}]\
           [get_cells {u_request_fifo.entry2[75]_reg}]\
           [get_cells {u_request_fifo.entry2[76]_reg}]\
           [get_cells {u_request_fifo.entry2[77]_reg}]\
           [get_cells {u_request_fifo.entry2[7]_reg}]\
           [get_cells {u_request_fifo.entry2[8]_reg}]\
           [get_cells {u_request_fifo.entry2[9]_reg}]\
           [get_cells {u_request_fifo.entry3[0]_reg}]\
           [get_cells {u_request_fifo.entry3[10]_reg}]\
           [get_cells {u_request_fifo.entry3[11]_reg}]\
           [get_cells {u_request_fifo.entry3[12]_reg}]\
           [get_cells {u_request_fifo.entry3[13]_reg}]\
           [get_cells {u_request_fifo.entry3[14]_reg}]\
           [get_cells {u_request_fifo.entry3[15]_reg}]\
           [get_cells {u_request_fifo.entry3[16]_reg}]\
           [get_cells {u_request_fifo.entry3[17]_reg}]\
           [get_cells {u_request_fifo.entry3[18]_reg}]\
           [get_cells {u_request_fifo.entry3[19]_reg}]\
           [get_cells {u_request_fifo.entry3[1]_reg}]\
           [get_cells {u_request_fifo.entry3[20]_reg}]\
           [get_cells {u_request_fifo.entry3[21]_reg}]\
           [get_cells {u_request_fifo.entry3[22]_reg}]\
           [get_cells {u_request_fifo.entry3[23]_reg}]\
           [get_cells {u_request_fifo.entry3[24]_reg}]\
           [get_cells {u_request_fifo.entry3[25]_reg}]\
           [get_cells {u_request_fifo.entry3[26]_reg}]\
           [get_cells {u_request_fifo.entry3[27]_reg}]\
           [get_cells {u_request_fifo.entry3[28]_reg}]\
           [get_cells {u_request_fifo.entry3[29]_reg}]\
           [get_cells {u_request_fifo.entry3[2]_reg}]\
           [get_cells {u_request_fifo.entry3[30]_reg}]\
           [get_cells {u_request_fifo.entry3[31]_reg}]\
           [get_cells {u_request_fifo.entry3[32]_reg}]\
           [get_cells {u_request_fifo.entry3[33]_reg}]\
           [get_cells {u_request_fifo.entry3[34]_reg}]\
           [get_cells {u_request_fifo.entry3[35]_reg}]\
           [get_cells {u_request_fifo.entry3[36]_reg}]\
           [get_cells {u_request_fifo.entry3[37]_reg}]\
           [get_cells {u_request_fifo.entry3[38]_reg}]\
           [get_cells {u_request_fifo.entry3[39]_reg}]\
           [get_cells {u_request_fifo.entry3[3]_reg}]\
           [get_cells {u_request_fifo.entry3[40]_reg}]\
           [get_cells {u_request_fifo.entry3[41]_reg}]\
           [get_cells {u_request_fifo.entry3[42]_reg}]\
           [get_cells {u_request_fifo.entry3[43]_reg}]\
           [get_cells {u_request_fifo.entry3[44]_reg}]\
           [get_cells {u_request_fifo.entry3[45]_reg}]\
           [get_cells {u_request_fifo.entry3[46]_reg}]\
           [get_cells {u_request_fifo.entry3[47]_reg}]\
           [get_cells {u_request_fifo.entry3[48]_reg}]\
           [get_cells {u_request_fifo.entry3[49]_reg}]\
           [get_cells {u_request_fifo.entry3[4]_reg}]\
           [get_cells {u_request_fifo.entry3[50]_reg}]\
           [get_cells {u_request_fifo.entry3[51]_reg}]\
           [get_cells {u_request_fifo.entry3[52]_reg}]\
           [get_cells {u_request_fifo.entry3[53]_reg}]\
           [get_cells {u_request_fifo.entry3[54]_reg}]\
           [get_cells {u_request_fifo.entry3[55]_reg}]\
           [get_cells {u_request_fifo.entry3[56]_reg}]\
           [get_cells {u_request_fifo.entry3[57]_reg}]\
           [get_cells {u_request_fifo.entry3[58]_reg}]\
           [get_cells {u_request_fifo.entry3[59]_reg}]\
           [get_cells {u_request_fifo.entry3[5]_reg}]\
           [get_cells {u_request_fifo.entry3[60]_reg}]\
           [get_cells {u_request_fifo.entry3[61]_reg}]\
           [get_cells {u_request_fifo.entry3[62]_reg}]\
           [get_cells {u_request_fifo.entry3[63]_reg}]\
           [get_cells {u_request_fifo.entry3[64]_reg}]\
           [get_cells {u_request_fifo.entry3[65]_reg}]\
           [get_cells {u_request_fifo.entry3[66]_reg}]\
           [get_cells {u_request_fifo.entry3[67]_reg}]\
           [get_cells {u_request_fifo.entry3[68]_reg}]\
           [get_cells {u_request_fifo.entry3[69]_reg}]\
           [get_cells {u_request_fifo.entry3[6]_reg}]\
           [get_cells {u_request_fifo.entry3[70]_reg}]\
           [get_cells {u_request_fifo.entry3[71]_reg}]\
           [get_cells {u_request_fifo.entry3[72]_reg}]\
           [get_cells {u_request_fifo.entry3[73]_reg}]\
           [get_cells {u_request_fifo.entry3[74]_reg}]\
           [get_cells {u_request_fifo.entry3[75]_reg}]\
           [get_cells {u_request_fifo.entry3[76]_reg}]\
           [get_cells {u_request_fifo.entry3[77]_reg}]\
           [get_cells {u_request_fifo.entry3[7]_reg}]\
           [get_cells {u_request_fifo.entry3[8]_reg}]\
           [get_cells {u_request_fifo.entry3[9]_reg}]\
           [get_cells {u_request_fifo.write_gray[0]_reg}]\
           [get_cells {u_request_fifo.write_gray[1]_reg}]\
           [get_cells {u_request_fifo.write_gray[2]_reg}]\
           [get_cells {u_ring.link_ack_reg}]\
           [get_cells {u_ring_reset_sync.core_stage_reg}]]\
    -to [get_clocks {clk}] 8.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {ring_rst_n}]\
           [get_ports {rst_n}]\
           [get_ports {scan_in[0]}]\
           [get_ports {scan_in[1]}]\
           [get_ports {scan_in[2]}]\
           [get_ports {scan_in[3]}]\
           [get_ports {scan_in[4]}]\
           [get_ports {scan_in[5]}]\
           [get_ports {scan_in[6]}]\
           [get_ports {scan_in[7]}]] 8.0000
set_max_delay -ignore_clock_latency\
    -to [list [get_ports {scan_out[0]}]\
           [get_ports {scan_out[1]}]\
           [get_ports {scan_out[2]}]\
           [get_ports {scan_out[3]}]\
           [get_ports {scan_out[4]}]\
           [get_ports {scan_out[5]}]\
           [get_ports {scan_out[6]}]\
           [get_ports {scan_out[7]}]] 8.0000
set_false_path -hold\
    -from [list [get_cells {u_compute_reset_sync.core_stage_reg}]\
           [get_cells {u_regs.compute_link_up_reg}]\
           [get_cells {u_reply_fifo.entry0[0]_reg}]\
           [get_cells {u_reply_fifo.entry0[10]_reg}]\
           [get_cells {u_reply_fifo.entry0[11]_reg}]\
           [get_cells {u_reply_fifo.entry0[12]_reg}]\
           [get_cells {u_reply_fifo.entry0[13]_reg}]\
           [get_cells {u_reply_fifo.entry0[14]_reg}]\
           [get_cells {u_reply_fifo.entry0[15]_reg}]\
           [get_cells {u_reply_fifo.entry0[16]_reg}]\
           [get_cells {u_reply_fifo.entry0[17]_reg}]\
           [get_cells {u_reply_fifo.entry0[18]_reg}]\
           [get_cells {u_reply_fifo.entry0[19]_reg}]\
           [get_cells {u_reply_fifo.entry0[1]_reg}]\
           [get_cells {u_reply_fifo.entry0[20]_reg}]\
           [get_cells {u_reply_fifo.entry0[21]_reg}]\
           [get_cells {u_reply_fifo.entry0[22]_reg}]\
           [get_cells {u_reply_fifo.entry0[23]_reg}]\
           [get_cells {u_reply_fifo.entry0[24]_reg}]\
           [get_cells {u_reply_fifo.entry0[25]_reg}]\
           [get_cells {u_reply_fifo.entry0[26]_reg}]\
           [get_cells {u_reply_fifo.entry0[27]_reg}]\
           [get_cells {u_reply_fifo.entry0[28]_reg}]\
           [get_cells {u_reply_fifo.entry0[29]_reg}]\
           [get_cells {u_reply_fifo.entry0[2]_reg}]\
           [get_cells {u_reply_fifo.entry0[30]_reg}]\
           [get_cells {u_reply_fifo.entry0[31]_reg}]\
           [get_cells {u_reply_fifo.entry0[32]_reg}]\
           [get_cells {u_reply_fifo.entry0[33]_reg}]\
           [get_cells {u_reply_fifo.entry0[34]_reg}]\
           [get_cells {u_reply_fifo.entry0[35]_reg}]\
           [get_cells {u_reply_fifo.entry0[36]_reg}]\
           [get_cells {u_reply_fifo.entry0[37]_reg}]\
           [get_cells {u_reply_fifo.entry0[38]_reg}]\
           [get_cells {u_reply_fifo.entry0[39]_reg}]\
           [get_cells {u_reply_fifo.entry0[3]_reg}]\
           [get_cells {u_reply_fifo.entry0[40]_reg}]\
           [get_cells {u_reply_fifo.entry0[41]_reg}]\
           [get_cells {u_reply_fifo.entry0[42]_reg}]\
           [get_cells {u_reply_fifo.entry0[43]_reg}]\
           [get_cells {u_reply_fifo.entry0[44]_reg}]\
           [get_cells {u_reply_fifo.entry0[45]_reg}]\
           [get_cells {u_reply_fifo.entry0[46]_reg}]\
           [get_cells {u_reply_fifo.entry0[47]_reg}]\
           [get_cells {u_reply_fifo.entry0[48]_reg}]\
           [get_cells {u_reply_fifo.entry0[49]_reg}]\
           [get_cells {u_reply_fifo.entry0[4]_reg}]\
           [get_cells {u_reply_fifo.entry0[50]_reg}]\
           [get_cells {u_reply_fifo.entry0[51]_reg}]\
           [get_cells {u_reply_fifo.entry0[52]_reg}]\
           [get_cells {u_reply_fifo.entry0[53]_reg}]\
           [get_cells {u_reply_fifo.entry0[54]_reg}]\
           [get_cells {u_reply_fifo.entry0[55]_reg}]\
           [get_cells {u_reply_fifo.entry0[56]_reg}]\
           [get_cells {u_reply_fifo.entry0[57]_reg}]\
           [get_cells {u_reply_fifo.entry0[58]_reg}]\
           [get_cells {u_reply_fifo.entry0[59]_reg}]\
           [get_cells {u_reply_fifo.entry0[5]_reg}]\
           [get_cells {u_reply_fifo.entry0[60]_reg}]\
           [get_cells {u_reply_fifo.entry0[61]_reg}]\
           [get_cells {u_reply_fifo.entry0[62]_reg}]\
           [get_cells {u_reply_fifo.entry0[63]_reg}]\
           [get_cells {u_reply_fifo.entry0[6]_reg}]\
           [get_cells {u_reply_fifo.entry0[7]_reg}]\
           [get_cells {u_reply_fifo.entry0[8]_reg}]\
           [get_cells {u_reply_fifo.entry0[9]_reg}]\
           [get_cells {u_reply_fifo.entry1[0]_reg}]\
           [get_cells {u_reply_fifo.entry1[10]_reg}]\
           [get_cells {u_reply_fifo.entry1[11]_reg}]\
           [get_cells {u_reply_fifo.entry1[12]_reg}]\
           [get_cells {u_reply_fifo.entry1[13]_reg}]\
           [get_cells {u_reply_fifo.entry1[14]_reg}]\
           [get_cells {u_reply_fifo.entry1[15]_reg}]\
           [get_cells {u_reply_fifo.entry1[16]_reg}]\
           [get_cells {u_reply_fifo.entry1[17]_reg}]\
           [get_cells {u_reply_fifo.entry1[18]_reg}]\
           [get_cells {u_reply_fifo.entry1[19]_reg}]\
           [get_cells {u_reply_fifo.entry1[1]_reg}]\
           [get_cells {u_reply_fifo.entry1[20]_reg}]\
           [get_cells {u_reply_fifo.entry1[21]_reg}]\
           [get_cells {u_reply_fifo.entry1[22]_reg}]\
           [get_cells {u_reply_fifo.entry1[23]_reg}]\
           [get_cells {u_reply_fifo.entry1[24]_reg}]\
           [get_cells {u_reply_fifo.entry1[25]_reg}]\
           [get_cells {u_reply_fifo.entry1[26]_reg}]\
           [get_cells {u_reply_fifo.entry1[27]_reg}]\
           [get_cells {u_reply_fifo.entry1[28]_reg}]\
           [get_cells {u_reply_fifo.entry1[29]_reg}]\
           [get_cells {u_reply_fifo.entry1[2]_reg}]\
           [get_cells {u_reply_fifo.entry1[30]_reg}]\
           [get_cells {u_reply_fifo.entry1[31]_reg}]\
           [get_cells {u_reply_fifo.entry1[32]_reg}]\
           [get_cells {u_reply_fifo.entry1[33]_reg}]\
           [get_cells {u_reply_fifo.entry1[34]_reg}]\
           [get_cells {u_reply_fifo.entry1[35]_reg}]\
           [get_cells {u_reply_fifo.entry1[36]_reg}]\
           [get_cells {u_reply_fifo.entry1[37]_reg}]\
           [get_cells {u_reply_fifo.entry1[38]_reg}]\
           [get_cells {u_reply_fifo.entry1[39]_reg}]\
           [get_cells {u_reply_fifo.entry1[3]_reg}]\
           [get_cells {u_reply_fifo.entry1[40]_reg}]\
           [get_cells {u_reply_fifo.entry1[41]_reg}]\
           [get_cells {u_reply_fifo.entry1[42]_reg}]\
           [get_cells {u_reply_fifo.entry1[43]_reg}]\
           [get_cells {u_reply_fifo.entry1[44]_reg}]\
           [get_cells {u_reply_fifo.entry1[45]_reg}]\
           [get_cells {u_reply_fifo.entry1[46]_reg}]\
           [get_cells {u_reply_fifo.entry1[47]_reg}]\
           [get_cells {u_reply_fifo.entry1[48]_reg}]\
           [get_cells {u_reply_fifo.entry1[49]_reg}]\
           [get_cells {u_reply_fifo.entry1[4]_reg}]\
           [get_cells {u_reply_fifo.entry1[50]_reg}]\
           [get_cells {u_reply_fifo.entry1[51]_reg}]\
           [get_cells {u_reply_fifo.entry1[52]_reg}]\
           [get_cells {u_reply_fifo.entry1[53]_reg}]\
           [get_cells {u_reply_fifo.entry1[54]_reg}]\
           [get_cells {u_reply_fifo.entry1[55]_reg}]\
           [get_cells {u_reply_fifo.entry1[56]_reg}]\
           [get_cells {u_reply_fifo.entry1[57]_reg}]\
           [get_cells {u_reply_fifo.entry1[58]_reg}]\
           [get_cells {u_reply_fifo.entry1[59]_reg}]\
           [get_cells {u_reply_fifo.entry1[5]_reg}]\
           [get_cells {u_reply_fifo.entry1[60]_reg}]\
           [get_cells {u_reply_fifo.entry1[61]_reg}]\
           [get_cells {u_reply_fifo.entry1[62]_reg}]\
           [get_cells {u_reply_fifo.entry1[63]_reg}]\
           [get_cells {u_reply_fifo.entry1[6]_reg}]\
           [get_cells {u_reply_fifo.entry1[7]_reg}]\
           [get_cells {u_reply_fifo.entry1[8]_reg}]\
           [get_cells {u_reply_fifo.entry1[9]_reg}]\
           [get_cells {u_reply_fifo.entry2[0]_reg}]\
           [get_cells {u_reply_fifo.entry2[10]_reg}]\
           [get_cells {u_reply_fifo.entry2[11]_reg}]\
           [get_cells {u_reply_fifo.entry2[12]_reg}]\
           [get_cells {u_reply_fifo.entry2[13]_reg}]\
           [get_cells {u_reply_fifo.entry2[14]_reg}]\
           [get_cells {u_reply_fifo.entry2[15]_reg}]\
           [get_cells {u_reply_fifo.entry2[16]_reg}]\
           [get_cells {u_reply_fifo.entry2[17]_reg}]\
           [get_cells {u_reply_fifo.entry2[18]_reg}]\
           [get_cells {u_reply_fifo.entry2[19]_reg}]\
           [get_cells {u_reply_fifo.entry2[1]_reg}]\
           [get_cells {u_reply_fifo.entry2[20]_reg}]\
           [get_cells {u_reply_fifo.entry2[21]_reg}]\
           [get_cells {u_reply_fifo.entry2[22]_reg}]\
           [get_cells {u_reply_fifo.entry2[23]_reg}]\
           [get_cells {u_reply_fifo.entry2[24]_reg}]\
           [get_cells {u_reply_fifo.entry2[25]_reg}]\
           [get_cells {u_reply_fifo.entry2[26]_reg}]\
           [get_cells {u_reply_fifo.entry2[27]_reg}]\
           [get_cells {u_reply_fifo.entry2[28]_reg}]\
           [get_cells {u_reply_fifo.entry2[29]_reg}]\
           [get_cells {u_reply_fifo.entry2[2]_reg}]\
           [get_cells {u_reply_fifo.entry2[30]_reg}]\
           [get_cells {u_reply_fifo.entry2[31]_reg}]\
           [get_cells {u_reply_fifo.entry2[32]_reg}]\
           [get_cells {u_reply_fifo.entry2[33]_reg}]\
           [get_cells {u_reply_fifo.entry2[34]_reg}]\
           [get_cells {u_reply_fifo.entry2[35]_reg}]\
           [get_cells {u_reply_fifo.entry2[36]_reg}]\
           [get_cells {u_reply_fifo.entry2[37]_reg}]\
           [get_cells {u_reply_fifo.entry2[38]_reg}]\
           [get_cells {u_reply_fifo.entry2[39]_reg}]\
           [get_cells {u_reply_fifo.entry2[3]_reg}]\
           [get_cells {u_reply_fifo.entry2[40]_reg}]\
           [get_cells {u_reply_fifo.entry2[41]_reg}]\
           [get_cells {u_reply_fifo.entry2[42]_reg}]\
           [get_cells {u_reply_fifo.entry2[43]_reg}]\
           [get_cells {u_reply_fifo.entry2[44]_reg}]\
           [get_cells {u_reply_fifo.entry2[45]_reg}]\
           [get_cells {u_reply_fifo.entry2[46]_reg}]\
           [get_cells {u_reply_fifo.entry2[47]_reg}]\
           [get_cells {u_reply_fifo.entry2[48]_reg}]\
           [get_cells {u_reply_fifo.entry2[49]_reg}]\
           [get_cells {u_reply_fifo.entry2[4]_reg}]\
           [get_cells {u_reply_fifo.entry2[50]_reg}]\
           [get_cells {u_reply_fifo.entry2[51]_reg}]\
           [get_cells {u_reply_fifo.entry2[52]_reg}]\
           [get_cells {u_reply_fifo.entry2[53]_reg}]\
           [get_cells {u_reply_fifo.entry2[54]_reg}]\
           [get_cells {u_reply_fifo.entry2[55]_reg}]\
           [get_cells {u_reply_fifo.entry2[56]_reg}]\
           [get_cells {u_reply_fifo.entry2[57]_reg}]\
           [get_cells {u_reply_fifo.entry2[58]_reg}]\
           [get_cells {u_reply_fifo.entry2[59]_reg}]\
           [get_cells {u_reply_fifo.entry2[5]_reg}]\
           [get_cells {u_reply_fifo.entry2[60]_reg}]\
           [get_cells {u_reply_fifo.entry2[61]_reg}]\
           [get_cells {u_reply_fifo.entry2[62]_reg}]\
           [get_cells {u_reply_fifo.entry2[63]_reg}]\
           [get_cells {u_reply_fifo.entry2[6]_reg}]\
           [get_cells {u_reply_fifo.entry2[7]_reg}]\
           [get_cells {u_reply_fifo.entry2[8]_reg}]\
           [get_cells {u_reply_fifo.entry2[9]_reg}]\
           [get_cells {u_reply_fifo.entry3[0]_reg}]\
           [get_cells {u_reply_fifo.entry3[10]_reg}]\
           [get_cells {u_reply_fifo.entry3[11]_reg}]\
           [get_cells {u_reply_fifo.entry3[12]_reg}]\
           [get_cells {u_reply_fifo.entry3[13]_reg}]\
           [get_cells {u_reply_fifo.entry3[14]_reg}]\
           [get_cells {u_reply_fifo.entry3[15]_reg}]\
           [get_cells {u_reply_fifo.entry3[16]_reg}]\
           [get_cells {u_reply_fifo.entry3[17]_reg}]\
           [get_cells {u_reply_fifo.entry3[18]_reg}]\
           [get_cells {u_reply_fifo.entry3[19]_reg}]\
           [get_cells {u_reply_fifo.entry3[1]_reg}]\
           [get_cells {u_reply_fifo.entry3[20]_reg}]\
           [get_cells {u_reply_fifo.entry3[21]_reg}]\
           [get_cells {u_reply_fifo.entry3[22]_reg}]\
           [get_cells {u_reply_fifo.entry3[23]_reg}]\
           [get_cells {u_reply_fifo.entry3[24]_reg}]\
           [get_cells {u_reply_fifo.entry3[25]_reg}]\
           [get_cells {u_reply_fifo.entry3[26]_reg}]\
           [get_cells {u_reply_fifo.entry3[27]_reg}]\
           [get_cells {u_reply_fifo.entry3[28]_reg}]\
           [get_cells {u_reply_fifo.entry3[29]_reg}]\
           [get_cells {u_reply_fifo.entry3[2]_reg}]\
           [get_cells {u_reply_fifo.entry3[30]_reg}]\
           [get_cells {u_reply_fifo.entry3[31]_reg}]\
           [get_cells {u_reply_fifo.entry3[32]_reg}]\
           [get_cells {u_reply_fifo.entry3[33]_reg}]\
           [get_cells {u_reply_fifo.entry3[34]_reg}]\
           [get_cells {u_reply_fifo.entry3[35]_reg}]\
           [get_cells {u_reply_fifo.entry3[36]_reg}]\
           [get_cells {u_reply_fifo.entry3[37]_reg}]\
           [get_cells {u_reply_fifo.entry3[38]_reg}]\
           [get_cells {u_reply_fifo.entry3[39]_reg}]\
           [get_cells {u_reply_fifo.entry3[3]_reg}]\
           [get_cells {u_reply_fifo.entry3[40]_reg}]\
           [get_cells {u_reply_fifo.entry3[41]_reg}]\
           [get_cells {u_reply_fifo.entry3[42]_reg}]\
           [get_cells {u_reply_fifo.entry3[43]_reg}]\
           [get_cells {u_reply_fifo.entry3[44]_reg}]\
           [get_cells {u_reply_fifo.entry3[45]_reg}]\
           [get_cells {u_reply_fifo.entry3[46]_reg}]\
           [get_cells {u_reply_fifo.entry3[47]_reg}]\
           [get_cells {u_reply_fifo.entry3[48]_reg}]\
           [get_cells {u_reply_fifo.entry3[49]_reg}]\
           [get_cells {u_reply_fifo.entry3[4]_reg}]\
           [get_cells {u_reply_fifo.entry3[50]_reg}]\
           [get_cells {u_reply_fifo.entry3[51]_reg}]\
           [get_cells {u_reply_fifo.entry3[52]_reg}]\
           [get_cells {u_reply_fifo.entry3[53]_reg}]\
           [get_cells {u_reply_fifo.entry3[54]_reg}]\
           [get_cells {u_reply_fifo.entry3[55]_reg}]\
           [get_cells {u_reply_fifo.entry3[56]_reg}]\
           [get_cells {u_reply_fifo.entry3[57]_reg}]\
           [get_cells {u_reply_fifo.entry3[58]_reg}]\
           [get_cells {u_reply_fifo.entry3[59]_reg}]\
           [get_cells {u_reply_fifo.entry3[5]_reg}]\
           [get_cells {u_reply_fifo.entry3[60]_reg}]\
           [get_cells {u_reply_fifo.entry3[61]_reg}]\
           [get_cells {u_reply_fifo.entry3[62]_reg}]\
           [get_cells {u_reply_fifo.entry3[63]_reg}]\
           [get_cells {u_reply_fifo.entry3[6]_reg}]\
           [get_cells {u_reply_fifo.entry3[7]_reg}]\
           [get_cells {u_reply_fifo.entry3[8]_reg}]\
           [get_cells {u_reply_fifo.entry3[9]_reg}]\
           [get_cells {u_reply_fifo.write_gray[0]_reg}]\
           [get_cells {u_reply_fifo.write_gray[1]_reg}]\
           [get_cells {u_reply_fifo.write_gray[2]_reg}]\
           [get_cells {u_request_fifo.read_gray[0]_reg}]\
           [get_cells {u_request_fifo.read_gray[1]_reg}]\
           [get_cells {u_request_fifo.read_gray[2]_reg}]]\
    -to [get_clocks {ring_clk}]
set_false_path -hold\
    -from [list [get_cells {u_reply_fifo.read_gray[0]_reg}]\
           [get_cells {u_reply_fifo.read_gray[1]_reg}]\
           [get_cells {u_reply_fifo.read_gray[2]_reg}]\
           [get_cells {u_request_fifo.entry0[0]_reg}]\
           [get_cells {u_request_fifo.entry0[10]_reg}]\
           [get_cells {u_request_fifo.entry0[11]_reg}]\
           [get_cells {u_request_fifo.entry0[12]_reg}]\
           [get_cells {u_request_fifo.entry0[13]_reg}]\
           [get_cells {u_request_fifo.entry0[14]_reg}]\
           [get_cells {u_request_fifo.entry0[15]_reg}]\
           [get_cells {u_request_fifo.entry0[16]_reg}]\
           [get_cells {u_request_fifo.entry0[17]_reg}]\
           [get_cells {u_request_fifo.entry0[18]_reg}]\
           [get_cells {u_request_fifo.entry0[19]_reg}]\
           [get_cells {u_request_fifo.entry0[1]_reg}]\
           [get_cells {u_request_fifo.entry0[20]_reg}]\
           [get_cells {u_request_fifo.entry0[21]_reg}]\
           [get_cells {u_request_fifo.entry0[22]_reg}]\
           [get_cells {u_request_fifo.entry0[23]_reg}]\
           [get_cells {u_request_fifo.entry0[24]_reg}]\
           [get_cells {u_request_fifo.entry0[25]_reg}]\
           [get_cells {u_request_fifo.entry0[26]_reg}]\
           [get_cells {u_request_fifo.entry0[27]_reg}]\
           [get_cells {u_request_fifo.entry0[28]_reg}]\
           [get_cells {u_request_fifo.entry0[29]_reg}]\
           [get_cells {u_request_fifo.entry0[2]_reg}]\
           [get_cells {u_request_fifo.entry0[30]_reg}]\
           [get_cells {u_request_fifo.entry0[31]_reg}]\
           [get_cells {u_request_fifo.entry0[32]_reg}]\
           [get_cells {u_request_fifo.entry0[33]_reg}]\
           [get_cells {u_request_fifo.entry0[34]_reg}]\
           [get_cells {u_request_fifo.entry0[35]_reg}]\
           [get_cells {u_request_fifo.entry0[36]_reg}]\
           [get_cells {u_request_fifo.entry0[37]_reg}]\
           [get_cells {u_request_fifo.entry0[38]_reg}]\
           [get_cells {u_request_fifo.entry0[39]_reg}]\
           [get_cells {u_request_fifo.entry0[3]_reg}]\
           [get_cells {u_request_fifo.entry0[40]_reg}]\
           [get_cells {u_request_fifo.entry0[41]_reg}]\
           [get_cells {u_request_fifo.entry0[42]_reg}]\
           [get_cells {u_request_fifo.entry0[43]_reg}]\
           [get_cells {u_request_fifo.entry0[44]_reg}]\
           [get_cells {u_request_fifo.entry0[45]_reg}]\
           [get_cells {u_request_fifo.entry0[46]_reg}]\
           [get_cells {u_request_fifo.entry0[47]_reg}]\
           [get_cells {u_request_fifo.entry0[48]_reg}]\
           [get_cells {u_request_fifo.entry0[49]_reg}]\
           [get_cells {u_request_fifo.entry0[4]_reg}]\
           [get_cells {u_request_fifo.entry0[50]_reg}]\
           [get_cells {u_request_fifo.entry0[51]_reg}]\
           [get_cells {u_request_fifo.entry0[52]_reg}]\
           [get_cells {u_request_fifo.entry0[53]_reg}]\
           [get_cells {u_request_fifo.entry0[54]_reg}]\
           [get_cells {u_request_fifo.entry0[55]_reg}]\
           [get_cells {u_request_fifo.entry0[56]_reg}]\
           [get_cells {u_request_fifo.entry0[57]_reg}]\
           [get_cells {u_request_fifo.entry0[58]_reg}]\
           [get_cells {u_request_fifo.entry0[59]_reg}]\
           [get_cells {u_request_fifo.entry0[5]_reg}]\
           [get_cells {u_request_fifo.entry0[60]_reg}]\
           [get_cells {u_request_fifo.entry0[61]_reg}]\
           [get_cells {u_request_fifo.entry0[62]_reg}]\
           [get_cells {u_request_fifo.entry0[63]_reg}]\
           [get_cells {u_request_fifo.entry0[64]_reg}]\
           [get_cells {u_request_fifo.entry0[65]_reg}]\
           [get_cells {u_request_fifo.entry0[66]_reg}]\
           [get_cells {u_request_fifo.entry0[67]_reg}]\
           [get_cells {u_request_fifo.entry0[68]_reg}]\
           [get_cells {u_request_fifo.entry0[69]_reg}]\
           [get_cells {u_request_fifo.entry0[6]_reg}]\
           [get_cells {u_request_fifo.entry0[70]_reg}]\
           [get_cells {u_request_fifo.entry0[71]_reg}]\
           [get_cells {u_request_fifo.entry0[72]_reg}]\
           [get_cells {u_request_fifo.entry0[73]_reg}]\
           [get_cells {u_request_fifo.entry0[74]_reg}]\
           [get_cells {u_request_fifo.entry0[75]_reg}]\
           [get_cells {u_request_fifo.entry0[76]_reg}]\
           [get_cells {u_request_fifo.entry0[77]_reg}]\
           [get_cells {u_request_fifo.entry0[7]_reg}]\
           [get_cells {u_request_fifo.entry0[8]_reg}]\
           [get_cells {u_request_fifo.entry0[9]_reg}]\
           [get_cells {u_request_fifo.entry1[0]_reg}]\
           [get_cells {u_request_fifo.entry1[10]_reg}]\
           [get_cells {u_request_fifo.entry1[11]_reg}]\
           [get_cells {u_request_fifo.entry1[12]_reg}]\
           [get_cells {u_request_fifo.entry1[13]_reg}]\
           [get_cells {u_request_fifo.entry1[14]_reg}]\
           [get_cells {u_request_fifo.entry1[15]_reg}]\
           [get_cells {u_request_fifo.entry1[16]_reg}]\
           [get_cells {u_request_fifo.entry1[17]_reg}]\
           [get_cells {u_request_fifo.entry1[18]_reg}]\
           [get_cells {u_request_fifo.entry1[19]_reg}]\
           [get_cells {u_request_fifo.entry1[1]_reg}]\
           [get_cells {u_request_fifo.entry1[20]_reg}]\
           [get_cells {u_request_fifo.entry1[21]_reg}]\
           [get_cells {u_request_fifo.entry1[22]_reg}]\
           [get_cells {u_request_fifo.entry1[23]_reg}]\
           [get_cells {u_request_fifo.entry1[24]_reg}]\
           [get_cells {u_request_fifo.entry1[25]_reg}]\
           [get_cells {u_request_fifo.entry1[26]_reg}]\
           [get_cells {u_request_fifo.entry1[27]_reg}]\
           [get_cells {u_request_fifo.entry1[28]_reg}]\
           [get_cells {u_request_fifo.entry1[29]_reg}]\
           [get_cells {u_request_fifo.entry1[2]_reg}]\
           [get_cells {u_request_fifo.entry1[30]_reg}]\
           [get_cells {u_request_fifo.entry1[31]_reg}]\
           [get_cells {u_request_fifo.entry1[32]_reg}]\
           [get_cells {u_request_fifo.entry1[33]_reg}]\
           [get_cells {u_request_fifo.entry1[34]_reg}]\
           [get_cells {u_request_fifo.entry1[35]_reg}]\
           [get_cells {u_request_fifo.entry1[36]_reg}]\
           [get_cells {u_request_fifo.entry1[37]_reg}]\
           [get_cells {u_request_fifo.entry1[38]_reg}]\
           [get_cells {u_request_fifo.entry1[39]_reg}]\
           [get_cells {u_request_fifo.entry1[3]_reg}]\
           [get_cells {u_request_fifo.entry1[40]_reg}]\
           [get_cells {u_request_fifo.entry1[41]_reg}]\
           [get_cells {u_request_fifo.entry1[42]_reg}]\
           [get_cells {u_request_fifo.entry1[43]_reg}]\
           [get_cells {u_request_fifo.entry1[44]_reg}]\
           [get_cells {u_request_fifo.entry1[45]_reg}]\
           [get_cells {u_request_fifo.entry1[46]_reg}]\
           [get_cells {u_request_fifo.entry1[47]_reg}]\
           [get_cells {u_request_fifo.entry1[48]_reg}]\
           [get_cells {u_request_fifo.entry1[49]_reg}]\
           [get_cells {u_request_fifo.entry1[4]_reg}]\
           [get_cells {u_request_fifo.entry1[50]_reg}]\
           [get_cells {u_request_fifo.entry1[51]_reg}]\
           [get_cells {u_request_fifo.entry1[52]_reg}]\
           [get_cells {u_request_fifo.entry1[53]_reg}]\
           [get_cells {u_request_fifo.entry1[54]_reg}]\
           [get_cells {u_request_fifo.entry1[55]_reg}]\
           [get_cells {u_request_fifo.entry1[56]_reg}]\
           [get_cells {u_request_fifo.entry1[57]_reg}]\
           [get_cells {u_request_fifo.entry1[58]_reg}]\
           [get_cells {u_request_fifo.entry1[59]_reg}]\
           [get_cells {u_request_fifo.entry1[5]_reg}]\
           [get_cells {u_request_fifo.entry1[60]_reg}]\
           [get_cells {u_request_fifo.entry1[61]_reg}]\
           [get_cells {u_request_fifo.entry1[62]_reg}]\
           [get_cells {u_request_fifo.entry1[63]_reg}]\
           [get_cells {u_request_fifo.entry1[64]_reg}]\
           [get_cells {u_request_fifo.entry1[65]_reg}]\
           [get_cells {u_request_fifo.entry1[66]_reg}]\
           [get_cells {u_request_fifo.entry1[67]_reg}]\
           [get_cells {u_request_fifo.entry1[68]_reg}]\
           [get_cells {u_request_fifo.entry1[69]_reg}]\
           [get_cells {u_request_fifo.entry1[6]_reg}]\
           [get_cells {u_request_fifo.entry1[70]_reg}]\
           [get_cells {u_request_fifo.entry1[71]_reg}]\
           [get_cells {u_request_fifo.entry1[72]_reg}]\
           [get_cells {u_request_fifo.entry1[73]_reg}]\
           [get_cells {u_request_fifo.entry1[74]_reg}]\
           [get_cells {u_request_fifo.entry1[75]_reg}]\
           [get_cells {u_request_fifo.entry1[76]_reg}]\
           [get_cells {u_request_fifo.entry1[77]_reg}]\
           [get_cells {u_request_fifo.entry1[7]_reg}]\
           [get_cells {u_request_fifo.entry1[8]_reg}]\
           [get_cells {u_request_fifo.entry1[9]_reg}]\
           [get_cells {u_request_fifo.entry2[0]_reg}]\
           [get_cells {u_request_fifo.entry2[10]_reg}]\
           [get_cells {u_request_fifo.entry2[11]_reg}]\
           [get_cells {u_request_fifo.entry2[12]_reg}]\
           [get_cells {u_request_fifo.entry2[13]_reg}]\
           [get_cells {u_request_fifo.entry2[14]_reg}]\
           [get_cells {u_request_fifo.entry2[15]_reg}]\
           [get_cells {u_request_fifo.entry2[16]_reg}]\
           [get_cells {u_request_fifo.entry2[17]_reg}]\
           [get_cells {u_request_fifo.entry2[18]_reg}]\
           [get_cells {u_request_fifo.entry2[19]_reg}]\
           [get_cells {u_request_fifo.entry2[1]_reg}]\
           [get_cells {u_request_fifo.entry2[20]_reg}]\
           [get_cells {u_request_fifo.entry2[21]_reg}]\
           [get_cells {u_request_fifo.entry2[22]_reg}]\
           [get_cells {u_request_fifo.entry2[23]_reg}]\
           [get_cells {u_request_fifo.entry2[24]_reg}]\
           [get_cells {u_request_fifo.entry2[25]_reg}]\
           [get_cells {u_request_fifo.entry2[26]_reg}]\
           [get_cells {u_request_fifo.entry2[27]_reg}]\
           [get_cells {u_request_fifo.entry2[28]_reg}]\
           [get_cells {u_request_fifo.entry2[29]_reg}]\
           [get_cells {u_request_fifo.entry2[2]_reg}]\
           [get_cells {u_request_fifo.entry2[30]_reg}]\
           [get_cells {u_request_fifo.entry2[31]_reg}]\
           [get_cells {u_request_fifo.entry2[32]_reg}]\
           [get_cells {u_request_fifo.entry2[33]_reg}]\
           [get_cells {u_request_fifo.entry2[34]_reg}]\
           [get_cells {u_request_fifo.entry2[35]_reg}]\
           [get_cells {u_request_fifo.entry2[36]_reg}]\
           [get_cells {u_request_fifo.entry2[37]_reg}]\
           [get_cells {u_request_fifo.entry2[38]_reg}]\
           [get_cells {u_request_fifo.entry2[39]_reg}]\
           [get_cells {u_request_fifo.entry2[3]_reg}]\
           [get_cells {u_request_fifo.entry2[40]_reg}]\
           [get_cells {u_request_fifo.entry2[41]_reg}]\
           [get_cells {u_request_fifo.entry2[42]_reg}]\
           [get_cells {u_request_fifo.entry2[43]_reg}]\
           [get_cells {u_request_fifo.entry2[44]_reg}]\
           [get_cells {u_request_fifo.entry2[45]_reg}]\
           [get_cells {u_request_fifo.entry2[46]_reg}]\
           [get_cells {u_request_fifo.entry2[47]_reg}]\
           [get_cells {u_request_fifo.entry2[48]_reg}]\
           [get_cells {u_request_fifo.entry2[49]_reg}]\
           [get_cells {u_request_fifo.entry2[4]_reg}]\
           [get_cells {u_request_fifo.entry2[50]_reg}]\
           [get_cells {u_request_fifo.entry2[51]_reg}]\
           [get_cells {u_request_fifo.entry2[52]_reg}]\
           [get_cells {u_request_fifo.entry2[53]_reg}]\
           [get_cells {u_request_fifo.entry2[54]_reg}]\
           [get_cells {u_request_fifo.entry2[55]_reg}]\
           [get_cells {u_request_fifo.entry2[56]_reg}]\
           [get_cells {u_request_fifo.entry2[57]_reg}]\
           [get_cells {u_request_fifo.entry2[58]_reg}]\
           [get_cells {u_request_fifo.entry2[59]_reg}]\
           [get_cells {u_request_fifo.entry2[5]_reg}]\
           [get_cells {u_request_fifo.entry2[60]_reg}]\
           [get_cells {u_request_fifo.entry2[61]_reg}]\
           [get_cells {u_request_fifo.entry2[62]_reg}]\
           [get_cells {u_request_fifo.entry2[63]_reg}]\
           [get_cells {u_request_fifo.entry2[64]_reg}]\
           [get_cells {u_request_fifo.entry2[65]_reg}]\
           [get_cells {u_request_fifo.entry2[66]_reg}]\
           [get_cells {u_request_fifo.entry2[67]_reg}]\
           [get_cells {u_request_fifo.entry2[68]_reg}]\
           [get_cells {u_request_fifo.entry2[69]_reg}]\
           [get_cells {u_request_fifo.entry2[6]_reg}]\
           [get_cells {u_request_fifo.entry2[70]_reg}]\
           [get_cells {u_request_fifo.entry2[71]_reg}]\
           [get_cells {u_request_fifo.entry2[72]_reg}]\
           [get_cells {u_request_fifo.entry2[73]_reg}]\
           [get_cells {u_request_fifo.entry2[74]_reg}]\
           [get_cells {u_request_fifo.entry2[75]_reg}]\
           [get_cells {u_request_fifo.entry2[76]_reg}]\
           [get_cells {u_request_fifo.entry2[77]_reg}]\
           [get_cells {u_request_fifo.entry2[7]_reg}]\
           [get_cells {u_request_fifo.entry2[8]_reg}]\
           [get_cells {u_request_fifo.entry2[9]_reg}]\
           [get_cells {u_request_fifo.entry3[0]_reg}]\
           [get_cells {u_request_fifo.entry3[10]_reg}]\
           [get_cells {u_request_fifo.entry3[11]_reg}]\
           [get_cells {u_request_fifo.entry3[12]_reg}]\
           [get_cells {u_request_fifo.entry3[13]_reg}]\
           [get_cells {u_request_fifo.entry3[14]_reg}]\
           [get_cells {u_request_fifo.entry3[15]_reg}]\
           [get_cells {u_request_fifo.entry3[16]_reg}]\
           [get_cells {u_request_fifo.entry3[17]_reg}]\
           [get_cells {u_request_fifo.entry3[18]_reg}]\
           [get_cells {u_request_fifo.entry3[19]_reg}]\
           [get_cells {u_request_fifo.entry3[1]_reg}]\
           [get_cells {u_request_fifo.entry3[20]_reg}]\
           [get_cells {u_request_fifo.entry3[21]_reg}]\
           [get_cells {u_request_fifo.entry3[22]_reg}]\
           [get_cells {u_request_fifo.entry3[23]_reg}]\
           [get_cells {u_request_fifo.entry3[24]_reg}]\
           [get_cells {u_request_fifo.entry3[25]_reg}]\
           [get_cells {u_request_fifo.entry3[26]_reg}]\
           [get_cells {u_request_fifo.entry3[27]_reg}]\
           [get_cells {u_request_fifo.entry3[28]_reg}]\
           [get_cells {u_request_fifo.entry3[29]_reg}]\
           [get_cells {u_request_fifo.entry3[2]_reg}]\
           [get_cells {u_request_fifo.entry3[30]_reg}]\
           [get_cells {u_request_fifo.entry3[31]_reg}]\
           [get_cells {u_request_fifo.entry3[32]_reg}]\
           [get_cells {u_request_fifo.entry3[33]_reg}]\
           [get_cells {u_request_fifo.entry3[34]_reg}]\
           [get_cells {u_request_fifo.entry3[35]_reg}]\
           [get_cells {u_request_fifo.entry3[36]_reg}]\
           [get_cells {u_request_fifo.entry3[37]_reg}]\
           [get_cells {u_request_fifo.entry3[38]_reg}]\
           [get_cells {u_request_fifo.entry3[39]_reg}]\
           [get_cells {u_request_fifo.entry3[3]_reg}]\
           [get_cells {u_request_fifo.entry3[40]_reg}]\
           [get_cells {u_request_fifo.entry3[41]_reg}]\
           [get_cells {u_request_fifo.entry3[42]_reg}]\
           [get_cells {u_request_fifo.entry3[43]_reg}]\
           [get_cells {u_request_fifo.entry3[44]_reg}]\
           [get_cells {u_request_fifo.entry3[45]_reg}]\
           [get_cells {u_request_fifo.entry3[46]_reg}]\
           [get_cells {u_request_fifo.entry3[47]_reg}]\
           [get_cells {u_request_fifo.entry3[48]_reg}]\
           [get_cells {u_request_fifo.entry3[49]_reg}]\
           [get_cells {u_request_fifo.entry3[4]_reg}]\
           [get_cells {u_request_fifo.entry3[50]_reg}]\
           [get_cells {u_request_fifo.entry3[51]_reg}]\
           [get_cells {u_request_fifo.entry3[52]_reg}]\
           [get_cells {u_request_fifo.entry3[53]_reg}]\
           [get_cells {u_request_fifo.entry3[54]_reg}]\
           [get_cells {u_request_fifo.entry3[55]_reg}]\
           [get_cells {u_request_fifo.entry3[56]_reg}]\
           [get_cells {u_request_fifo.entry3[57]_reg}]\
           [get_cells {u_request_fifo.entry3[58]_reg}]\
           [get_cells {u_request_fifo.entry3[59]_reg}]\
           [get_cells {u_request_fifo.entry3[5]_reg}]\
           [get_cells {u_request_fifo.entry3[60]_reg}]\
           [get_cells {u_request_fifo.entry3[61]_reg}]\
           [get_cells {u_request_fifo.entry3[62]_reg}]\
           [get_cells {u_request_fifo.entry3[63]_reg}]\
           [get_cells {u_request_fifo.entry3[64]_reg}]\
           [get_cells {u_request_fifo.entry3[65]_reg}]\
           [get_cells {u_request_fifo.entry3[66]_reg}]\
           [get_cells {u_request_fifo.entry3[67]_reg}]\
           [get_cells {u_request_fifo.entry3[68]_reg}]\
           [get_cells {u_request_fifo.entry3[69]_reg}]\
           [get_cells {u_request_fifo.entry3[6]_reg}]\
           [get_cells {u_request_fifo.entry3[70]_reg}]\
           [get_cells {u_request_fifo.entry3[71]_reg}]\
           [get_cells {u_request_fifo.entry3[72]_reg}]\
           [get_cells {u_request_fifo.entry3[73]_reg}]\
           [get_cells {u_request_fifo.entry3[74]_reg}]\
           [get_cells {u_request_fifo.entry3[75]_reg}]\
           [get_cells {u_request_fifo.entry3[76]_reg}]\
           [get_cells {u_request_fifo.entry3[77]_reg}]\
           [get_cells {u_request_fifo.entry3[7]_reg}]\
           [get_cells {u_request_fifo.entry3[8]_reg}]\
           [get_cells {u_request_fifo.entry3[9]_reg}]\
           [get_cells {u_request_fifo.write_gray[0]_reg}]\
           [get_cells {u_request_fifo.write_gray[1]_reg}]\
           [get_cells {u_request_fifo.write_gray[2]_reg}]\
           [get_cells {u_ring.link_ack_reg}]\
           [get_cells {u_ring_reset_sync.core_stage_reg}]]\
    -to [get_clocks {clk}]
set_false_path -hold\
    -from [list [get_ports {ring_rst_n}]\
           [get_ports {rst_n}]\
           [get_ports {scan_in[0]}]\
           [get_ports {scan_in[1]}]\
           [get_ports {scan_in[2]}]\
           [get_ports {scan_in[3]}]\
           [get_ports {scan_in[4]}]\
           [get_ports {scan_in[5]}]\
           [get_ports {scan_in[6]}]\
           [get_ports {scan_in[7]}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 0.0150 [get_ports {m_axis_tvalid}]
set_load -pin_load 0.0150 [get_ports {ring_out_valid}]
set_load -pin_load 0.0150 [get_ports {m_axis_tdata[15]}]
set_load -pin_load 0.0150 [get_ports {m_axis_tdata[14]}]
set_load -pin_load 0.0150 [get_ports {m_axis_tdata[13]}]
set_load -pin_load 0.0150 [get_ports {m_axis_tdata[12]}]
set_load -pin_load 0.0150 [get_ports {m_axis_tdata[11]}]
set_load -pin_load 0.0150 [get_ports {m_axis_tdata[10]}]
set_load -pin_load 0.0150 [get_ports {m_axis_tdata[9]}]
set_load -pin_load 0.0150 [get_ports {m_axis_tdata[8]}]
set_load -pin_load 0.0150 [get_ports {m_axis_tdata[7]}]
set_load -pin_load 0.0150 [get_ports {m_axis_tdata[6]}]
set_load -pin_load 0.0150 [get_ports {m_axis_tdata[5]}]
set_load -pin_load 0.0150 [get_ports {m_axis_tdata[4]}]
set_load -pin_load 0.0150 [get_ports {m_axis_tdata[3]}]
set_load -pin_load 0.0150 [get_ports {m_axis_tdata[2]}]
set_load -pin_load 0.0150 [get_ports {m_axis_tdata[1]}]
set_load -pin_load 0.0150 [get_ports {m_axis_tdata[0]}]
set_load -pin_load 0.0150 [get_ports {ring_out_data[7]}]
set_load -pin_load 0.0150 [get_ports {ring_out_data[6]}]
set_load -pin_load 0.0150 [get_ports {ring_out_data[5]}]
set_load -pin_load 0.0150 [get_ports {ring_out_data[4]}]
set_load -pin_load 0.0150 [get_ports {ring_out_data[3]}]
set_load -pin_load 0.0150 [get_ports {ring_out_data[2]}]
set_load -pin_load 0.0150 [get_ports {ring_out_data[1]}]
set_load -pin_load 0.0150 [get_ports {ring_out_data[0]}]
set_load -pin_load 0.0150 [get_ports {scan_out[7]}]
set_load -pin_load 0.0150 [get_ports {scan_out[6]}]
set_load -pin_load 0.0150 [get_ports {scan_out[5]}]
set_load -pin_load 0.0150 [get_ports {scan_out[4]}]
set_load -pin_load 0.0150 [get_ports {scan_out[3]}]
set_load -pin_load 0.0150 [get_ports {scan_out[2]}]
set_load -pin_load 0.0150 [get_ports {scan_out[1]}]
set_load -pin_load 0.0150 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_valid}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_rst_n}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_n}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tvalid}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[7]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[6]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[5]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[4]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[3]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[2]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[1]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {ring_in_data[0]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[15]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[14]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[13]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[12]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[11]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[10]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[9]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[8]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[7]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[6]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[5]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[4]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[3]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[2]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[1]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {s_axis_tdata[0]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[7]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[6]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[5]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[4]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[3]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[2]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
set_max_transition 1.5000 [current_design]
