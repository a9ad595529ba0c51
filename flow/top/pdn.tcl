source flow/common.tcl

read_libraries
read_db $::env(OUT_DIR)/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc instances_of {master} {
    set names {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    set found {}
    foreach name [lsort -dictionary $names] {
        lappend found [$::block findInst $name]
    }
    return $found
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# mesh
# M8 and M9 carry one VDD and one VSS strap every mesh pitch, evenly
# interleaved, so that a VDD strap and the VSS strap 1.5 pitches east of it
# are 37.5 um apart, about the distance between the two SRAMs' centres. The
# M9 straps are shifted to centre that pair on the SRAMs, VDD over the west
# one and VSS over the east one, and M8 runs through their centre line.
set mesh_pitch 25.0
set mesh_width 1.6
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set core_x0 [microns [[$block getCoreArea] xMin]]
set core_y0 [microns [[$block getCoreArea] yMin]]
set srams [instances_of fakeram_256x128]
lassign [center [lindex $srams 0]] west_sram_x sram_y
lassign [center [lindex $srams 1]] east_sram_x
set vdd_x [expr {($west_sram_x + $east_sram_x) / 2 - 0.75 * $mesh_pitch}]
set m9_offset [expr {fmod($vdd_x - $core_x0, $mesh_pitch)}]
set m8_offset [expr {fmod($sram_y - $core_y0 + $mesh_pitch / 2, $mesh_pitch)}]

# core grid
# M1 and M2 rails follow the rows, M5 and M6 straps serve the spine channel
# and the top region, and M7 joins them and the tiles to the mesh.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
# M8 starts with a VSS strap, half a mesh pitch below the first VDD strap.
# Starting with VDD left the south 35 um of the top region without VSS on
# M8 and M9, and VSS dropped 5.3% there at sign-off.
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset $m8_offset -starts_with GROUND
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset $m9_offset -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays above M6 break the cut spacing rules, so V6 and V8
# take an explicit cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles
# A tile's supply pins are its own M6 straps, joined from the top's M7.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells smd_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# srams
# The SRAM's supply pins are M4 straps across its width. Denser M5 and M6
# straps over the macro reach them at every crossing. The M5 offset keeps
# the last strap inside the pins' span, where it gets its vias.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x128 \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.2
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch 0.078

pdngen

# bumps
# Landings sit on the M9 straps, every other strap of a rail and every two
# mesh pitches along it, so that bumps of one rail are 50 um apart. Each
# rail's rows are anchored at its own M8 strap nearest the SRAMs' centre
# line, which puts the VDD landing over the west SRAM and the VSS landing
# over the east one, each on a crossing of its rail's M8 and M9 straps.
# With the VSS rows on the centre line, between two VSS M8 straps, the thin
# M9 carried the current 12 um to M8 and VSS dropped 4.7% at the SRAMs.
# Each landing is a pad-length stretch of its strap and becomes a pin of
# the block.
set landing_length 10.0
set bump_pitch [expr {2 * $mesh_pitch}]

proc m9_straps {net_name} {
    set straps {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend straps [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [microns [$box yMin]] [microns [$box yMax]]]
        }
    }
    return [lsort -real -index 0 $straps]
}

proc m8_rows {net_name} {
    set rows {}
    foreach swire [[$::block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
            lappend rows [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return [lsort -real -unique $rows]
}

proc nearest {straps x} {
    set best 0
    for {set index 0} {$index < [llength $straps]} {incr index} {
        set distance [expr {abs([lindex $straps $index 0] - $x)}]
        if {$distance < abs([lindex $straps $best 0] - $x)} {
            set best $index
        }
    }
    return $best
}

set bumps [dict create]
foreach net_name {VDD VSS} sram [lrange $srams 0 1] {
    set net [$block findNet $net_name]
    set straps [m9_straps $net_name]
    set sram_x [lindex [center $sram] 0]
    set anchor [nearest $straps $sram_x]
    set reach [expr {[microns [[$sram getBBox] getDX]] / 2 - $mesh_width / 2}]
    if {abs([lindex $straps $anchor 0] - $sram_x) > $reach} {
        error "no $net_name strap over [$sram getName]"
    }
    set rows [m8_rows $net_name]
    set row_y [lindex $rows [nearest $rows $sram_y]]
    if {abs($row_y - $sram_y) > [microns [[$sram getBBox] getDY]] / 2 - $landing_length / 2} {
        error "no $net_name M8 strap over [$sram getName]"
    }
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    for {set index [expr {$anchor % 2}]} {$index < [llength $straps]} {incr index 2} {
        lassign [lindex $straps $index] x y0 y1
        set first [expr {int(ceil(($y0 + $landing_length / 2 - $row_y) / $bump_pitch))}]
        for {set y [expr {$row_y + $first * $bump_pitch}]} {$y + $landing_length / 2 <= $y1} \
            {set y [expr {$y + $bump_pitch}]} {
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin [[ord::get_db_tech] findLayer M9] \
                [expr {round(($x - $mesh_width / 2) * $dbu)}] \
                [expr {round(($y - $landing_length / 2) * $dbu)}] \
                [expr {round(($x + $mesh_width / 2) * $dbu)}] \
                [expr {round(($y + $landing_length / 2) * $dbu)}]
            $pin setPlacementStatus FIRM
            dict lappend bumps $net_name [list $x $y]
        }
    }
}

# The pad feeds the whole landing, so each landing is given to sign-off as
# five feed points 2 um apart along its strap rather than one at its centre.
set toml [open $::env(OUT_DIR)/bumps.toml w]
puts $toml "\[power\]"
dict for {net_name points} $bumps {
    set entries {}
    foreach point $points {
        lassign $point x y
        foreach offset {-4.0 -2.0 0.0 2.0 4.0} {
            lappend entries [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
        }
    }
    puts $toml "sources.$net_name = \[\n  [join $entries ",\n  "],\n\]"
}
close $toml
puts "bumps: VDD [llength [dict get $bumps VDD]], VSS [llength [dict get $bumps VSS]]"

# checks
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DIR)/pdn.odb
