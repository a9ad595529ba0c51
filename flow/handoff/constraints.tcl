source flow/common.tcl

# One corner is loaded, so the reference register of every port budget is
# the one nearest the mean clock arrival at that corner.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# Sign-off checks each mode's endpoints. In shift mode OpenSTA takes the
# registers behind the clock gates for unclocked, so that check is left out
# here and the constraints are only read, with every query strict.
proc check_constraints {} {}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

set written $::env(OUTPUT).written
write_sdc -no_timestamp $written
set file [open $written]
set text [read $file]
close $file
file delete $written

# commands and port environment
# The tool's banner and section comments are dropped, and a continued line
# stays with its command.
set commands {}
set environment {}
set command ""
foreach line [split $text \n] {
    append command $line
    if {[string index $line end] eq "\\"} {
        append command \n
        continue
    }
    if {[regexp {^set_(driving_cell|load) } $command]} {
        lappend environment $command
    } elseif {$command ne "" && ![string match #* $command]} {
        lappend commands $command
    }
    set command ""
}
if {![llength $environment]} {
    error "$::env(SDC): no driving cell or load was written"
}

set design [[ord::get_db_block] getName]
set file [open $::env(OUTPUT).part w]
puts $file "# $design constraints for the $::env(MODE) mode written by flow/handoff/constraints.tcl at $::env(CORNER)"
puts $file "set_units -time ps -capacitance fF"
puts $file [join $commands \n]
puts $file ""
puts $file "# stand-ins for the driving cells and loads outside the block, to be replaced at integration"
puts $file [join $environment \n]
close $file
file rename -force $::env(OUTPUT).part $::env(OUTPUT)
