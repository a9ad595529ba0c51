source flow/common.tcl

# The flow itself runs in functional mode. Each other mode's constraints are
# read here on the same database, so that a constraint that matches nothing
# or an endpoint left unconstrained stops the flow in that mode too.

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so with
# scan_en high every register behind a clock gate would look unclocked.
# The gates' SE pins are held low for this check alone, which leaves their
# clocks passing as they do in shift.
rename check_constraints check_mode_constraints
proc check_constraints {} {
    foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
        set_case_analysis 0 [get_pins [get_full_name $gate]/SE]
    }
    check_mode_constraints
}

read_libraries
read_db $::env(DATABASE)
set_parasitic_model
read_constraints $::env(SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
