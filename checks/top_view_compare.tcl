set corner $::env(CORNER)
set mode $::env(MODE)
set output $::env(OUTPUT)
file delete -force $output $output.part
set start [clock seconds]

proc port_pins {} {
    set found {}
    set pins [[sta::top_instance] pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        dict set found [get_full_name $pin] $pin
    }
    $pins finish
    return $found
}

# Worst required time of the data paths at a port pin, in ps: the earliest
# for setup (max), the latest for hold (min).
proc port_required {pin rf side} {
    set worst ""
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator $rf $side]
    while {[$paths has_next]} {
        set required [sta::time_sta_ui [[$paths next] required]]
        if {abs($required) > 1e6} continue
        if {$worst eq "" || ($side eq "max" ? $required < $worst : $required > $worst)} {
            set worst $required
        }
    }
    $paths finish
    return $worst
}

proc value {number} {
    return [format %.3f $number]
}

# For an input the setup margin (the period less the earliest required
# time) and the hold margin (the latest required time), for an output the
# late and the early arrival. All count from the clock's edge at its source,
# without the clock uncertainty, and both runs drive the clock pins through
# the SDC's driving cell.
proc measure {file port_pins clock_of} {
    sta::find_requireds
    dict for {name clock} $clock_of {
        set pin [dict get $port_pins $name]
        set period [get_property $clock period]
        set direction [get_property [get_ports $name] direction]
        foreach rf {rise fall} {
            if {$direction eq "input"} {
                set setup [port_required $pin $rf max]
                set hold [port_required $pin $rf min]
                set row [list $name [get_name $clock] input $rf \
                    [expr {$setup eq "" ? "-" : [value [expr {$period - $setup}]]}] \
                    [expr {$hold eq "" ? "-" : [value $hold]}]]
            } else {
                set late [get_property $pin arrival_max_$rf]
                set early [get_property $pin arrival_min_$rf]
                if {abs($late) > 1e6 || abs($early) > 1e6} {
                    error "$name has no $rf arrival"
                }
                set row [list $name [get_name $clock] output $rf [value $late] [value $early]]
            }
            puts $file [join $row \t]
        }
    }
}

