set_thread_count $::env(THREADS)

proc read_libraries {} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
}

proc read_kit {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_libraries
}

proc set_parasitic_model {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# constraints
# Object queries fail instead of warning while the SDC is read, so that a
# constraint that matches nothing stops the flow.
proc read_constraints {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::lenient_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::lenient_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::lenient_$query ::$query
    }
    if {$failed} {
        error "$sdc: $message"
    }
    check_constraints
}

proc check_constraints {} {
    set clean [check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
        -no_input_delay -no_output_delay -loops -generated_clocks]
    if {!$clean} {
        error "constraints leave paths unconstrained or ambiguous (check_setup above)"
    }
}

# supplies and macros
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "[llength $open] supply pins unconnected, first [lrange $open 0 9]"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![$inst isPlaced]} {
            error "macro $name is not placed"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macro $name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
}

# scan flops
# Each DFFHQN becomes its SDFH twin in place and keeps its name. SE joins
# scan_en, and SI takes the flop's own QN until the chains are stitched, so
# that no input floats and each flop already carries the load of a chain.
# Flops whose names match SCAN_PLAIN stay plain. These are the synchronizer
# stages, because a first stage must drive its second stage and nothing else.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set twins [string map {: " "} $::env(SCAN_SWAP)]
    set plain_patterns [expr {[info exists ::env(SCAN_PLAIN)] ? $::env(SCAN_PLAIN) : {}}]
    set scan_enable [$block findNet scan_en]
    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master -> plain flavour]} continue
        set twin [dict get $twins $plain]
        set name [$inst getName]
        set keep 0
        foreach pattern $plain_patterns {
            if {[string match $pattern $name]} {
                set keep 1
            }
        }
        if {$keep} {
            incr kept
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        set data [[$inst findITerm D] getNet]
        set output [[$inst findITerm QN] getNet]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster ${twin}_ASAP7_75t_$flavour] $name]
        [$scan findITerm CLK] connect $clock
        [$scan findITerm D] connect $data
        [$scan findITerm QN] connect $output
        [$scan findITerm SE] connect $scan_enable
        [$scan findITerm SI] connect $output
        incr swapped
    }
    puts "scan flops swapped: $swapped"
    if {[llength $plain_patterns]} {
        puts "flops kept plain: $kept"
    }
}

# reports
proc report_timing_summary {report} {
    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} \
        -format full_clock_expanded > $report
    return [list [worst_slack -max] [total_negative_slack -max]]
}

# all cells, cells without taps and fill, their SLVT cells, their area and the taps' area
proc count_cells {} {
    set all 0
    set logic 0
    set slvt 0
    set area 0.0
    set tap_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight]}]
        incr all
        if {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $size}]
            continue
        }
        if {[$master getType] eq "CORE_SPACER"} continue
        incr logic
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        set area [expr {$area + $size}]
    }
    set square [expr {[[ord::get_db_tech] getDbUnitsPerMicron] ** 2}]
    return [list $all $logic $slvt [expr {$area / $square}] [expr {$tap_area / $square}]]
}
