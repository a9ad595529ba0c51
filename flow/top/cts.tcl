source flow/common.tcl
source flow/top/corners.tcl
source flow/top/leaves.tcl

read_db $::env(OUT_DIR)/scan.odb
set block [ord::get_db_block]

# The platform's clock wire model is about 2.7 times the resistance of M5,
# which carries the trunks, so the clock nets are estimated on M5 instead.
set_parasitic_model
set_wire_rc -clock -layer M5
read_constraints $::env(SDC)

# macros off the tree
# The tree builder puts macros and clock gates on one macro tree, so that
# the gates would be balanced against the tiles' insertion delay and the
# SRAMs clocked far ahead of their registers. The tiles' and SRAMs' clock
# pins are therefore left out while the tree is built. The SRAMs then join
# the register tree and the tiles get a trunk of their own.
set srams {}
set tiles {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::env(SRAM_MASTER)} {
        [$inst findITerm clk] disconnect
        lappend srams $inst
    } elseif {$master eq "smd_tile"} {
        [$inst findITerm core_clk] disconnect
        lappend tiles $inst
    }
}
set tiles [lmap name [lsort -dictionary [lmap tile $tiles {$tile getName}]] {$block findInst $name}]

# clock trees
# core_clk enters at the mouth of the spine channel and pclk on the south
# edge.
set_dont_use [get_lib_cells $::env(REPAIR_DONT_USE)]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
    -sink_clustering_enable -repair_clock_nets

# port leaves and long leaves
# Port registers are held to 5% of the period of the mean arrival of all the
# top's registers. Run top-10 had u_feeder.word_valid_q_reg on a leaf with
# ten argmax registers, so that no delay could move it alone. Groups of
# nearby port registers, 16 at most within 20 um, get leaves of their own.
# Registers more than 25 um from their leaf buffer get a twin of it beside
# them, because the far end of the winner gate's leaf in run top-10 saw
# 79 ps of clock slew at TT.
set_propagated_clock [all_clocks]
set micron [$block getDbUnitsPerMicron]
set arrivals [register_arrivals]
set port_names [lmap name [port_clock_pins] {
    if {![dict exists $arrivals $name]} continue
    set name
}]
puts "port leaves: [separate_port_leaves $port_names [expr {10 * $micron}] 16] for [llength $port_names] port registers"
puts "long leaves: [split_long_leaves [expr {25 * $micron}] 16] twins"
set port_leaves {}
foreach name $port_names {
    dict set port_leaves [[[db_iterm $name] getNet] getName] 1
}

# west port branch
# The port registers beside the clock pin would take their clock back along
# the spine, the top's longest clock wire, and came out 50 ps late at SS and
# 62 ps at FF after routing (run top-11). Their leaves are fed from the
# clock pin's own net through a chain of delay buffers instead, and the
# port leaf balance below sets the chain's length. A chain of the clock
# stage's LVT delay buffers slows 1.73 times from FF to SS against 1.56
# for the top's mean arrival, so that the chain-fed leaves lay 28 ps late
# at SS and 28 ps early at FF once centred; the input registers' hold at
# SS then took about 440 hold buffers around the clock pin, whose nets the
# router led around the crowd at up to 64 fF (run top-12). The chain is
# therefore built of SLVT buffers, which slow 1.64 times (kit tables at
# 10 ps and 6 fF), and the whole chain keeps that kind.
set clock_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set branch 0
dict for {leaf one} $port_leaves {
    set driver [leaf_driver [$block findNet $leaf]]
    if {$driver eq ""} continue
    lassign [$driver getLocation] x y
    if {abs($x - [$clock_pin xMin]) + abs($y - [$clock_pin yMin]) > 60 * $micron} continue
    set head [$driver findITerm A]
    $head disconnect
    $head connect [$block findNet core_clk]
    set ::port_delay_master $::env(CLOCK_BRANCH_BUFFER)
    apply_port_leaf_steps [list [list delay $head 24]]
    unset ::port_delay_master
    incr branch
}
puts "port leaves fed from the clock pin: $branch"

