proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The input port or cell output behind a net, past buffers and delay cells.
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return $bterm
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$cell getMaster] getName]]} {
            return $driver
        }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

# The clock port behind a flop, through clock gates, buffers, inverters and
# the delay cells that balance the tree.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^sg13g2_s?lgcp} $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    error "no clock port found behind [$inst getName]"
}

# A synchronizer's first stage: a flop whose D comes straight from an input
# port or from a flop of another clock.
proc first_stage {inst} {
    set source [source_of [[$inst findITerm D] getNet]]
    if {$source eq ""} {
        return 0
    }
    if {[string match *dbBTerm $source]} {
        return 1
    }
    set driver [$source getInst]
    if {[[$driver getMaster] findMTerm CLK] eq "NULL" || [[$driver getMaster] isBlock]} {
        return 0
    }
    return [expr {[clock_root $driver] ne [clock_root $inst]}]
}
