# DRIVE STRENGTH ON THE EXTRACTED LOADS
# repair_design judges each net on its own placement estimate, so a driver
# whose extracted load is over its limit can pass there and still break the
# slew or capacitance limit at sign-off. These procedures read the
# violations that timing reports on the loaded parasitics (the extraction,
# and the estimate on nets that the repairs changed) and give each driver
# the smallest cell of its family that carries its load.

# Cells of this kit end in their drive strength, and each output's
# max_capacitance is 0.3 pF times that strength at the slow corner.
set ::size_cap_per_drive 0.3
set ::size_load_margin 1.25

# Pins named in the violation report, with the load that it gives (0 where
# the report is a slew).
proc size_violations {file} {
    report_check_types -max_slew -max_capacitance -violators -digits 4 > $file
    set pins [dict create]
    set section ""
    set in [open $file]
    foreach line [split [read $in] "\n"] {
        if {[string match "max slew*" $line]} {
            set section slew
        } elseif {[string match "max capacitance*" $line]} {
            set section cap
        } elseif {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
            set load [expr {$section eq "cap" ? $value : 0.0}]
            if {![dict exists $pins $pin] || [dict get $pins $pin] < $load} {
                dict set pins $pin $load
            }
        } elseif {[string match "*VIOLATED*" $line]} {
            error "size_violations: unparsed line: $line"
        }
    }
    close $in
    return $pins
}

# The driving instance of a pin's net, or "" for a port or a macro.
proc size_driver {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        return ""
    }
    if {[get_property $pin direction] ne "output"} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return ""
        }
        set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $pin] != 1} {
            return ""
        }
    }
    set inst [get_cells -of_objects $pin]
    set cell [get_property $inst ref_name]
    if {![regexp {^sg13g2_.*_[0-9]+$} $cell]} {
        return ""
    }
    return [list [get_full_name $inst] $cell]
}

# The smallest cell of the family of $cell, stronger than it, whose limit
# holds $load with margin; with no load known, one at four times the
# strength. "" if the family has nothing stronger.
proc size_choice {cell load} {
    regexp {^(.*)_([0-9]+)$} $cell -> base drive
    set options {}
    foreach lib_cell [get_lib_cells -quiet */${base}_*] {
        set name [get_name $lib_cell]
        if {[regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $name -> strength] && $strength > $drive} {
            lappend options $strength
        }
    }
    set options [lsort -integer -unique $options]
    if {$options eq ""} {
        return ""
    }
    set need [expr {$load > 0 ? $load * $::size_load_margin : $::size_cap_per_drive * $drive * 4}]
    foreach strength $options {
        if {$::size_cap_per_drive * $strength >= $need} {
            return ${base}_$strength
        }
    }
    return ${base}_[lindex $options end]
}

# A driver that its family cannot strengthen gets a buffer beside it that
# takes all its loads. insert_buffer needs the parasitics brought up to date
# after replace_cell (EST-0104), so these come after the caller's refresh.
proc size_buffer {inst cell load} {
    set pin [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set buffer [size_choice sg13g2_buf_1 $load]
    set db_inst [sta::sta_to_db_inst [get_cells $inst]]
    lassign [$db_inst getLocation] x y
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set name size_[incr ::size_count]
    insert_buffer -buffer_cell $buffer -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
    puts "size: $inst ($cell, load $load pF) has no stronger cell; $buffer $name takes its [llength $loads] loads"
}
set ::size_count 0

# Up to $passes passes over the violations. Returns the number of cells
# resized and the drivers that their family cannot strengthen, each as
# {instance cell load}.
proc size_violators {passes file} {
    set resized 0
    set unsized [dict create]
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set drivers [dict create]
        dict for {pin load} [size_violations $file] {
            set driver [size_driver $pin]
            if {$driver eq ""} {
                continue
            }
            lassign $driver inst cell
            if {![dict exists $drivers $inst] || [lindex [dict get $drivers $inst] 1] < $load} {
                dict set drivers $inst [list $cell $load]
            }
        }
        set changed 0
        dict for {inst entry} $drivers {
            lassign $entry cell load
            set choice [size_choice $cell $load]
            if {$choice eq ""} {
                dict set unsized $inst [list $cell $load]
                continue
            }
            replace_cell $inst $choice
            incr changed
        }
        puts "size pass $pass: [dict size $drivers] drivers, $changed resized"
        incr resized $changed
        if {$changed == 0} {
            break
        }
    }
    set list {}
    dict for {inst entry} $unsized {
        lappend list [list $inst {*}$entry]
    }
    return [list $resized $list]
}
