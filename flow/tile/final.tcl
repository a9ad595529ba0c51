source flow/common.tcl
source flow/final_db.tcl

read_libraries
read_db $::env(OUT_DIR)/eco.odb
set block [ord::get_db_block]

# port nets
# Outputs that synthesis tied together share one net until the chains are
# stitched, and that net can keep one port's name while it serves another.
# A netlist would read such a name as the port and give it two drivers, so
# every port's net is renamed after its port, through a free name first.
set misnamed {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getName] ne [$bterm getName]} {
        $net rename "[string map {[ _ ] {}} [$bterm getName]]_port_net"
        lappend misnamed $bterm
    }
}
foreach bterm $misnamed {
    [$bterm getNet] rename [$bterm getName]
}
puts "final: [llength $misnamed] port nets renamed after their ports"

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
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / [$block getDbUnitsPerMicron] ** 2}]
set summary [format "cells %d, fillers %d, without taps and fill %d, cell area %.1f um2, utilization %.1f%%" \
    $all $fill $logic $cell_area [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]
puts "final: $summary"
set report [open $::env(OUT_DIR)/final_summary.txt w]
puts $report $summary
close $report

# netlist without taps and fill
# These cells have no Liberty view, so they are named by their masters.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(OUT_DIR)/final.v

write_def $::env(OUT_DIR)/final.def
write_final_db $::env(OUT_DIR)/final.odb
