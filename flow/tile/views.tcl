source flow/common.tcl
source flow/views/model.tcl

# One corner in each session: with several corners loaded, the fast view gets
# the slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(OUT_DIR)/final.odb

# parasitics
# The kit has one set of extraction rules, so every corner's file holds the
# same values. The file is read again after the constraints, because a
# load set after the parasitics is timed wrongly until they are read anew.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_DIR)/smd_tile_$corner.spef
read_spef $::env(OUT_DIR)/smd_tile_$corner.spef

# constraints
# The view's SDC lacks set_driving_cell, because the model would count the
# port's driving cell into every arc.
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(OUT_DIR)/smd_tile_$corner.spef

set model $::env(OUT_DIR)/smd_tile_${corner}_model.lib
write_timing_model -library_name smd_tile_$corner $model

# insertion delay
# The top's tree balances its own registers against the mean arrival at the
# tile's registers, which the model carries in its clock-to-output and setup
# arcs.
write_insertion_window $::env(OUT_DIR)/smd_tile_${corner}_latency.txt $corner core_clk

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/smd_tile.lef

    # The upper row of tiles is placed mirrored about the x axis.
    set file [open $::env(OUT_DIR)/smd_tile.lef]
    set abstract [read $file]
    close $file
    if {![regsub -line {^(\s*)SIZE .*$} $abstract "&\n\\1SYMMETRY X ;" abstract]} {
        error "no SIZE in the abstract"
    }
    set file [open $::env(OUT_DIR)/smd_tile.lef w]
    puts -nonewline $file $abstract
    close $file
}

set file [open $::env(SDC)]
set drivers [regexp -all -inline -line {^set_driving_cell .*$} [read $file]]
close $file
# The tile's outputs keep the model's capacitance of their own nets (0.07 to
# 0.14 fF, about 0.3 ps on res_data), which the views of run tile-10 carry
# and the top of run top-14 was built with.
write_view $model $::env(OUT_DIR)/smd_tile_$corner.lib [expr {$corner eq "FF" ? "early" : "late"}] \
    [list read_spef $::env(OUT_DIR)/smd_tile_$corner.spef] $drivers 0
