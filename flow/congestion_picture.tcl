set_thread_count $::env(THREADS)
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

# ROUTING RESOURCES
# As in global_route.tcl, so that the capacities are those the flow routed
# against.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# GUIDES AND CAPACITY
# The router takes the stored guides as its routes, and its segments are
# written for the demand. start_incremental then sets the router up afresh
# without wire usage, so that the grid which end_incremental stores holds
# capacity and blockage alone: its report must show a demand of 0.
if {![grt::have_routes]} {
    error "$::env(PICTURE_DB) holds no global route guides"
}
grt::write_segments $::env(PICTURE_SEGMENTS)
global_route -start_incremental
global_route -end_incremental -verbose

# GRID
set grid [$block getGCellGrid]
set out [open $::env(PICTURE_DATA) w]
puts $out "dbu\t[$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
puts $out "grid\tx\t[join [$grid getGridX] \t]"
puts $out "grid\ty\t[join [$grid getGridY] \t]"
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
foreach name {Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer [[ord::get_db_tech] findLayer $name]
    for {set y 0} {$y < $rows} {incr y} {
        set line [list cells $name [$layer getDirection] $y]
        for {set x 0} {$x < $columns} {incr x} {
            lappend line [$grid getCapacity $layer $x $y]/[$grid getUsage $layer $x $y]
        }
        puts $out [join $line \t]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out "sram\t[$inst getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    }
}
close $out
