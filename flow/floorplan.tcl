set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
source $::env(FLOW_DIR)/kit.tcl

read_verilog $::env(OUT_DIR)/synth.v
link_design dijon_wdrc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# Every flop becomes its mux-scan twin here, before the grid: scan_replace
# crashes on this kit once the power grid exists. Scan inputs and enables
# stay open until the chains are stitched after global placement.
scan_replace

# OUTLINE
# The core is sized from the standard-cell area after scan replacement:
# A = (cells + macros) / 0.54, W = sqrt(1.6 A), H = W / 1.6, W along x.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set target_utilization 0.54
set aspect 1.6
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set site_width 0.48
set row_height 3.78
set core_width [expr {ceil(sqrt($aspect * $core_area) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $aspect / $row_height) * $row_height}]

# The margins are whole sites across and whole rows along the edge, so that
# rows, tracks and cell pins share one grid with the die's origin.
set margin_x 10.08
set margin_y 11.34
set core_box [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set die_box [list 0 0 [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]
initialize_floorplan -site CoreSite -die_area $die_box -core_area $core_box

set report [open $::env(OUT_DIR)/floorplan.rpt w]
foreach {label value} [list \
    "standard cells (um2)" [format %.0f $cell_area] \
    "macros (um2)" [format %.0f $macro_area] \
    "core area (um2)" [format %.0f [expr {$core_width * $core_height}]] \
    "core W x H (um)" [format "%.2f x %.2f" $core_width $core_height] \
    "die W x H (um)" [format "%.2f x %.2f" [lindex $die_box 2] [lindex $die_box 3]] \
    "utilization" [format %.3f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]] {
    puts [format "%-22s %s" $label $value]
    puts $report [format "%-22s %s" $label $value]
}
close $report

# The floorplan check reads the cell area back to judge the outline.
odb::dbDoubleProperty_create $block plan_cell_area_um2 $cell_area

# TRACKS
# Metal1 to Metal5 tracks follow the cells' 0.48 um sites across and the
# 0.42 um pitch along the rows; the kit's own pitches miss the cell pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1

# TopMetal2 carries the chip's grid, so no signal of the block is drawn on it.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# MACROS
# Two back-to-back bank64 stacks across the middle, pins facing their lanes
# (the SRAMs' pins are on their south edge: R0 faces south, MX north), and the
# bank32 on the north and south edges with pins facing inward. A 60 um
# column of cells stays between each stack and the west or east edge.
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "$master $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc snap {value origin pitch} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value origin pitch} {
    return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

set bank64 RM_IHPSG13_1P_512x64_c2_bm_bist
set bank32 RM_IHPSG13_1P_512x32_c2_bm_bist
set bank64_width [expr {double([[[ord::get_db] findMaster $bank64] getWidth]) / $dbu}]
set bank32_width [expr {double([[[ord::get_db] findMaster $bank32] getWidth]) / $dbu}]
set bank_height [expr {double([[[ord::get_db] findMaster $bank64] getHeight]) / $dbu}]
set side_column 60.0
lassign $core_box core_x0 core_y0 core_x1 core_y1
set west_x [expr {$core_x0 + $side_column}]
set east_x [expr {$core_x1 - $side_column - $bank64_width}]
set bank32_offset [expr {($bank64_width - $bank32_width) / 2}]
set middle_y [expr {($core_y0 + $core_y1) / 2}]

# The two bank64 of a stack keep at least 2.2 um between them: the kit asks
# 1.8 um of PWell between two NWells (NW.b1) and 2.2 um between nBuLay and
# another NWell (NBL.d), and each SRAM's NWell and nBuLay reach its edges.
# On the row grid (the macro is 50.62 rows tall) that gap is 5.22 um; r09's
# stacks stood 1.44 um apart and its DRC found 516 NW.b1 markers there.
set stack_gap_min 2.2
set lower_y [snap [expr {$middle_y - $stack_gap_min / 2 - $bank_height}] $core_y0 $row_height]
set upper_y [snap_up [expr {$lower_y + $bank_height + $stack_gap_min}] $core_y0 $row_height]

foreach {master pattern x y orient} [list \
    $bank64 {*g_tile\[0\].u_bank64*} $west_x $upper_y MX \
    $bank64 {*g_tile\[2\].u_bank64*} $west_x $lower_y R0 \
    $bank64 {*g_tile\[1\].u_bank64*} $east_x $upper_y MX \
    $bank64 {*g_tile\[3\].u_bank64*} $east_x $lower_y R0 \
    $bank32 {*g_tile\[0\].u_bank32*} [expr {$west_x + $bank32_offset}] [expr {$core_y1 - $bank_height}] R0 \
    $bank32 {*g_tile\[1\].u_bank32*} [expr {$east_x + $bank32_offset}] [expr {$core_y1 - $bank_height}] R0 \
    $bank32 {*g_tile\[2\].u_bank32*} [expr {$west_x + $bank32_offset}] $core_y0 MX \
    $bank32 {*g_tile\[3\].u_bank32*} [expr {$east_x + $bank32_offset}] $core_y0 MX] {
    set inst [find_macro $master $pattern]
    set x [snap $x $core_x0 $site_width]
    set y [snap $y $core_y0 $row_height]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "%-40s %-3s at %.3f %.3f" [$inst getName] $orient $x $y]
}

# KEEP-OUTS
# Rows are cut 30 um beyond each macro's south and north edges. For every
# macro one of the two is its pin edge and the other faces the core edge or
# the stack's other macro, so this is the 30 um halo on the pin edges.
# Beside the west and east sides rows stop six sites (2.88 um) short: the
# SRAM's nBuLay reaches its side and the kit asks 2.2 um of PWell between it
# and the cells' NWell (NBL.d), and Metal1 rails kept clear of the SRAM's
# own Metal1 (M1.b). r09's rows were cut flush there, and its DRC found
# 2,255 markers along the sides.
cut_rows -halo_width_x 2.88 -halo_width_y 30

# PINS
# The constraints stay in the database for the placement stage, which places
# the pins again once the cells have moved.
set mid_x [expr {($core_x0 + $core_x1) / 2}]
set mid_y [expr {($core_y0 + $core_y1) / 2}]

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# WEST: compute clock, reset and sample stream
set_io_pin_constraint -region left:[expr {$mid_y - 120}]-[expr {$mid_y + 120}] \
    -pin_names [concat clk rst_n s_axis_tvalid [bus s_axis_tdata 16]]
set_io_pin_constraint -group -order -pin_names [bus s_axis_tdata 16]

# EAST: output stream
set_io_pin_constraint -region right:[expr {$mid_y - 120}]-[expr {$mid_y + 120}] \
    -pin_names [concat m_axis_tvalid [bus m_axis_tdata 16]]
set_io_pin_constraint -group -order -pin_names [bus m_axis_tdata 16]

# NORTH: fitting ring
set_io_pin_constraint -region top:[expr {$mid_x - 150}]-[expr {$mid_x + 150}] \
    -pin_names [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data 8] ring_out_valid [bus ring_out_data 8]]
set_io_pin_constraint -group -order -pin_names [bus ring_in_data 8]
set_io_pin_constraint -group -order -pin_names [bus ring_out_data 8]

# SOUTH: test
set_io_pin_constraint -region bottom:[expr {$mid_x - 150}]-[expr {$mid_x + 150}] \
    -pin_names [concat scan_en test_mode [bus scan_in 8] [bus scan_out 8]]

place_pins -hor_layers Metal3 -ver_layers Metal2

# TIE CELLS
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI

write_db $::env(OUT_DIR)/floorplan.odb
