source flow/common.tcl

# mirroring
# The mirroring visits nets of equal wire length in the order of their heap
# addresses. After the clock stage's threaded repair that order changed
# from run to run (4,606 to 4,614 cells turned on one input), so it runs in
# a session of its own on the database as read from disk, before any timing.
read_db $::env(OUT_DIR)/cts_unmirrored.odb
set block [ord::get_db_block]
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
write_db $::env(OUT_DIR)/cts.odb

# reports
source flow/top/corners.tcl
source flow/top/leaves.tcl
set_parasitic_model
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_max_transition 150 [current_design]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set flat [report_flat_latency]
set figures [report_corners "after repair"]
report_clocks $::env(OUT_DIR)/cts
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} \
    -format full_clock_expanded > $::env(OUT_DIR)/cts_paths.txt
foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {fanout cap slew} \
        -format full_clock_expanded >> $::env(OUT_DIR)/cts_paths.txt
}
lassign [count_cells] all logic slvt cell_area tap_area
set summary [format "%s, cells %d, without taps %d, slvt %.1f%%, cell area %.1f um2" \
    $figures $all $logic [expr {100.0 * $slvt / $logic}] $cell_area]
puts "cts: $summary"
set report [open $::env(OUT_DIR)/cts_summary.txt w]
puts $report $summary
puts $report [join $flat \n]
close $report