if {$mode eq "flat"} {
    # libraries, netlist, parasitics and constraints as the views were
    # written, with the SDC's driving cells and loads
    foreach lib $::env(CORNER_LIBS) {
        read_liberty $lib
    }
    read_liberty $::env(SRAM_LIB)
    read_liberty $::env(TILE_LIB)
    read_verilog $::env(TOP_NETLIST)
    link_design hailar_smd
    read_spef $::env(TOP_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(TOP_SPEF)
    set_clock_uncertainty 0 [all_clocks]

    # A SPEF of another netlist annotates almost nothing and only warns.
    with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare] ||
        ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "no count of unannotated drivers in: $annotation"
    }
    set drivers [llength [get_pins -hierarchical -filter "direction == output" *]]
    if {$drivers == 0 || $bare > 0.01 * $drivers || $partial > 0} {
        error "parasitics at $corner: $bare of $drivers driver pins without any (at most 1%), $partial in part (none)"
    }

    # Each port is compared on the clock that the view relates it to.
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_ports [get_full_name $source] $clock
        }
    }
    set file [open $::env(VIEW_LIB)]
    set pin ""
    set clock_of {}
    foreach line [split [read $file] \n] {
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        if {[regexp {related_pin : "([^"]+)";} $line -> related] && $pin ne $related} {
            dict set clock_of $pin [dict get $clock_ports $related]
        }
    }
    close $file
    if {![dict size $clock_of]} {
        error "$::env(VIEW_LIB) relates no pin to a clock"
    }
    set port_pins [port_pins]

    set source "[file tail $::env(TOP_NETLIST)] with [file tail $::env(TOP_SPEF)], [file tail $::env(TILE_LIB)] and [file tail $::env(SDC)]"
} elseif {$mode eq "view"} {
    foreach lib $::env(CORNER_LIBS) {
        read_liberty $lib
    }
    read_liberty $::env(VIEW_LIB)

    # ports, clocks and periods from the flat table
    set file [open $::env(FLAT_TABLE)]
    set clock_names {}
    set periods {}
    foreach line [split [read $file] \n] {
        if {[regexp {^# clock (\S+) period ([0-9.]+) at (\S+)$} $line -> clock period port]} {
            dict set periods $clock [list $period $port]
        }
        if {$line eq "" || [string match "#*" $line] || [string match "port\t*" $line]} continue
        set fields [split $line \t]
        if {[llength $fields] != 6} {
            error "$::env(FLAT_TABLE): cannot read '$line'"
        }
        dict set clock_names [lindex $fields 0] [lindex $fields 1]
    }
    close $file
    if {![dict size $clock_names] || ![dict size $periods]} {
        error "$::env(FLAT_TABLE) lists no port or no clock"
    }

    # One instance of the view in a wrapper of the same ports. Buses are
    # declared as the view's types give them.
    set file [open $::env(VIEW_LIB)]
    set text [read $file]
    close $file
    set ranges {}
    foreach {- type from to} [regexp -all -inline {type \("(\w+)"\) \{[^\}]*?bit_from : (\d+);\s*bit_to : (\d+);} $text] {
        dict set ranges $type "\[$from:$to\]"
    }
    set declarations {}
    set connections {}
    foreach {- name type direction} [regexp -all -inline {bus\("(\w+)"\) \{\s*bus_type : (\w+);\s*direction : (\w+);} $text] {
        lappend declarations "  $direction [dict get $ranges $type] $name;"
        lappend connections ".$name\($name)"
    }
    set in_bus 0
    set pending ""
    foreach line [split $text \n] {
        if {[regexp {^\s*bus\(} $line]} {
            set in_bus 1
        } elseif {[regexp {^    \}} $line]} {
            set in_bus 0
        }
        if {!$in_bus && [regexp {^    pin\("(\w+)"\)} $line -> name]} {
            set pending $name
        }
        if {$pending ne "" && [regexp {direction : (\w+);} $line -> direction]} {
            lappend declarations "  $direction $pending;"
            lappend connections ".$pending\($pending)"
            set pending ""
        }
    }
    if {![regexp {cell\s*\("?(\w+)"?\)} $text -> cell]} {
        error "$::env(VIEW_LIB) has no cell"
    }
    set wrapper [file rootname $output].v
    set file [open $wrapper w]
    puts $file "module view_wrapper ([join [lmap connection $connections { regsub {^\.(\w+)\(.*} $connection {\1} }] {, }]);"
    puts $file [join $declarations \n]
    puts $file "  $cell view ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design view_wrapper

    # The SDC's derates, driving cells and loads, and the flat run's clocks
    set file [open $::env(SDC)]
    set constraints [read $file]
    close $file
    foreach pattern {{^set_timing_derate -(early|late) [0-9.]+ -(cell|net)_delay$} {^set_driving_cell .*$} {^set_load .*$}} {
        set commands [regexp -all -inline -line $pattern $constraints]
        if {![llength $commands]} {
            error "$::env(SDC) has no line like $pattern"
        }
        foreach command $commands {
            if {[string match set_* $command]} {
                eval $command
            }
        }
    }
    dict for {clock entry} $periods {
        create_clock -name $clock -period [lindex $entry 0] [get_ports [lindex $entry 1]]
    }
    set_propagated_clock [all_clocks]
    set_clock_uncertainty 0 [all_clocks]
    set clock_of {}
    dict for {name clock_name} $clock_names {
        set clock [get_clocks $clock_name]
        dict set clock_of $name $clock
        if {[get_property [get_ports $name] direction] eq "input"} {
            set_input_delay 0 -clock $clock [get_ports $name]
        }
    }
    set port_pins [port_pins]
    set source [file tail $::env(VIEW_LIB)]
} else {
    error "mode must be view or flat, not '$mode'"
}

set file [open $output.part w]
puts $file "# corner $corner"
puts $file "# mode $mode"
puts $file "# source $source"
if {$mode eq "flat"} {
    foreach clock [all_clocks] {
        puts $file "# clock [get_name $clock] period [get_property $clock period] at [get_full_name [lindex [get_property $clock sources] 0]]"
    }
}
puts $file [join {port clock direction edge late_or_setup early_or_hold} \t]
measure $file $port_pins $clock_of
close $file
file rename -force $output.part $output
puts "$mode at $corner: [dict size $clock_of] ports in [expr {[clock seconds] - $start}] s"
