# The router's stop that the ECOs guard against: an incremental global and
# detailed route of a routed top database with no edit, on the ECO's layer
# settings and thread count. The router's stop on a pin without an access
# point (DRT-1231) ends the script with an error; a route that runs through
# prints its violation count. Nothing is written but the DRC report.
source flow/common.tcl
read_db $::env(INPUT)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTE_ADJUSTMENT)
set start [clock seconds]
global_route -start_incremental
global_route -end_incremental
set_thread_count $::env(ROUTE_THREADS)
if {[catch {detailed_route -output_drc $::env(REPORT) -droute_end_iter 64 -verbose 1} message]} {
    puts "route retry: stopped after [expr {[clock seconds] - $start}] s: $message"
    error "route retry: $message"
}
puts "route retry: ran through in [expr {[clock seconds] - $start}] s, [detailed_route_num_drvs] violations"
