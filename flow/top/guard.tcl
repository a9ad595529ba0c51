# closing guard
# Every closing stage takes the figures of its input and of its result on
# the same parasitics model. A result that is worse than the input by more
# than the stage's tolerance at either corner, or that breaks a slew or
# capacitance limit on a pin that met it at the input, is refused: the stage
# keeps it only under the name STEM_refused.odb for diagnosis and stops with
# an error, so make goes no further.

# pins over a slew or capacitance limit of the Liberty or the SDC at any
# corner
# A stage that repairs to a tighter transition of its own names it in
# stage_transition, and the count lifts it and sets it again.
proc limit_pins {} {
    if {[info exists ::stage_transition]} {
        set_max_transition 1e6 [current_design]
    }
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -no_line_splits -max_count 1000000
    set text [sta::redirect_string_end]
    set pins {}
    set kind ""
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance)\s*$} $line -> kind]} continue
        if {[regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+ \(VIOLATED\)} $line -> pin]} {
            dict set pins "$kind $pin" 1
        }
    }
    # The report is read as text: where the tool counts misses that no
    # parsed line names, the count stops the stage rather than pass as none.
    set counted [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {[info exists ::stage_transition]} {
        set_max_transition $::stage_transition [current_design]
    }
    if {$counted > 0 && [dict size $pins] == 0} {
        error "limit count: the tool counts $counted slew or capacitance misses and the report gave no pin"
    }
    return [dict keys $pins]
}

proc closing_figures {} {
    set figures {}
    foreach corner {slow fast} {
        foreach side {max min} {
            set name "[expr {$side eq "max" ? "setup" : "hold"}] $corner"
            dict set figures $name [worst_slack -$side -corner $corner]
        }
    }
    dict set figures limits [limit_pins]
    return $figures
}

# The comparison line goes to the log and to the stage's summary. An
# empty fault list means the result is kept.
#
# A corner that falls by more than the tolerance is refused only where it
# ends below the input's worst margin of the same check. A hold repair
# that lifts the fast corner often spends margin at the slow one, and run
# top-18's first ECO pass was refused for hold at SS falling from +30.6 to
# +23.0 ps while it raised the worst hold, at FF, from +7.3 to +15.2 ps.
proc closing_compare {stage before after tolerance} {
    set faults {}
    set parts {}
    foreach check {setup hold} {
        set worst($check) [expr {min([dict get $before "$check slow"], [dict get $before "$check fast"])}]
    }
    foreach name {{setup slow} {hold slow} {setup fast} {hold fast}} {
        set was [dict get $before $name]
        set now [dict get $after $name]
        set floor $worst([lindex $name 0])
        lappend parts [format "%s %.1f ps against %.1f ps" $name $now $was]
        if {$now < $was - $tolerance && $now < $floor} {
            lappend faults [format "%s fell from %.1f to %.1f ps, below the input's worst %s of %.1f ps" \
                $name $was $now [lindex $name 0] $floor]
        }
    }
    set old [dict get $before limits]
    set new {}
    foreach pin [dict get $after limits] {
        if {$pin ni $old} {
            lappend new $pin
        }
    }
    lappend parts [format "limits broken on %d pins against %d, %d new" \
        [llength [dict get $after limits]] [llength $old] [llength $new]]
    if {[llength $new]} {
        lappend faults "pins newly over a limit: [llength $new] ([join [lrange $new 0 7] {, }][expr {[llength $new] > 8 ? ", ..." : ""}])"
    }
    set line [format "%s, tolerance %.1f ps: %s" $stage $tolerance [join $parts {, }]]
    puts "guard: $line"
    return [list $line $faults]
}

# A refused database is renamed, never left under the stage's output name.
proc closing_refuse {stage faults output} {
    set stem [file rootname $output]
    set refused ${stem}_refused.odb
    if {[file exists $output]} {
        file rename -force $output $refused
    }
    if {[file exists $stem.spef]} {
        file rename -force $stem.spef ${stem}_refused.spef
    }
    foreach fault $faults {
        puts "guard: $stage refused: $fault"
    }
    error "$stage refused its result ([join $faults {; }]), kept as $refused"
}
