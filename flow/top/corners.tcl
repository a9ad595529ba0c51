# corners
# Setup is judged at the slow corner and hold at both, so both are loaded
# and every repair sees the two at once. The SRAM's typical view serves
# both corners.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

proc report_corners {stage} {
    set line {}
    foreach corner {slow fast} {
        foreach side {max min} {
            lappend line [format "%s %s %.1f ps (tns %.1f)" [expr {$side eq "max" ? "setup" : "hold"}] \
                $corner [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
        }
    }
    puts "$stage: [join $line {, }]"
    return [join $line {, }]
}

# clock latency and skew
# With the internal latency included, a tile's clock pin counts with the
# spread of its own registers, as its view gives it, so the figure is the
# flat one across tiles and top.
proc latency_range {text} {
    set low inf
    set high -inf
    foreach line [split $text \n] {
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $line -> early late]} {
            set low [expr {min($low, $early)}]
            set high [expr {max($high, $late)}]
        }
    }
    return [list $low $high]
}

# report_clock_skew is given no -clocks, which it fails to read in this
# release.
proc report_clocks {prefix} {
    set report [open ${prefix}_clocks.txt w]
    foreach corner {slow fast} {
        sta::redirect_string_begin
        report_clock_skew -setup -scenes $corner -include_internal_latency
        puts $report "$corner, with internal latency\n[sta::redirect_string_end]"
    }
    set lines {}
    foreach clock {core_clk pclk} {
        foreach corner {slow fast} {
            sta::redirect_string_begin
            report_clock_latency -clocks $clock -scenes $corner -include_internal_latency
            set flat [sta::redirect_string_end]
            sta::redirect_string_begin
            report_clock_latency -clocks $clock -scenes $corner
            set own [sta::redirect_string_end]
            puts $report "$clock $corner, with internal latency\n$flat"
            puts $report "$clock $corner, at the pins\n$own"
            lassign [latency_range $flat] low high
            lappend lines [format "%s %s latency %.1f to %.1f ps, spread %.1f ps" \
                $clock $corner $low $high [expr {$high - $low}]]
        }
    }
    close $report
    foreach line $lines {
        puts "clock: $line"
    }
    return $lines
}

# A tile's registers lie between its pin arrival plus the view's
# min_clock_tree_path and its pin arrival plus the max_clock_tree_path.
proc tile_insertion {lib} {
    set file [open $lib]
    set text [read $file]
    close $file
    set delays {}
    foreach side {min max} {
        set pattern [string map [list SIDE $side] \
            {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([\d.]+)"\)}]
        if {![regexp $pattern $text -> delay]} {
            error "$lib has no ${side}_clock_tree_path on core_clk"
        }
        lappend delays [expr {$delay * 1e-12}]
    }
    return $delays
}

# flat latency of core_clk, each register at the middle of its early and
# late arrival
proc report_flat_latency {} {
    set views [dict create slow [tile_insertion $::env(TILE_SLOW_LIB)] fast [tile_insertion $::env(TILE_FAST_LIB)]]
    set top {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
        dict for {corner time} $corners {
            dict lappend top $corner $time
        }
    }
    set lines {}
    foreach corner {slow fast} {
        set own [lsort -real [dict get $top $corner]]
        set low [lindex $own 0]
        set high [lindex $own end]
        lassign [dict get $views $corner] early late
        foreach pin [get_pins u_tile*/core_clk] {
            set vertex [lindex [$pin vertices] 0]
            set arrival [dict get [::clock_arrival::at_vertex $vertex rise 1] core_clk $corner]
            set low [expr {min($low, $arrival + $early)}]
            set high [expr {max($high, $arrival + $late)}]
        }
        set line [format "core_clk %s: top registers %.1f to %.1f ps (5%% to 95%%: %.1f to %.1f ps), with tiles %.1f to %.1f ps, flat spread %.1f ps" \
            $corner [expr {[lindex $own 0] * 1e12}] [expr {[lindex $own end] * 1e12}] \
            [expr {[lindex $own [expr {int(0.05 * [llength $own])}]] * 1e12}] \
            [expr {[lindex $own [expr {int(0.95 * [llength $own])}]] * 1e12}] \
            [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {($high - $low) * 1e12}]]
        puts "flat: $line"
        lappend lines $line
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *] -filter "name == clk"] {
            set vertex [lindex [$pin vertices] 0]
            set arrival [dict get [::clock_arrival::at_vertex $vertex rise 1] core_clk $corner]
            set line [format "core_clk %s: %s %.1f ps" $corner [get_full_name $pin] [expr {$arrival * 1e12}]]
            puts "flat: $line"
            lappend lines $line
        }
    }
    return $lines
}

# constraints on the stage's parasitics
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read. Read before the stage's parasitics
# exist, it picks on cell delays alone, so the stages that repair read the
# SDC again once their parasitics are in.
proc read_stage_constraints {} {
    read_constraints $::env(SDC)
    set_max_transition 150 [current_design]
    set_propagated_clock [all_clocks]
}

# input port nets
# The hold repair puts its buffer midway between a net's driver and the
# load on the failing path. On an input port's own net that lengthens the
# wire behind the SDC's stand-in driver: in a trial on run top-11's scan
# database, in_valid's net came to 53 fF and its stand-in driver took 312 ps
# at SS. Repairs leave the nets between the data input pins and their port
# buffers alone and buffer behind the port buffer instead. scan_en, held
# by case analysis, and the clocks are not among them.
proc keep_input_nets {} {
    set skip {scan_en}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend skip [get_full_name $source]
        }
    }
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $skip} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        $net setDoNotTouch 1
        incr count
    }
    return $count
}
