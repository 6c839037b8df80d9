set_thread_count $::env(THREADS)

set loads {full half idle}
set activity_files [dict create full $::env(POWER_FULL_SAIF) half $::env(POWER_HALF_SAIF) idle $::env(POWER_IDLE_SAIF)]
set missing {}
dict for {load file} $activity_files {
    if {![file readable $file]} {
        lappend missing "$load ($file)"
    }
}
if {[llength $missing]} {
    error "no activity file for [join $missing {, }]"
}

# LIBRARIES
# The targets hold at the typical corner. The SRAMs take it too where the
# kit has it, and the slow corner otherwise, which the report names.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_corner typ_1p20V_25C
foreach macro $macros {
    if {![file exists $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib]} {
        set macro_corner slow_1p08V_125C
    }
}

# OpenSTA applies an annotated activity only to pins that its propagation
# reaches, and the propagation stops at the SRAMs' clocked read arcs. So
# the power session reads those arcs as combinational, which leaves the
# read data's loads with their annotation.
set work [file dirname $::env(POWER_REPORT)]
foreach macro $macros {
    set handle [open $kit/sg13g2_sram/lib/${macro}_$macro_corner.lib]
    set text [read $handle]
    close $handle
    set handle [open $work/${macro}_power.lib w]
    puts -nonewline $handle [regsub -all {timing_type\s*:\s*"?rising_edge"?} $text "timing_type : combinational"]
    close $handle
    read_liberty $work/${macro}_power.lib
}
read_db $::env(POWER_DB)

# PARASITICS
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics "extracted ($::env(POWER_SPEF))"
} else {
    source $::env(FLOW_DIR)/parasitics.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# CONSTRAINTS
# A layout with clock nets has its tree, and the SDC then propagates the
# clocks.
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        incr clock_nets
    }
}
set ::clock_tree_built [expr {$clock_nets > 0}]
read_sdc $::env(POWER_SDC)

# CELL GROUPS
# Gated clock nets are followed from each gate through the tree's buffers,
# inverters and balancing delay cells, so that a register is known as gated
# or ungated.
set gated_nets [dict create]
set queue {}
foreach gate [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
    lappend queue [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    set name [get_full_name $net]
    if {[dict exists $gated_nets $name]} continue
    dict set gated_nets $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property $cell ref_name]]} {
            lappend queue [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
}

set group_of [dict create]
set unit_of [dict create]
foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set gated [dict exists $gated_nets [get_full_name [get_nets -of_objects $pin]]]
    dict set group_of [get_full_name $cell] [expr {$gated ? "gated registers" : "ungated registers"}]
}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set reference [get_property $cell ref_name]
    if {[regexp {^RM_IHPSG13_} $reference]} {
        dict set group_of $name macro
    } elseif {$reference eq "sg13g2_slgcp_1"} {
        dict set group_of $name "clock gates"
    } elseif {[regexp {^sg13g2_tie} $reference]} {
        dict set group_of $name "tie cells"
    } elseif {![dict exists $group_of $name]} {
        set group logic
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            if {[dict exists $gated_nets [get_full_name [get_nets -of_objects $pin]]]} {
                set group "gated clock tree"
            } elseif {[llength [get_property $pin clocks]]} {
                set group "ungated clock tree"
            }
        }
        dict set group_of $name $group
    }
    set plain [string map {\\ {}} $name]
    if {[regexp {^((g_tile\[\d+\]\.)?(g_lane\[\d+\]\.)?u_\w+)\.} $plain -> unit]} {
        dict set unit_of $name [regsub -all {\[\d+\]} $unit {[]}]
    } elseif {[regexp {^g_tile\[\d+\]\.} $plain]} {
        dict set unit_of $name "g_tile\[\]"
    } else {
        dict set unit_of $name "unnamed"
    }
}
set groups {"ungated registers" "gated registers" "clock gates" "ungated clock tree" "gated clock tree" logic "tie cells"}

# CLOCK RATE CHECK
# Pins on the ungated tree keep the SDC's clock rate whatever the activity
# file says, so the rate of each clock port in the file must match it.
set clock_ports [dict create]
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        dict set clock_ports [get_full_name $source] [get_property $clock period]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {![dict exists $clock_ports [get_full_name $port]]} {
        lappend data_inputs $port
    }
}

