# The builder drives a small gated net's sinks straight from the net's root
# buffer, up to 32 of them, past the kit's fanout limit of 8. Such a net's
# sinks are split by position into groups of eight at most, each behind a
# buffer of its own, so every sink still sees one more stage of equal kind.

set fanout_limit 8
set fanout_block [ord::get_db_block]
set fanout_dbu [$fanout_block getDbUnitsPerMicron]
set fanout_count 0

proc fanout_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc fanout_walk {net} {
    set sinks [fanout_sinks $net]
    if {[llength $sinks] > $::fanout_limit} {
        fanout_split $net $sinks
    }
    foreach sink [fanout_sinks $net] {
        set inst [$sink getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set name [$master getName]
        set cell [lindex [get_lib_cells */$name] 0]
        set is_gate [expr {$name eq "sg13g2_slgcp_1" && [[$sink getMTerm] getName] eq "CLK"}]
        if {$is_gate || [$cell is_buffer] || [$cell is_inverter]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    fanout_walk [$iterm getNet]
                }
            }
        }
    }
}

proc fanout_split {net sinks} {
    set points {}
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        lappend points [list $x $y $sink]
    }
    set points [lsort -integer -index 0 $points]
    set groups [expr {([llength $points] + $::fanout_limit - 1) / $::fanout_limit}]
    set size [expr {([llength $points] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $points]} {incr first $size} {
        set group [lrange $points $first [expr {$first + $size - 1}]]
        set x 0.0
        set y 0.0
        set pins {}
        foreach point $group {
            lassign $point px py sink
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
            lappend pins [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
        }
        set x [expr {$x / [llength $group] / $::fanout_dbu}]
        set y [expr {$y / [llength $group] / $::fanout_dbu}]
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
            -buffer_name clkfanout_[incr ::fanout_count] -net_name clkfanout_[set ::fanout_count]_net
    }
    puts "clock fanout: [$net getName] split [llength $points] sinks into $groups groups"
}

foreach clock {clk ring_clk} {
    fanout_walk [[$fanout_block findBTerm $clock] getNet]
}
