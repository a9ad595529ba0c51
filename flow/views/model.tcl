# write_timing_model keeps a single clock-to-output table from the late
# analysis, builds it on the load of the session's own net and counts the
# clock latency into the checks otherwise than the timer. At the top of run
# top-13 that made the SS view's clock-to-output up to 37.0 ps early on
# prdata, and the tile's SS view 19 ps optimistic for hold from res_data.
# The model's tables are therefore taken again from the session.
#
# A view holds both clock-to-outputs. The timer keeps only one of two
# timing groups that agree in pins, type and conditions, so the second one
# carries sdf_cond "early" or "late". OpenSTA then takes the earlier of the
# two for hold and the later for setup, from one file a corner.

set view_data_slews {0 20 40 60 80 110 150}
set view_clock_slews {0 20 40 60}

proc view_port_pins {} {
    set port_pins {}
    set pins [[sta::top_instance] pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        dict set port_pins [get_full_name $pin] $pin
    }
    $pins finish
    return $port_pins
}

# {port clock}: the clock object of each clock port
proc view_clock_ports {} {
    set clocks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clocks [get_full_name $source] $clock
        }
    }
    return $clocks
}

# Each timing group of the model, by pin: {pin {{related type} ...}}.
proc view_model_arcs {lines} {
    set arcs {}
    set pin ""
    set related ""
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
        }
        regexp {related_pin : "([^"]+)";} $line -> related
        if {[regexp {timing_type : (\w+);} $line -> type]} {
            if {$type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
                error "$pin: the model has a $type arc, which the view tables do not cover"
            }
            if {$related eq "" && [string match *_clock_tree_path $type]} {
                set related $pin
            }
            dict lappend arcs $pin [list $related $type]
        }
    }
    return $arcs
}

# Setup and hold margins of every input against its clock pin, as the
# session times them: {pin {setup|hold {rise|fall margin}}}. They are taken
# from the required times at the port, because its arrival and slack
# properties go astray on a port whose input delay names a reference pin.
proc view_check_margins {port_pins check_clocks} {
    sta::find_requireds
    set margins {}
    dict for {name clock} $check_clocks {
        set period [get_property $clock period]
        set vertex [lindex [[dict get $port_pins $name] vertices] 0]
        foreach rf {rise fall} {
            foreach {check side} {setup max hold min} {
                set worst ""
                set paths [$vertex path_iterator $rf $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    set required [sta::time_sta_ui [$path required]]
                    if {abs($required) > 1e6} continue
                    if {$worst eq "" || ($side eq "max" ? $required < $worst : $required > $worst)} {
                        set worst $required
                    }
                }
                $paths finish
                if {$worst ne ""} {
                    dict set margins $name $check $rf [expr {$side eq "max" ? $period - $worst : $worst}]
                }
            }
        }
    }
    return $margins
}

# {port {max|min {rise|fall ps}}}: the arrival at each output
proc view_output_arrivals {port_pins output_clocks} {
    set found {}
    dict for {name -} $output_clocks {
        foreach analysis {max min} {
            foreach rf {rise fall} {
                dict set found $name $analysis $rf [get_property [dict get $port_pins $name] arrival_${analysis}_$rf]
            }
        }
    }
    return $found
}

# {clock {rise|fall {min|max {latency pin internal}}}} from
# report_clock_latency, which picks the earliest and latest sink as
# write_timing_model does. A tile or SRAM counts with its internal tree.
proc view_clock_latency {clock_names} {
    set found {}
    foreach name $clock_names {
        sta::redirect_string_begin
        report_clock_latency -clocks $name -include_internal_latency -digits 5
        set text [sta::redirect_string_end]
        set rf ""
        foreach line [split $text \n] {
            if {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
                set rf [expr {$from eq $to ? $from : ""}]
                set internal {0 0}
                set pins {"" ""}
                continue
            }
            if {$rf eq ""} continue
            # the earliest sink's value stands in the first column, the latest's in the second
            if {[regexp {^\s*[-\d.]+\s+[-\d.]+\s+network latency (\S+)$} $line -> pin]} {
                set pins [list $pin $pin]
            } elseif {[regexp {^[-\d.]+\s+network latency (\S+)$} $line -> pin]} {
                lset pins 0 $pin
            } elseif {[regexp {^\s+[-\d.]+\s+network latency (\S+)$} $line -> pin]} {
                lset pins 1 $pin
            } elseif {[regexp {^\s*([-\d.]+)\s+([-\d.]+) internal clock latency} $line -> low high]} {
                set internal [list $low $high]
            } elseif {[regexp {^\s*([-\d.]+)\s+([-\d.]+) latency$} $line -> low high]} {
                dict set found $name $rf min [list $low [lindex $pins 0] [lindex $internal 0]]
                dict set found $name $rf max [list $high [lindex $pins 1] [lindex $internal 1]]
                set rf ""
            }
        }
        foreach rf {rise fall} {
            if {![dict exists $found $name $rf]} {
                error "report_clock_latency gives no $rf latency of $name:\n$text"
            }
        }
    }
    return $found
}

