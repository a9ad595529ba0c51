read_db $::env(TOP_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok detail} {
    global failures
    puts [format "%-16s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} {
        incr failures
    }
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# outline
# The die is an L: its bounding box is 2.5:1 and the northeast notch takes
# 40% of the width and half of the height, each within 2% of the box.
set points {}
set vertices [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$vertices size]} {incr index} {
    set point [$vertices get $index]
    lappend points [list [$point getX] [$point getY]]
}
set points [lsort -unique $points]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
set ratio [expr {double($width) / $height}]
verdict aspect [expr {abs($ratio - 2.5) <= 0.05}] \
    [format "%.1f x %.1f um, %.3f:1 against 2.5:1" [microns $width] [microns $height] $ratio]

set inner {}
foreach point $points {
    lassign $point x y
    if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
        lappend inner $point
    }
}
set northeast [list [$die xMax] [$die yMax]]
set notch_ok [expr {[llength $points] == 6 && [llength $inner] == 1 && $northeast ni $points}]
if {$notch_ok} {
    lassign [lindex $inner 0] notch_x notch_y
    set notch_width [expr {double([$die xMax] - $notch_x) / $width}]
    set notch_height [expr {double([$die yMax] - $notch_y) / $height}]
    set notch_ok [expr {abs($notch_width - 0.4) <= 0.02 && abs($notch_height - 0.5) <= 0.02}]
    set detail [format "%.1f x %.1f um, %.1f%% of the width and %.1f%% of the height" \
        [microns [expr {[$die xMax] - $notch_x}]] [microns [expr {[$die yMax] - $notch_y}]] \
        [expr {100 * $notch_width}] [expr {100 * $notch_height}]]
} else {
    set notch_x [$die xMax]
    set notch_y [$die yMax]
    set detail "the die is not an L notched at its northeast corner ([llength $points] vertices)"
}
verdict notch $notch_ok $detail

# notch
# Nothing of the top lies in the notch: no row, cell, pin or wire.
set inside {}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $notch_x $notch_y [$die xMax] [$die yMax]]} {
        lappend inside "row [$row getName]"
    }
}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $notch_x $notch_y [$die xMax] [$die yMax]]} {
        lappend inside [$inst getName]
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box $notch_x $notch_y [$die xMax] [$die yMax]]} {
                lappend inside "[$net getName] [[$box getTechLayer] getName]"
            }
        }
    }
    # A routed wire is read point by point, because its bounding box does not
    # reach Tcl. Any wire that enters the notch ends inside it, since the
    # notch lies against two edges of the die.
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$code ni [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} continue
            lassign [$decoder getPoint] x y
            if {$x > $notch_x && $y > $notch_y} {
                lappend inside "[$net getName] wire"
                break
            }
        }
    }
}
verdict notch_free [expr {![llength $inside]}] "[llength $inside] objects in the notch [lrange $inside 0 4]"

# tiles
# Column c holds tiles 2c and 2c+1. The lower row is placed R0 and the upper
# row MX, so that every tile's pin edge faces the spine channel.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "smd_tile"} {
        lappend tiles $inst
    }
}
verdict tile_count [expr {[llength $tiles] == 8}] "[llength $tiles] smd_tile instances"

