read_db $::env(OUT_DIR)/cts.odb
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/parasitics.tcl
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)

# ROUTING RESOURCES
# The tracks of Metal1 to Metal5 lie on the cells' grid since the floorplan.
# Metal2 and Metal3 carry the cell pins' escapes, and keeping their global
# demand low shortens detailed routing more than it costs above.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# GLOBAL ROUTE
# Congestion is allowed so that the database and the list of overflowing
# routing cells are written even when the router cannot resolve them.
global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $::env(OUT_DIR)/global_route_congestion.rpt

# PARASITICS FROM THE ROUTES
estimate_parasitics -global_routing -spef_file $::env(OUT_DIR)/global_route.spef

# REPORTS
set file $::env(OUT_DIR)/global_route.rpt
report_wns -max > $file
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