proc view_sink_kind {pin} {
    set cell [get_cells -of_objects [get_pins $pin]]
    set master [get_property $cell ref_name]
    switch -regexp -- $master {
        {^(DFF|SDF)} { return "register" }
        {^(DHL|DLL)} { return "latch" }
        {^ICG} { return "clock gate" }
        {^fakeram} { return "SRAM clock pin" }
        default { return "$master clock pin" }
    }
}

# A cell's tables from input pin to output pin, as the Liberty files give
# them: {cell_rise|cell_fall|rise_transition|fall_transition {slews loads rows}}.
proc view_driver_table {libs cell from to} {
    foreach lib $libs {
        set file [open $lib]
        set text [read $file]
        close $file
        set start [string first "cell ($cell)" $text]
        if {$start < 0} continue
        set end [string first "  cell (" $text [expr {$start + 1}]]
        set block [string range $text $start [expr {$end < 0 ? "end" : $end}]]
        set at [string first "pin ($to)" $block]
        set block [string range $block $at end]
        set at [string first "related_pin : \"$from\"" $block]
        set found {}
        foreach kind {cell_rise cell_fall rise_transition fall_transition} {
            set pattern [string map [list KIND $kind] \
                {KIND \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \(([^)]+)\)}]
            if {$at < 0 || ![regexp -start $at $pattern $block -> slews loads values]} {
                error "$lib: no $kind table from $from to $to of $cell"
            }
            set rows {}
            foreach {- row} [regexp -all -inline {"([^"]+)"} $values] {
                lappend rows [lmap value [split $row ,] { string trim $value }]
            }
            dict set found $kind [list [lmap value [split $slews ,] { string trim $value }] \
                [lmap value [split $loads ,] { string trim $value }] $rows]
        }
        return $found
    }
    error "no Liberty file holds $cell"
}

# position of x on an axis: the index of the segment and the fraction in
# it, beyond the ends along the end segments as the timer extrapolates
proc view_axis_position {axis x} {
    set last [expr {[llength $axis] - 2}]
    set index 0
    while {$index < $last && $x > [lindex $axis [expr {$index + 1}]]} {
        incr index
    }
    set low [lindex $axis $index]
    set high [lindex $axis [expr {$index + 1}]]
    return [list $index [expr {($x - $low) / ($high - $low)}]]
}

proc view_lookup {table slew load} {
    lassign $table slews loads rows
    lassign [view_axis_position $slews $slew] i u
    lassign [view_axis_position $loads $load] j v
    set a [lindex $rows $i $j]
    set b [lindex $rows $i [expr {$j + 1}]]
    set c [lindex $rows [expr {$i + 1}] $j]
    set d [lindex $rows [expr {$i + 1}] [expr {$j + 1}]]
    return [expr {(1 - $u) * ((1 - $v) * $a + $v * $b) + $u * ((1 - $v) * $c + $v * $d)}]
}

