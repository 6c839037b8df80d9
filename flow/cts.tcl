read_db $::env(OUT_DIR)/place.odb
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/parasitics.tcl
read_sdc $::env(SDC_FILE)

# CLOCK TREE
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters take
# 8 sinks at most and the trunk gets a buffer every 100 um. The root nets
# get no non-default rule, which can stop repair_timing with ODB-0445.
# Dummy loads are off because the builder finds no layout for its inverter.
repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 -apply_ndr none -dont_use_dummy_load
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# CONSTRAINTS FROM THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# SETUP AND HOLD
# Both corners are loaded, so hold is repaired at the fast corner as well.
repair_timing -setup -repair_tns 100
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin 0.05
set hold_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
set file $::env(OUT_DIR)/cts.rpt
set report [open $file w]
puts $report "hold buffers $hold_buffers"
close $report
puts "hold buffers $hold_buffers"
report_wns -max >> $file
report_tns -max >> $file
report_wns -min >> $file
report_tns -min >> $file
report_clock_skew -setup >> $file
report_clock_skew -hold >> $file
report_clock_latency >> $file
report_cts -out_file $::env(OUT_DIR)/cts_tree.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

write_db $::env(OUT_DIR)/cts.odb
