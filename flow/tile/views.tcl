source flow/common.tcl

# One corner in each session: with several corners loaded, the fast view gets
# the slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(OUT_DIR)/final.odb

# parasitics
# The kit has one set of extraction rules, so every corner's file holds the
# same values. The file is read again after the constraints, because a
# load set after the parasitics is timed wrongly until they are read anew.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_DIR)/smd_tile_$corner.spef
read_spef $::env(OUT_DIR)/smd_tile_$corner.spef

# constraints
# The view's SDC lacks set_driving_cell, because the model would count the
# port's driving cell into every arc.
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(OUT_DIR)/smd_tile_$corner.spef

set model $::env(OUT_DIR)/smd_tile_${corner}_model.lib
write_timing_model -library_name smd_tile_$corner $model

# insertion delay
# The top's tree balances its own registers against the mean arrival at the
# tile's registers, which the model carries in its clock-to-output and setup
# arcs.
set latency $::env(OUT_DIR)/smd_tile_${corner}_latency.txt
set report [open $latency w]
puts $report [format "%s mean insertion delay %.1f ps" $corner [mean_clock_arrival core_clk]]
close $report
report_clock_latency >> $latency

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(OUT_DIR)/smd_tile.lef

    # The upper row of tiles is placed mirrored about the x axis.
    set file [open $::env(OUT_DIR)/smd_tile.lef]
    set abstract [read $file]
    close $file
    if {![regsub -line {^(\s*)SIZE .*$} $abstract "&\n\\1SYMMETRY X ;" abstract]} {
        error "no SIZE in the abstract"
    }
    set file [open $::env(OUT_DIR)/smd_tile.lef w]
    puts -nonewline $file $abstract
    close $file
}

# view tables
# write_timing_model leaves out the derates, times every input with an ideal
# edge at the pin and the clock, and keeps a single clock-to-output table
# from the late analysis. At the top of run top-10 that made the view 33 ps
# optimistic for setup into cfg_combine at SS and 7 ps optimistic for hold
# from res_data at FF against flat timing. The model's checks and
# clock-to-output tables are therefore taken again from this session, so
# this part runs last: it changes the derates and the edges at the ports.
set data_slews {0 20 40 60 80 110 150}
set clock_slews {0 20 40 60}
set period [get_property [get_clocks core_clk] period]
set clock_port [get_ports core_clk]
set inputs [all_inputs -no_clocks]

set port_pins {}
set pins [[sta::top_instance] pin_iterator]
while {[$pins has_next]} {
    set pin [$pins next]
    dict set port_pins [get_full_name $pin] $pin
}
$pins finish

proc check_margins {inputs port_pins period} {
    set margins {}
    foreach port $inputs {
        set name [get_full_name $port]
        set pin [dict get $port_pins $name]
        foreach rf {rise fall} {
            set setup_slack [get_property $port slack_max_$rf]
            set hold_slack [get_property $port slack_min_$rf]
            if {[string is double -strict $setup_slack] && abs($setup_slack) < 1e6} {
                dict set margins $name setup $rf \
                    [expr {$period - [get_property $pin arrival_max_$rf] - $setup_slack}]
            }
            if {[string is double -strict $hold_slack] && abs($hold_slack) < 1e6} {
                dict set margins $name hold $rf [expr {[get_property $pin arrival_min_$rf] - $hold_slack}]
            }
        }
    }
    return $margins
}

# capacitance of each input at the early and the late analysis
foreach port [concat $inputs [list $clock_port]] {
    sta::redirect_string_begin
    report_net -digits 5 [get_full_name $port]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $text -> low high]} {
        error "[get_full_name $port]: report_net gives no total capacitance"
    }
    dict set capacitance [get_full_name $port] [list $low $high]
}

# derated checks over the slew at the pin and at the clock pin
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    foreach data_slew $data_slews {
        set_input_transition $data_slew $inputs
        dict set derated $clock_slew $data_slew [check_margins $inputs $port_pins $period]
    }
}

# clock-to-output at the late and the early analysis, without derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_input_transition 0 $inputs
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set drivers [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
        if {[llength $drivers] != 1} {
            error "$name has [llength $drivers] drivers"
        }
        foreach side {max min} {
            foreach rf {rise fall} {
                dict set arrival $name $side $rf $clock_slew [get_property $drivers arrival_${side}_$rf]
            }
        }
    }
}

