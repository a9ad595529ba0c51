# views of a level
# Each row is the file's name in the hand-off folder, its view and corner as
# the manifest gives them, and the file in the level's build folder that is
# collected, or nothing where a hand-off script writes the file.
proc handoff_views {design} {
    set views [list \
        [list $design.gds layout all final.gds] \
        [list $design.lef abstract all $design.lef]]
    foreach corner {SS TT FF} {
        lappend views [list ${design}_$corner.lib "timing model" $corner ${design}_$corner.lib]
    }
    lappend views \
        [list $design.v netlist all final.v] \
        [list ${design}_pg.v "netlist with supplies" all ""]
    foreach corner {SS TT FF} {
        lappend views [list ${design}_$corner.spef parasitics $corner ${design}_$corner.spef]
    }
    foreach mode {func shift} {
        lappend views [list ${design}_$mode.sdc "constraints, $mode" all ""]
    }
    return $views
}

# tclsh views.tcl DESIGN prints the file names, one a line
if {[info exists argv0] && [file normalize $argv0] eq [file normalize [info script]]} {
    if {$argc != 1} {
        puts stderr "usage: tclsh views.tcl DESIGN"
        exit 2
    }
    foreach view [handoff_views [lindex $argv 0]] {
        puts [lindex $view 0]
    }
}
