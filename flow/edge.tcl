# MACRO SIDES
# Rows were cut flush with the SRAMs' west and east sides (flow/floorplan.tcl
# cuts them 30 um beyond the pin edges only), so cells, fill and the Metal1
# rails of the power grid end on a macro's side. The full DRC of the final
# GDS of r09 found 2,771 markers there and nowhere else: Metal1 spacing to
# the SRAM's own Metal1 0.06 um inside its side (M1.b, 1,002), the cells'
# NWell against the SRAM's NWell and nBuLay (NW.b1, NW.f, NW.d, NW.b, NBL.d,
# NBL.b, NW.a, NW.c), and, where a TopMetal1 strap of the core grid crosses a
# macro's side, its rail vias against the macro grid's TopVia1 arrays (TV1.a,
# TV1.b). The widest of these rules asks 2.2 um of PWell between nBuLay and
# another net's NWell (NBL.d), and the SRAM's nBuLay reaches its side.
#
# Every ECO round (flow/eco.tcl) clears a strip six sites (2.88 um) wide beside each
# side: the rails are cut back to its outer edge, the core grid's rail vias
# on a strap that the macro grid also uses are taken out over the macro's
# height (their rails keep the vias of the other straps), so are rail vias
# inside a strip, a placement
# blockage keeps cells out while the round legalizes, so the cells in a
# strip move out and their nets are routed again, and the fill placed after
# routing is taken out of the strips. The round stops if anything but a
# macro is left in a strip. A second round finds nothing left to clear.
#
# edge_prepare: after remove_fillers, before legalization; returns the cells
# that lie in a strip. edge_finish: after filler_placement.

proc edge_overlaps {ax1 ay1 ax2 ay2 bx1 by1 bx2 by2} {
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Strips: {x1 y1 x2 y2 side macro_box}
proc edge_strips {} {
    set block [ord::get_db_block]
    set gap [expr {round(2.88 * [$block getDbUnitsPerMicron])}]
    set strips {}
    set macros 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        incr macros
        set box [$inst getBBox]
        lappend strips [list [expr {[$box xMin] - $gap}] [$box yMin] [$box xMin] [$box yMax] west $box]
        lappend strips [list [$box xMax] [$box yMin] [expr {[$box xMax] + $gap}] [$box yMax] east $box]
    }
    if {$macros != 8} {
        error "edge: $macros macros, 8 expected"
    }
    return $strips
}

proc edge_prepare {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set near [expr {round(0.2 * $dbu)}]
    set strips [edge_strips]

    # RAILS
    set cut 0
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1"} {
                    continue
                }
                set x1 [$box xMin]
                set y1 [$box yMin]
                set x2 [$box xMax]
                set y2 [$box yMax]
                foreach strip $strips {
                    lassign $strip sx1 sy1 sx2 sy2 side mbox
                    if {$y2 <= [$mbox yMin] || $y1 >= [$mbox yMax]} {
                        continue
                    }
                    if {$side eq "west" && $x2 > $sx1 && $x2 <= [$mbox xMin] + $near} {
                        set x2 $sx1
                    } elseif {$side eq "east" && $x1 < $sx2 && $x1 >= [$mbox xMax] - $near} {
                        set x1 $sx2
                    }
                }
                if {$x1 != [$box xMin] || $x2 != [$box xMax]} {
                    set layer [$box getTechLayer]
                    set type [$box getWireShapeType]
                    odb::dbSBox_destroy $box
                    if {$x2 > $x1} {
                        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $type
                    }
                    incr cut
                }
            }
        }
    }
    puts "edge: $cut rail ends cut back"

    # RAIL VIAS AT THE MACRO GRID'S STRAPS
    # The macro grid's TopVia1 arrays (via5_6_2200_2200*) that lie across a
    # macro's side mark the straps it shares with the core grid; any other
    # special via or short Metal5 patch on such a strap, within the macro's
    # height, is one of the core grid's rail stacks.
    set arrays {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
                if {[string match via5_6_2200_2200* $via]} {
                    lappend arrays [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set shared {}
    foreach strip $strips {
        lassign $strip sx1 sy1 sx2 sy2 side mbox
        set edge [expr {$side eq "west" ? [$mbox xMin] : [$mbox xMax]}]
        foreach array $arrays {
            lassign $array ax1 ay1 ax2 ay2
            if {$ay1 >= [$mbox yMin] && $ay2 <= [$mbox yMax] && $ax1 < $edge && $ax2 > $edge} {
                lappend shared [list $ax1 [$mbox yMin] $ax2 [$mbox yMax]]
            }
        }
    }
    set shared [lsort -unique $shared]
    # Rail stacks inside a strip lose their rails, so they go too.
    set windows $shared
    foreach strip $strips {
        lassign $strip sx1 sy1 sx2 sy2
        lappend windows [list $sx1 $sy1 $sx2 $sy2]
    }
    set removed 0
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                set x1 [$box xMin]
                set y1 [$box yMin]
                set x2 [$box xMax]
                set y2 [$box yMax]
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
                    if {[string match via5_6_2200_2200* $via]} {
                        continue
                    }
                } elseif {[[$box getTechLayer] getName] ne "Metal5" || $x2 - $x1 > 5 * $dbu} {
                    continue
                }
                foreach window $windows {
                    lassign $window wx1 wy1 wx2 wy2
                    if {$x1 >= $wx1 && $x2 <= $wx2 && $y1 >= $wy1 && $y2 <= $wy2} {
                        odb::dbSBox_destroy $box
                        incr removed
                        break
                    }
                }
            }
        }
    }
    puts "edge: [llength $shared] shared straps, $removed rail via and patch shapes taken out"

    # CELLS
    set ::edge_blockages {}
    foreach strip $strips {
        lassign $strip x1 y1 x2 y2
        lappend ::edge_blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    }
    set inside {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach strip $strips {
            lassign $strip sx1 sy1 sx2 sy2
            if {[edge_overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] $sx1 $sy1 $sx2 $sy2]} {
                lappend inside $inst
                break
            }
        }
    }
    puts "edge: [llength $inside] cells to move out of the strips"
    return $inside
}

proc edge_finish {} {
    set block [ord::get_db_block]
    set strips [edge_strips]
    set fill 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        foreach strip $strips {
            lassign $strip sx1 sy1 sx2 sy2
            if {[edge_overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] $sx1 $sy1 $sx2 $sy2]} {
                odb::dbInst_destroy $inst
                incr fill
                break
            }
        }
    }
    puts "edge: $fill fill cells taken out of the strips"
    foreach blockage $::edge_blockages {
        odb::dbBlockage_destroy $blockage
    }
    set ::edge_blockages {}

    # Nothing but the macros may lie in a strip, and no Metal1 rail may reach
    # into one beside a macro.
    set left 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach strip $strips {
            lassign $strip sx1 sy1 sx2 sy2
            if {[edge_overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] $sx1 $sy1 $sx2 $sy2]} {
                puts "edge: [$inst getName] lies in a strip"
                incr left
            }
        }
    }
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal1"} {
                    continue
                }
                foreach strip $strips {
                    lassign $strip sx1 sy1 sx2 sy2 side mbox
                    if {[edge_overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] $sx1 [$mbox yMin] $sx2 [$mbox yMax]]} {
                        puts "edge: a $name rail at [$box xMin] [$box yMin] reaches into a strip"
                        incr left
                    }
                }
            }
        }
    }
    if {$left} {
        error "edge: $left shapes left in the strips"
    }
}
