read_db $::env(POWER_DB)

# Fill and decap cells have no signal pin and no model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(POWER_NETLIST)
