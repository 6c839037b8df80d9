# Hold repair by delay chains at the endpoints, sized from each endpoint's
# hold slack at both corners and held to its setup slack.

set hold_margin [expr {$::env(HOLD_MARGIN) * 1e-9}]
set hold_parasitics $::env(HOLD_PARASITICS)
source $::env(FLOW_DIR)/hold_chain.tcl

# ROUNDS
foreach round {1 2 3} {
    estimate_parasitics -$hold_parasitics
    set slow [hold_slacks slow $hold_margin]
    set fast [hold_slacks fast $hold_margin]
    set pins [lsort -unique [concat [dict keys $slow] [dict keys $fast]]]
    set added 0
    set short 0
    foreach name $pins {
        set pin [get_pins $name]
        if {$pin eq "" || [get_property $pin direction] ne "input"} {
            continue
        }
        set need_slow [expr {[dict exists $slow $name] ? $hold_margin - [dict get $slow $name] : 0.0}]
        set need_fast [expr {[dict exists $fast $name] ? $hold_margin - [dict get $fast $name] : 0.0}]
        lassign [hold_chain $pin $need_slow $need_fast] cells missing
        hold_insert $pin $cells
        incr added [llength $cells]
        incr short $missing
    }
    puts [format "hold fix round %d: %d endpoints below %.3f ns, %d cells, %d endpoints short of setup room" \
        $round [llength $pins] [expr {$hold_margin * 1e9}] $added $short]
    detailed_placement
    if {!$added} {
        break
    }
}
