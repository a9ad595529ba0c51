# the ends of a net's wires and vias, each with its layer
proc wire_ends {wire} {
    set ends {}
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set shape [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $paths $wire
    while {[odb::dbWirePathItr_getNextPath $paths $path]} {
        set point [odb::dbWirePath_point_get $path]
        lappend ends [list [$point getX] [$point getY] [[odb::dbWirePath_layer_get $path] getName]]
        while {[odb::dbWirePathItr_getNextShape $paths $shape]} {
            set point [odb::dbWirePathShape_point_get $shape]
            set box [odb::dbWirePathShape_shape_get $shape]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getVia]
                }
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
            } else {
                set layers [list [odb::dbWirePathShape_layer_get $shape]]
            }
            foreach layer $layers {
                lappend ends [list [$point getX] [$point getY] [$layer getName]]
            }
        }
    }
    odb::delete_dbWirePathItr $paths
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $shape
    return $ends
}

# Nets whose wire ends on one of their pins exactly at a worker edge of the
# router's first three passes, which run incrementally and cut the gcell
# grid into squares of seven, offset by 0, 2 and 5 gcells. Such a pass hands
# the pin to the worker on either side of the edge but keeps only the access
# points inside each worker, and the side without one stops the router with
# DRT-1231. The route stage leaves such ends where its own passes met a pin
# at an edge: a scan flop's SE in the top's runs top-08 and top-09, an M2
# wire that ends 11 nm into the pin on a first-pass edge, and in the tile's
# run tile-09, on a third-pass edge. Macro pins are left out. Their wires end
# on the pin's centre line, and the top's ECO of run top-10 routed four such
# ends on an edge.
proc edge_nets {block} {
    set grid [$block getGCellGrid]
    set edges {x {} y {}}
    foreach axis {x y} lines [list [$grid getGridX] [$grid getGridY]] {
        for {set index 0} {$index < [llength $lines]} {incr index} {
            if {[expr {$index % 7}] in {0 2 5}} {
                dict set edges $axis [lindex $lines $index] 1
            }
        }
    }
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        foreach end [wire_ends [$net getWire]] {
            lassign $end x y layer
            if {![dict exists $edges x $x] && ![dict exists $edges y $y]} continue
            foreach iterm [$net getITerms] {
                if {[[[$iterm getInst] getMaster] isBlock]} continue
                foreach pair [$iterm getGeometries] {
                    lassign $pair pin_layer rect
                    if {[$pin_layer getName] eq $layer && $x >= [$rect xMin] && $x <= [$rect xMax]
                        && $y >= [$rect yMin] && $y <= [$rect yMax]} {
                        dict set nets [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                    }
                }
            }
        }
    }
    return $nets
}
