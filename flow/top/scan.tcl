source flow/common.tcl
source flow/scan.tcl

read_libraries
read_db $::env(OUT_DIR)/placed.odb
set block [ord::get_db_block]
set db [ord::get_db]

# clock of each scan flop
# A flop's clock net is followed back through clock gates and buffers to
# its clock port.
proc clock_port {net} {
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} {
            set next [$driver findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set domains [dict create core_clk {} pclk {}]
foreach inst [scan_flops] {
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domains $port]} {
        error "scan flop [$inst getName] is clocked from '$port'"
    }
    dict lappend domains $port $inst
}
set bus_flops [dict get $domains pclk]
set core_flops [dict get $domains core_clk]
puts "scan flops: core_clk [llength $core_flops], pclk [llength $bus_flops]"

# chain order
# The core_clk flops are ordered in vertical strips from the east edge to
# the west, up one strip and down the next, and cut into four runs of
# consecutive flops. All pclk flops go at the head of chain 0, where the
# APB ports are, so that only that chain changes clock, and only once.
proc serpentine {flops strip} {
    set placed {}
    foreach inst $flops {
        lassign [instance_center $inst] x y
        lappend placed [list $inst [expr {-($x / $strip)}] $y]
    }
    set ordered {}
    set column ""
    set run {}
    set upward 1
    foreach entry [lsort -integer -index 1 $placed] {
        if {[lindex $entry 1] ne $column && [llength $run]} {
            lappend ordered {*}[lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] -index 2 $run]
            set upward [expr {!$upward}]
            set run {}
        }
        set column [lindex $entry 1]
        lappend run $entry
    }
    lappend ordered {*}[lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] -index 2 $run]
    return [lmap entry $ordered {lindex $entry 0}]
}

set dbu [$block getDbUnitsPerMicron]
set strip [expr {10 * $dbu}]
set core_order [serpentine $core_flops $strip]
set bus_order [serpentine $bus_flops $strip]
set chain_count 4
set total [expr {[llength $core_order] + [llength $bus_order]}]
set runs {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {($chain + 1) * $total / $chain_count - $chain * $total / $chain_count}]
    if {$chain == 0} {
        set length [expr {$length - [llength $bus_order]}]
    }
    lappend runs [lrange $core_order $first [expr {$first + $length - 1}]]
    incr first $length
}

proc place_near {inst x y} {
    set core [$::block getCoreArea]
    set master [$inst getMaster]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc new_cell {master name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    place_near $inst $x $y
    return $inst
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A pin tied off in the netlist is freed, and its tie cell goes with it.
proc free_pin {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    $iterm disconnect
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            remove_dead_cell [$other getInst]
        }
    }
}

set tiles {}
for {set tile 0} {$tile < 8} {incr tile} {
    lappend tiles [$block findInst u_tile$tile]
}

# stitching
# scan_in[k] enters through a buffer at its pin. A DLLx1 lockup latch on
# pclk, open while pclk is low, holds the last pclk flop's bit for the
# first core_clk flop. Each tile's scan_in passes through an AND with
# scan_en, so that it rests at 0 in functional mode as the RTL ties it.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set entries {}
    set port [$block findBTerm "scan_in\[$chain\]"]
    set port_net [$port getNet]
    set buffer [new_cell $::env(SCAN_BUFFER) "scan_in${chain}_buffer" \
        {*}[pin_center [lindex [$port getBPins] 0]]]
    set head [odb::dbNet_create $block "scan_in${chain}_buffered"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $head

    if {$chain == 0} {
        set head [stitch_scan_chain $bus_order $head]
        foreach inst $bus_order {
            lappend entries [list [$inst getName] flop]
        }
        set source [lindex $bus_order end]
        set latch [new_cell $::env(SCAN_LOCKUP) scan_lockup$chain {*}[instance_center $source]]
        [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
        [$latch findITerm D] connect $head
        set head [odb::dbNet_create $block "scan_lockup${chain}_q"]
        [$latch findITerm Q] connect $head
        lappend entries [list [$latch getName] lockup]
    }

    set run [lindex $runs $chain]
    set head [stitch_scan_chain $run $head]
    foreach inst $run {
        lappend entries [list [$inst getName] flop]
    }

    foreach tile $tiles {
        set scan_in [$tile findITerm "scan_in\[$chain\]"]
        free_pin $scan_in
        set name "scan_gate_[$tile getName]_$chain"
        set gate [new_cell $::env(SCAN_GATE) $name {*}[pin_center $scan_in]]
        set gated [odb::dbNet_create $block "${name}_y"]
        [$gate findITerm A] connect $head
        [$gate findITerm B] connect [$block findNet scan_en]
        [$gate findITerm Y] connect $gated
        $scan_in connect $gated

        set scan_out [$tile findITerm "scan_out\[$chain\]"]
        free_pin $scan_out
        set head [odb::dbNet_create $block "[$tile getName]_scan_out_$chain"]
        $scan_out connect $head
        lappend entries [list [$tile getName] tile]
    }

    # scan_out is gated as well, so that it stays 0 in functional mode as
    # the RTL ties it and has no path there.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set gate [new_cell $::env(SCAN_GATE) "scan_gate_out_$chain" {*}[pin_center [lindex [$port getBPins] 0]]]
    set gated [odb::dbNet_create $block "scan_gate_out_${chain}_y"]
    [$gate findITerm A] connect $head
    [$gate findITerm B] connect [$block findNet scan_en]
    [$gate findITerm Y] connect $gated
    drive_scan_port "scan_out\[$chain\]" $gated $::env(SCAN_BUFFER)
    lappend chains $entries
}

# legalize
global_connect
detailed_placement
check_placement -verbose
check_supplies

# constraints and chain lengths
set_parasitic_model
read_constraints $::env(SDC)

set report [open $::env(OUT_DIR)/chains.tsv w]
puts $report "chain\tposition\tinstance\tkind"
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position 0
    set flops 0
    foreach entry [lindex $chains $chain] {
        puts $report "$chain\t$position\t[string map {\\ {}} [join $entry \t]]"
        incr position
        if {[lindex $entry 1] eq "flop"} {
            incr flops
        }
    }
    lappend lengths $flops
}
close $report
puts "scan: top flops per chain [join $lengths {, }], lockup latches 1, tile hops 8 per chain"

write_db $::env(OUT_DIR)/scan.odb