# insertion delay window
# Earliest and latest sink of each clock pin of the model, with the derates
# of the session, and the mean over its registers as the port budgets take
# it. The clock edge is ideal at the pin.
proc write_insertion_window {path corner clock_names} {
    set latency [view_clock_latency $clock_names]
    set file [open $path w]
    foreach name $clock_names {
        lassign [dict get $latency $name rise min] earliest early_pin early_internal
        lassign [dict get $latency $name rise max] latest late_pin late_internal
        puts $file [format "%s %s earliest %.1f ps at %s (%s%s)" $corner $name $earliest $early_pin \
            [view_sink_kind $early_pin] \
            [expr {$early_internal != 0 ? [format ", %.1f ps of it inside" $early_internal] : ""}]]
        puts $file [format "%s %s mean %.1f ps over its registers" $corner $name [mean_clock_arrival $name]]
        puts $file [format "%s %s latest %.1f ps at %s (%s%s)" $corner $name $latest $late_pin \
            [view_sink_kind $late_pin] \
            [expr {$late_internal != 0 ? [format ", %.1f ps of it inside" $late_internal] : ""}]]
    }
    close $file
}

proc view_table {indent name template rows {indices {}}} {
    return [list "$indent$name\($template) \{" {*}[lmap index $indices { string cat "$indent  " $index }] \
        "$indent  values([join [lmap row $rows { string cat \" [join $row {, }] \" }] ", \\\n$indent         "]);" \
        "$indent\}"]
}

