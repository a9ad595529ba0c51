source flow/common.tcl
source flow/top/corners.tcl

read_db $::env(OUT_DIR)/cts.odb
set block [ord::get_db_block]
set_parasitic_model
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# trunk balance at global route
# The clock stage balances the tile trunk against the top's own tree on
# estimated wires. Routed globally, the top's leaves come out slower and the
# trunk faster (48 ps apart at SS in run top-08), which shows as hold misses
# from the tiles into the argmax and setup misses into the tiles. The trunk
# or the top's tree gets one delay buffer at a time, with the global route's
# parasitics, until the tiles' mean register arrival meets the top's. The
# resizer stops with EST-0104 after these edits in the same session, so the
# balanced database is written here and routed in a session of its own.

proc balance_mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# tiles' mean minus the top's mean at one corner, in seconds
proc trunk_offset {corner} {
    estimate_parasitics -global_routing
    set lib $::env([dict get {slow TILE_SLOW_LIB fast TILE_FAST_LIB} $corner])
    set insertion [balance_mean [tile_insertion $lib]]
    set top {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
        lappend top [dict get $corners $corner]
    }
    set tiles {}
    foreach pin [get_pins u_tile*/core_clk] {
        set vertex [lindex [$pin vertices] 0]
        lappend tiles [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] core_clk $corner] + $insertion}]
    }
    return [expr {[balance_mean $tiles] - [balance_mean $top]}]
}

# the pin on core_clk that leads to the trunk
proc trunk_entry {block} {
    set iterm [[$block findInst clock_trunk_0] findITerm A]
    while {[llength [[$iterm getNet] getBTerms]] == 0} {
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                set iterm [[$driver getInst] findITerm A]
            }
        }
    }
    return $iterm
}

proc balance_trunk {block master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set clock_net [$block findNet core_clk]
    set previous ""
    set count 0
    for {set round 0} {$round < 12} {incr round} {
        set offset [trunk_offset slow]
        puts [format "trunk balance %d: tiles minus top %.1f ps slow, %.1f ps fast" $round \
            [expr {$offset * 1e12}] [expr {[trunk_offset fast] * 1e12}]]
        if {abs($offset) < 8e-12} break
        if {$previous ne "" && $offset * $previous <= 0} break
        set previous $offset

        global_route -start_incremental
        set entry [trunk_entry $block]
        set pins {}
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isInputSignal] && ($offset > 0) != ($iterm eq $entry)} {
                lappend pins $iterm
            }
        }
        set name "clock_route_delay_$count"
        incr count
        set inst [odb::dbInst_create $block $master $name]
        lassign [[[lindex $pins 0] getInst] getLocation] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $block "${name}_y"]
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $output
        }
        [$inst findITerm A] connect $clock_net
        [$inst findITerm Y] connect $output

        detailed_placement
        global_route -end_incremental
    }
    puts "trunk balance at global route: $count delay buffers"
}

# port registers
# Sign-off holds the registers on the data ports to within 5% of the period
# of their mean arrival. Routed, the west edge's input registers came out
# 47 ps after that mean at SS and 49 ps at FF, at the end of a long clock
# wire, and the delay line's output registers up to 42 ps before it (run
# top-08), where the estimate had shown 16 and 23 ps. With the global
# route's parasitics, every leaf whose port registers lie below their mean
# gets one delay buffer in front of its registers, a round at a time, until
# the latest port register is within the window of the mean at both
# corners.
proc port_clock_pins {} {
    set pins {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in {core_clk pclk core_rst_n presetn scan_en} || [string match scan_* $name]} continue
        if {$direction ni {input output}} continue
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $port -path_delay max -group_path_count 10000 -endpoint_path_count 1]
            set side endpoint
        } else {
            set paths [find_timing_paths -to $port -path_delay max -group_path_count 10000 -endpoint_path_count 10000]
            set side startpoint
        }
        foreach path $paths {
            if {[catch {get_cells -of_objects [get_property $path $side]} cell]} continue
            foreach pin [get_pins -of_objects $cell] {
                if {[get_property $pin lib_pin_name] eq "CLK"} {
                    dict set pins [get_full_name $pin] 1
                }
            }
        }
    }
    return [dict keys $pins]
}

# port register arrivals by leaf net, and the mean and latest at each corner
proc port_arrivals {names} {
    estimate_parasitics -global_routing
    set arrivals {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
        if {[get_full_name $pin] in $names} {
            dict set arrivals [[[sta::sta_to_db_pin $pin] getNet] getName] [get_full_name $pin] $corners
        }
    }
    set figures {}
    foreach corner {slow fast} {
        set values {}
        dict for {leaf pins} $arrivals {
            dict for {pin corners} $pins {
                lappend values [dict get $corners $corner]
            }
        }
        set mean [balance_mean $values]
        dict set figures $corner [list $mean [expr {[tcl::mathfunc::max {*}$values] - $mean}] \
            [expr {$mean - [tcl::mathfunc::min {*}$values]}]]
    }
    return [list $arrivals $figures]
}

proc balance_ports {block master_name window} {
    set master [[ord::get_db] findMaster $master_name]
    set names [port_clock_pins]
    set count 0
    for {set round 0} {$round < 6} {incr round} {
        lassign [port_arrivals $names] arrivals figures
        set late 0
        set text {}
        foreach corner {slow fast} {
            lassign [dict get $figures $corner] mean after before
            set late [expr {max($late, $after)}]
            lappend text [format "%s mean %.1f ps, +%.1f/-%.1f ps" $corner [expr {$mean * 1e12}] \
                [expr {$after * 1e12}] [expr {$before * 1e12}]]
        }
        puts "port balance $round: [llength $names] registers, [join $text {, }]"
        if {$late <= $window} break

        set mean [lindex [dict get $figures slow] 0]
        set leaves {}
        dict for {leaf pins} $arrivals {
            set values {}
            dict for {pin corners} $pins {
                lappend values [dict get $corners slow]
            }
            if {[balance_mean $values] < $mean} {
                lappend leaves $leaf
            }
        }
        if {![llength $leaves]} break

        global_route -start_incremental
        foreach leaf $leaves {
            set net [$block findNet $leaf]
            set registers {}
            set location ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set location [[$iterm getInst] getLocation]
                } elseif {[[[$iterm getInst] getMaster] isSequential]} {
                    lappend registers $iterm
                }
            }
            set name "clock_port_delay_$count"
            incr count
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation {*}$location
            $inst setPlacementStatus PLACED
            set output [odb::dbNet_create $block "${name}_y"]
            foreach iterm $registers {
                $iterm disconnect
                $iterm connect $output
            }
            [$inst findITerm A] connect $net
            [$inst findITerm Y] connect $output
        }
        detailed_placement
        global_route -end_incremental
    }
    puts "port balance at global route: $count delay buffers"
}

set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $min_layer-$max_layer -clock $::env(MIN_CLOCK_LAYER)-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $::env(ROUTE_ADJUSTMENT)
global_route
estimate_parasitics -global_routing
report_corners "global route"
balance_trunk $block $::env(CLOCK_DELAY_BUFFER)
balance_ports $block $::env(CLOCK_DELAY_BUFFER) 25e-12
write_db $::env(OUT_DIR)/balanced.odb
