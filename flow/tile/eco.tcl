source flow/common.tcl
source flow/router.tcl

# corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(OUT_DIR)/routed.odb
set block [ord::get_db_block]
set_parasitic_model
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells $::env(REPAIR_DONT_USE)]
unset_dont_use [get_lib_cells $::env(HOLD_BUFFERS)]

# routed parasitics
# They are read before the constraints, so that the port budgets count from
# the mean arrival with wires, and again after, for the port loads.
read_spef -corner slow $::env(OUT_DIR)/routed.spef
read_spef -corner fast $::env(OUT_DIR)/routed.spef
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(OUT_DIR)/routed.spef
read_spef -corner fast $::env(OUT_DIR)/routed.spef

# Slew and capacitance are counted with scan_en's case lifted, so that its
# tree is judged too.
proc misses {} {
    set setup [worst_slack -max -corner slow]
    set hold_slow [worst_slack -min -corner slow]
    set hold_fast [worst_slack -min -corner fast]
    unset_case_analysis [get_ports scan_en]
    set slew [sta::max_slew_violation_count]
    set capacitance [sta::max_capacitance_violation_count]
    set_case_analysis 0 [get_ports scan_en]
    return [list $setup [expr {min($hold_slow, $hold_fast)}] $slew $capacitance $hold_slow $hold_fast]
}

lassign [misses] setup hold slew capacitance hold_slow hold_fast
lassign [list $setup $hold_slow $hold_fast] input_setup input_hold_slow input_hold_fast
puts [format "eco before: setup %.1f ps, hold %.1f ps, slew misses %d, capacitance misses %d" \
    $setup $hold $slew $capacitance]
if {$setup >= 0 && $hold >= 0 && !$slew && !$capacitance} {
    puts "eco: nothing to repair"
    set report [open $::env(OUT_DIR)/eco_summary.txt w]
    puts $report "nothing to repair"
    close $report
    write_db $::env(OUT_DIR)/eco.odb
    exit
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

proc driver_pin {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    return [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
}

proc port_buffer {inst} {
    foreach input [get_pins -of_objects $inst -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $input]
        if {$net ne "" && [llength [get_ports -quiet -of_objects $net]]} {
            return 1
        }
    }
    return 0
}

proc slack_of {pins side} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set register_outputs {}
foreach pin [all_registers -output_pins] {
    dict set register_outputs [get_full_name $pin] 1
}

# The slice registers stay as they are, since they may not move and a
# larger size could overlap a neighbour.
set slices {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
        lappend slices [$inst getName]
    }
}
set_dont_touch [get_cells $slices]

