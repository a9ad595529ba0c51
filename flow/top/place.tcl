source flow/common.tcl

read_libraries
read_db $::env(OUT_DIR)/pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

swap_scan_flops

# ties
# Synthesis leaves one tie cell for each value, which would reach across the
# die. Every load gets its own.
foreach port [list $::env(TIE_LOW_PORT) $::env(TIE_HIGH_PORT)] {
    repair_tie_fanout */$port
}
global_connect
check_supplies

# constraints
# They are read after the swap, so that scan_en held low reaches every SE.
set_parasitic_model
read_constraints $::env(SDC)

# The tiles' input pins carry no slew limit, and the hold cells behind them
# slow down with a slow edge (an HB4 took 417 ps at 267 ps in the flat
# timing of run top-08). Every net of the top is therefore held to 150 ps
# in the flow, which the sign-off constraints do not ask.
set_max_transition 150 [current_design]
remove_buffers

# port buffers
# Each input but the clocks and scan_en gets a buffer at its pin, so that no
# port meets logic directly. scan_en is held by case analysis here and gets
# its buffer tree after the clock tree.
buffer_ports -inputs -buffer_cell $::env(PORT_BUFFER)

# held registers
# Some registers have their place in the floorplan. They are set there by
# name or by port and held while the rest is placed around them, then
# handed to legalization.
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set core [$block getCoreArea]
set held {}

