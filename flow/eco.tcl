read_db $::env(OUT_DIR)/$::env(ECO_IN).odb
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/parasitics.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# PARASITICS
# Every net is first estimated from its placement (flow/parasitics.tcl, at
# each corner's capacitance), and the extraction, each corner read at its
# own capacitance (Makefile), then replaces the estimate on every net it
# holds. A net that the repairs change is estimated again from its new
# pins, so new buffers see their wires. The ECO of r09 read the extraction
# alone, so every net it changed had no parasitics (EST-0027) and its new
# buffers were sized against bare pins.
proc eco_read_extraction {drop} {
    set base $::env(OUT_DIR)/$::env(ECO_IN)
    if {$drop eq ""} {
        foreach corner {slow fast} {
            read_spef -corner $corner ${base}_$corner.spef
        }
        return
    }
    set out $::env(OUT_DIR)/$::env(ECO_OUT)
    set file [open ${out}_changed_nets.txt w]
    puts $file [join $drop "\n"]
    close $file
    foreach corner {slow fast} {
        exec python3 $::env(FLOW_DIR)/spef_drop.py ${base}_$corner.spef ${out}_partial_$corner.spef \
            ${out}_changed_nets.txt >@ stdout
        read_spef -corner $corner ${out}_partial_$corner.spef
        file delete ${out}_partial_$corner.spef
    }
}
# Edits of the database outside the repair commands leave nets marked for a
# new estimate, and the next repair then stops (EST-0104), so the fill is
# taken out and the incremental global route opened before the estimate.
remove_fillers
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
global_route -start_incremental
estimate_parasitics -placement
eco_read_extraction {}
puts "extracted, before the repairs:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
source $::env(FLOW_DIR)/hold_chain.tcl
source $::env(FLOW_DIR)/eco_size.tcl
source $::env(FLOW_DIR)/edge.tcl

# HOLD NEEDS
# Each mode is listed in a session of its own (flow/eco_holds.tcl), and each
# pin takes the largest need of any mode and corner, as listed before the
# setup repair below.
set margin [expr {$::env(HOLD_MARGIN) * 1e-9}]
set needs [dict create]
foreach list $::env(ECO_HOLDS) {
    set file [open $list]
    foreach line [split [string trim [read $file]] "\n"] {
        if {$line eq ""} {
            continue
        }
        lassign $line corner name slack
        set need [expr {$margin - $slack}]
        if {![dict exists $needs $name $corner] || [dict get $needs $name $corner] < $need} {
            dict set needs $name $corner $need
        }
    }
    close $file
}

# CHANGES
# Every cell is remembered with its master and place, so that only the
# cells that the repairs add or resize are legalized, and only their nets
# lose their wires.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The nets of the cells added so far; their old extraction no longer holds.
proc eco_new_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::before [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    lappend nets [$net getName]
                }
            }
        }
    }
    return [lsort -unique $nets]
}

# Brings the parasitics up to date: every net estimated, then the
# extraction again on every net that no added cell joins.
proc eco_refresh {} {
    estimate_parasitics -placement
    eco_read_extraction [eco_new_nets]
}

# CLOCK SLEW
# The nets listed at the typical corner (flow/eco_clock.tcl) are split.
source $::env(FLOW_DIR)/clock_slew.tcl
set file [open $::env(ECO_CLOCK_NETS)]
set split [clock_slew_split [lsearch -all -inline -not -exact [split [string trim [read $file]] "\n"] ""]]
close $file
puts "clock slew: [llength $split] buffers"

# SLEW, CAPACITANCE AND SETUP
# The extracted wires between the lanes and the banks load their drivers
# far more than the estimates of the earlier stages, so these are repaired
# again on the extracted parasitics.
# repair_design judges each net on its own estimate, so drivers whose
# extracted load breaks a limit are then sized on that load
# (flow/eco_size.tcl), and a driver with no stronger cell gets a buffer.
repair_design
lassign [size_violators 3 $::env(OUT_DIR)/$::env(ECO_OUT)_electrical.txt] resized unsized
eco_refresh
foreach entry $unsized {
    size_buffer {*}$entry
}
puts "sizing on the extracted loads: $resized resized, [llength $unsized] buffered"
repair_timing -setup -repair_tns 100

# HOLD NEEDS IN THIS SESSION
# The split clock nets and the setup repair move some hold slacks after the
# lists were written, so the flow's constraints, which time both modes'
# paths, are read here too, and each pin takes the larger need.
foreach corner {slow fast} {
    dict for {name slack} [hold_slacks $corner $margin] {
        set need [expr {$margin - $slack}]
        if {![dict exists $needs $name $corner] || [dict get $needs $name $corner] < $need} {
            dict set needs $name $corner $need
        }
    }
}

# HOLD CHAINS
eco_refresh
set added 0
set short 0
dict for {name corners} $needs {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
        continue
    }
    set need_slow [expr {[dict exists $corners slow] ? [dict get $corners slow] : 0.0}]
    set need_fast [expr {[dict exists $corners fast] ? [dict get $corners fast] : 0.0}]
    lassign [hold_chain $pin $need_slow $need_fast] cells missing
    hold_insert $pin $cells
    incr added [llength $cells]
    incr short $missing
}
puts "hold repair on the routed block: [dict size $needs] endpoints, $added cells, $short short of setup room"

# What the repairs leave, on the extraction and the new nets' estimates.
eco_refresh
puts "repaired, before legalization and routing:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set left [size_violations $::env(OUT_DIR)/$::env(ECO_OUT)_electrical.txt]
puts "electrical: [dict size $left] pins over a slew or capacitance limit"
if {[info exists ::env(ECO_DRY)]} {
    exit
}

# LEGALIZATION
# The strips beside the macros' sides are cleared first (flow/edge.tcl), and
# the cells in them are legalized with the added and resized ones.
set inside [edge_prepare]
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]
        || $inst in $inside} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] cells added, resized or moved out of the strips"

# Wires of the nets whose pins moved are routed again.
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched $net
        }
    }
}
foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(OUT_DIR)/$::env(ECO_OUT)_drc.rpt -output_maze $::env(OUT_DIR)/$::env(ECO_OUT)_maze.log -verbose 1

# ANTENNAS
# Rerouted nets can break the rule again, and two nets of the routed block
# still did: diodes, then another detailed route, three rounds at most.
foreach round {1 2 3} {
    if {![check_antennas -report_file $::env(OUT_DIR)/$::env(ECO_OUT)_antenna.rpt]} {
        break
    }
    repair_antennas -iterations 5 -ratio_margin 20
    detailed_route -output_drc $::env(OUT_DIR)/$::env(ECO_OUT)_drc.rpt -output_maze $::env(OUT_DIR)/$::env(ECO_OUT)_maze.log -verbose 1
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
edge_finish
global_connect
check_antennas -report_file $::env(OUT_DIR)/$::env(ECO_OUT)_antenna.rpt

write_db $::env(OUT_DIR)/$::env(ECO_OUT).odb
write_def $::env(OUT_DIR)/$::env(ECO_OUT).def

# PARASITICS
# The next round, and the views, start from this extraction.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(OUT_DIR)/$::env(ECO_OUT).spef
