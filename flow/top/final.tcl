source flow/common.tcl
source flow/final_db.tcl

read_libraries
read_db $::env(OUT_DIR)/swapped.odb
set block [ord::get_db_block]

# fill
# Every gap in every row gets a filler, so that the wells and rails run
# unbroken from tap to tap.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies

set fill 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        incr fill
    }
}
lassign [count_cells] all logic slvt cell_area tap_area
set summary [format "cells %d, fillers %d, without taps and fill %d, cell area %.1f um2" \
    $all $fill $logic $cell_area]
puts "final: $summary"
set report [open $::env(OUT_DIR)/final_summary.txt w]
puts $report $summary
close $report

write_def $::env(OUT_DIR)/final.def
write_final_db $::env(OUT_DIR)/final.odb
