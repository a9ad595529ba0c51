source flow/common.tcl
source flow/top/corners.tcl
source flow/top/leaves.tcl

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

# port leaves at global route
# Routed globally, the port leaves move against the mean of all the top's
# registers, which the sign-off's port check takes as its reference (the
# west edge's input registers came out 47 ps late in run top-08, where the
# estimate had shown 16). With the global route's parasitics, the clock
# stage's port leaf balance is repeated until every port leaf lies within
# its window of that mean at both corners.
proc balance_port_leaves {window} {
    set arrivals [register_arrivals]
    set names [lmap name [port_clock_pins] {
        if {![dict exists $arrivals $name]} continue
        set name
    }]
    for {set round 0} {$round < 6} {incr round} {
        estimate_parasitics -global_routing
        set offsets [port_leaf_offsets $names]
        set steps [port_leaf_steps $offsets $window]
        puts "port leaf balance at global route $round: [dict size $offsets] leaves, [port_leaf_spread $offsets], [llength $steps] steps"
        if {![llength $steps]} break
        global_route -start_incremental
        apply_port_leaf_steps $steps
        detailed_placement
        global_route -end_incremental
    }
}

# The incremental global router fails on the clock root while it keeps the
# tree's double-spacing rule. In a rebuild at commit 5aa7101 the first trunk
# buffer moved the offset the wrong way and the fourth round stopped with
# GRT-0183 (heap underflow in the 3D maze route of core_clk), although a
# full global route of that placement routed the net with or without the
# rule. Without the rule every incremental round routes, so the root net
# takes default width and spacing.
[$block findNet core_clk] setNonDefaultRule NULL

set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $min_layer-$max_layer -clock $::env(MIN_CLOCK_LAYER)-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $::env(ROUTE_ADJUSTMENT)
global_route
estimate_parasitics -global_routing
report_corners "global route"
balance_trunk $block $::env(CLOCK_DELAY_BUFFER)
balance_port_leaves 15e-12
estimate_parasitics -global_routing
lassign [clock_slew] slew pin
puts [format "clock slew at global route: %.1f ps at %s" $slew $pin]
write_db $::env(OUT_DIR)/balanced.odb