proc pin_side {inst} {
    set box [$inst getBBox]
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    set dx [expr {$x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {$y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
    if {abs($dx) > abs($dy)} {
        return [expr {$dx > 0 ? "east" : "west"}]
    }
    return [expr {$dy > 0 ? "north" : "south"}]
}

set lower_y [tcl::mathfunc::min {*}[lmap inst $tiles {[$inst getBBox] yMin}]]
set misplaced {}
set rows {lower {} upper {}}
foreach inst $tiles {
    set name [$inst getName]
    if {![regexp {^u_tile(\d)$} $name -> index]} {
        lappend misplaced "$name unknown"
        continue
    }
    set lower [expr {[[$inst getBBox] yMin] == $lower_y}]
    set side [pin_side $inst]
    set orient [$inst getOrient]
    if {$lower != ($index % 2 == 0)} {
        lappend misplaced "$name in the wrong row"
    }
    if {$lower && ($orient ne "R0" || $side ne "north")} {
        lappend misplaced "$name $orient, pins $side"
    }
    if {!$lower && ($orient ne "MX" || $side ne "south")} {
        lappend misplaced "$name $orient, pins $side"
    }
    dict lappend rows [expr {$lower ? "lower" : "upper"}] [list [[$inst getBBox] xMin] $inst]
}
verdict tile_orient [expr {![llength $misplaced]}] "[llength $misplaced] tiles misplaced [lrange $misplaced 0 3]"

# channels
# Column channels and the spine channel are at most 10 um wide.
set widest 0
set widths {}
foreach row {lower upper} {
    set sorted [lsort -integer -index 0 [dict get $rows $row]]
    for {set index 1} {$index < [llength $sorted]} {incr index} {
        set west [[lindex $sorted [expr {$index - 1}] 1] getBBox]
        set east [[lindex $sorted $index 1] getBBox]
        set gap [expr {[$east xMin] - [$west xMax]}]
        lappend widths [format %.2f [microns $gap]]
        set widest [expr {max($widest, $gap)}]
    }
}
set spine {}
foreach lower [dict get $rows lower] upper [dict get $rows upper] {
    set gap [expr {[[[lindex $upper 1] getBBox] yMin] - [[[lindex $lower 1] getBBox] yMax]}]
    lappend spine [format %.2f [microns $gap]]
    set widest [expr {max($widest, $gap)}]
}
verdict channels [expr {$widest > 0 && $widest <= 10 * $dbu}] \
    "columns [lsort -unique $widths] um, spine [lsort -unique $spine] um, at most 10"

# srams
# The two SRAMs stand upright with their pin edges facing each other.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend srams [list [[$inst getBBox] xMin] $inst]
    }
}
set srams [lsort -integer -index 0 $srams]
if {[llength $srams] == 2} {
    set west [lindex $srams 0 1]
    set east [lindex $srams 1 1]
    set upright [expr {[[$west getBBox] getDY] > [[$west getBBox] getDX] && [[$east getBBox] getDY] > [[$east getBBox] getDX]}]
    set facing [expr {[pin_side $west] eq "east" && [pin_side $east] eq "west"}]
    verdict sram_orient [expr {$upright && $facing}] \
        "west [$west getOrient] pins [pin_side $west], east [$east getOrient] pins [pin_side $east]"
} else {
    verdict sram_orient 0 "[llength $srams] fakeram_256x128 instances"
}

# pins
# Inputs on the west edge, outputs on the east edge below the notch, APB and
# scan on the south edge, and none on any other edge.
proc side_of {box} {
    global die notch_x notch_y
    if {[$box xMin] == [$die xMin]} {
        return west
    }
    if {[$box xMax] == [$die xMax]} {
        return east
    }
    if {[$box yMin] == [$die yMin]} {
        return south
    }
    if {[$box yMax] == [$die yMax]} {
        return north
    }
    if {[$box xMax] == $notch_x || [$box yMax] == $notch_y} {
        return notch
    }
    return inside
}

set expected {
    {core_clk core_rst_n in_*} west
    {dly_* seed_* sync_found} east
    {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr scan_*} south
}
set wrong {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want none
    foreach {patterns side} $expected {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set want $side
            }
        }
    }
    foreach bpin [$bterm getBPins] {
        incr signal_pins
        set side [side_of [$bpin getBBox]]
        if {$side ne $want} {
            lappend wrong "$name $side"
        }
    }
}
verdict pin_edges [expr {![llength $wrong]}] "[llength $wrong] of $signal_pins pins off their edge [lrange $wrong 0 4]"

# routing layers
# The top routes signals up to M7, the only layer free over the tiles, and
# its supply mesh is on M8 and M9.
set signal_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
verdict signal_layer [expr {$signal_layer ne "NULL" && [$signal_layer getName] eq "M7"}] \
    "the flow routes up to $::env(MAX_ROUTING_LAYER), the plan gives M7"
set supply_layers {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
set top_supply [lindex [lsort -dictionary $supply_layers] end]
verdict supply_layers [expr {"M8" in $supply_layers && $top_supply eq "M9"}] "supply on [join $supply_layers {, }]"
set high {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            if {[[$decoder getLayer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
                lappend high [$net getName]
                break
            }
        }
        if {$code == $odb::dbWireDecoder_TECH_VIA} {
            if {[[[$decoder getTechVia] getTopLayer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
                lappend high [$net getName]
                break
            }
        }
    }
}
verdict signal_wires [expr {![llength $high]}] "[llength $high] signal nets above M7"

# top region
# Reported, not held to a target: the die is set by the tile array.
set east_tiles [lindex [lsort -integer -index 0 [dict get $rows lower]] end 1]
set region_x0 [[$east_tiles getBBox] xMax]
set region_area [expr {double([$die xMax] - $region_x0) * ($notch_y - [$die yMin])}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![overlaps $box $region_x0 [$die yMin] [$die xMax] $notch_y]} continue
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set region_area [expr {$region_area - double([$box getDX]) * [$box getDY]}]
        continue
    }
    set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
}
puts [format "top region       %.0f um2 of cells in %.0f um2 beside the SRAMs, %.1f%%" \
    [expr {$cell_area / $dbu / $dbu}] [expr {$region_area / $dbu / $dbu}] [expr {100 * $cell_area / $region_area}]]

source checks/scan_ready.tcl
check_scan $block

if {$failures} {
    puts "top floorplan: $failures checks failed"
    exit 1
}
puts "top floorplan: all checks pass"
