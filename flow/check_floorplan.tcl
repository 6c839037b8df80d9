read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set passes 0

proc result {name ok detail} {
    if {$ok} {
        incr ::passes
        puts "PASS $name: $detail"
    } else {
        incr ::failures
        puts "FAIL $name: $detail"
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {min($ax1, $bx1) - max($ax0, $bx0) > 1e-3 && min($ay1, $by1) - max($ay0, $by0) > 1e-3}]
}

lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set site_width 0.48
set row_height 3.78

# OUTLINE AND UTILIZATION
# The floorplan records the cell area it sized the core from. The macro area
# is measured here, and the target utilization and aspect are the plan's.
# The width is rounded up to whole sites and the height, from that width, up
# to whole rows, as the floorplan rounds them.
set target 0.54
set aspect 1.6
set found [odb::dbDoubleProperty_find $block plan_cell_area_um2]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
if {$found eq "NULL"} {
    result outline 0 "the database holds no planned cell area, so the outline cannot be judged"
} else {
    set cell_area [$found getValue]
    set area [expr {($cell_area + $macro_area) / $target}]
    set width [expr {ceil(sqrt($aspect * $area) / $site_width) * $site_width}]
    set height [expr {ceil($width / $aspect / $row_height) * $row_height}]
    result outline [expr {abs($core_width - $width) < 1e-3 && abs($core_height - $height) < 1e-3}] \
        [format "core %.2f x %.2f um, formula %.2f x %.2f um from %.0f um2 of cells and %.0f um2 of macros" \
            $core_width $core_height $width $height $cell_area $macro_area]
    set planned [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
    result start_utilization [expr {abs($planned - $target) < 0.005}] \
        [format "%.3f at the floorplan, target %.2f" $planned $target]
}
# Fill cells are left out, so the same check serves the routed block.
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$placed_area / ($core_width * $core_height)}]
result utilization [expr {$utilization < 0.70}] [format "%.3f of the core now, cells and macros (limit 0.70)" $utilization]

