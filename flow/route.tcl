read_db $::env(OUT_DIR)/global_route.odb
source $::env(FLOW_DIR)/kit.tcl

# DETAILED ROUTE
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -output_maze $::env(OUT_DIR)/route_maze.log \
    -drc_report_iter_step 5 -verbose 1
# Saved before the antenna rounds, so that a stopped run restarts here.
write_db $::env(OUT_DIR)/route_detailed.odb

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
    detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -output_maze $::env(OUT_DIR)/route_maze.log \
        -drc_report_iter_step 5 -verbose 1
}
check_antennas -report_file $::env(OUT_DIR)/route_antenna.rpt
global_connect
write_db $::env(OUT_DIR)/route.odb

# PARASITICS
# The kit's extraction rules hold one nominal model, which serves both
# corners of the repair that follows.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(OUT_DIR)/route.spef
