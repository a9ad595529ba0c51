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

# port buffers
# Every port but the clock and scan_en gets a buffer at its pin. Those of
# the scan outputs are replaced when the chains are stitched.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# scan chains
# Four chains of equal length are stitched in the order of the global
# placement. Each enters through a buffer at scan_in[k] and leaves through a
# buffer at scan_out[k], which takes the place of the RTL's tie.
source flow/scan.tcl
set chains [order_scan_chains [scan_flops] 4 top]
for {set chain 0} {$chain < 4} {incr chain} {
    set head [buffer_scan_input "scan_in\[$chain\]" $::env(PORT_BUFFER)]
    set tail [stitch_scan_chain [lindex $chains $chain] $head]
    drive_scan_port "scan_out\[$chain\]" $tail $::env(PORT_BUFFER)
}
write_scan_chains $chains $::env(OUT_DIR)/chains.tsv
puts "scan chains: [lmap chain $chains {llength $chain}] flops"

# repair
estimate_parasitics -placement
repair_design

# scan enable
# Case analysis holds scan_en, so buffer_ports and repair_design pass over
# it. Its tree is built with the case lifted, from buffers no larger than
# BUFx5, since the net is static in both modes and the resizer would pick
# BUFx16f for its 2,000 loads.
set large_buffers [get_lib_cells {BUFx6f_* BUFx8_* BUFx10_* BUFx12_* BUFx12f_* BUFx16f_* BUFx24_*}]
set_dont_use $large_buffers
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
unset_dont_use $large_buffers
global_connect

# detailed placement
detailed_placement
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
