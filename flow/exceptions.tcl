read_db $::env(REPORT_DB)
source $::env(FLOW_DIR)/kit.tcl
set ::clock_tree_built 1
set mode $::env(REPORT_MODE)
read_sdc constraints/$mode.sdc
if {![info exists compute_crossings] || ![info exists ring_crossings]} {
    error "the constraints name no crossing registers"
}

# Endpoints whose worst path of the given kind is covered by an exception.
proc excepted {delay args} {
    set count 0
    foreach path [find_timing_paths {*}$args -path_delay $delay -scenes slow -group_path_count 1000000 \
            -endpoint_path_count 1] {
        if {[$path is_path_delay]} {
            incr count
        }
    }
    return $count
}

set file [open $::env(REPORT_FILE) w]
puts $file [format "%-6s %-44s %9s" mode exception endpoints]
proc row {name count} {
    puts $::file [format "%-6s %-44s %9d" $::mode $name $count]
}

# PORTS
if {$mode eq "func"} {
    row "rst_n, ring_rst_n: 8 ns, no hold" [excepted max -from [get_ports {rst_n ring_rst_n}]]
    row "scan_in: 8 ns, no hold" [excepted max -from [get_ports scan_in*]]
    row "scan_out: 8 ns" [excepted max -to [get_ports scan_out*]]
} else {
    row "s_axis, ring_in: 8 ns, no hold" [excepted max -from [get_ports {s_axis_* ring_in_*}]]
    row "m_axis, ring_out: 8 ns" [excepted max -to [get_ports {m_axis_* ring_out_*}]]
}

# CROSSINGS
row "crossings clk to ring_clk: 8 ns, no hold" [excepted max -from $compute_crossings -to [get_clocks ring_clk]]
row "crossings ring_clk to clk: 8 ns, no hold" [excepted max -from $ring_crossings -to [get_clocks clk]]

# Every path between the clocks should be one of the above.
foreach {from to} {clk ring_clk ring_clk clk} {
    set timed 0
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max -scenes slow \
            -group_path_count 1000000 -endpoint_path_count 1] {
        if {![$path is_path_delay]} {
            incr timed
        }
    }
    row "$from to $to without exception" $timed
}

# TOTAL
set all 0
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1] {
    if {[$path is_path_delay]} {
        incr all
    }
}
row "any bound, worst path of each endpoint" $all
close $file
