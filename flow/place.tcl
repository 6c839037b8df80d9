read_db $::env(OUT_DIR)/pdn.odb
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/parasitics.tcl
read_sdc $::env(SDC_FILE)
set density 0.60

# PLACEMENT WITHOUT PINS
global_placement -skip_io -density $density

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_chains.tcl

# PINS
place_pins -hor_layers Metal3 -ver_layers Metal2

# GLOBAL PLACEMENT
# Timing-driven only now that the chains are stitched: it keeps the
# resizer's buffering, which needs every scan pin connected.
global_placement -density $density -timing_driven

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DIR)/place.odb
write_def $::env(OUT_DIR)/place.def