# The session must time the inputs as the model did. The model's own values
# then differ from the session's margins by the clock uncertainty alone, the
# same for every pin.
set_input_transition 0 $clock_port
set plain [check_margins $inputs $port_pins $period]

set lines [split [read [set file [open $model]]] \n]
close $file
set pin ""
set role ""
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
        lappend offsets($role) [expr {[dict get $plain $pin $role $edge] - $value}]
    }
}
foreach role {setup hold} {
    set sorted [lsort -real $offsets($role)]
    set uncertainty($role) [lindex $sorted [expr {[llength $sorted] / 2}]]
    if {[lindex $sorted end] - [lindex $sorted 0] > 0.05} {
        error [format "%s checks: the model and the session differ by %.2f to %.2f ps" \
            $role [lindex $sorted 0] [lindex $sorted end]]
    }
}

# Each check becomes a table over the slew at the pin and at the clock pin,
# and each clock-to-output a table over the clock pin's slew and the load.
# The timer takes the first of two arcs between the same pins for both
# analyses, so one view cannot hold both clock-to-outputs: the fast view,
# which serves the hold check, gets the early one and the others the late
# one. Input pins get their early and late capacitance.
set side [expr {$corner eq "FF" ? "min" : "max"}]
set text {}
set pin ""
set role ""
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
    if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent rf] && $role in {setup_rising hold_rising}} {
        set check [lindex [split $role _] 0]
        set rows {}
        foreach data_slew $data_slews {
            set row {}
            foreach clock_slew $clock_slews {
                set margins [dict get $derated $clock_slew $data_slew]
                if {![dict exists $margins $pin $check $rf]} {
                    error "$pin: no $check path at $data_slew ps and a clock slew of $clock_slew ps"
                }
                lappend row [format %.5f [expr {[dict get $margins $pin $check $rf] - $uncertainty($check)}]]
            }
            lappend rows "\"[join $row {, }]\""
        }
        lappend text "$indent${rf}_constraint(check_template) \{" \
            "$indent  values([join $rows ", \\\n$indent         "]);"
        incr i
        continue
    }
    if {[regexp {^(\s*)cell_(rise|fall)\((template_\d+)\)} $line -> indent rf template] && $role eq "rising_edge"} {
        regexp {index_1\("([^"]+)"\)} [lindex $lines [incr i]] -> loads
        regexp {values\("([^"]+)"\)} [lindex $lines [incr i]] -> values
        set loads [lmap load [split $loads ,] { string trim $load }]
        dict set clock_templates $template $loads
        set rows {}
        foreach clock_slew $clock_slews {
            set shift [expr {[dict get $arrival $pin $side $rf $clock_slew] - [dict get $arrival $pin max $rf 0]}]
            lappend rows "\"[join [lmap value [split $values ,] { format %.5f [expr {$value + $shift}] }] {, }]\""
        }
        lappend text "${indent}cell_${rf}(clock_$template) \{" \
            "$indent  values([join $rows ", \\\n$indent         "]);"
        continue
    }
    lappend text $line
}

set at [lsearch -regexp $text {lu_table_template\(check_template\)}]
dict for {template loads} $clock_templates {
    set text [linsert $text $at "  lu_table_template(clock_$template) \{" \
        "    variable_1 : input_net_transition;" \
        "    variable_2 : total_output_net_capacitance;" \
        "    index_1(\"[join $clock_slews {, }]\");" \
        "    index_2(\"[join $loads {, }]\");" \
        "  \}"]
}
set file [open $::env(OUT_DIR)/smd_tile_$corner.lib w]
puts -nonewline $file [join $text \n]
close $file
puts [format "view tables: %d checks over %d by %d slews, %d outputs from the %s analysis, uncertainty %.2f and %.2f ps" \
    [llength [concat $offsets(setup) $offsets(hold)]] [llength $data_slews] [llength $clock_slews] \
    [llength [all_outputs]] [expr {$side eq "min" ? "early" : "late"}] $uncertainty(setup) $uncertainty(hold)]