proc saif_rates {file scope ports} {
    set handle [open $file]
    set found [dict create]
    set inside 0
    set path {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\(TIMESCALE\s*(\d+)\s*(\w+)\)} $line -> multiplier unit]} {
            set seconds [expr {$multiplier * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
        } elseif {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
            dict set found duration [expr {$duration * $seconds}]
        } elseif {[regexp {^\s*\(INSTANCE (\S+)} $line -> name]} {
            lappend path $name
            if {$inside} break
            set inside [expr {[join $path /] eq $scope}]
        } elseif {$inside && [regexp {^\s*\((\w+) \(T0 \d+\) \(T1 \d+\).*\(TC (\d+)\)\)} $line -> net count]
                  && [dict exists $ports $net]} {
            dict set found $net [expr {$count / [dict get $found duration]}]
        }
    }
    close $handle
    return $found
}

# MEASUREMENT
proc measure {load file} {
    global scope clock_ports data_inputs all_pins gated_nets group_of unit_of figures notes
    # The last run's activity is cleared first. unset_power_activity takes
    # time that grows faster than the square of its list, so the pins go in
    # slices.
    for {set first 0} {$first < [llength $all_pins]} {incr first 10000} {
        unset_power_activity -pins [lrange $all_pins $first [expr {$first + 9999}]]
    }
    unset_power_activity -input_ports $data_inputs
    read_saif -scope $scope $file

    set rates [saif_rates $file $scope $clock_ports]
    if {![dict exists $rates duration]} {
        error "$file has no DURATION"
    }
    dict set figures $load window_ns [expr {[dict get $rates duration] * 1e9}]
    dict for {port period} $clock_ports {
        set expected [expr {2.0 / ($period * 1e-9)}]
        if {![dict exists $rates $port]} {
            error "$file has no activity of the clock port $port under $scope"
        }
        set rate [dict get $rates $port]
        if {abs($rate - $expected) > 0.01 * $expected} {
            lappend notes "$load: $port toggles at [format %.4g $rate]/s in the activity file, the SDC at [format %.4g $expected]/s"
        }
    }

    # Annotation of every signal pin of a cell with Liberty
    set origins [dict create saif 0 constant 0 clock 0 other 0]
    set unannotated {}
    foreach cell [get_cells *] {
        if {[$cell liberty_cell] eq "NULL"} continue
        foreach pin [get_pins -quiet -of_objects $cell] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            set origin [lindex [get_property $pin activity] 2]
            if {$origin eq "clock" && [dict exists $gated_nets [get_full_name [get_nets -of_objects $pin]]]} {
                set origin other
            }
            if {![dict exists $origins $origin]} {
                set origin other
            }
            dict incr origins $origin
            if {$origin eq "other" && [llength $unannotated] < 5} {
                lappend unannotated [get_full_name $pin]
            }
        }
    }
    set pins [tcl::mathop::+ {*}[dict values $origins]]
    dict set figures $load pins $pins
    dict set figures $load origins $origins
    dict set figures $load annotated_pct [expr {100.0 * ($pins - [dict get $origins other]) / $pins}]
    dict set figures $load unannotated $unannotated

    # Power by group
    set sums [dict create]
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage total
        foreach key [list [dict get $group_of $name] "unit [dict get $unit_of $name] [dict get $group_of $name]"] {
            dict set sums $key cells [expr {[dict exists $sums $key cells] ? [dict get $sums $key cells] + 1 : 1}]
            foreach part {internal switching leakage total} {
                set value [set $part]
                dict set sums $key $part [expr {[dict exists $sums $key $part] ? [dict get $sums $key $part] + $value : $value}]
            }
        }
    }
    dict set figures $load groups $sums
    foreach part {internal switching leakage total} {
        set cells 0.0
        dict for {key values} $sums {
            if {$key ni {macro} && ![string match "unit *" $key]} {
                set cells [expr {$cells + [dict get $values $part]}]
            }
        }
        dict set figures $load cells_$part $cells
    }
    dict set figures $load macro_total [expr {[dict exists $sums macro] ? [dict get $sums macro total] : 0.0}]
}

set all_pins [get_pins -hierarchical *]
set scope $::env(POWER_SCOPE)
set figures [dict create]
set notes {}
foreach load $loads {
    measure $load [dict get $activity_files $load]
}

# VERDICT
set full [dict get $figures full cells_total]
set ratios [list \
    "idle / full" [expr {100.0 * [dict get $figures idle cells_total] / $full}] $::env(POWER_IDLE_MAX_PCT) \
    "half / full" [expr {100.0 * [dict get $figures half cells_total] / $full}] $::env(POWER_HALF_MAX_PCT)]