# leaf balance
# The tree builder spreads the top's registers over more than 100 ps, since
# the tree is centred on the top region and the spine flops hang on short
# branches. Each round adds one delay buffer to every leaf still short of
# the 95th percentile of leaf means at the slow corner, then legalizes and
# measures again. Larger steps overshot, because the legalizer spreads the
# chains in the full spine rows. The port leaves are left to a balance of
# their own against the mean.
set_propagated_clock [all_clocks]
set db [ord::get_db]
set delay_master [$db findMaster $::env(CLOCK_DELAY_BUFFER)]
set delay_count 0

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# A chain of count buffers goes in front of the pin, placed beside it.
proc delay_pin {iterm count} {
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
        set name "clock_delay_$::delay_count"
        incr ::delay_count
        set inst [odb::dbInst_create $::block $::delay_master $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $::block "${name}_y"]
        [$inst findITerm Y] connect $net
    }
    $iterm disconnect
    $iterm connect $net
}

proc leaf_means {} {
    detailed_placement
    estimate_parasitics -placement
    set leaves {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend leaves [[$iterm getNet] getName] [dict get $corners slow]
    }
    return [dict map {name values} $leaves {mean $values}]
}

# A leaf's delay goes in front of the buffer that drives it. Where the net
# also drives buffers further down, which the delay would move too, its
# registers are first moved behind a delay buffer of their own. A leaf
# that a clock gate or the port drives is left as it is. The tree
# builder's dummy loads drive nothing and count as neither.
proc delay_leaf {leaf} {
    set net [$::block findNet $leaf]
    set input ""
    set registers {}
    set mixed 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isOutputSignal]} {
            set input [$inst findITerm A]
        } elseif {[$master isSequential] || [$master isBlock]} {
            lappend registers $iterm
        } else {
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                set mixed 1
            }
        }
    }
    if {$input eq "" || $input eq "NULL"} {
        return 0
    }
    if {!$mixed} {
        delay_pin $input 1
        return 1
    }
    set name "clock_delay_$::delay_count"
    incr ::delay_count
    set inst [odb::dbInst_create $::block $::delay_master $name]
    lassign [[$input getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $::block "${name}_y"]
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    return 1
}

set means [leaf_means]
set sorted [lsort -real [dict values $means]]
set target [lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]]
for {set round 0} {$round < 12} {incr round} {
    puts [format "leaf balance %d: %d leaves from %.1f to %.1f ps, target %.1f ps" $round [dict size $means] \
        [expr {[lindex $sorted 0] * 1e12}] [expr {[lindex $sorted end] * 1e12}] [expr {$target * 1e12}]]
    set added 0
    dict for {name value} $means {
        if {$target - $value >= 12e-12 && ![dict exists $port_leaves $name]} {
            incr added [delay_leaf $name]
        }
    }
    if {!$added} break
    set means [leaf_means]
    set sorted [lsort -real [dict values $means]]
}
puts [format "leaf balance: %d delay buffers, leaves from %.1f to %.1f ps" $delay_count \
    [expr {[lindex $sorted 0] * 1e12}] [expr {[lindex $sorted end] * 1e12}]]

# srams on the register tree
# Each SRAM clock pin gets a buffer of its own beside the pin, a twin of the
# leaf buffer of the nearest ungated core_clk flop. The SRAM then switches
# with the delay buffer's registers, and its large clock pin does not slow
# their leaf.
proc ungated {net} {
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] isSequential]} {
            return 0
        }
        set next [$driver findITerm A]
        if {$next eq "NULL" || [$next getNet] eq "NULL"} {
            return 0
        }
        set net [$next getNet]
    }
    return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}]
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach sram $srams {
    lassign [center [[$sram findITerm clk] getBBox]] pin_x pin_y
    set best ""
    set best_distance inf
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} continue
        set flop_clock [$inst findITerm CLK]
        if {$flop_clock eq "NULL" || [$flop_clock getNet] eq "NULL"} continue
        lassign [center [$inst getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance && [ungated [$flop_clock getNet]]} {
            set best_distance $distance
            set best $inst
        }
    }
    set leaf [[$best findITerm CLK] getNet]
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} {
            set parent [[[$iterm getInst] findITerm A] getNet]
            set master [[$iterm getInst] getMaster]
        }
    }
    set name "[string map {. _} [$sram getName]]_clock"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set output [odb::dbNet_create $block "${name}_y"]
    [$buffer findITerm Y] connect $output
    [$sram findITerm clk] connect $output
    puts "[$sram getName] clock from [$parent getName], beside [$best getName]"
}

