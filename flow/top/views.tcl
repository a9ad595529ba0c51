source flow/common.tcl
source flow/views/model.tcl

# One corner in each session: with several corners loaded, the fast view
# gets the slow corner's clock-to-output and hides hold misses above.
set corner $::env(CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(OUT_DIR)/final.odb
set_parasitic_model

# The model would count the port driving cell into every arc, so the views
# are written from the functional constraints without set_driving_cell.
set file [open $::env(SDC)]
set constraints [read $file]
close $file
set drivers [regexp -all -inline -line {^set_driving_cell .*$} $constraints]
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set sdc $::env(OUT_DIR)/views_$corner.sdc
set file [open $sdc w]
puts $file $constraints
close $file
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OUT_DIR)/hailar_smd_$corner.spef
write_spef $spef
read_spef $spef

set model $::env(OUT_DIR)/hailar_smd_${corner}_model.lib
write_timing_model -library_name hailar_smd_$corner $model
write_insertion_window $::env(OUT_DIR)/hailar_smd_${corner}_latency.txt $corner {core_clk pclk}

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/hailar_smd.lef

    # The abstract's obstructions cover the bounding box. They are cut back
    # to the L, so that the notch stays free for the servo demodulator. The
    # engine may be placed in any mirror image of its outline.
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set box [$block getDieArea]
    set points [[$block getDieAreaPolygon] getPoints]
    set inner {}
    for {set index 0} {$index < [$points size]} {incr index} {
        set point [$points get $index]
        if {[$point x] > [$box xMin] && [$point x] < [$box xMax] && [$point y] > [$box yMin] && [$point y] < [$box yMax]} {
            set inner [list [$point x] [$point y]]
        }
    }
    if {$inner eq ""} {
        error "the die has no notch"
    }
    lassign [lmap value [list [$box xMax] [$box yMax] {*}$inner] {
        string trimright [string trimright [format %.3f [expr {double($value) / $units}]] 0] .
    }] width height notch_x notch_y
    set file [open $::env(OUT_DIR)/hailar_smd.lef]
    set abstract [read $file]
    close $file
    set full "RECT  0 0 $width $height ;"
    set count [regsub -all -line "^(\\s*)[string map {. \\.} $full]\$" $abstract \
        "\\1RECT  0 0 $width $notch_y ;\n\\1RECT  0 $notch_y $notch_x $height ;" abstract]
    if {!$count} {
        error "no obstruction over the bounding box $full in the abstract"
    }
    regsub -line {^(\s*)SIZE .*$} $abstract "&\n\\1SYMMETRY X Y ;" abstract
    set file [open $::env(OUT_DIR)/hailar_smd.lef w]
    puts -nonewline $file $abstract
    close $file
    write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(OUT_DIR)/final.v

    # The driving cells are added to the written file, not to the session,
    # because no command takes a driving cell off a port again and the view
    # tables below must time the ports without one.
    write_sdc $::env(OUT_DIR)/hailar_smd.sdc
    set file [open $::env(OUT_DIR)/hailar_smd.sdc a]
    puts $file [join $drivers \n]
    close $file
}

write_view $model $::env(OUT_DIR)/hailar_smd_$corner.lib [expr {$corner eq "FF" ? "early" : "late"}] \
    [list read_spef $spef] $drivers
