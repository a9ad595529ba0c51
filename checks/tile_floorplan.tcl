read_db $::env(TILE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {name ok detail} {
    global failures
    puts [format "%-14s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} {
        incr failures
    }
}

# utilization
# The outline is redrawn from the placed area whenever the figure leaves
# 56 to 60%. Repair and timing-driven sizing move the cell area by about one
# point from run to run, and RTL edits before the freeze by about another.
set target 58.0
set tolerance 2.0
set area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
verdict utilization [expr {abs($utilization - $target) <= $tolerance}] \
    [format "%.1f%% against %.0f%% +/- %.0f" $utilization $target $tolerance]

# pins
# Signal pins lie on the top edge, which faces the spine channel, on M4 to
# M6. Supply pins are the M6 straps.
set max_level [[$tech findLayer M6] getRoutingLevel]
set off_edge {}
set bad_layer {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne "M6"} {
                    lappend bad_layer "[$bterm getName] $layer"
                }
                continue
            }
            incr signal_pins
            if {[$box yMax] != [$die yMax] || [$box xMin] < [$die xMin] || [$box xMax] > [$die xMax]} {
                lappend off_edge [$bterm getName]
            }
            if {$layer ni {M4 M5 M6}} {
                lappend bad_layer "[$bterm getName] $layer"
            }
        }
    }
}
verdict pin_edge [expr {![llength $off_edge]}] \
    "[llength $off_edge] of $signal_pins signal pins off the top edge [lrange $off_edge 0 4]"
verdict pin_layers [expr {![llength $bad_layer]}] "[llength $bad_layer] pins on a wrong layer [lrange $bad_layer 0 4]"

# routing layers
set flow_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
verdict flow_layers [expr {$flow_layer ne "NULL" && [$flow_layer getRoutingLevel] <= $max_level}] \
    "the flow routes up to $::env(MAX_ROUTING_LAYER), the tile may use M1 to M6"
proc top_level {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set level 0
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$code == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } elseif {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_POINT $odb::dbWireDecoder_RECT]} {
            set layer [$decoder getLayer]
        } else {
            continue
        }
        set level [expr {max($level, [$layer getRoutingLevel])}]
    }
    return $level
}

set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] > $max_level} {
                lappend high [$net getName]
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [top_level $wire] > $max_level} {
        lappend high [$net getName]
    }
}
set high [lsort -unique $high]
verdict wire_layers [expr {![llength $high]}] "[llength $high] nets with shapes above M6 [lrange $high 0 4]"

# slices
set slots [open $::env(SLICES)]
gets $slots
set count 0
set moved {}
while {[gets $slots line] >= 0} {
    lassign [split $line \t] name band bit x y orient
    incr count
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend moved "$name (missing)"
        continue
    }
    lassign [$inst getLocation] inst_x inst_y
    if {$inst_x != round($x * $dbu) || $inst_y != round($y * $dbu)} {
        lappend moved $name
    }
}
close $slots
verdict slices [expr {$count && ![llength $moved]}] \
    "[llength $moved] of $count slice registers off their slots [lrange $moved 0 4]"

source checks/scan_ready.tcl
check_scan $block

if {$failures} {
    puts "tile floorplan: $failures checks failed"
    exit 1
}
puts "tile floorplan: all checks passed"
