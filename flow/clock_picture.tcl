read_db $::env(PICTURE_DB)
source $::env(FLOW_DIR)/kit.tcl
set block [ord::get_db_block]
set out [open $::env(PICTURE_DATA) w]
puts $out "dbu\t[$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"

# SRAMS
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out "sram\t[$inst getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    }
}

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

# WIRES
# Each path of a routed net is written as its segments between successive
# points, on the layer that the decoder reports at the second point. One
# decoder serves every net: deleting one from Tcl frees it twice.
set decoder [odb::dbWireDecoder]

proc write_wires {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return
    }
    set decoder $::decoder
    $decoder begin $wire
    set last {}
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set last {}
        } elseif {$step in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne "" && $last ne $point} {
                puts $::out [join [list wire [$net getName] [[$decoder getLayer] getName] {*}$last {*}$point] "\t"]
            }
            set last $point
        }
    }
}

# TREES
# Each clock is walked from its port through buffers, inverters and the
# clock pins of the clock gates; every other pin that it reaches is a sink.
# Each net is written with the net that drives it and its own sinks.
foreach domain {clk ring_clk} {
    set nets [list [list [[$block findBTerm $domain] getNet] {}]]
    set flops 0
    set srams 0
    while {[llength $nets] > 0} {
        set nets [lassign $nets next]
        lassign $next net driver
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] isBlock]} {
                incr srams
                incr sinks
                continue
            }
            if {[dict exists $repeaters $master]} {
                set role repeater
            } elseif {[string match *lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set role gate
            } else {
                incr flops
                incr sinks
                continue
            }
            set box [$inst getBBox]
            puts $out [join [list cell $domain $role [$inst getName] $master \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [list [$output getNet] [$net getName]]
                }
            }
        }
        puts $out [join [list net $domain [$net getName] $driver $sinks] "\t"]
        write_wires $net
    }
    set box [[$block findBTerm $domain] getBBox]
    puts $out [join [list root $domain [$box xMin] [$box yMin] [$box xMax] [$box yMax] $flops $srams] "\t"]
}
close $out
