yosys -import

set cell_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set models $::env(GATE_MODELS_DIR)/sg13g2_stdcell.v
set hand_models [lsort [glob tests/gate_models/sg13g2_*.v]]

# HAND-WRITTEN MODELS
# Read as interfaces first, so that read_liberty keeps its own model of
# these cells out. The clock gates have a statetable, which read_liberty
# cannot model. Its model of sg13g2_sdfbbp_1 derives the reset from set and
# reset through an assign, and in zero-delay simulation the reset then wins
# a race it should lose when both are low.
read_verilog -lib {*}$hand_models

# LIBERTY FUNCTIONS
read_liberty -ignore_miss_func -ignore_redef $cell_lib

# COMPLETENESS
set handle [open $cell_lib]
set text [read $handle]
close $handle
foreach {match name} [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text] {
    select -assert-mod-count 1 =$name
}

# Q and Q_N of a flop come from one register.
opt_merge
opt_clean
check -assert

# WRITE
# The hand-written models follow unchanged, since a synthesis reading would
# turn their event controls into latches.
write_verilog -noattr $models
set handle [open $models a]
foreach file $hand_models {
    set source [open $file]
    puts $handle [read $source]
    close $source
}
close $handle
