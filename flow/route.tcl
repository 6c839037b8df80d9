read_db $::env(OUT_DIR)/global_route.odb
source $::env(FLOW_DIR)/kit.tcl

# DETAILED ROUTE
detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
    -output_drc $::env(OUT_DIR)/route_drc.rpt -output_maze $::env(OUT_DIR)/route_maze.log \
    -drc_report_iter_step 5 -verbose 1

# ANTENNAS
# Diodes need free sites, so the fill is taken out around their repair,
# and the nets they join get another detailed route. Two rounds at most.
foreach round {1 2} {
    if {![check_antennas -report_file $::env(OUT_DIR)/route_antenna.rpt]} {
        break
    }
    remove_fillers
    repair_antennas
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer TopMetal1 \
        -output_drc $::env(OUT_DIR)/route_drc.rpt -output_maze $::env(OUT_DIR)/route_maze.log \
        -drc_report_iter_step 5 -verbose 1
}
check_antennas -report_file $::env(OUT_DIR)/route_antenna.rpt
global_connect

write_db $::env(OUT_DIR)/final.odb
write_def $::env(OUT_DIR)/final.def
