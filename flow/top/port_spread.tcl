source flow/common.tcl
source flow/top/leaves.tcl

# Port registers by edge
# The specification holds the core_clk port registers to 5% of the period
# of the mean clock arrival of all the top's registers (Specification,
# clocking). This report gives, for one corner in a session of its own and
# on the final database's extracted parasitics, each edge's port registers:
# how many, the earliest and the latest arrival against that mean, and how
# many lie outside the window, and the worst clock slew at a clock pin. It
# is a report of the build, not a check: the sign-off judges both.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(OUT_DIR)/final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(OUT_DIR)/hailar_smd_$::env(CORNER).spef

set period [get_property [get_clocks core_clk] period]
set window [expr {0.05 * [sta::time_ui_sta $period]}]
lassign [::clock_arrival::measure core_clk] name pins means
set mean [lindex [dict values $means] 0]
set arrivals [register_arrivals]

# the edge that a port's pin lies on
set die [$block getDieArea]
proc edge_of {bterm die} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set distances [list \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set best ""
    foreach {side distance} $distances {
        if {$best eq "" || $distance < $nearest} {
            set best $side
            set nearest $distance
        }
    }
    return $best
}

# the clock pins of the registers that each data port reaches or leaves
set edges {}
foreach port [get_ports *] {
    set port_name [get_full_name $port]
    set direction [get_property $port direction]
    if {$port_name in {core_clk pclk core_rst_n presetn scan_en} || [string match scan_* $port_name]} continue
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay max -group_path_count 10000 -endpoint_path_count 1]
        set side endpoint
    } else {
        set paths [find_timing_paths -to $port -path_delay max -group_path_count 10000 -endpoint_path_count 10000]
        set side startpoint
    }
    set edge [edge_of [$block findBTerm $port_name] $die]
    foreach path $paths {
        if {[catch {get_cells -of_objects [get_property $path $side]} cell]} continue
        foreach pin [get_pins -of_objects $cell] {
            set pin_name [get_full_name $pin]
            if {[get_property $pin lib_pin_name] eq "CLK" && [dict exists $arrivals $pin_name]} {
                dict set edges $edge $pin_name [lindex [dict values [dict get $arrivals $pin_name]] 0]
            }
        }
    }
}
if {![dict size $edges]} {
    error "no core_clk port register found"
}

set report [open $::env(OUT_DIR)/port_spread_$::env(CORNER).txt w]
puts $report [format "corner %s: mean arrival of the top's %d core_clk registers %.1f ps, window +-%.2f ps" \
    $::env(CORNER) [dict size $arrivals] [expr {$mean * 1e12}] [expr {$window * 1e12}]]
set worst 0
set outside_all 0
foreach edge [lsort [dict keys $edges]] {
    set offsets {}
    set latest ""
    set earliest ""
    dict for {pin time} [dict get $edges $edge] {
        set offset [expr {$time - $mean}]
        lappend offsets $offset
        if {$latest eq "" || $offset > [lindex $latest 1]} { set latest [list $pin $offset] }
        if {$earliest eq "" || $offset < [lindex $earliest 1]} { set earliest [list $pin $offset] }
    }
    set outside [llength [lmap offset $offsets {expr {abs($offset) > $window ? 1 : [continue]}}]]
    incr outside_all $outside
    set worst [expr {max($worst, abs([lindex $earliest 1]), abs([lindex $latest 1]))}]
    puts $report [format "%-5s %3d registers, %+6.1f to %+6.1f ps, %d outside; earliest %s, latest %s" \
        $edge [llength $offsets] [expr {[lindex $earliest 1] * 1e12}] [expr {[lindex $latest 1] * 1e12}] \
        $outside [lindex $earliest 0] [lindex $latest 0]]
}
puts $report [format "all   worst %.1f ps from the mean, %d outside the window" [expr {$worst * 1e12}] $outside_all]

# worst clock slew at a register's or a macro's clock pin
set slew_worst 0
set slew_pin ""
foreach pin [all_registers -clock_pins] {
    foreach kind {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $kind]
        if {$slew > $slew_worst} {
            set slew_worst $slew
            set slew_pin [get_full_name $pin]
        }
    }
}
puts $report [format "clock slew: worst %.1f ps at %s" $slew_worst $slew_pin]
close $report
puts [exec cat $::env(OUT_DIR)/port_spread_$::env(CORNER).txt]