set failures {}
foreach {name value bar} $ratios {
    if {$value > $bar} {
        lappend failures "$name is [format %.1f $value]%, above $bar%"
    }
}
foreach load $loads {
    set share [dict get $figures $load annotated_pct]
    if {$share < $::env(POWER_ANNOTATED_MIN_PCT)} {
        lappend failures "$load: [format %.2f $share]% of pins annotated, below $::env(POWER_ANNOTATED_MIN_PCT)%, e.g. [join [dict get $figures $load unannotated] {, }]"
    }
}
foreach note $notes {
    lappend failures $note
}

# REPORT
set report [open $::env(POWER_REPORT) w]
puts $report "Standard-cell power of $::env(POWER_DB) at the typical corner (1.20 V, 25 C)"
puts $report "SRAM Liberty $macro_corner, parasitics $parasitics, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
puts $report ""
puts $report [format "%-5s %10s %10s %10s %10s %10s %10s %9s %8s" load "window ns" "internal" "switching" "leakage" "cells mW" "SRAMs mW" "pins" annotated]
foreach load $loads {
    puts $report [format "%-5s %10.0f %10.4f %10.4f %10.4f %10.4f %10.4f %9d %7.2f%%" $load \
        [dict get $figures $load window_ns] [expr {[dict get $figures $load cells_internal] * 1e3}] \
        [expr {[dict get $figures $load cells_switching] * 1e3}] [expr {[dict get $figures $load cells_leakage] * 1e3}] \
        [expr {[dict get $figures $load cells_total] * 1e3}] [expr {[dict get $figures $load macro_total] * 1e3}] \
        [dict get $figures $load pins] [dict get $figures $load annotated_pct]]
}
puts $report ""
puts $report "Pins by activity origin (clock: the SDC's rate on the ungated tree)"
foreach load $loads {
    puts $report [format "%-5s %s" $load [dict get $figures $load origins]]
}
puts $report ""
puts $report [format "%-12s %8s %8s  %s" ratio value bar verdict]
foreach {name value bar} $ratios {
    puts $report [format "%-12s %7.2f%% %7.1f%%  %s" $name $value $bar [expr {$value > $bar ? "FAIL" : "pass"}]]
}
foreach load {idle full} {
    puts $report ""
    puts $report "Standard-cell power at $load load by group"
    puts $report [format "%-18s %7s %10s %10s %10s %10s %7s" group cells "internal" "switching" "leakage" "total mW" share]
    set total [dict get $figures $load cells_total]
    foreach group $groups {
        if {![dict exists $figures $load groups $group]} continue
        set values [dict get $figures $load groups $group]
        puts $report [format "%-18s %7d %10.4f %10.4f %10.4f %10.4f %6.1f%%" $group [dict get $values cells] \
            [expr {[dict get $values internal] * 1e3}] [expr {[dict get $values switching] * 1e3}] \
            [expr {[dict get $values leakage] * 1e3}] [expr {[dict get $values total] * 1e3}] \
            [expr {100.0 * [dict get $values total] / $total}]]
    }
}
puts $report ""
puts $report "Registers and clock gates by unit, in mW"
puts $report [format "%-28s %8s %8s %6s %9s %9s" unit ungated gated gates idle full]
foreach unit [lsort -unique [dict values $unit_of]] {
    set counts {}
    set power [dict create idle 0.0 full 0.0]
    foreach group {"ungated registers" "gated registers" "clock gates"} {
        set key "unit $unit $group"
        lappend counts [expr {[dict exists $figures idle groups $key] ? [dict get $figures idle groups $key cells] : 0}]
        foreach load {idle full} {
            if {[dict exists $figures $load groups $key]} {
                dict set power $load [expr {[dict get $power $load] + [dict get $figures $load groups $key total] * 1e3}]
            }
        }
    }
    if {[tcl::mathop::+ {*}$counts] == 0} continue
    puts $report [format "%-28s %8d %8d %6d %9.4f %9.4f" $unit {*}$counts [dict get $power idle] [dict get $power full]]
}
puts $report ""
if {[llength $failures]} {
    foreach failure $failures {
        puts $report "FAIL $failure"
    }
} else {
    puts $report "PASS both ratios within their bars"
}
close $report

foreach failure $failures {
    puts "POWER FAIL $failure"
}
puts "POWER report $::env(POWER_REPORT)"
if {[llength $failures]} {
    exit 1
}
