source flow/common.tcl

read_kit
read_verilog $::env(NETLIST)
link_design hailar_smd
set_parasitic_model
read_constraints $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap_down {value pitch} {
    set step [expr {round($pitch * $::dbu)}]
    return [microns [expr {int(floor(round($value * $::dbu) / double($step))) * $step}]]
}

proc snap_up {value pitch} {
    set step [expr {round($pitch * $::dbu)}]
    return [microns [expr {int(ceil(round($value * $::dbu) / double($step))) * $step}]]
}

proc lcm {a b} {
    set x [expr {round($a * $::dbu)}]
    set y [expr {round($b * $::dbu)}]
    set product [expr {$x * $y}]
    while {$y} {
        lassign [list $y [expr {$x % $y}]] x y
    }
    return [microns [expr {$product / $x}]]
}

proc instances_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc master_size {inst_name} {
    set master [[$::block findInst $inst_name] getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# grids
# Macro corners sit on the site and M5 grids in x, so that the tile's M5
# pins stay on the top's tracks, and on the row and M4 grids in y, so that
# the SRAM's M4 pins do.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set tech [ord::get_db_tech]
set m4_pitch [microns [[$tech findLayer M4] getPitch]]
set m5_pitch [microns [[$tech findLayer M5] getPitch]]
set x_grid [lcm $site_width $m5_pitch]
set y_grid [lcm $row_height $m4_pitch]
set edge [lcm $x_grid $row_height]

# tile array
# Column c holds the argmax pair c: tile 2c below, placed R0 with its pin
# edge up, and tile 2c+1 above, mirrored so that its pin edge faces down.
# The upper tiles end on a row, which becomes the core's top edge.
set tiles [instances_of smd_tile]
if {[llength $tiles] != 8} {
    error "expected 8 smd_tile instances, found [llength $tiles]"
}
lassign [master_size [lindex $tiles 0]] tile_width tile_height
set column_channel 8.0
set spine_channel 10.0
set lower_y $edge
set array_y1 [snap_down [expr {$lower_y + 2 * $tile_height + $spine_channel}] $row_height]
set upper_y [expr {$array_y1 - $tile_height}]
set columns [list $edge]
for {set column 1} {$column < 4} {incr column} {
    lappend columns [snap_up [expr {[lindex $columns end] + $tile_width + $column_channel}] $x_grid]
}
set array_x1 [expr {[lindex $columns end] + $tile_width}]

# outline
# The die is an L at 2.5:1. The northeast notch, 40% of the width and half
# of the height, belongs to the servo demodulator. The core covers the tile
# array and the top region under the notch, so the strip between the upper
# tiles and the notch gets no rows.
set die_height [expr {$array_y1 + $edge}]
set die_width [snap_down [expr {2.5 * $die_height}] $x_grid]
set notch_x [snap_up [expr {0.6 * $die_width}] $x_grid]
set notch_y [snap_down [expr {0.5 * $die_height}] $row_height]
if {$notch_x < $array_x1 + $edge} {
    error "upper tiles reach into the notch ($array_x1 + $edge > $notch_x)"
}
set core_x1 [expr {$die_width - $edge}]
set region_y1 [expr {$notch_y - $edge}]
set die_polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_polygon [list $edge $edge $core_x1 $edge $core_x1 $region_y1 $array_x1 $region_y1 \
    $array_x1 $array_y1 $edge $array_y1]
initialize_floorplan -site $::env(PLACE_SITE) -die_area $die_polygon -core_area $core_polygon
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# tiles
foreach x $columns {lower upper} $tiles {
    place_inst -name $lower -location [list $x $lower_y] -orientation R0 -status FIRM
    place_inst -name $upper -location [list $x $upper_y] -orientation MX -status FIRM
}

# srams
# Both stand upright in the middle of the top region, the west one mirrored,
# so that their pin edges face the delay buffer's logic column between them.
# The column is 24 um wide, which leaves 16 um of rows between the halos for
# the buffer's read register, write staging and address multiplexers.
set srams [instances_of fakeram_256x128]
if {[llength $srams] != 2} {
    error "expected 2 fakeram_256x128 instances, found [llength $srams]"
}
lassign [master_size [lindex $srams 0]] sram_width sram_height
set sram_column 24.0
set region_x0 [expr {$array_x1 + $column_channel}]
set region_middle [expr {($region_x0 + $core_x1) / 2}]
set sram_y [snap_down [expr {($edge + $region_y1 - $sram_height) / 2}] $y_grid]
set west_x [snap_down [expr {$region_middle - $sram_column / 2 - $sram_width}] $x_grid]
set east_x [snap_up [expr {$region_middle + $sram_column / 2}] $x_grid]
place_inst -name [lindex $srams 0] -location [list $west_x $sram_y] -orientation MY -status FIRM
place_inst -name [lindex $srams 1] -location [list $east_x $sram_y] -orientation R0 -status FIRM

# rows and taps
# Rows are cut for half a column channel beside every macro, which clears
# the channels, and for four rows above and below.
set halo_x [expr {$column_channel / 2}]
set halo_y [expr {4 * $row_height}]
tapcell -distance $::env(TAP_DISTANCE_UM) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo_x -halo_width_y $halo_y

# column channels
# The channels carry routing only. Their crossing with the spine channel is
# left open.
for {set column 1} {$column < 4} {incr column} {
    set x0 [expr {[lindex $columns [expr {$column - 1}]] + $tile_width}]
    set x1 [lindex $columns $column]
    create_blockage -region [list $x0 $lower_y $x1 [expr {$lower_y + $tile_height}]]
    create_blockage -region [list $x0 $upper_y $x1 $array_y1]
}

# pins
# Inputs enter on the west edge at the mouth of the spine channel, with
# core_clk in its middle. Outputs leave on the east edge, and the APB and
# scan ports on the south edge of the top region. The notch edges and the
# edges along the tiles carry none. Each group is spread evenly over its
# stretch of edge, in the order given.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            lappend group [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

proc place_edge {names side from to} {
    set step [expr {($to - $from) / [llength $names]}]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        switch $side {
            west {set layer M4; set location [list 0 $position]; set size {0.192 0.024}}
            east {set layer M4; set location [list $::die_width $position]; set size {0.192 0.024}}
            south {set layer M5; set location [list $position 0]; set size {0.024 0.192}}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

set west [port_names {core_rst_n in_valid in_rgate in_sample[*] in_agc[*] in_erasure[*]}]
set half [expr {[llength $west] / 2}]
set west [concat [lrange $west 0 [expr {$half - 1}]] core_clk [lrange $west $half end]]
place_edge $west west [expr {$lower_y + $tile_height}] $upper_y

set east [port_names {dly_sample[*] dly_agc[*] dly_erasure[*] dly_valid seed_* sync_found}]
place_edge $east east $edge $region_y1

set south [port_names {pclk presetn psel penable pwrite paddr[*] pwdata[*] prdata[*] pready pslverr
    scan_en scan_in[*] scan_out[*]}]
place_edge $south south $region_x0 $core_x1

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies
check_macros

write_db $::env(OUT_DIR)/floorplan.odb
