# Self-test of the top's closing guards (flow/top/guard.tcl) on a netlist of
# a few cells: the limit count must name the pins over a slew limit, must
# stop where the report gives no pin while the tool counts misses, and the
# comparison must refuse a result that is worse by more than the tolerance
# and below the input's worst margin, or that breaks a limit on a new pin,
# and keep one that is not.
source flow/top/guard.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
set netlist $::env(OUTPUT)
set file [open $netlist w]
puts $file "module guard_selftest (input a, output y);"
puts $file "  wire n;"
puts $file "  INVx1_ASAP7_75t_L drive (.A(a), .Y(n));"
for {set i 0} {$i < 48} {incr i} {
    puts $file "  INVx1_ASAP7_75t_L load$i (.A(n), .Y());"
}
puts $file "  BUFx2_ASAP7_75t_L out (.A(n), .Y(y));"
puts $file "endmodule"
close $file
read_verilog $netlist
link_design guard_selftest
set_load 20 [get_ports y]
set_max_transition 5 [current_design]

set status 0
proc outcome {name good message} {
    if {$good} {
        puts "$name: as it must ($message)"
    } else {
        puts "$name: FAIL ($message)"
        set ::status 1
    }
}

set pins [limit_pins]
outcome named_pins [expr {[llength $pins] > 0}] "[llength $pins] pins over the limit"

# a report that names no pin
rename report_check_types report_check_types_kept
proc report_check_types {args} {}
set stopped [catch {limit_pins} message]
rename report_check_types {}
rename report_check_types_kept report_check_types
outcome unparsed_report [expr {$stopped && [string match "limit count:*" $message]}] $message

set before [dict create {setup slow} 10.0 {hold slow} 8.0 {setup fast} 100.0 {hold fast} 8.0 limits {}]
set worse [dict replace $before {hold fast} 2.5]
lassign [closing_compare worse $before $worse 5.0] line faults
outcome worse_hold [expr {[llength $faults] == 1}] $faults
set broken [dict replace $before limits [list [lindex $pins 0]]]
lassign [closing_compare broken $before $broken 5.0] line faults
outcome new_limit [expr {[llength $faults] == 1}] $faults
set within [dict replace $before {setup slow} 5.5]
lassign [closing_compare within $before $within 5.0] line faults
outcome within_tolerance [expr {[llength $faults] == 0}] "faults: [llength $faults]"

# a fall at the better corner that stays above the input's worst margin is
# kept, one that ends below it is refused
set spread [dict create {setup slow} 10.0 {hold slow} 30.6 {setup fast} 100.0 {hold fast} 7.3 limits {}]
set above [dict replace $spread {hold slow} 23.0 {hold fast} 15.2]
lassign [closing_compare above_worst $spread $above 5.0] line faults
outcome above_worst [expr {[llength $faults] == 0}] "faults: [llength $faults]"
set below [dict replace $spread {hold slow} 6.0 {hold fast} 15.2]
lassign [closing_compare below_worst $spread $below 5.0] line faults
outcome below_worst [expr {[llength $faults] == 1}] $faults

if {$status} {
    error "guard self-test: FAIL"
}
puts "guard self-test: pass"
