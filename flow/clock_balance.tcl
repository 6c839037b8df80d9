# The tree builder gives every gated net its own tree, so registers behind
# two levels of gating arrive up to 2.8 ns after ungated ones. This pass
# delays the early branches to the latest register of each clock. Delay
# goes in at the highest pin whose whole subtree is early by the same
# amount, and behind the clock gate where that pin is a gate's clock
# input, so that a closed gate also stops the added cells.

set balance_tolerance 0.1e-9
set balance_cells {sg13g2_dlygate4sd3_1 0.62e-9 sg13g2_dlygate4sd1_1 0.24e-9 sg13g2_buf_2 0.13e-9}
set balance_block [ord::get_db_block]
set balance_dbu [$balance_block getDbUnitsPerMicron]

# CLOCK NETWORK
# A pin's kind never changes, so it is looked up once.
proc balance_kind {iterm} {
    set id [$iterm getId]
    if {![info exists ::balance_kinds($id)]} {
        set ::balance_kinds($id) [balance_lookup $iterm]
    }
    return $::balance_kinds($id)
}

proc balance_lookup {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return macro
    }
    set name [$master getName]
    if {$name eq "sg13g2_slgcp_1"} {
        return [expr {[[$iterm getMTerm] getName] eq "CLK" ? "gate" : "other"}]
    }
    set cell [lindex [get_lib_cells */$name] 0]
    if {[$cell is_buffer] || [$cell is_inverter]} {
        return buffer
    }
    if {[get_property [balance_pin $iterm] is_register_clock]} {
        return register
    }
    return other
}

proc balance_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc balance_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc balance_sinks {net} {
    set sinks {}
    if {$net eq "NULL"} {
        return $sinks
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Late arrival of the rising edge, which with both corners loaded is the
# slow corner's.
proc balance_arrival {iterm} {
    set vertex [lindex [[balance_pin $iterm] vertices] 0]
    return [sta::Path_arrival [sta::vertex_worst_arrival_path_rf $vertex rise max]]
}

# REGISTER ARRIVALS
# SRAM clock pins are left out: an early SRAM clock only adds to the read
# path's slack and to the hold margin of its inputs.
proc balance_collect {net} {
    foreach sink [balance_sinks $net] {
        switch [balance_kind $sink] {
            register {
                set ::balance_arrivals([$sink getId]) [balance_arrival $sink]
            }
            buffer - gate {
                balance_collect [balance_output [$sink getInst]]
            }
        }
    }
}

# Each pin's need is the least delay that any register below it lacks.
# Pins with no register below get a need of one second and are skipped.
proc balance_need {iterm target} {
    set need 1.0
    switch [balance_kind $iterm] {
        register {
            set need [expr {$target - $::balance_arrivals([$iterm getId])}]
        }
        buffer - gate {
            foreach sink [balance_sinks [balance_output [$iterm getInst]]] {
                set need [expr {min($need, [balance_need $sink $target])}]
            }
        }
    }
    set ::balance_needs([$iterm getId]) $need
    return $need
}

proc balance_points {net given} {
    foreach sink [balance_sinks $net] {
        set need $::balance_needs([$sink getId])
        if {$need >= 1.0} {
            continue
        }
        set below $given
        if {$need - $given > $::balance_tolerance} {
            lappend ::balance_points [list $sink [expr {$need - $given}]]
            set below $need
        }
        if {[balance_kind $sink] in {buffer gate}} {
            balance_points [balance_output [$sink getInst]] $below
        }
    }
}

# DELAY CHAINS
# Cells are chosen from the longest down and the amount is rounded down,
# so a branch is never made late and the next round adds what is missing.
proc balance_chain {delay} {
    set chain {}
    foreach {cell step} $::balance_cells {
        while {$delay >= $step} {
            lappend chain $cell
            set delay [expr {$delay - $step}]
        }
    }
    return $chain
}

proc balance_insert {sink delay} {
    set inst [$sink getInst]
    set location [$inst getLocation]
    set x [expr {double([lindex $location 0]) / $::balance_dbu}]
    set y [expr {double([lindex $location 1]) / $::balance_dbu}]
    set added 0
    foreach cell [balance_chain $delay] {
        set name balance_[incr ::balance_count]
        if {[balance_kind $sink] eq "gate"} {
            set net [get_nets -of_objects [get_pins [$inst getName]/GCLK]]
            insert_buffer -buffer_cell $cell -net $net -location [list $x $y] \
                -buffer_name $name -net_name ${name}_net
        } else {
            insert_buffer -buffer_cell $cell -load_pins [balance_pin $sink] -location [list $x $y] \
                -buffer_name $name -net_name ${name}_net
        }
        incr added
    }
    return $added
}

# ROUNDS
set balance_count 0
foreach round {1 2 3} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set balance_added 0
    foreach clock {clk ring_clk} {
        array unset ::balance_arrivals
        array unset ::balance_needs
        set root [[$balance_block findBTerm $clock] getNet]
        balance_collect $root
        set arrivals [lsort -real [lmap id [array names ::balance_arrivals] {set ::balance_arrivals($id)}]]
        set target [lindex $arrivals end]
        foreach sink [balance_sinks $root] {
            balance_need $sink $target
        }
        set ::balance_points {}
        balance_points $root 0.0
        set before $balance_added
        foreach point $::balance_points {
            incr balance_added [balance_insert {*}$point]
        }
        puts [format "clock balance round %d %s: registers %d from %.3f to %.3f ns, %d points, %d cells" \
            $round $clock [llength $arrivals] [expr {[lindex $arrivals 0] * 1e9}] [expr {$target * 1e9}] \
            [llength $::balance_points] [expr {$balance_added - $before}]]
    }
    detailed_placement
    if {!$balance_added} {
        break
    }
}
