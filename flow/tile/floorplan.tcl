source flow/common.tcl

read_kit
read_verilog $::env(NETLIST)
link_design smd_tile
set_parasitic_model
read_constraints $::env(SDC)

# outline
# The outline is the widest in whole sites within the specification's tile
# outline of 6,350 um2, drawn for 58% utilization of the placed cells. The
# height stays at the 345 rows of the first outline, so that the rows of the
# tile array and the spine channel at the top do not move. A margin of two
# rows lies above and below the core and one row beside it.
# The first outline, 3,570 um2 of routed area at 58.5% with two rows of
# margin all round (a core 65.502 um wide), placed run tile-10 at 58.6% but
# routed it at 60.3%: the clock tree and hold repair added 365 buffers and
# 138 inverters, 103 um2. This one (a core 66.798 um wide) puts the placed
# tile near 57.4% and the routed tile near 59.1%, both within two points of
# the specification's 58%, as the floorplan check asks.
set outline_area 6350.0
set core_rows 345
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]
set margin_y [expr {2 * $row_height}]
set margin_x $row_height
set core_height [expr {$core_rows * $row_height}]
set height [expr {$core_height + 2 * $margin_y}]
set core_width [expr {$site_width * floor(($outline_area / $height - 2 * $margin_x) / $site_width)}]
set width [expr {$core_width + 2 * $margin_x}]
puts [format "outline %.3f x %.3f um (%.1f um2), core %.3f x %.3f um" $width $height \
    [expr {$width * $height}] $core_width $core_height]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# pins
# Every pin sits on the top edge, which faces the spine channel, spread evenly
# in one order from left to right. Controls come first, then one group for
# each bit column of the slices (bit 0 on the left): the sample bits of that
# weight, the result bit, and a share of the template. The clock enters at
# the middle and the scan ports close the edge.
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set columns [llength [get_cells {u_corr.u_tree0.score_q_reg*}]]
set symbols [expr {[llength [get_ports cfg_template*]] / 2}]
set sample_bits 6
set template_columns [expr {$columns - $sample_bits}]

set order [concat rst_n smp_valid ctl_first ctl_win_start [bus ctl_window 2] ctl_arm ctl_search \
    [bus ctl_res_sel 4] [bus cfg_phase 3] [bus cfg_combine 2]]
set symbol_next 0
for {set bit 0} {$bit < $columns} {incr bit} {
    if {$bit < $sample_bits} {
        for {set field 0} {$field < 8} {incr field} {
            lappend order "smp_data\[[expr {$sample_bits * $field + $bit}]\]"
        }
    }
    lappend order "res_data\[$bit\]"
    if {$bit == $columns / 2} {
        lappend order core_clk
    }
    if {$bit >= $sample_bits} {
        set symbol_last [expr {($bit - $sample_bits + 1) * $symbols / $template_columns}]
        for {} {$symbol_next < $symbol_last} {incr symbol_next} {
            lappend order "cfg_template\[[expr {2 * $symbol_next}]\]"
            lappend order "cfg_template\[[expr {2 * $symbol_next + 1}]\]"
        }
    }
}
for {set bit $columns} {$bit < [llength [get_ports res_data*]]} {incr bit} {
    lappend order "res_data\[$bit\]"
}
lappend order scan_en {*}[bus scan_in 4] {*}[bus scan_out 4]

if {[llength $order] != [llength [get_ports *]]} {
    error "pin order lists [llength $order] of [llength [get_ports *]] ports"
}
set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M5]]
set track_offset [expr {double([lindex [$tracks getGridX] 0]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set track_pitch 0.048
set step [expr {($width - 2 * $margin_x) / [llength $order]}]
set x [expr {$margin_x + $step / 2}]
foreach pin $order {
    set track_x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $pin -layer M5 -location [list $track_x [expr {$height - 0.096}]] \
        -pin_size {0.024 0.192}
    set x [expr {$x + $step}]
}

# taps
tapcell -distance $::env(TAP_DISTANCE_UM) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_supplies
check_macros

write_db $::env(OUT_DIR)/floorplan.odb
