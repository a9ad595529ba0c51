source flow/common.tcl

# Views of the placed tile, with estimated wires and ideal clocks, for the
# top's early flow. One corner in each session, because with several corners
# loaded the fast view gets the slow corner's clock-to-output.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(OUT_DIR)/placed.odb
set_parasitic_model
read_constraints $::env(SDC)

# The model would otherwise count the port driving cell into every arc, so
# the ports are given ideal drivers here.
set_drive 0 [all_inputs]

estimate_parasitics -placement
write_timing_model -library_name smd_tile_$::env(CORNER) $::env(VIEW_DIR)/smd_tile_$::env(CORNER).lib

if {$::env(CORNER) eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/smd_tile.lef
}
