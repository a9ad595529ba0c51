source flow/common.tcl
source flow/top/corners.tcl
source flow/top/clock_root.tcl
source flow/top/guard.tcl

read_db $::env(OUT_DIR)/balanced.odb
set block [ord::get_db_block]
set_parasitic_model
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_max_transition 150 [current_design]
# the guards count slew against the Liberty and the SDC, not this target
set stage_transition 150
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells $::env(REPAIR_DONT_USE)]
puts "route: [keep_input_nets] input port nets kept from repair"

# global route
# Signals use M2 to M7 and the clock M4 to M7. M8 and M9 carry power only.
# Over the tiles only M7 is free. An overflow stops the stage here.
set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $min_layer-$max_layer -clock $::env(MIN_CLOCK_LAYER)-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $::env(ROUTE_ADJUSTMENT)
pin_access
global_route -congestion_report_file $::env(OUT_DIR)/route_congestion.rpt -verbose

# The incremental route can end with overflow that a full route clears.
# In a clean rebuild at commit 5b7cf03 it stopped with GRT-0116 after the
# repair at global route, so every net is then routed again from scratch,
# and only if that overflows too is the overflow left to detailed routing.
proc end_incremental_route {} {
    set report $::env(OUT_DIR)/route_congestion.rpt
    if {![catch {global_route -end_incremental -congestion_report_file $report} message]} {
        return
    }
    if {![string match *GRT-0116* $message]} {
        error $message
    }
    puts "route: the incremental global route ended with overflow, every net is routed again"
    if {[catch {global_route -congestion_report_file $report -verbose} message]} {
        if {![string match *GRT-0116* $message]} {
            error $message
        }
        puts "route: the full global route ended with overflow too, which is left to detailed routing"
        global_route -congestion_report_file $report -verbose -allow_congestion
    }
}

# repair at global route
estimate_parasitics -global_routing
read_stage_constraints
report_corners "global route balanced"
set before [closing_figures]
repair_design
global_route -start_incremental
detailed_placement
end_incremental_route

# A repair that reaches its buffer limit stops with an error. The stage
# then goes on, and what is left shows in its reports and goes to the ECO.
estimate_parasitics -global_routing
if {[catch {repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
    -max_buffer_percent 10 -repair_tns 100} message]} {
    puts "route: repair stopped: $message"
}
global_route -start_incremental
detailed_placement
end_incremental_route
global_connect
estimate_parasitics -global_routing

# second setup repair
# Legalizing the hold buffers moves the cells that the repair had sized in
# place. On the top netlist of run top-17 the repair's 1,497 hold buffers
# took setup at SS from +10.5 to -17.0 ps once legal, so setup is repaired
# again on the legal placement where it is short of its margin.
set setup_after_hold [worst_slack -max -corner slow]
if {$setup_after_hold < $::env(SETUP_MARGIN)} {
    puts [format "route: setup %.1f ps at SS after legalizing the repair, repaired again" $setup_after_hold]
    if {[catch {repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_buffer_percent 10 -repair_tns 100} message]} {
        puts "route: second setup repair stopped: $message"
    }
    global_route -start_incremental
    detailed_placement
    end_incremental_route
    global_connect
    estimate_parasitics -global_routing
}
check_placement -verbose
set global_figures [report_corners "global route repaired"]

# The repair is judged on the global route's parasitics before and after,
# and the stage stops before detailed routing when it made things worse.
set tolerance 5.0
lassign [closing_compare "route repair" $before [closing_figures] $tolerance] guard_line faults
if {[llength $faults]} {
    set report [open $::env(OUT_DIR)/route_summary.txt w]
    puts $report "global route: $global_figures"
    puts $report "refused: $guard_line"
    close $report
    write_db $::env(OUT_DIR)/routed.odb
    closing_refuse "route repair" $faults $::env(OUT_DIR)/routed.odb
}

# antennas
# The kit's technology LEF carries no antenna rules, so check_antennas has
# nothing to judge and no diodes are inserted.

# detailed route
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $::env(OUT_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count $::env(THREADS)
set violations [detailed_route_num_drvs]
write_db $::env(OUT_DIR)/routed.odb

# extraction
# The kit has one set of extraction rules. The parasitics are read back for
# each corner, since reading them once leaves the fast corner's hold off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_DIR)/routed.spef
read_spef -corner slow $::env(OUT_DIR)/routed.spef
read_spef -corner fast $::env(OUT_DIR)/routed.spef

# reports
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} \
    -format full_clock_expanded > $::env(OUT_DIR)/route_paths.txt
foreach corner {slow fast} {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {fanout cap slew} \
        -format full_clock_expanded >> $::env(OUT_DIR)/route_paths.txt
}
report_clocks $::env(OUT_DIR)/route
set flat [report_flat_latency]
set clock_routes [clock_route_lines $block {core_clk clock_trunk_0_y clock_trunk_1_y}]
foreach line $clock_routes {
    puts "clock route: $line"
}

lassign [count_cells] all logic slvt cell_area tap_area
set summary [format "%s, drc %d, cells %d, without taps %d, slvt %.1f%%, cell area %.1f um2" \
    [report_corners extracted] $violations $all $logic [expr {100.0 * $slvt / $logic}] $cell_area]
puts "route: $summary"
set report [open $::env(OUT_DIR)/route_summary.txt w]
puts $report "global route: $global_figures"
puts $report "guard: $guard_line"
puts $report "routed: $summary"
puts $report [join $flat \n]
puts $report [join $clock_routes \n]
close $report

if {$violations} {
    puts "route: detailed routing left $violations violations, see route_drc.rpt"
}
