source flow/common.tcl

read_libraries
read_db $::env(OUT_DIR)/pdn.odb
set block [ord::get_db_block]

swap_scan_flops
global_connect
check_supplies

# constraints
# They are read after the swap, so that scan_en held low reaches every SE.
set_parasitic_model
read_constraints $::env(SDC)

# slices
source flow/tile/slices.tcl

# global placement
set_dont_use [get_lib_cells $::env(REPAIR_DONT_USE)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
remove_buffers
global_placement -timing_driven -routability_driven -density 0.68 -pad_left 1 -pad_right 1

# repair
estimate_parasitics -placement
repair_design
global_connect

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
check_macros

# reports
lassign [report_timing_summary $::env(OUT_DIR)/place_paths.txt] wns tns
lassign [count_cells] all logic slvt cell_area tap_area
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / [$block getDbUnitsPerMicron] ** 2}]
set summary [format "wns %.1f ps, tns %.1f ps, cells %d, without taps %d, slvt %.1f%%, cell area %.1f um2, utilization %.1f%%" \
    $wns $tns $all $logic [expr {100.0 * $slvt / $logic}] $cell_area \
    [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]
puts "place: $summary"
set report [open $::env(OUT_DIR)/place_cells.txt w]
puts $report $summary
close $report

write_db $::env(OUT_DIR)/placed.odb