# MACROS
# Bank, instance pattern, master, orientation; the positions are checked
# against each other.
set plan {
    bank64_0 {*g_tile\[0\].u_bank64*} RM_IHPSG13_1P_512x64_c2_bm_bist MX
    bank64_1 {*g_tile\[1\].u_bank64*} RM_IHPSG13_1P_512x64_c2_bm_bist MX
    bank64_2 {*g_tile\[2\].u_bank64*} RM_IHPSG13_1P_512x64_c2_bm_bist R0
    bank64_3 {*g_tile\[3\].u_bank64*} RM_IHPSG13_1P_512x64_c2_bm_bist R0
    bank32_0 {*g_tile\[0\].u_bank32*} RM_IHPSG13_1P_512x32_c2_bm_bist R0
    bank32_1 {*g_tile\[1\].u_bank32*} RM_IHPSG13_1P_512x32_c2_bm_bist R0
    bank32_2 {*g_tile\[2\].u_bank32*} RM_IHPSG13_1P_512x32_c2_bm_bist MX
    bank32_3 {*g_tile\[3\].u_bank32*} RM_IHPSG13_1P_512x32_c2_bm_bist MX
}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
result macro_count [expr {[llength $macros] == 8}] "[llength $macros] macros"
set box [dict create]
foreach {name pattern master orient} $plan {
    set found [lmap inst $macros {expr {[[$inst getMaster] getName] eq $master && [string match $pattern [string map {\\ ""} [$inst getName]]] ? $inst : [continue]}}]
    if {[llength $found] != 1} {
        result macro/$name 0 "$master $pattern matches [llength $found] instances"
        continue
    }
    set inst [lindex $found 0]
    dict set box $name [box_um [$inst getBBox]]
    lassign [dict get $box $name] x0 y0 x1 y1
    set on_grid [expr {abs(round(($x0 - $core_x0) / $site_width) * $site_width - ($x0 - $core_x0)) < 1e-3 &&
                       abs(round(($y0 - $core_y0) / $row_height) * $row_height - ($y0 - $core_y0)) < 1e-3 &&
                       [$inst getLocation] eq [lmap value [$inst getLocation] {expr {$value / 5 * 5}}]}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    result macro/$name [expr {[$inst getOrient] eq $orient && $on_grid && $fixed}] \
        [format "%s %s at %.3f %.3f, planned %s, on the site and row grid: %s, %s" \
            [$inst getName] [$inst getOrient] $x0 $y0 $orient [expr {$on_grid ? "yes" : "no"}] [$inst getPlacementStatus]]
}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MX}} {
        result orientation/[$inst getName] 0 "[$inst getOrient], only R0 and MX are allowed"
    }
}
if {[dict size $box] == 8} {
    set gap $row_height
    lassign [dict get $box bank64_0] a0 b0 a1 b1
    lassign [dict get $box bank64_2] c0 d0 c1 d1
    lassign [dict get $box bank64_1] e0 f0 e1 f1
    lassign [dict get $box bank64_3] g0 h0 g1 h1
    # Within a stack the two SRAMs keep 2.2 um apart (NW.b1 and NBL.d of the
    # kit), and at most one row more.
    set stack_gap_min 2.2
    result stack/west [expr {abs($a0 - $c0) < 1e-3 && $b0 - $d1 >= $stack_gap_min - 1e-3 && $b0 - $d1 < $stack_gap_min + $gap}] \
        [format "bank64_0 stands %.2f um above bank64_2" [expr {$b0 - $d1}]]
    result stack/east [expr {abs($e0 - $g0) < 1e-3 && $f0 - $h1 >= $stack_gap_min - 1e-3 && $f0 - $h1 < $stack_gap_min + $gap}] \
        [format "bank64_1 stands %.2f um above bank64_3" [expr {$f0 - $h1}]]
    result stack/order [expr {$a1 < $e0}] [format "channel of %.1f um between the stacks" [expr {$e0 - $a1}]]
    result stack/middle [expr {abs(($b0 + $d1) / 2 - ($core_y0 + $core_y1) / 2) < $gap}] "the stacks straddle the core's middle"
    foreach {small large edge} {bank32_0 bank64_0 north bank32_1 bank64_1 north bank32_2 bank64_2 south bank32_3 bank64_3 south} {
        lassign [dict get $box $small] s0 t0 s1 t1
        lassign [dict get $box $large] l0 m0 l1 m1
        set centered [expr {abs(($s0 + $s1) / 2 - ($l0 + $l1) / 2) < 1.0}]
        set at_edge [expr {$edge eq "north" ? $core_y1 - $t1 < $gap : $t0 - $core_y0 < $gap}]
        result edge/$small [expr {$centered && $at_edge}] "on the $edge edge over $large"
    }
}

# KEEP-OUTS
# Each macro keeps 30 um free of rows and cells beyond its pin edge.
set halo 30.0
set cells [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [continue] : $inst}}]
set rows [lmap row [$block getRows] {box_um [$row getBBox]}]
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            lappend ys [um [[$iterm getBBox] yMin]]
        }
    }
    set south [expr {[tcl::mathfunc::min {*}$ys] - $y0 < ($y1 - $y0) / 2}]
    set strip [expr {$south ? [list $x0 [expr {max($core_y0, $y0 - $halo)}] $x1 $y0] : [list $x0 $y1 $x1 [expr {min($core_y1, $y1 + $halo)}]]}]
    set bad_rows [llength [lmap row $rows {expr {[overlaps $row $strip] ? 1 : [continue]}}]]
    set bad_cells [lmap cell $cells {expr {[$cell isPlaced] && [overlaps [box_um [$cell getBBox]] $strip] ? [$cell getName] : [continue]}}]
    result halo/[$inst getName] [expr {$bad_rows == 0 && [llength $bad_cells] == 0}] \
        [format "pins %s, %d rows and %d cells within %.0f um%s" [expr {$south ? "south" : "north"}] $bad_rows \
            [llength $bad_cells] $halo [expr {[llength $bad_cells] ? ", e.g. [lindex $bad_cells 0]" : ""}]]
}

