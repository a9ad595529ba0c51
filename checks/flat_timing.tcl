set corner $::env(CORNER)
set timing_report [open $::env(OUT_DIR)/flat_timing_$corner.txt w]
set skew_report [open $::env(OUT_DIR)/flat_skew_$corner.txt w]

proc verdict {channel name ok detail} {
    puts $channel [format "%-16s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    puts [format "%-16s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
}

# both levels
# The tile enters as its own final netlist, not as its timing view, so
# that every path across its edge is timed through the tile's real cells
# and wires.
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_liberty $::env(SRAM_LIB)
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design hailar_smd

set tiles [get_cells -filter "ref_name == smd_tile" *]
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The SDC counts the port budgets from the register nearest the mean clock
# arrival. Here the tiles' registers enter that mean, which the sign-off
# leaves out because it times the tiles as macros: in run top-10 the mean
# came 15.5 ps earlier at FF, and so did every input's hold budget. Paths
# from and to the top's own ports cross no tile and are judged by the
# sign-off, so they are reported apart and left out of the verdict.
group_path -name top_ports -from [all_inputs]
group_path -name top_ports -to [all_outputs]
set judged [lsearch -all -inline -not -exact [sta::path_group_names] top_ports]

puts $timing_report "corner $corner, [llength $tiles] tiles, [file tail $::env(TOP_NETLIST)] and [file tail $::env(TILE_NETLIST)]"

# parasitics
# Tie cells and open outputs carry no parasitics, so a small remainder of
# drivers without any is expected. A SPEF that does not match its netlist
# leaves most of them bare.
report_parasitic_annotation > $::env(OUT_DIR)/flat_parasitics_$corner.txt
set annotation [read [set file [open $::env(OUT_DIR)/flat_parasitics_$corner.txt]]]
close $file
set bare 0
regexp {Found (\d+) unannotated drivers} $annotation -> bare
set drivers [llength [get_pins -hierarchical -filter "direction == output" *]]
verdict $timing_report flat_timing [expr {$drivers > 0 && $bare <= 0.01 * $drivers}] \
    "parasitics at $corner: $bare of $drivers driver pins without any, at most 1%"

# slack
# The worst paths that cross a tile's edge are listed both ways, because
# each level was closed against a budget for its own side only.
set inputs [get_pins -of_objects $tiles -filter "direction == input"]
set outputs [get_pins -of_objects $tiles -filter "direction == output"]
foreach check $::env(TIMING_CHECKS) {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    # A path search frees the path ends of the one before, so each list is
    # read before the next search.
    set ends [find_timing_paths -path_delay $side -path_group $judged -group_path_count 1]
    set wns [sta::time_sta_ui [tcl::mathfunc::min {*}[lmap end $ends { $end slack }]]]
    set ends [find_timing_paths -path_delay $side -path_group $judged -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0]
    set tns [sta::time_sta_ui [tcl::mathop::+ 0.0 {*}[lmap end $ends { $end slack }]]]
    verdict $timing_report flat_timing [expr {$wns >= 0}] \
        [format "%s at %s: worst slack %.1f ps, total negative slack %.1f ps" $check $corner $wns $tns]
    close $timing_report
    report_checks -path_delay $side -group_path_count 5 -format end >> $::env(OUT_DIR)/flat_timing_$corner.txt
    report_checks -path_delay $side -through $inputs -fields {cap slew} \
        >> $::env(OUT_DIR)/flat_timing_$corner.txt
    report_checks -path_delay $side -through $outputs -fields {cap slew} \
        >> $::env(OUT_DIR)/flat_timing_$corner.txt
    set timing_report [open $::env(OUT_DIR)/flat_timing_$corner.txt a]
}
close $timing_report

# skew
# Skew is the spread of the propagated clock's arrival at every flop of
# core_clk, top and tiles together, taken from the arrivals themselves
# because report_clock_skew reports pairs of launching and capturing flops
# only. Clock gates, lockup latches and the SRAMs are left out.
set arrivals {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(ICG|DLL|DHL|fakeram)} $cell]} continue
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
set limit $::env(SKEW_LIMIT_PS)
if {[llength $arrivals]} {
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    verdict $skew_report flat_skew [expr {$skew <= $limit}] \
        [format "core_clk at %s: %.1f ps over %d flops, at most %s" $corner $skew [llength $arrivals] $limit]
    puts $skew_report [format "earliest %.1f ps at %s" $earliest $earliest_pin]
    puts $skew_report [format "latest   %.1f ps at %s" $latest $latest_pin]
    set levels {}
    foreach entry $arrivals {
        lassign $entry time pin
        set level [expr {[regexp {^(u_tile\d+)/} $pin -> tile] ? $tile : "top"}]
        dict lappend levels $level $time
    }
    foreach level [lsort -dictionary [dict keys $levels]] {
        set times [dict get $levels $level]
        puts $skew_report [format "%-8s %5d flops, arrival %.1f to %.1f ps" $level [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
} else {
    verdict $skew_report flat_skew 0 "core_clk at $corner: no flop found"
}
close $skew_report