proc hold {inst x y} {
    set x [expr {$x / $::site_width * $::site_width}]
    set y [expr {[$::core yMin] + ($y - [$::core yMin]) / $::row_height * $::row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::held $inst
}

proc block_width {insts rows} {
    set per_row [expr {int(ceil([llength $insts] / double($rows)))}]
    return [expr {$per_row * [[[lindex $insts 0] getMaster] getWidth]}]
}

proc hold_block {insts x0 y_middle rows} {
    set per_row [expr {int(ceil([llength $insts] / double($rows)))}]
    set step [[[lindex $insts 0] getMaster] getWidth]
    set y [expr {$y_middle - $rows * $::row_height / 2}]
    set count 0
    foreach inst $insts {
        if {$count == $per_row} {
            set count 0
            incr y $::row_height
        }
        hold $inst [expr {$x0 + $count * $step}] $y
        incr count
    }
}

# A port reaches its register directly or through the inverter that the
# QN-only flops need, so the search steps through one-input cells.
proc port_register {net direction} {
    for {set step 0} {$step < 3} {incr step} {
        set next ""
        foreach iterm [$net getITerms] {
            set away [expr {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
            if {!$away} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                return $inst
            }
            set signals {}
            foreach other [$inst getITerms] {
                if {[$other isInputSignal] || [$other isOutputSignal]} {
                    lappend signals $other
                }
            }
            if {[llength $signals] == 2} {
                set next [[lindex [lsearch -all -inline -not -exact $signals $iterm] 0] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} break
        set net $next
    }
    return ""
}

proc port_registers {patterns direction} {
    set found {}
    foreach port [get_ports $patterns] {
        set bterm [$::block findBTerm [get_full_name $port]]
        set inst [port_register [$bterm getNet] $direction]
        if {$inst ne ""} {
            lappend found [list $inst $bterm]
        }
    }
    return $found
}

proc pin_y {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc named_flops {pattern} {
    set flops {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

set lower [[$block findInst u_tile0] getBBox]
set upper [[$block findInst u_tile1] getBBox]
set spine_y [expr {([$lower yMax] + [$upper yMin]) / 2}]
set spine_east [[[$block findInst u_tile6] getBBox] xMax]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
    set box [[$block findInst u_tile[expr {2 * $column}]] getBBox]
    lappend column_x [expr {([$box xMin] + [$box xMax]) / 2}]
}

# The first argmax level compares the two tiles of a column, so each pair's
# flops sit in the spine channel between them, under the column's middle.
# The second level hands its winner on to the top region, so each of its
# nodes sits midway between its western pair and the east end of the spine
# channel, which shares the longest wire of the tree between two cycles.
# The placer's regions can't serve here: it counts the tiles that border a
# region as lying inside it.
for {set column 0} {$column < 4} {incr column} {
    set flops [named_flops u_argmax.u_pair$column.*]
    hold_block $flops [expr {[lindex $column_x $column] - [block_width $flops 3] / 2}] $spine_y 3
    puts "argmax pair $column: [llength $flops] flops"
}
for {set quad 0} {$quad < 2} {incr quad} {
    set flops [named_flops u_argmax.u_quad$quad.*]
    set x [expr {([lindex $column_x [expr {2 * $quad}]] + $spine_east) / 2}]
    hold_block $flops [expr {$x - [block_width $flops 3] / 2}] $spine_y 3
    puts "argmax quad $quad: [llength $flops] flops"
}

# The core reset synchronizer serves every register of the core domain, most
# of them in the top region, so it sits at the east end of the spine channel
# rather than beside its pin.
set flops [named_flops u_sync_core_rst.*]
hold_block $flops [expr {$spine_east - [block_width $flops 1]}] $spine_y 1
puts "core reset synchronizer: [llength $flops] flops"

# The input registers sit at the mouth of the spine channel on the west
# edge, beside their pins, on the rows that the channel has there.
set inputs {}
foreach entry [port_registers {in_*} in] {
    lappend inputs [lindex $entry 0]
}
set mouth_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= [$core xMin] && [$box yMin] >= [$lower yMax] && [$box yMax] <= [$upper yMin]} {
        incr mouth_rows
    }
}
hold_block $inputs [$core xMin] $spine_y $mouth_rows
puts "input registers: [llength $inputs]"

# The output registers form a column along the east edge, each beside its
# pin. A register that also feeds the core, such as sync_found's, is left
# to the placer, since its port budget is the looser of its two paths.
proc loads {inst} {
    set net [[$inst findITerm QN] getNet]
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
            incr count
        }
    }
    return $count
}

set outputs 0
foreach entry [port_registers {dly_* seed_* sync_found} out] {
    lassign $entry inst bterm
    if {[loads $inst] > 1} continue
    hold $inst [expr {[$core xMax] - 2 * [[$inst getMaster] getWidth]}] [pin_y $bterm]
    incr outputs
}
puts "output registers: $outputs"

# global placement
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
# Placement is timing driven only. The placer's congestion estimate counts
# every bin over a tile or the notch as full, 73% of the die, so its target
# can never be met and its inflation rounds only cost time. The global
# router judges congestion instead.
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

foreach inst $held {
    $inst setPlacementStatus PLACED
}

# repair
estimate_parasitics -placement
repair_design
global_connect

# detailed placement
detailed_placement
check_placement -verbose
check_supplies
check_macros

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} \
    -format full_clock_expanded > $::env(OUT_DIR)/place_paths.txt
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set counts {all 0 taps 0 macros 0 own 0 slvt 0}
set own_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict incr counts all
    if {[$master getType] eq "CORE_WELLTAP"} {
        dict incr counts taps
    } elseif {[$master isBlock]} {
        dict incr counts macros
    } else {
        dict incr counts own
        if {[string match *_SL [$master getName]]} {
            dict incr counts slvt
        }
        set own_area [expr {$own_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set summary [format "cells %d, own without taps %d, slvt %.1f%%, own cell area %.1f um2, wns %.1f ps, tns %.1f ps" \
    [dict get $counts all] [dict get $counts own] [expr {100.0 * [dict get $counts slvt] / [dict get $counts own]}] \
    $own_area $wns $tns]
puts "place: $summary"
set report [open $::env(OUT_DIR)/place_cells.txt w]
puts $report $summary
close $report
if {100.0 * [dict get $counts slvt] / [dict get $counts own] > $::env(SLVT_LIMIT_PCT)} {
    error "SLVT share is above $::env(SLVT_LIMIT_PCT)%"
}

write_db $::env(OUT_DIR)/placed.odb

# picture
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(OUT_DIR)/placed.png