# Beside each macro's west and east sides, 2.88 um stay free of rows and
# cells over the macro's height (NBL.d and M1.b of the kit).
set side_gap 2.88
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set bad_rows 0
    set bad_cells {}
    foreach strip [list [list [expr {$x0 - $side_gap}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + $side_gap}] $y1]] {
        incr bad_rows [llength [lmap row $rows {expr {[overlaps $row $strip] ? 1 : [continue]}}]]
        lappend bad_cells {*}[lmap cell $cells {expr {[$cell isPlaced] && [overlaps [box_um [$cell getBBox]] $strip] ? [$cell getName] : [continue]}}]
    }
    result side/[$inst getName] [expr {$bad_rows == 0 && [llength $bad_cells] == 0}] \
        [format "%d rows and %d cells within %.2f um of the west and east sides%s" $bad_rows \
            [llength $bad_cells] $side_gap [expr {[llength $bad_cells] ? ", e.g. [lindex $bad_cells 0]" : ""}]]
}

# PINS
set sides {
    west {clk rst_n s_axis_*}
    east {m_axis_*}
    north {ring_*}
    south {scan_* test_mode}
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
    set actual [expr {$x0 <= $die_x0 + 1e-3 ? "west" : $x1 >= $die_x1 - 1e-3 ? "east" : $y0 <= $die_y0 + 1e-3 ? "south" : $y1 >= $die_y1 - 1e-3 ? "north" : "inside"}]
    if {$side ne $actual || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend misplaced "$name ($actual, planned [expr {$side eq "" ? "none" : $side}])"
    }
    incr counted
}
result pins [expr {$counted > 0 && ![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] of $counted off their edge: [lrange $misplaced 0 4]" : "$counted signal pins on their edges"}]

# ROUTING LAYERS
set top [$tech findLayer TopMetal1]
set max_layer [$block getMaxRoutingLayer]
result routing_layer [expr {$max_layer == [$top getRoutingLevel]}] "highest signal layer is routing level $max_layer, TopMetal1 is [$top getRoutingLevel]"
set shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                incr shapes
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            if {[[$pin_box getTechLayer] getName] eq "TopMetal2"} {
                incr shapes
            }
        }
    }
}
result top_metal2 [expr {$shapes == 0}] "$shapes shapes on TopMetal2"

# SCAN CHAINS
# Each chain is walked back from scan_out[i] to scan_in[i] through flops'
# SCD inputs, passing buffers and delay cells that repairs may have added.
source $::env(FLOW_DIR)/netlist_walk.tcl

set scan_flops [lmap inst $cells {expr {[[$inst getMaster] findMTerm SCD] ne "NULL" ? $inst : [continue]}}]
set scan_enable [$block findBTerm scan_en]
set seen [dict create]
set enables [dict create]
set stitched 0
for {set index 0} {$index < 8} {incr index} {
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set length 0
    set ok 0
    set problem ""
    set at [source_of [$scan_out getNet]]
    if {$at ne "" && ![string match *dbBTerm $at] && [first_stage [$at getInst]]} {
        set problem "ends on the first stage [[$at getInst] getName]"
        set at ""
    }
    while {$at ne ""} {
        if {[string match *dbBTerm $at]} {
            set ok [expr {[$at getName] eq "scan_in\[$index\]" && $length > 0}]
            if {!$ok} {
                set problem "reaches [$at getName]"
            }
            break
        }
        set inst [$at getInst]
        if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [$at getMTerm] ne [[$inst getMaster] findMTerm Q]} {
            set problem "reaches [$inst getName] ([[$inst getMaster] getName])"
            break
        }
        if {[dict exists $seen $inst]} {
            set problem "passes [$inst getName] twice"
            break
        }
        dict set seen $inst $index
        set enable [[$inst findITerm SCE] getNet]
        if {![dict exists $enables $enable]} {
            dict set enables $enable [source_of $enable]
        }
        if {[dict get $enables $enable] ne $scan_enable} {
            set problem "[$inst getName] takes its scan enable elsewhere"
            break
        }
        incr length
        set at [source_of [[$inst findITerm SCD] getNet]]
    }
    if {$ok} {
        incr stitched
    }
    result chain/$index $ok [expr {$ok ? "$length flops" : "not stitched: $problem"}]
}
result chain_count [expr {$stitched == 8}] "$stitched of 8 chains from scan_in to scan_out"
result chain_cover [expr {[dict size $seen] == [llength $scan_flops]}] "[dict size $seen] of [llength $scan_flops] scan flops on a chain"

puts "$passes passed, $failures failed"
if {$failures} {
    exit 1
}
