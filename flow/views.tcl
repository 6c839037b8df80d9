read_db $::env(VIEWS_DB)
set views $::env(VIEWS_DIR)
set design dijon_wdrc
set block [ord::get_db_block]

# TIMING MODEL
# Each corner's model is written in a session that loads that corner alone.
# With both corners loaded, the fast model took its clock-to-output from the
# slow corner, which hides hold misses at the top level.
if {[info exists ::env(KIT_CORNER)]} {
    set corner $::env(KIT_CORNER)
    source $::env(FLOW_DIR)/kit_corner.tcl
    read_spef $views/${design}_$corner.spef

    # The model is read without the constraints' driving cells, since
    # write_timing_model would count the clock port's driver into every arc
    # and the chip drives the clock from its own tree.
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
    exit
}
source $::env(FLOW_DIR)/kit.tcl

# ABSTRACT
# The supply pins are the TopMetal1 straps of the power grid.
foreach name {VDD VSS} {
    set layers {}
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    if {"TopMetal1" ni $layers} {
        error "supply $name has no pin on TopMetal1"
    }
}
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# NETLISTS
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_power.v

# PARASITICS
# Extraction sees only detailed wires, and a signal net without them would
# leave the SPEF without complaint, so any such net stops the views.
set open 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
        incr open
    }
}
if {$open} {
    error "$open signal nets have no detailed routing"
}

# The kit's OpenRCX rules hold one nominal model. The slow corner's view
# takes its capacitance 12% up and the fast one's 12% down, as sign-off's
# corners do, and the nominal view serves the typical corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $views/$design.spef
set file [open $views/$design.spef]
set nominal [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
    set at [string first "\n*C_UNIT 1 PF\n" $nominal]
    if {$at < 0} {
        error "no capacitance unit line in $views/$design.spef"
    }
    set file [open $views/${design}_$corner.spef w]
    puts -nonewline $file [string replace $nominal $at [expr {$at + 13}] "\n*C_UNIT $scale PF\n"]
    close $file
    read_spef -corner $corner $views/${design}_$corner.spef
}
unset nominal

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -no_timestamp $views/$design.sdc
