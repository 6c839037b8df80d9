read_db $::env(GATED_DB)
source $::env(FLOW_DIR)/kit.tcl
set minimum $::env(GATED_SHARE_MIN)

# REPEATERS
set repeaters [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        if {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
            dict set repeaters [$master getName] 1
        }
    }
}

# CLOCK PATHS
# A net's answer is kept, so each clock net is walked once. It is set to 0
# on entry, which also ends the walk on a loop of inverters.
proc behind_gate {net} {
    set path {}
    set gated 0
    while {$net ne "NULL"} {
        set id [$net getId]
        if {[info exists ::gated($id)]} {
            set gated $::gated($id)
            break
        }
        set ::gated($id) 0
        lappend path $id
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_slgcp_1" && [[$driver getMTerm] getName] eq "GCLK"} {
            set gated 1
            break
        }
        if {![dict exists $::repeaters $master]} break
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    foreach id $path {
        set ::gated($id) $gated
    }
    return $gated
}

# FLOPS
# The libraries name the registers. The SRAM macros are left out, and so
# would be any clock gate that a library counts as a latch.
set flops 0
set gated_flops 0
set left_out 0
set ungated [dict create]
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_s?lgcp} [$master getName]]} {
        incr left_out
        continue
    }
    incr flops
    if {[behind_gate [$iterm getNet]]} {
        incr gated_flops
    } else {
        dict incr ungated [join [lrange [split [$inst getName] .] 0 end-1] .]
    }
}

# RESULT
puts "ungated flops by parent instance:"
foreach {parent count} [lsort -stride 2 -index 1 -integer -decreasing $ungated] {
    puts [format "  %6d  %s" $count [expr {$parent eq "" ? "(top)" : $parent}]]
}
puts "$left_out macro and clock-gate registers left out"
if {$flops == 0} {
    puts "FAIL gated_share: no flops found in [file tail $::env(GATED_DB)]"
    exit 1
}
set share [expr {100.0 * $gated_flops / $flops}]
set verdict [expr {$share >= $minimum ? "PASS" : "FAIL"}]
puts [format "%s gated_share: %d of %d flops behind a clock gate, %.2f%% (at least %s%%)" \
    $verdict $gated_flops $flops $share $minimum]
if {$verdict eq "FAIL"} {
    exit 1
}
