read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_macro {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ ""} [$inst getName]]]} {
            return $inst
        }
    }
    error "no macro matches $pattern"
}

# STACK GAP
# bank64_2 one row up, so the west stack stands 1.44 um apart as in r09.
set lower [find_macro {*g_tile\[2\].u_bank64*}]
lassign [$lower getLocation] x y
$lower setPlacementStatus PLACED
$lower setLocation $x [expr {$y + round(3.78 * $dbu)}]

# MACRO SIDE
# bank32_1 two sites east, so the rows east of it end 0.96 um from its side.
set corner [find_macro {*g_tile\[1\].u_bank32*}]
lassign [$corner getLocation] x y
$corner setPlacementStatus PLACED
$corner setLocation [expr {$x + round(0.96 * $dbu)}] $y

foreach inst [list $lower $corner] {
    $inst setPlacementStatus FIRM
}

# PLANNED AREA
# The recorded cell area 2% up, so the core no longer follows the formula.
set planned [odb::dbDoubleProperty_find $block plan_cell_area_um2]
$planned setValue [expr {[$planned getValue] * 1.02}]

write_db $::env(DAMAGED_DB)
