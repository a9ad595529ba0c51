# scan flops
# A scan flop is any sequential cell with an SI pin, so clock gates, lockup
# latches and plain synchronizer flops are left out.
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master findMTerm SI] eq "NULL"} continue
        lappend flops $inst
    }
    return $flops
}

proc instance_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chain order
# The flops are cut into vertical strips of equal count, one for each chain.
# A chain runs away from the port edge (top or bottom) down the left half of
# its strip and comes back up the right half, so that both of its ends lie
# near the edge that holds its ports.
proc order_scan_chains {flops count edge} {
    set placed {}
    foreach inst $flops {
        lappend placed [list $inst {*}[instance_center $inst]]
    }
    set placed [lsort -integer -index 1 $placed]
    set outward [expr {$edge eq "top" ? "-decreasing" : "-increasing"}]
    set inward [expr {$edge eq "top" ? "-increasing" : "-decreasing"}]

    set chains {}
    set total [llength $placed]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $placed $first $last]
        set middle [expr {[llength $strip] / 2}]
        set down [lsort -integer $outward -index 2 [lrange $strip 0 [expr {$middle - 1}]]]
        set up [lsort -integer $inward -index 2 [lrange $strip $middle end]]
        lappend chains [lmap entry [concat $down $up] {lindex $entry 0}]
    }
    return $chains
}

# stitching
# Each SI joins the QN of the flop before it, and the first joins head_net.
# The QN net of the last flop is returned. SDFH has only QN, so every stage
# inverts and the chain's output is the shifted data inverted once per flop.
proc stitch_scan_chain {flops head_net} {
    set block [ord::get_db_block]
    set previous $head_net
    foreach inst $flops {
        set shift_in [$inst findITerm SI]
        $shift_in disconnect
        $shift_in connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }
    return $previous
}

# A cell whose outputs reach nothing is removed, and so are the cells that
# fed only it, such as the tie and buffer that held an unused scan output.
proc remove_dead_cell {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            return
        }
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs $net
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        odb::dbNet_destroy $net
    }
    foreach net [lsort -unique $inputs] {
        if {[llength [$net getBTerms]]} continue
        set drivers {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads} continue
        foreach driver $drivers {
            remove_dead_cell $driver
        }
    }
}

# An output port is driven from net through a new buffer placed at the port,
# in place of whatever drove it before.
proc drive_scan_port {port net buffer_master} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]

    # Synthesis may leave several tied outputs on one net, so the port gets
    # a net of its own first.
    if {[llength [$port_net getBTerms]] > 1} {
        $bterm disconnect
        set name $port
        if {[$block findNet $name] ne "NULL"} {
            set name "[string map {[ _ ] {}} $port]_port"
        }
        set port_net [odb::dbNet_create $block $name]
        $bterm connect $port_net
    }
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        $iterm disconnect
        remove_dead_cell $inst
    }

    set master [[ord::get_db] findMaster $buffer_master]
    set name "[string map {[ _ ] {}} $port]_buffer"
    set buffer [odb::dbInst_create $block $master $name]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set pin([$mterm getIoType]) [$mterm getName]
        }
    }
    [$buffer findITerm $pin(INPUT)] connect $net
    [$buffer findITerm $pin(OUTPUT)] connect $port_net

    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# A scan input gets a buffer at its pin, whose output starts the chain.
# buffer_ports passes over scan_in, which the netlist leaves unread, and a
# flop whose SI hangs on the port net directly cannot be repaired for hold:
# the resizer adds no hold buffer behind an input port. In a tile with the
# outline of commit 0bdf5ac the first flop of chain 0 then missed hold by
# 37.6 ps at SS and 27.2 ps at FF after the clock stage, with no buffer
# added.
proc buffer_scan_input {port buffer_master} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set port_net [$bterm getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            error "$port already drives [[$iterm getInst] getName]"
        }
    }
    set master [[ord::get_db] findMaster $buffer_master]
    set base [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block $master "${base}_buffer"]
    set net [odb::dbNet_create $block "${base}_buffered"]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set pin([$mterm getIoType]) [$mterm getName]
        }
    }
    [$buffer findITerm $pin(INPUT)] connect $port_net
    [$buffer findITerm $pin(OUTPUT)] connect $net

    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

# chain order for the shift simulation, position 0 next to scan_in, with
# names as the netlist gives them
proc write_scan_chains {chains file} {
    set out [open $file w]
    puts $out "chain\tposition\tinstance"
    set index 0
    foreach chain $chains {
        set position 0
        foreach inst $chain {
            puts $out "$index\t$position\t[string map {\\ {}} [$inst getName]]"
            incr position
        }
        incr index
    }
    close $out
}
