read_db $::env(OUT_DIR)/tree.odb
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/parasitics.tcl

# CONSTRAINTS FROM THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# SETUP AND HOLD
# Both corners are loaded, so hold is repaired at the fast corner as well.
# The resizer's own hold repair made no progress in 20 minutes on this tree,
# so hold is mended by delay chains at the endpoints.
repair_timing -setup -repair_tns 100
set cells_before [llength [[ord::get_db_block] getInsts]]
set ::env(HOLD_MARGIN) 0.05
set ::env(HOLD_PARASITICS) placement
source $::env(FLOW_DIR)/hold_fix.tcl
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
