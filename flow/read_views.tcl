set views $::env(VIEWS_DIR)
set work $::env(READ_VIEWS_WORK)
set step $::env(READ_VIEWS_STEP)
set design dijon_wdrc
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
file mkdir $work

# Each step writes its findings to a file of its own, which flow/read_views.py
# judges. The file is complete only with its last line, END, so a session that
# stops half way fails there and not silently.
set findings [open $work/$::env(READ_VIEWS_FINDINGS) w]

proc result {name ok detail} {
    set line "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    puts $::findings $line
    puts $line
}

proc finish {} {
    puts $::findings END
    close $::findings
    exit
}

proc read_kit_lefs {} {
    read_lef $::kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $::kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach macro $::macros {
        read_lef $::kit/sg13g2_sram/lef/$macro.lef
    }
}

# The link either resolves every instance or names the first one it cannot.
proc read_netlist {name netlist} {
    if {![file readable $netlist]} {
        result $name 0 "cannot run: $netlist does not exist"
        finish
    }
    read_verilog $netlist
    if {[catch {link_design $::design} message]} {
        result $name 0 "$netlist does not link: $message"
        finish
    }
    set block [ord::get_db_block]
    set count [llength [$block getInsts]]
    if {$count == 0} {
        result $name 0 "$netlist links to no instance"
        finish
    }
    result $name 1 "$netlist links as $::design, $count instances, every master found"
    return $block
}

# NETLIST
# The netlist alone or with its supplies, against the kit's LEFs only.
if {$step eq "netlist"} {
    set netlist $::env(READ_VIEWS_NETLIST)

    # Linked against LEFs alone, every master would warn that it has no
    # Liberty cell.
    suppress_message ORD 2011
    read_kit_lefs
    set block [read_netlist link $netlist]

    set count 0
    set masters {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $macros} {
            dict incr masters $master
            incr count
        }
    }

    # SRAMs
    set kinds [join [lmap {master number} $masters {list $number x $master}] {, }]
    result macros [expr {$count == 8 && [dict size $masters] == 2 && [lsort -unique [dict values $masters]] eq 4}] \
        "$count SRAM instances[expr {$count ? " ($kinds)" : ""}], 4 of each of the two kinds planned"

    # Ports
    foreach bterm [$block getBTerms] {
        puts $findings "port [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
    }

    # Supplies
    if {[info exists ::env(READ_VIEWS_SUPPLIES)]} {
        set open 0
        set first ""
        foreach inst [$block getInsts] {
            foreach iterm [$inst getITerms] {
                set type [[$iterm getMTerm] getSigType]
                if {$type ni {POWER GROUND}} {
                    continue
                }
                set net [$iterm getNet]
                set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
                if {$net eq "NULL" || [$net getName] ne $expected} {
                    incr open
                    if {$first eq ""} {
                        set first "[$inst getName]/[[$iterm getMTerm] getName]"
                    }
                }
            }
        }
        result supplies [expr {$open == 0}] [expr {$open ? "$open supply pins not on VDD or VSS, first $first" \
            : "every supply pin of every instance on VDD or VSS"}]
    }
    finish
}

