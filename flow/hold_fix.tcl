# Hold repair by delay chains at the endpoints. Each violating endpoint gets
# a chain of its own in front of the pin, sized from its hold slack at both
# corners and held to its setup slack, so one timing snapshot serves every
# endpoint of a round: a chain at an endpoint pin delays only the paths
# that end there.

set hold_margin [expr {$::env(HOLD_MARGIN) * 1e-9}]
set hold_parasitics $::env(HOLD_PARASITICS)
set hold_setup_margin 0.1e-9
set hold_cell sg13g2_dlygate4sd3_1
set hold_cell_slow 0.70e-9
set hold_cell_fast 0.30e-9
set hold_short_cell sg13g2_dlygate4sd1_1
set hold_short_slow 0.27e-9
set hold_short_fast 0.12e-9
set hold_driver sg13g2_buf_4
set hold_driver_slow 0.15e-9
set hold_driver_fast 0.08e-9
set hold_block [ord::get_db_block]
set hold_dbu [$hold_block getDbUnitsPerMicron]

proc hold_slacks {corner} {
    set found [dict create]
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $::hold_margin] {
        dict set found [get_full_name [$path pin]] [$path slack]
    }
    return $found
}

# ROUNDS
set hold_count 0
foreach round {1 2 3} {
    estimate_parasitics -$hold_parasitics
    set slow [hold_slacks slow]
    set fast [hold_slacks fast]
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
        set room [expr {[get_property $pin slack_max] - $hold_setup_margin}]

        # A macro pin lies 30 um or more from the nearest row, past the
        # halo, so its chain ends in a buffer that drives the wire.
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        set last {}
        set delay_slow 0.0
        set delay_fast 0.0
        if {[[$inst getMaster] isBlock]} {
            set last $hold_driver
            set delay_slow $hold_driver_slow
            set delay_fast $hold_driver_fast
        }

        # long cells for the bulk, then short ones, never past the setup room
        set chain {}
        foreach {cell step_slow step_fast} [list $hold_cell $hold_cell_slow $hold_cell_fast \
                $hold_short_cell $hold_short_slow $hold_short_fast] {
            while {($delay_slow < $need_slow || $delay_fast < $need_fast) &&
                    $delay_slow + $step_slow <= $room &&
                    ($cell eq $hold_short_cell || $need_slow - $delay_slow >= $step_slow ||
                     $need_fast - $delay_fast >= $step_fast)} {
                lappend chain $cell
                set delay_slow [expr {$delay_slow + $step_slow}]
                set delay_fast [expr {$delay_fast + $step_fast}]
            }
        }
        if {$delay_slow < $need_slow || $delay_fast < $need_fast} {
            incr short
        }

        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [$inst getLocation] x y
        }
        foreach cell [concat $chain $last] {
            insert_buffer -buffer_cell $cell -load_pins $pin \
                -location [list [expr {double($x) / $hold_dbu}] [expr {double($y) / $hold_dbu}]] \
                -buffer_name hold_[incr hold_count] -net_name hold_[set hold_count]_net
            incr added
        }
    }
    puts [format "hold fix round %d: %d endpoints below %.3f ns, %d cells, %d endpoints short of setup room" \
        $round [llength $pins] [expr {$hold_margin * 1e9}] $added $short]
    detailed_placement
    if {!$added} {
        break
    }
}
