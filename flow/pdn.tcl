read_db $::env(OUT_DIR)/floorplan.odb

# SUPPLY NETS
# The SRAMs' array supply VDDARRAY! shares VDD with their periphery.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails and upright TopMetal1 straps, which are also the block's
# supply pins. TopMetal2 is left to the chip's grid. Metal5 straps across the
# cell rows made pdngen drop the rails' stacked vias (PDN-0179), so Metal5
# is drawn over the SRAMs only. At a 50.4 um pitch each net has a strap in
# the 60 um columns beside the stacks, whatever the core's width.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs' VDD!, VDDARRAY! and VSS! pins run upright on Metal4. VDD! covers
# only the 39 um periphery end, so the Metal5 straps over a macro lie close
# enough for a pair to land on it in either orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} \
    -orient {R0 MX} -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 15.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $::env(OUT_DIR)/pdn.odb