# view tables
# Runs last in a session, because it changes the derates, the loads and the
# edges at the ports. refresh is run after every change of the loads: a
# load set after the parasitics is timed wrongly until they are read anew.
# side is the clock-to-output of the first timing group (late or early),
# and drivers the SDC's set_driving_cell commands.
proc write_view {model output side refresh drivers {bare_outputs 1}} {
    set data_slews $::view_data_slews
    set clock_slews $::view_clock_slews
    set file [open $model]
    set lines [split [read $file] \n]
    close $file
    set arcs [view_model_arcs $lines]
    set clock_ports [view_clock_ports]
    set port_pins [view_port_pins]
    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]

    # clock of every check and every output
    set check_clocks {}
    set output_clocks {}
    set tree_clocks {}
    dict for {pin groups} $arcs {
        foreach group $groups {
            lassign $group related type
            if {![dict exists $clock_ports $related]} {
                error "$pin: the model relates a $type arc to $related, which carries no clock"
            }
            set clock [dict get $clock_ports $related]
            set table [dict get {setup_rising check_clocks hold_rising check_clocks rising_edge output_clocks
                min_clock_tree_path tree_clocks max_clock_tree_path tree_clocks} $type]
            if {[dict exists [set $table] $pin] && [dict get [set $table] $pin] ne $clock} {
                error "$pin: the model relates it to more than one clock"
            }
            dict set $table $pin $clock
        }
    }
    set clock_pins [lmap name [dict keys $clock_ports] { get_ports $name }]

    # capacitance of each input at the early and the late analysis
    set capacitance {}
    foreach port [concat $inputs $clock_pins] {
        sta::redirect_string_begin
        report_net -digits 5 [get_full_name $port]
        set text [sta::redirect_string_end]
        if {![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $text -> low high]} {
            error "[get_full_name $port]: report_net gives no total capacitance"
        }
        dict set capacitance [get_full_name $port] [list $low $high]
    }

    # derated checks over the slew at the pin and at the clock pin, without
    # the clock uncertainty, which the user's analysis adds
    set_clock_uncertainty 0 [all_clocks]
    set derated {}
    foreach clock_slew $clock_slews {
        set_input_transition $clock_slew $clock_pins
        foreach data_slew $data_slews {
            set_input_transition $data_slew $inputs
            dict set derated $clock_slew $data_slew [view_check_margins $port_pins $check_clocks]
        }
    }

    # The model's checks come from the same session but count the capture
    # latency otherwise (on a placed top at FF the session's setup and hold
    # margins were 17 ps larger on most pins and 404 ps on core_rst_n,
    # whose check ignores the clock's latency). They serve as a census of
    # the checks, and the spread is printed.
    set_input_transition 0 [concat $inputs $clock_pins]
    set plain [view_check_margins $port_pins $check_clocks]
    set pin ""
    set role ""
    set offsets {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set role ""
        }
        regexp {timing_type : (setup|hold)_rising;} $line -> role
        if {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> rf]} {
            set edge $rf
        }
        if {[regexp {^\s*values\("([-0-9.]+)"\)} $line -> value] && $role ne ""} {
            if {![dict exists $plain $pin $role $edge]} {
                error "$pin: the model has a $role check on $edge, the session none"
            }
            dict lappend offsets $role [expr {[dict get $plain $pin $role $edge] - $value}]
        }
    }
    dict for {name checks} $plain {
        dict for {check edges} $checks {
            if {![string match "*$check*" [dict get $arcs $name]]} {
                error "$name: the session has a $check check, the model none"
            }
        }
    }
    dict for {role values} $offsets {
        set sorted [lsort -real $values]
        puts [format "view tables: %s checks of the session against the model %+.2f to %+.2f ps" \
            $role [lindex $sorted 0] [lindex $sorted end]]
    }

    # clock-to-output without derates, since the user's analysis derates
    # the view's arcs as cell delays
    unset_timing_derate
    set loads {}
    foreach line $lines {
        if {[regexp {^\s*index_1\("([^"]+)"\)} $line -> axis] && [regexp {[1-9]} $axis]} {
            foreach load [split $axis ,] {
                dict set loads [string trim $load] 1
            }
        }
    }
    set arrival {}
    foreach load [dict keys $loads] {
        set_load $load $outputs
        eval $refresh
        foreach clock_slew $clock_slews {
            set_input_transition $clock_slew $clock_pins
            foreach port $outputs {
                set name [get_full_name $port]
                if {![dict exists $output_clocks $name]} continue
                foreach analysis {max min} {
                    foreach rf {rise fall} {
                        set value [get_property [dict get $port_pins $name] arrival_${analysis}_$rf]
                        if {![string is double -strict $value] || abs($value) > 1e6} {
                            error "$name has no $analysis $rf arrival"
                        }
                        dict set arrival $name $analysis $rf $clock_slew $load $value
                    }
                }
            }
        }
    }

    # ports behind the SDC's driving cell
    # The user's analysis drives a pin as one capacitance, the net's total,
    # and reads the view's tables at the slew that this gives. The timer
    # drives the net's wires through a smaller effective capacitance, and
    # from a real edge the wires take less time than from the ideal edge of
    # the tables. On a placed top at FF that made every core_clk arc of the
    # view 3.4 to 4.2 ps late behind the SDC's driving cell. Every arc is
    # therefore moved by the difference between the session's timing behind
    # that driving cell and the view's behind the user's model of it.
    if {[llength $drivers] != 1 || ![regexp -- {-lib_cell (\S+) -pin (\S+) } [lindex $drivers 0] -> cell out_pin]} {
        error "the SDC must drive its inputs with one set_driving_cell -lib_cell CELL -pin PIN, not: $drivers"
    }
    set from_pin ""
    foreach lib_pin [get_lib_pins -of_objects [get_lib_cells */$cell]] {
        if {[get_property $lib_pin direction] eq "input"} {
            set from_pin [get_name $lib_pin]
        }
    }
    set tables [view_driver_table $::env(CORNER_LIBS) $cell $from_pin $out_pin]

    # the user's model: delay and slew into the lumped capacitance. The
    # timer counts a driving cell's delay above its delay without load.
    set lumped {}
    foreach port [concat $inputs $clock_pins] {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            foreach analysis {min max} {
                set load [lindex [dict get $capacitance $name] [expr {$analysis eq "min" ? 0 : 1}]]
                set table [dict get $tables cell_$rf]
                dict set lumped $name $rf $analysis [list [expr {[view_lookup $table 0 $load] - [view_lookup $table 0 0]}] \
                    [view_lookup [dict get $tables ${rf}_transition] 0 $load]]
                set_input_transition -$rf -$analysis [lindex [dict get $lumped $name $rf $analysis] 1] $port
            }
        }
    }
    set clock_names [lsort -unique [lmap clock [dict values $clock_ports] { get_name $clock }]]
    set clock_port_of {}
    dict for {name clock} $clock_ports {
        dict set clock_port_of [get_name $clock] $name
    }
    set modelled_outputs [view_output_arrivals $port_pins $output_clocks]
    set file [open $::env(SDC)]
    set derates [regexp -all -inline -line {^set_timing_derate .*$} [read $file]]
    close $file
    foreach command $derates {
        eval $command
    }
    set modelled_checks [view_check_margins $port_pins $check_clocks]

    eval [lindex $drivers 0]
    set driven_checks [view_check_margins $port_pins $check_clocks]
    unset_timing_derate
    set driven_outputs [view_output_arrivals $port_pins $output_clocks]
    set driven [view_clock_latency $clock_names]

    set shift {}
    dict for {name clock} $output_clocks {
        set port [dict get $clock_port_of [get_name $clock]]
        foreach analysis {max min} {
            foreach rf {rise fall} {
                dict set shift $name $analysis $rf [expr {[dict get $driven_outputs $name $analysis $rf] \
                    - [lindex [dict get $lumped $port rise $analysis] 0] - [dict get $modelled_outputs $name $analysis $rf]}]
            }
        }
    }
    dict for {name checks} $driven_checks {
        set port [dict get $clock_port_of [get_name [dict get $check_clocks $name]]]
        dict for {check edges} $checks {
            dict for {rf margin} $edges {
                if {![dict exists $modelled_checks $name $check $rf]} {
                    error "$name: a $check check on $rf behind the driving cell, none without it"
                }
                # The driving cell's delay counts into the required time at
                # the port, at the clock pin and at the data pin alike.
                set clock_delay [lindex [dict get $lumped $port rise [expr {$check eq "setup" ? "min" : "max"}]] 0]
                set data_delay [lindex [dict get $lumped $name $rf [expr {$check eq "setup" ? "max" : "min"}]] 0]
                set delay [expr {$clock_delay - $data_delay}]
                dict set shift $name $check $rf [expr {$margin - [dict get $modelled_checks $name $check $rf] \
                    + ($check eq "setup" ? $delay : -$delay)}]
            }
        }
    }
    set tree {}
    foreach clock_name $clock_names {
        set port [dict get $clock_port_of $clock_name]
        foreach rf {rise fall} {
            foreach analysis {min max} {
                lassign [dict get $driven $clock_name $rf $analysis] latency sink internal
                dict set tree $clock_name $rf $analysis \
                    [list [expr {$latency - [lindex [dict get $lumped $port $rf $analysis] 0]}] $sink $internal]
            }
        }
    }
    foreach kind {setup hold max min} {
        set values {}
        dict for {name entries} $shift {
            if {[dict exists $entries $kind]} {
                lappend values {*}[dict values [dict get $entries $kind]]
            }
        }
        if {[llength $values]} {
            puts [format "view tables: %s moved by %+.2f to %+.2f ps behind %s" \
                [dict get {setup "setup checks" hold "hold checks" max "late clock-to-outputs" min "early clock-to-outputs"} $kind] \
                [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $cell]
        }
    }

    # new text
    set output_names [lmap port $outputs { get_full_name $port }]
    set other [dict get {late early early late} $side]
    set analysis [dict create late max early min]
    set text {}
    set pin ""
    set role ""
    set group {}
    set in_group 0
    for {set i 0} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set role ""
        } elseif {[regexp {^\s*bus\(} $line]} {
            set pin ""
        }
        regexp {timing_type : (\w+);} $line -> role
        if {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent]} {
            lappend text "${indent}lu_table_template(check_template) \{" \
                "${indent}  variable_1 : constrained_pin_transition;" \
                "${indent}  variable_2 : related_pin_transition;" \
                "${indent}  index_1(\"[join $data_slews {, }]\");" \
                "${indent}  index_2(\"[join $clock_slews {, }]\");" \
                "${indent}\}"
        }
        if {[regexp {^(\s*)capacitance : [0-9.]+;} $line -> indent] && [dict exists $capacitance $pin]} {
            lassign [dict get $capacitance $pin] low high
            lappend text $line "${indent}rise_capacitance_range ($low, $high);" \
                "${indent}fall_capacitance_range ($low, $high);"
            continue
        }

        # An output gets no capacitance, because its tables already hold the
        # net up to the port and are indexed by the load beyond it. The
        # model gives that net's capacitance, which the user's analysis would
        # add to the load a second time.
        if {$bare_outputs && [regexp {^(\s*)capacitance : [0-9.]+;} $line -> indent] && $pin in $output_names} {
            lappend text "${indent}capacitance : 0.0000;"
            continue
        }

        # clock-to-output groups are collected and written twice
        if {[regexp {^(\s*)timing\(\) \{} $line -> group_indent]} {
            set in_group 1
            set group [list $line]
            continue
        }
        if {$in_group} {
            lappend group $line
            if {[regexp "^$group_indent\\\}" $line]} {
                set in_group 0
                if {$role ne "rising_edge"} {
                    lappend text {*}$group
                    continue
                }
                foreach choice [list $side $other] {
                    set mark [expr {$choice eq $side ? {} : [list "$group_indent  sdf_cond : \"$choice\";"]}]
                    lappend text [lindex $group 0] {*}$mark
                    for {set j 1} {$j < [llength $group]} {incr j} {
                        set member [lindex $group $j]
                        if {![regexp {^(\s*)cell_(rise|fall)\((template_\d+)\)} $member -> indent rf template]} {
                            lappend text $member
                            continue
                        }
                        regexp {index_1\("([^"]+)"\)} [lindex $group [incr j]] -> axis
                        incr j
                        set pin_loads [lmap load [split $axis ,] { string trim $load }]
                        dict set clock_templates $template $pin_loads
                        set moved [dict get $shift $pin [dict get $analysis $choice] $rf]
                        set rows {}
                        foreach clock_slew $clock_slews {
                            lappend rows [lmap load $pin_loads {
                                format %.5f [expr {[dict get $arrival $pin [dict get $analysis $choice] $rf $clock_slew $load] + $moved}]
                            }]
                        }
                        # Each table names its loads, because the model's tables
                        # of one template differ in them.
                        lappend text {*}[view_table $indent cell_$rf clock_$template $rows [list \
                            "index_1(\"[join $clock_slews {, }]\");" "index_2(\"[join $pin_loads {, }]\");"]]
                        # closing brace of the old table
                        incr j
                    }
                }
                continue
            }
            if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent rf] && $role in {setup_rising hold_rising}} {
                set check [lindex [split $role _] 0]
                set moved [dict get $shift $pin $check $rf]
                set rows {}
                foreach data_slew $data_slews {
                    set row {}
                    foreach clock_slew $clock_slews {
                        set margins [dict get $derated $clock_slew $data_slew]
                        if {![dict exists $margins $pin $check $rf]} {
                            error "$pin: no $check path at $data_slew ps and a clock slew of $clock_slew ps"
                        }
                        lappend row [format %.5f [expr {[dict get $margins $pin $check $rf] + $moved}]]
                    }
                    lappend rows $row
                }
                set group [lrange $group 0 end-1]
                lappend group {*}[view_table $indent ${rf}_constraint check_template $rows]
                incr i 2
                continue
            }
            if {[regexp {^(\s*)cell_(rise|fall)\(scalar\)} $line -> indent rf] && [string match *_clock_tree_path $role]} {
                set extreme [dict get {min_clock_tree_path min max_clock_tree_path max} $role]
                set clock [get_name [dict get $tree_clocks $pin]]
                lassign [dict get $tree $clock $rf $extreme] latency sink
                regexp {values\("([-0-9.]+)"\)} [lindex $lines [incr i]] -> before
                if {abs($latency - $before) > 0.05} {
                    puts [format "view tables: %s %s %s %.2f ps at %s, where write_timing_model gave %.2f ps" \
                        $pin $role $rf $latency $sink $before]
                }
                set group [lrange $group 0 end-1]
                lappend group "$indent[string trim $line]" "$indent  values(\"[format %.5f $latency]\");"
                continue
            }
            continue
        }
        lappend text $line
    }

    set at [lsearch -regexp $text {lu_table_template\(check_template\)}]
    dict for {template pin_loads} $clock_templates {
        set text [linsert $text $at "  lu_table_template(clock_$template) \{" \
            "    variable_1 : input_net_transition;" \
            "    variable_2 : total_output_net_capacitance;" \
            "    index_1(\"[join $clock_slews {, }]\");" \
            "    index_2(\"[join $pin_loads {, }]\");" \
            "  \}"]
    }
    set file [open $output.part w]
    puts -nonewline $file [join $text \n]
    close $file
    file rename -force $output.part $output
    puts [format "view tables: %d checks over %d by %d slews, %d outputs over %d clock slews and %d loads, %s first" \
        [llength [concat {*}[dict values $offsets]]] [llength $data_slews] [llength $clock_slews] \
        [dict size $output_clocks] [llength $clock_slews] [dict size $loads] $side]
}