# BLOCK TIMING
# The netlist with its extraction and the project's functional constraints,
# for the mean clock arrival at the registers that the port budgets count
# from, and for the budgets as the constraints state them now.
if {$step eq "timing"} {
    source $::env(FLOW_DIR)/kit.tcl
    read_kit_lefs
    read_netlist link $views/$design.v

    # Extraction
    # Each file goes to its corner by -corner alone. With -name as well, the
    # corners were timed without it, and the annotation report still found
    # every driver annotated.
    foreach corner {slow fast} {
        set spef $views/${design}_$corner.spef
        if {![file readable $spef]} {
            result spef/$corner 0 "cannot run: $spef does not exist"
            continue
        }
        read_spef -corner $corner $spef
        sta::redirect_string_begin
        report_parasitic_annotation
        set annotation [sta::redirect_string_end]
        set missing 0
        foreach {all count} [regexp -all -inline -line {^Found (\d+) unannotated} $annotation] {
            incr missing $count
        }
        result spef/$corner [expr {[string match "*annotated*" $annotation] && $missing == 0}] \
            "$spef, [string map {\n { }} [string trim $annotation]]"
    }

    # Constraints
    # Read without their driving cells, as the timing models are written,
    # so that the mean arrival counts from the clock pin as the arcs do.
    proc set_driving_cell {args} {}
    set ::clock_tree_built 1
    if {[catch {read_sdc $::env(READ_VIEWS_SDC)} message]} {
        result constraints 0 "$::env(READ_VIEWS_SDC) cannot be read: $message"
        finish
    }
    write_sdc -no_timestamp $work/budgets.sdc
    result constraints 1 "$::env(READ_VIEWS_SDC) read, written flat to $work/budgets.sdc"

    # Register mean clock arrival
    # mean_clock_arrival comes with the constraints.
    foreach clock {clk ring_clk} {
        foreach corner {slow fast} {
            puts $findings [format "insertion %s %s %.4f" $clock $corner [mean_clock_arrival $clock $corner]]
        }
    }
    finish
}

# BLACK BOX
# A chip netlist that holds the block once, read with the block's abstract
# and one corner's timing model, as the chip reads them.
if {$step eq "model"} {
    set corner $::env(READ_VIEWS_CORNER)
    set lef $::env(READ_VIEWS_LEF)
    set liberty $::env(READ_VIEWS_LIBERTY)
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    if {[catch {read_lef $lef} message]} {
        result model/$corner 0 "$lef cannot be read: $message"
        finish
    }
    if {[[ord::get_db] findMaster $design] eq "NULL"} {
        result model/$corner 0 "$lef holds no macro $design"
        finish
    }
    if {![file readable $liberty] || [catch {read_liberty $liberty} message]} {
        result model/$corner 0 "$liberty cannot be read"
        finish
    }
    if {![file readable $work/chip.v]} {
        result model/$corner 0 "cannot run: no chip netlist, since the netlist gave no port list"
        finish
    }
    read_verilog $work/chip.v
    if {[catch {link_design chip} message]} {
        result model/$corner 0 "chip with $design does not link: $message"
        finish
    }
    set cell [get_property [get_cells u_block] liberty_cell]
    set master [[[ord::get_db_block] findInst u_block] getMaster]
    set library [expr {$cell ne "" ? [get_name [get_property $cell library]] : "no library"}]
    result model/$corner [expr {$cell ne "" && [$master isBlock]}] \
        "chip links u_block to the LEF macro [$master getName] (CLASS [$master getType])\
        and to its Liberty cell in $library"

    # Paths through the block's pins
    read_sdc $work/chip_$corner.sdc
    sta::redirect_string_begin
    report_checks -from [get_ports s_axis_tvalid] -through [get_pins u_block/s_axis_tvalid] -format full_clock
    report_checks -from [get_ports s_axis_tvalid] -through [get_pins u_block/s_axis_tvalid] -path_delay min \
        -format full_clock
    report_checks -through [get_pins u_block/m_axis_tvalid] -to [get_ports m_axis_tvalid] -format full_clock
    report_checks -from [get_ports ring_in_valid] -through [get_pins u_block/ring_in_valid] -format full_clock
    foreach line [split [sta::redirect_string_end] \n] {
        puts $findings "path $line"
    }

    # Slack at every port
    foreach port [concat [all_inputs] [all_outputs]] {
        foreach {check side} {setup max hold min} {
            set slack [get_property $port slack_$side]
            puts $findings [format "slack %s %s %s" [get_full_name $port] $check $slack]
        }
    }
    finish
}

error "READ_VIEWS_STEP is netlist, timing or model, not $step"
