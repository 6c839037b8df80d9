if {![info exists mode] || $mode ni {func shift flow}} {
    error "read constraints/func.sdc, shift.sdc or flow.sdc"
}

# CLOCKS
set clk_period [expr {$mode eq "shift" ? 40.0 : 8.333}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MODE
if {$mode eq "func"} {
    # Functional mode: scan shift off, reset synchronizers in use.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: every flop takes its scan input, every clock gate is open,
    # and the resets bypass their synchronizers.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # The flow times functional mode with scan_en and test_mode left free, so
    # that their nets are buffered and the scan paths get hold repair. They
    # switch only between modes and are bounded loosely, without hold.
    set_max_delay 8.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
    set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# DESIGN RULES
# Every net, clock or data, in every mode, is held to 1.5 ns of transition,
# well inside the Liberty tables, whose last point (2.507 ns) is also the
# kit's own limit. Nets that case analysis holds static are repaired to it
# in the flow's mode, where scan_en and test_mode are free.
set_max_transition 1.5 [current_design]

# BOUNDARY
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORT BUDGETS
# Port delays count from the registers' mean clock arrival once the tree is
# built, and from the clock edge before it.
source /opt/signoff/sdc.tcl
set compute_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

if {$mode ne "shift"} {
    # SAMPLE STREAM (clk)
    set_input_delay {*}$compute_clock -max 3.3 [get_ports s_axis_*]
    set_input_delay {*}$compute_clock -min 0.0 [get_ports s_axis_*]
    set_output_delay {*}$compute_clock -max 3.75 [get_ports m_axis_*]
    set_output_delay {*}$compute_clock -min 0.0 [get_ports m_axis_*]

    # FITTING RING (ring_clk)
    set_input_delay {*}$ring_clock -max 18.0 [get_ports ring_in_*]
    set_input_delay {*}$ring_clock -min 0.0 [get_ports ring_in_*]
    set_output_delay {*}$ring_clock -max 18.0 [get_ports ring_out_*]
    set_output_delay {*}$ring_clock -min 0.0 [get_ports ring_out_*]

    # SCAN PORTS
    # In functional mode scan_in reaches only scan inputs that scan_en holds
    # deselected, and scan_out repeats a register that nothing outside reads.
    # They have no budget in this mode, so a loose bound and no hold check.
    # The flow keeps shift mode's hold check at the chain heads, so that its
    # repairs give them their delay before routing.
    set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_in*]
    if {$mode eq "flow"} {
        set_input_delay {*}$compute_clock -min 0.0 \
            [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
        set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[7]}]
    } else {
        set_false_path -hold -from [get_ports scan_in*]
    }
    set_max_delay 8.0 -ignore_clock_latency -to [get_ports scan_out*]
} else {
    # SCAN CHAINS
    # Chains 0 to 6 hold clk flops and chain 7 the ring_clk flops.
    set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
    set_input_delay {*}$compute_clock -max 10.0 $scan_inputs
    set_input_delay {*}$compute_clock -min 0.0 $scan_inputs
    set_output_delay {*}$compute_clock -max 10.0 $scan_outputs
    set_output_delay {*}$compute_clock -min 0.0 $scan_outputs
    set_input_delay {*}$ring_clock -max 10.0 [get_ports {scan_in[7]}]
    set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[7]}]
    set_output_delay {*}$ring_clock -max 10.0 [get_ports {scan_out[7]}]
    set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[7]}]

    # FUNCTIONAL PORTS
    # While the chains shift, every flop takes its scan input and the tester
    # holds the stream and ring ports, so their paths carry no data. They
    # have no budget in this mode, so a loose bound and no hold check.
    set_max_delay 8.0 -ignore_clock_latency -from [get_ports {s_axis_* ring_in_*}]
    set_false_path -hold -from [get_ports {s_axis_* ring_in_*}]
    set_max_delay 8.0 -ignore_clock_latency -to [get_ports {m_axis_* ring_out_*}]
}

# RESETS
# rst_n and ring_rst_n are asynchronous and reach only their two-flop
# synchronizers in functional mode, so they are bounded rather than timed
# against a clock, and have no hold check. The flow leaves test_mode free,
# so its bound also covers the bypass to every reset pin. While the chains
# shift, the tester holds both resets released, since through the bypass
# they would clear every flop.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
} else {
    set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}

# CLOCK DOMAIN CROSSINGS
# clk and ring_clk are asynchronous and meet only in the two FIFOs (Gray
# pointers, words read from the entries), the link handshake and the reset
# synchronizers. Paths from these registers into the other domain are
# bounded to 8 ns and have no hold check. They are named one by one, so
# that any other path between the clocks is timed and fails.
set compute_crossings [get_cells {u_reply_fifo.write_gray*_reg u_reply_fifo.entry*_reg \
    u_request_fifo.read_gray*_reg u_regs.compute_link_up_reg u_compute_reset_sync.core_stage_reg}]
set ring_crossings [get_cells {u_request_fifo.write_gray*_reg u_request_fifo.entry*_reg \
    u_reply_fifo.read_gray*_reg u_ring.link_ack_reg u_ring_reset_sync.core_stage_reg}]
set_max_delay 8.0 -ignore_clock_latency -from $compute_crossings -to [get_clocks ring_clk]
set_max_delay 8.0 -ignore_clock_latency -from $ring_crossings -to [get_clocks clk]
set_false_path -hold -from $compute_crossings -to [get_clocks ring_clk]
set_false_path -hold -from $ring_crossings -to [get_clocks clk]
