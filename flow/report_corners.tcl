read_db $::env(REPORT_DB)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/parasitics.tcl

# PARASITICS
# A routed stage hands over its parasitics per corner, with CORNER in the
# file name standing for the corner; before routing they are estimated.
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner [string map [list CORNER $corner] $::env(REPORT_SPEF)]
    }
} else {
    estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)

# SLACK BY CORNER
set file $::env(REPORT_FILE)
set report [open $file w]
puts $report [format "%-6s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
        lappend figures [expr {min(0.0, [sta::worst_slack_scene $scene $side]) * 1e9}]
        lappend figures [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
    }
    set line [format "%-6s %10.3f %10.3f %10.3f %10.3f" $corner {*}$figures]
    puts $report $line
    puts $line
}
puts $report ""

# SRAM CLOCKS
# Each SRAM's clock latency, taken from the worst setup paths into it,
# against the latency of the registers that capture its read data.
puts $report [format "%-32s %-6s %8s %8s %8s %6s" macro corner sram capture "worst" paths]
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    set name [get_full_name $inst]
    foreach corner {slow fast} {
        # Path ends live only until the next search, so each is read at once.
        set own [lmap path [find_timing_paths -to $inst -path_delay max -scenes $corner -group_path_count 20 \
            -endpoint_path_count 1] {$path target_clk_delay}]
        set worst ""
        set capture {}
        foreach path [find_timing_paths -from $inst -path_delay max -scenes $corner -group_path_count 200 \
                -endpoint_path_count 1] {
            if {$worst eq ""} {
                set worst [$path slack]
            }
            lappend capture [$path target_clk_delay]
        }
        if {![llength $own] || ![llength $capture]} {
            puts $report [format "%-32s %-6s %8s %8s %8s %6d" $name $corner - - - [llength $capture]]
            continue
        }
        puts $report [format "%-32s %-6s %8.3f %8.3f %8.3f %6d" $name $corner \
            [expr {[tcl::mathop::+ {*}$own] / [llength $own] * 1e9}] \
            [expr {[tcl::mathop::+ {*}$capture] / [llength $capture] * 1e9}] [expr {$worst * 1e9}] [llength $capture]]
    }
}
puts $report ""
close $report

# CLOCKS AND PATHS
report_clock_skew -setup >> $file
report_clock_skew -hold >> $file
report_clock_latency >> $file
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format end >> $file
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -format end >> $file
report_checks -path_delay max -scenes slow -format full_clock -fields {slew capacitance fanout} >> $file
report_checks -path_delay min -scenes fast -format full_clock -fields {slew capacitance fanout} >> $file
