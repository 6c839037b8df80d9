read_db $::env(OUT_DIR)/route.odb
source $::env(FLOW_DIR)/kit.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(OUT_DIR)/route.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# HOLD MISSES OF ONE MODE
# Each mode is timed in a session of its own, and the repair reads the
# lists of all modes.
set margin [expr {$::env(HOLD_MARGIN) * 1e-9}]
set file [open $::env(ECO_HOLDS) w]
foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $margin] {
        puts $file [list $corner [get_full_name [$path pin]] [$path slack]]
    }
}
close $file
