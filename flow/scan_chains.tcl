set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/netlist_walk.tcl

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through bands of rows: up the west half, down the east half.
proc chain_order {flops} {
    set points {}
    foreach inst $flops {
        lappend points [concat [center $inst] [list $inst]]
    }
    set points [lsort -integer -index 0 $points]
    set half [expr {[llength $points] / 2}]
    set order {}
    foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] upward {1 0} {
        if {![llength $part]} continue
        set xs [lmap point $part {lindex $point 0}]
        set ys [lmap point $part {lindex $point 1}]
        set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1)}]
        set band [expr {max(10 * $::dbu, min(100 * $::dbu, int(sqrt(3 * $area / [llength $part]))))}]
        set bands [dict create]
        foreach point $part {
            dict lappend bands [expr {[lindex $point 1] / $band}] $point
        }
        set keys [lsort -integer [dict keys $bands]]
        if {!$upward} {
            set keys [lreverse $keys]
        }
        set eastward 1
        foreach key $keys {
            set row [lsort -integer -index 0 [dict get $bands $key]]
            if {!$eastward} {
                set row [lreverse $row]
            }
            foreach point $row {
                lappend order [lindex $point 2]
            }
            set eastward [expr {!$eastward}]
        }
    }
    return $order
}

# Removes what drove a port that the chain took over: the buffer and tie
# cell that stood for the RTL's constant.
proc remove_dangling {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loaded 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set loaded 1
            }
        }
        if {$loaded} break
        set driver [driver_of $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        if {![regexp {^sg13g2_(buf|tielo|tiehi)} [[$cell getMaster] getName]]} break
        set input [$cell findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        set net $next
    }
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# DOMAINS
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set root [clock_root $inst]
    if {![dict exists $domains $root]} {
        error "[$inst getName] is clocked by $root, which has no chain"
    }
    dict lappend domains $root $inst
}

# CHAINS
# Chains 0 to 6 share the clk flops in seven stripes from west to east, and
# chain 7 takes the ring_clk flops. Each chain runs up one half of its stripe
# and back down the other, so that both ends lie at the south edge with the
# scan pins.
set compute_chains 7
set compute [lsort -integer -index 0 [lmap inst [dict get $domains clk] {concat [center $inst] [list $inst]}]]
set chains {}
for {set i 0} {$i < $compute_chains} {incr i} {
    set first [expr {$i * [llength $compute] / $compute_chains}]
    set last [expr {($i + 1) * [llength $compute] / $compute_chains - 1}]
    lappend chains [list clk [lmap point [lrange $compute $first $last] {lindex $point 2}]]
}
lappend chains [list ring_clk [dict get $domains ring_clk]]

set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $::env(OUT_DIR)/scan_chains.rpt w]
set index 0
foreach chain $chains {
    lassign $chain root flops
    if {![llength $flops]} {
        error "chain $index ($root) has no flops"
    }
    set order [chain_order $flops]

    # The chain must not end on a first stage: move the last other flop to the end.
    set tail [expr {[llength $order] - 1}]
    while {$tail >= 0 && [first_stage [lindex $order $tail]]} {
        incr tail -1
    }
    if {$tail < 0} {
        error "chain $index ($root) holds only first stages"
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    foreach inst $order {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous
        set previous [net_of [$inst findITerm Q] "[$inst getName]_scan"]
    }

    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    remove_dangling $old

    puts $report [format "chain %d  %-8s %5d flops  first %s  last %s" $index $root [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr index
}
close $report
