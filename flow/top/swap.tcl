source flow/common.tcl
source flow/top/corners.tcl

read_db $::env(OUT_DIR)/eco.odb
set block [ord::get_db_block]
set_parasitic_model
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(OUT_DIR)/eco.spef
read_spef -corner fast $::env(OUT_DIR)/eco.spef
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(OUT_DIR)/eco.spef
read_spef -corner fast $::env(OUT_DIR)/eco.spef
set before [report_corners "before swap"]

# threshold swaps on the routed layout
# The kit's LVT, RVT and SLVT flavours of a cell share its outline and
# pins, so a cell on a path that still misses setup after the ECO takes a
# faster flavour without any new routing or parasitics. Each round takes
# the worst setup path at SS, tries every cell on it one step faster (RVT
# to LVT, LVT to SLVT) and keeps the swap that gains most, as long as hold
# at both corners stays at or above the smaller of its value before and
# the hold target. Slacks are in the SDC's unit, ps.
proc faster {master} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $master]} {
            set name [string range $master 0 end-[string length $from]]$to
            if {[[ord::get_db] findMaster $name] ne "NULL"} {
                return $name
            }
        }
    }
    return ""
}

proc worst_hold {} {
    return [expr {min([worst_slack -min -corner slow], [worst_slack -min -corner fast])}]
}

set target $::env(SETUP_TARGET)
set hold_floor [expr {min([worst_hold], $::env(HOLD_TARGET))}]
set swaps {}
for {set round 0} {$round < $::env(SWAP_ROUNDS)} {incr round} {
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
    set slack [get_property $path slack]
    set end_pin [get_property $path endpoint]
    set end [get_full_name $end_pin]
    if {$slack >= $target} break

    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port]} continue
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[$inst isBlock]} continue
        dict set cells [$inst getName] $inst
    }
    set best ""
    set best_slack $slack
    dict for {name inst} $cells {
        set old [[$inst getMaster] getName]
        set new [faster $old]
        if {$new eq ""} continue
        $inst swapMaster [[ord::get_db] findMaster $new]
        set gained [get_property $end_pin slack_max]
        if {$gained > $best_slack && [worst_hold] >= $hold_floor} {
            set best [list $inst $old $new]
            set best_slack $gained
        }
        $inst swapMaster [[ord::get_db] findMaster $old]
    }
    if {$best eq ""} {
        puts [format "swap: no cell on the path to %s gains (%.1f ps)" $end $slack]
        break
    }
    lassign $best inst old new
    $inst swapMaster [[ord::get_db] findMaster $new]
    lappend swaps "[$inst getName] $old $new"
    puts [format "swap: %s %s to %s, %s from %.1f to %.1f ps" [$inst getName] $old $new $end $slack $best_slack]
}

set after [report_corners "after swap"]
write_db $::env(OUT_DIR)/swapped.odb
set report [open $::env(OUT_DIR)/swap_summary.txt w]
puts $report "before: $before"
puts $report "after: $after, [llength $swaps] swaps"
foreach swap $swaps {
    puts $report "  $swap"
}
close $report
