read_db $::env(OUT_DIR)/cts.odb
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/parasitics.tcl
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)

# ROUTING RESOURCES
# The tracks of Metal1 to Metal5 lie on the cells' grid since the floorplan.
# The SRAMs block Metal1 to Metal4, so TopMetal1 carries the few signals that
# cross the macro column north to south. Without it the router could not
# clear its overflow in 40 extra iterations. Metal2 and Metal3 carry the
# cell pins' escapes, and keeping their global demand low shortens detailed
# routing more than it costs above.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# GLOBAL ROUTE
# Congestion is allowed so that the database and the list of overflowing
# routing cells are written even when the router cannot resolve them.
global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $::env(OUT_DIR)/global_route_congestion.rpt
estimate_parasitics -global_routing
set file $::env(OUT_DIR)/global_route.rpt
report_wns -max > $file
report_tns -max >> $file
report_wns -min >> $file
report_tns -min >> $file

# REPAIR FROM ROUTED ESTIMATES
# Routed wires read slower than the placement estimate, so setup and hold
# are repaired again, and only the nets that changed are routed again.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
set ::env(HOLD_MARGIN) 0.05
set ::env(HOLD_PARASITICS) global_routing
source $::env(FLOW_DIR)/hold_fix.tcl
detailed_placement
global_route -end_incremental

# ANTENNAS
# Diodes come from the kit's sg13g2_antennanp; the nets they join are
# routed again by repair_antennas itself.
repair_antennas -iterations 5
check_placement -verbose

# FILL
# Fill cells only, since decap cells beside the rails break Metal1 rules.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -global_routing -spef_file $::env(OUT_DIR)/global_route.spef
set report [open $file a]
puts $report "after repair"
close $report
report_wns -max >> $file
report_tns -max >> $file
report_wns -min >> $file
report_tns -min >> $file
report_clock_skew -setup >> $file
report_clock_skew -hold >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_wns -max
report_tns -max
report_wns -min
report_tns -min

write_db $::env(OUT_DIR)/global_route.odb
