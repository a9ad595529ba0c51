set corner $::env(CORNER)
set mode $::env(MODE)
set output $::env(OUTPUT)
file delete -force $output $output.part
set start [clock seconds]

# libraries and netlists
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_liberty $::env(SRAM_LIB)
if {$mode eq "view"} {
    read_liberty $::env(TILE_LIB)
    set tile_source [file tail $::env(TILE_LIB)]
} elseif {$mode eq "flat"} {
    read_verilog $::env(TILE_NETLIST)
    set tile_source "[file tail $::env(TILE_NETLIST)] with [file tail $::env(TILE_SPEF)]"
} else {
    error "mode must be view or flat, not '$mode'"
}
read_verilog $::env(TOP_NETLIST)
link_design hailar_smd

set tiles [get_cells -quiet -filter "ref_name == smd_tile" *]
if {![llength $tiles]} {
    error "no smd_tile instance in [file tail $::env(TOP_NETLIST)]"
}

# parasitics and constraints
# The parasitics are read once, before the SDC, as in the flat check. Read
# again after the SDC, so that its set_load on the top's outputs is timed,
# the top's SPEF drops the tile's side of every net that crosses a tile pin
# in the flat mode, and a second read of the tile's SPEF does not bring it
# back. On run top-10 at SS that left 825 drivers partly annotated and gave
# u_tile0/ctl_arm 31 ps more setup slack, while in the view mode the second
# read changed no tile pin's slack.
read_spef $::env(TOP_SPEF)
if {$mode eq "flat"} {
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
    }
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# A SPEF that does not belong to its netlist annotates almost nothing and
# only warns, so the share of bare drivers is held to 1% as in the flat
# check. Every annotated net must be whole.
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no count of unannotated drivers in: $annotation"
}
set drivers [llength [get_pins -hierarchical -filter "direction == output" *]]
puts "parasitics at $corner: $bare of $drivers driver pins without any, $partial in part"
if {$drivers == 0 || $bare > 0.01 * $drivers || $partial > 0} {
    error "parasitics at $corner: $bare of $drivers driver pins without any (at most 1%), $partial in part (none)"
}

# tile pins
# The view's supply pins are not connected in the top's netlist and do not
# exist in the flat tile, and the tile's clock input carries the clock
# network, not data, so both are left out. Every other pin is listed,
# whether a path crosses it or not.
set pins {}
foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
        # get_nets gives NULL, not an empty list, for an unconnected pin
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} {
            puts "unconnected pin left out: [get_full_name $pin]"
            continue
        }
        set clocked 0
        foreach other [get_pins -of_objects $net] {
            if {[llength [get_property $other clocks]]} {
                set clocked 1
            }
        }
        if {$clocked} {
            puts "clock pin left out: [get_full_name $pin]"
            continue
        }
        lappend pins $pin
    }
}
if {![llength $pins]} {
    error "no data pin found on [llength $tiles] tiles"
}

# worst slack through each pin
# The slack is that of the worst path that find_timing_paths returns through
# the pin, not the pin's slack property. The property takes the capture
# side's required time with the clock reconvergence credit of another
# launch, so on run top-10's flat top at SS it gave u_tile0/res_data[19]
# 502.3 ps of setup slack where its worst path has 463.0 ps.
set checks $::env(TIMING_CHECKS)
set file [open $output.part w]
puts $file "# corner $corner"
puts $file "# tile $tile_source"
puts $file "# top [file tail $::env(TOP_NETLIST)] with [file tail $::env(TOP_SPEF)] and [file tail $::env(SDC)]"
puts $file [join [concat pin direction $checks] \t]
foreach pin $pins {
    set row [list [get_full_name $pin] [get_property $pin direction]]
    foreach check $checks {
        set side [dict get {setup max hold min} $check]
        set worst Inf
        foreach end [find_timing_paths -path_delay $side -through $pin] {
            set slack [sta::time_sta_ui [$end slack]]
            if {$worst eq "Inf" || $slack < $worst} {
                set worst $slack
            }
        }
        lappend row [expr {$worst eq "Inf" ? $worst : [format %.2f $worst]}]
    }
    puts $file [join $row \t]
}
close $file
file rename -force $output.part $output
puts "$mode at $corner: [llength $pins] pins of [llength $tiles] tiles in [expr {[clock seconds] - $start}] s"