# tile trunk
# The trunk runs along the spine channel as a binary tree of equal
# branches, from the mouth to the middle of the array, then to the middle
# of each half, then to a tap between the two tiles of each column. Each
# tap drives the clock pins of its column's two tiles.
set trunk_master [$db findMaster $::env(CLOCK_ROOT_BUFFER)]
set core [$block getCoreArea]
set lower [[lindex $tiles 0] getBBox]
set upper [[lindex $tiles 1] getBBox]
set spine_y [expr {([$lower yMax] + [$upper yMin]) / 2}]
set trunk_count 0

proc trunk_buffer {x input_net} {
    set name "clock_trunk_$::trunk_count"
    incr ::trunk_count
    set inst [odb::dbInst_create $::block $::trunk_master $name]
    $inst setLocation [expr {int($x) - [$::trunk_master getWidth] / 2}] \
        [expr {$::spine_y - [$::trunk_master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output [odb::dbNet_create $::block "${name}_y"]
    [$inst findITerm Y] connect $output
    return $output
}

set taps {}
for {set column 0} {$column < 4} {incr column} {
    lappend taps [lindex [center [[[lindex $tiles [expr {2 * $column}]] findITerm core_clk] getBBox]] 0]
}
set clock_net [$block findNet core_clk]
set root [trunk_buffer [$core xMin] $clock_net]
set middle [trunk_buffer [expr {([lindex $taps 1] + [lindex $taps 2]) / 2}] $root]
for {set half 0} {$half < 2} {incr half} {
    set first [lindex $taps [expr {2 * $half}]]
    set second [lindex $taps [expr {2 * $half + 1}]]
    set branch [trunk_buffer [expr {($first + $second) / 2}] $middle]
    foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
        set tap [trunk_buffer [lindex $taps $column] $branch]
        foreach tile [lrange $tiles [expr {2 * $column}] [expr {2 * $column + 1}]] {
            [$tile findITerm core_clk] connect $tap
        }
    }
}
puts "tile trunk: $trunk_count buffers"

# trunk balance
# A tile's registers see its pin arrival plus its insertion delay, taken as
# the middle of the view's min and max clock_tree_path. Delay buffers are
# added at the mouth, one at a time, in front of the trunk or in front of
# the top's own trees, until the tiles' registers and the top's registers
# have the same mean arrival at the slow corner to within one buffer.
set_propagated_clock [all_clocks]

set insertion [dict create slow [mean [tile_insertion $::env(TILE_SLOW_LIB)]] \
    fast [mean [tile_insertion $::env(TILE_FAST_LIB)]]]

# tiles' mean minus the top's mean, per corner, in seconds
proc clock_offsets {} {
    estimate_parasitics -placement
    set top {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
        dict for {corner time} $corners {
            dict lappend top $corner $time
        }
    }
    set offsets {}
    dict for {corner values} $top {
        set tile_values {}
        foreach tile $::tiles {
            set vertex [lindex [[get_pins [$tile getName]/core_clk] vertices] 0]
            set arrival [dict get [::clock_arrival::at_vertex $vertex rise 1] core_clk $corner]
            lappend tile_values [expr {$arrival + [dict get $::insertion $corner]}]
        }
        dict set offsets $corner [expr {[mean $tile_values] - [mean $values]}]
    }
    return $offsets
}

# One buffer goes in front of the pins given, which leave the clock net for
# the buffer's output.
proc delay_pins {net iterms} {
    set name "clock_delay_$::delay_count"
    incr ::delay_count
    set inst [odb::dbInst_create $::block $::delay_master $name]
    lassign [[[lindex $iterms 0] getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $::block "${name}_y"]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    return [$inst findITerm A]
}

set trunk_head [[$block findInst clock_trunk_0] findITerm A]
set top_heads {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $trunk_head} {
        lappend top_heads $iterm
    }
}
set previous ""
for {set round 0} {$round < 20} {incr round} {
    set offsets [clock_offsets]
    set offset [dict get $offsets slow]
    puts [format "trunk balance %d: tiles minus top %.1f ps slow, %.1f ps fast" $round \
        [expr {$offset * 1e12}] [expr {[dict get $offsets fast] * 1e12}]]
    if {$previous ne "" && $offset * $previous <= 0} break
    if {abs($offset) < 5e-12} break
    set previous $offset
    if {$offset > 0} {
        set top_heads [list [delay_pins $clock_net $top_heads]]
    } else {
        set trunk_head [delay_pins $clock_net [list $trunk_head]]
    }
}
puts "trunk balance: $delay_count delay buffers"

# pclk balance
# In shift mode one tester clock drives both clock pins, and the APB
# bridge's crossings then see the whole difference in latency as skew. The
# small pclk tree gets delay buffers at its root until its registers' mean
# arrival is within one buffer of core_clk's at the slow corner.
proc clock_means {corner} {
    estimate_parasitics -placement
    set means {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set values {}
        dict for {pin corners} $pins {
            lappend values [dict get $corners $corner]
        }
        dict set means $clock [mean $values]
    }
    return $means
}

set bus_net [$block findNet pclk]
set bus_heads {}
foreach iterm [$bus_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend bus_heads $iterm
    }
}
for {set round 0} {$round < 40} {incr round} {
    set means [clock_means slow]
    set offset [expr {[dict get $means core_clk] - [dict get $means pclk]}]
    puts [format "pclk balance %d: core_clk minus pclk %.1f ps" $round [expr {$offset * 1e12}]]
    if {$offset < 10e-12} break
    set bus_heads [list [delay_pins $bus_net $bus_heads]]
}

# port leaf balance
# The port leaves are brought within 15 ps of the mean of all the top's
# registers at both corners.
for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set offsets [port_leaf_offsets $port_names]
    set steps [port_leaf_steps $offsets 15e-12]
    puts "port leaf balance $round: [dict size $offsets] leaves, [port_leaf_spread $offsets], [llength $steps] steps"
    if {![llength $steps]} break
    apply_port_leaf_steps $steps
    detailed_placement
}

set means [dict values [leaf_means]]
puts [format "leaf means after the trunk: %.1f to %.1f ps" [expr {[tcl::mathfunc::min {*}$means] * 1e12}] \
    [expr {[tcl::mathfunc::max {*}$means] * 1e12}]]
lassign [clock_slew] slew pin
puts [format "clock slew: %.1f ps at %s" $slew $pin]
global_connect

# constraints after the tree
# The port delays are taken from the mean propagated arrival at the
# registers, which exists only once the tree is built.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_max_transition 150 [current_design]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners "before repair"
puts "cts: [keep_input_nets] input port nets kept from repair"

# scan enable
# scan_en is held low by case analysis in this mode, so repair_design would
# leave its loads on the port. It is repaired with the case analysis lifted
# and then held again.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# repair
# Setup and hold are repaired at both corners at once. The SRAM inputs need
# about 50 ps of hold at every corner.
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
    -max_buffer_percent 30 -repair_tns 100

# Shift paths between flops of one clock and across the tiles pass the
# scan_en gates, so their hold is repaired once more with scan_en free.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30
set_case_analysis 0 [get_ports scan_en]

detailed_placement
write_db $::env(OUT_DIR)/cts_unmirrored.odb
