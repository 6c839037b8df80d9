yosys -import

set out_dir $::env(OUT_DIR)
set top dijon_wdrc
set cell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macro_libs [list \
    $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
    $sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib]

# READ
read_liberty -lib $cell_lib
foreach lib $macro_libs {
    read_liberty -lib $lib
}
foreach file $::env(RTL_FILES) {
    read_verilog -defer $file
}
hierarchy -check -top $top

# UNITS
# Each module instantiated by the top is kept whole until mapping, so that
# its cells can be counted and registers of one tile are not merged with
# equal ones of another.
setattr -mod -set keep_hierarchy 1 $top/t:* %M

# GENERIC SYNTHESIS
synth -top $top -flatten -booth -noabc -latches error \
    -extra-map +/choices/kogge-stone.v
check -assert
select -assert-none {t:$dlatch} {t:$adlatch} {t:$dlatchsr} {t:$_DLATCH*} {t:$_DLATCHSR*}

# Flop cells take the name of the register they implement.
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt_clean -purge

# MAPPING
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt -purge
setundef -zero

# The script maps for the shortest delay instead of towards the 8.333 ns
# period: ABC's estimate leaves out wires, setup and clock-to-output, so a
# target would let it slow down paths that placement cannot recover.
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -script $::env(FLOW_DIR)/abc.script -liberty $cell_lib {*}$dont_use_args -constr $constraints
opt_clean -purge

# UNIT STATISTICS
# Areas count standard cells only: the SRAMs' Liberty is left out here. The
# top's cell count is its own, while its area includes the units.
tee -q -o $out_dir/synth_units.txt stat -liberty $cell_lib
tee -q -o $out_dir/synth_units.json stat -json -liberty $cell_lib
package require json
set file [open $out_dir/synth_units.json]
set modules [dict get [json::json2dict [read $file]] modules]
close $file
set top_stat [dict get $modules \\$top]
set glue_cells [dict get $top_stat num_cells]
set glue_area [dict get $top_stat area]
set units [dict create]
dict for {type count} [dict get $top_stat num_cells_by_type] {
    set module [expr {[dict exists $modules \\$type] ? "\\$type" : $type}]
    if {![dict exists $modules $module]} continue
    set cells [dict get $modules $module num_cells]
    set area [dict get $modules $module area]
    set glue_cells [expr {$glue_cells - $count}]
    set glue_area [expr {$glue_area - $count * $area}]
    regsub {^\$paramod\\([^\\]+)\\.*$} $type {\1} unit
    dict update units $unit totals {
        lassign [expr {[info exists totals] ? $totals : {0 0 0.0}}] instances unit_cells unit_area
        set totals [list [expr {$instances + $count}] [expr {$unit_cells + $count * $cells}] [expr {$unit_area + $count * $area}]]
    }
}
dict set units "$top (glue)" [list 1 $glue_cells $glue_area]
set file [open $out_dir/synth_units.tsv w]
puts $file "unit\tinstances\tcells\tarea_um2"
set all_cells 0
set all_area 0.0
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] instances cells area
    puts $file [format "%s\t%d\t%d\t%.0f" $unit $instances $cells $area]
    incr all_cells $cells
    set all_area [expr {$all_area + $area}]
}
puts $file [format "total\t\t%d\t%.0f" $all_cells $all_area]
close $file

# FLAT NETLIST
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -assert -mapped
tee -q -o $out_dir/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
