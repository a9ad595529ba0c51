read_db $::env(DATABASE)

# Taps and fill are left out as in the final netlist, so that the two
# differ only in their supply pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -include_pwr_gnd -remove_cells $physical $::env(OUTPUT)