# rounds
# A round repairs on the extracted layout of the round before and routes
# the touched nets again. The wires that detailed routing gives can cost
# more than the global route's estimate that the repair judged (run
# tile-12: a slew buffer on the first-cycle flag's fanout turned +12.0 ps
# into -7.6 ps), so rounds go on while a miss is left.
set rerouted {}
set added 0
for {set round 1} {$round <= 3} {incr round} {
    # state before the edits
    # Each instance's master and place and each net's pins are kept, so that
    # only what the repair touches is placed and routed again.
    array unset master_before
    array unset place_before
    array unset pins_before
    array set master_before {}
    array set place_before {}
    foreach inst [$block getInsts] {
        set master_before([$inst getName]) [[$inst getMaster] getName]
        set place_before([$inst getName]) [$inst getLocation]
    }
    array set pins_before {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            set pins_before([$net getName]) [net_pins $net]
        }
    }

    # repair
    # repair_design walks every net's global route, which a later round no
    # longer has whole after detailed routing (RSZ-0074), so it runs only
    # where a slew or capacitance miss is left.
    global_route -start_incremental
    if {$slew || $capacitance} {
        unset_case_analysis [get_ports scan_en]
        repair_design
        set_case_analysis 0 [get_ports scan_en]
    }
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_buffer_percent 2 -repair_tns 100

    # hold
    # The pin-edge registers are clocked after the mean arrival at FF, which the
    # input budgets count from, so their input paths miss hold. repair_timing
    # buffers the port net, which also feeds setup-critical paths, so each
    # failing endpoint gets delay cells of its own: in front of the first cell
    # behind its port buffer where there is one, and otherwise at the endpoint.
    # Each cell drives one load and grows from BUFx2 through HB1 to HB4 until
    # hold is met at both corners, and never past the size at which the setup
    # slack through its load would fall below the margin.
    set loads [dict create]
    foreach pin [all_registers -data_pins] {
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack >= $::env(HOLD_MARGIN)} continue
        set driver [driver_pin $pin]
        if {$driver eq ""} continue
        set cell [get_cells -of_objects $driver]
        set inputs {}
        if {![dict exists $register_outputs [get_full_name $driver]] && ![port_buffer $cell]} {
            foreach input [get_pins -of_objects $cell -filter "direction == input"] {
                set source [driver_pin $input]
                if {$source ne "" && [port_buffer [get_cells -of_objects $source]]} {
                    lappend inputs $input
                }
            }
        }
        if {![llength $inputs]} {
            set inputs [list $pin]
        }
        foreach input $inputs {
            dict lappend loads [get_full_name $input] $input
        }
    }

    set delay_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
    dict for {load pins} $loads {
        set pins [lsort -unique $pins]
        incr added
        insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pins \
            -buffer_name eco_hold_$added -net_name eco_hold_net_$added
        set buffer [get_cells -of_objects [driver_pin [lindex $pins 0]]]
        set chosen 0
        for {set size 1} {$size < [llength $delay_cells]} {incr size} {
            if {[slack_of $pins min] >= $::env(HOLD_MARGIN)} break
            replace_cell $buffer [lindex $delay_cells $size]
            if {[slack_of $pins max] < $::env(SETUP_MARGIN)} {
                replace_cell $buffer [lindex $delay_cells $chosen]
                break
            }
            set chosen $size
        }
        puts [format "eco: %s before %s, hold %.1f ps, setup %.1f ps" \
            [lindex $delay_cells $chosen] $load [slack_of $pins min] [slack_of $pins max]]
    }

    # legalization
    # Unchanged cells are locked, so that only new and resized cells move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    # rerouting
    # Every net whose pins changed, or which reaches a cell that was added,
    # resized or moved, loses its wires and is routed again.
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName] &&
            $place_before($name) eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend touched $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
            lappend touched $net
        }
    }
    set touched [lsort -unique $touched]
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [llength $touched] nets to route again"
    dict for {name pin} [edge_nets $block] {
        odb::dbWire_destroy [[$block findNet $name] getWire]
        puts "eco: $name is routed again, its wire ends on $pin at a worker edge"
    }
    global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/eco_congestion.rpt
    detailed_route -output_drc $::env(OUT_DIR)/eco_drc.rpt -droute_end_iter 64 -verbose 1
    set violations [detailed_route_num_drvs]

    set moved 0
    foreach name $slices {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst getLocation] ne $place_before($name) || [$inst getPlacementStatus] ne "FIRM"} {
            incr moved
        }
    }
    if {$moved} {
        error "$moved slice registers left their slots"
    }
    write_db $::env(OUT_DIR)/eco.odb

    # extracted layout
    # The round's layout is extracted in a session of its own, because
    # parasitics extracted here stay in the database that the next round
    # writes. Three rounds took run tile-12's final database from 60 to
    # 81 MB, 20 MB compressed against 12.
    # The wrapper runs from the checkout's root, and this session runs in the
    # wrapper's folder of links.
    set ::env(DATABASE) $::env(OUT_DIR)/eco.odb
    set ::env(OUTPUT) $::env(OUT_DIR)/eco.spef
    set here [pwd]
    cd [file dirname [file dirname [file normalize flow/tool.sh]]]
    exec flow/tool.sh openroad -no_init -no_splash -threads $::env(THREADS) -exit \
        -log $::env(OUT_DIR)/eco_extract_$round.log flow/extract.tcl > /dev/null
    cd $here
    read_spef -corner slow $::env(OUT_DIR)/eco.spef
    read_spef -corner fast $::env(OUT_DIR)/eco.spef
    lassign [misses] setup hold slew capacitance hold_slow hold_fast
    lappend rerouted {*}[lmap net $touched {$net getName}]
    puts [format "eco round %d: setup %.1f ps, hold %.1f ps, slew misses %d, capacitance misses %d, drc %d" \
        $round $setup $hold $slew $capacitance $violations]
    if {($setup >= 0 && $hold >= 0 && !$slew && !$capacitance) || $violations} break
}

# closing check
# The stage stops the flow where a miss is left: setup or hold below zero at
# a corner, a slew or capacitance miss, or a routing violation. It is not
# held to its input's slack, unlike the top's closing stages, because its
# slew repair can cost setup that the later rounds win back only in part
# (run tile-12).
set summary [format "setup %.1f ps (input %.1f), hold %.1f ps slow (input %.1f), %.1f ps fast (input %.1f), slew misses %d, capacitance misses %d, drc %d, rounds %d, nets routed again %d" \
    $setup $input_setup $hold_slow $input_hold_slow $hold_fast $input_hold_fast $slew $capacitance $violations \
    [expr {min($round, 3)}] [llength [lsort -unique $rerouted]]]
puts "eco: $summary"
set report [open $::env(OUT_DIR)/eco_summary.txt w]
puts $report $summary
close $report
if {$setup < 0 || $hold_slow < 0 || $hold_fast < 0 || $slew || $capacitance || $violations} {
    file delete $::env(OUT_DIR)/eco.odb
    error "eco: a miss is left after the last round"
}
