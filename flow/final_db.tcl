# The final database without the router's pin-access data
#
# The detailed router keeps its access points in the database: for each
# master pin, one list for each class of placement (orientation and offset
# to the tracks), and in each instance the index of its class. Where an ECO
# round's incremental route makes new classes, OpenROAD 26Q2 numbers them in
# the order of their heap addresses (FlexPA::updateDirtyInsts keeps them in
# a set of pointers), so that a rebuild could store the same access points
# in another order. One of three clean rebuilds of the tile did, on the
# pins of OAI21x1_ASAP7_75t_L (64 bytes of the database apart, with the same
# DEF, GDS, parasitics and views).
#
# The access points are a cache of the router: placement, wiring and
# netlist do not depend on them, and detailed_route computes them again
# when it finds none. The final database is therefore written without
# them, each destroyed in the order of its id so that the freed table
# is the same whatever the order was, and every instance's class index is
# set back to that of an instance the router has not seen.
proc write_final_db {path} {
    set block [ord::get_db_block]
    set points [$block getAccessPoints]
    foreach point $points {
        odb::dbAccessPoint_destroy $point
    }
    if {[llength [$block getAccessPoints]]} {
        error "access points left after clearing"
    }
    foreach inst [$block getInsts] {
        $inst setPinAccessIdx -1
    }
    puts "final: [llength $points] access points cleared"
    write_db $path
}
