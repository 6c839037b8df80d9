read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_DATA) w]
puts $out "dbu\t[$block getDbUnitsPerMicron]"

# OUTLINE AND PINS
set die [$block getDieArea]
puts $out "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    puts $out "pin\t[$bterm getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}

# CELLS
# The source type tells the netlist's cells (NONE) from those that the flow
# placed itself (TIMING for buffers, ties and the clock tree, DIST for fill).
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    puts $out [join [list cell [$inst getName] [$master getName] [$inst getSourceType] [$master getType] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
}
close $out
