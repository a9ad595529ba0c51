# port registers
# the clock pins of the registers on the top's data ports
proc port_clock_pins {} {
    set pins {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in {core_clk pclk core_rst_n presetn scan_en} || [string match scan_* $name]} continue
        if {$direction ni {input output}} continue
        if {$direction eq "input"} {
            set paths [find_timing_paths -from $port -path_delay max -group_path_count 10000 -endpoint_path_count 1]
            set side endpoint
        } else {
            set paths [find_timing_paths -to $port -path_delay max -group_path_count 10000 -endpoint_path_count 10000]
            set side startpoint
        }
        foreach path $paths {
            if {[catch {get_cells -of_objects [get_property $path $side]} cell]} continue
            foreach pin [get_pins -of_objects $cell] {
                if {[get_property $pin lib_pin_name] eq "CLK"} {
                    dict set pins [get_full_name $pin] 1
                }
            }
        }
    }
    return [dict keys $pins]
}

# core_clk arrivals of the top's registers, {pin {corner seconds}}, as the
# sign-off's port check takes them
proc register_arrivals {} {
    set arrivals {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
        dict set arrivals [get_full_name $pin] $corners
    }
    return $arrivals
}

# The database keeps the escapes of a register's bus index, which timing
# names leave out.
proc db_iterm {name} {
    set split [string last / $name]
    set inst_name [string range $name 0 [expr {$split - 1}]]
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {\[ \\\[ \] \\\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $inst_name"
    }
    return [$inst findITerm [string range $name [expr {$split + 1}] end]]
}

# clock leaves
# the buffer that drives a net, or nothing where a gate, a flop or a port
# drives it
proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[$inst findITerm A] ne "NULL" && [[$inst getMaster] getType] eq "CORE"} {
                return $inst
            }
            return ""
        }
    }
    return ""
}

# the net at the head of a leaf's chain of buffers: the port or a clock
# gate's output
proc leaf_domain {net} {
    while {[set driver [leaf_driver $net]] ne ""} {
        set net [[$driver findITerm A] getNet]
    }
    return [$net getName]
}

proc centre {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Nearby pins of one domain form groups of at most size pins, none farther
# than twice reach from the group's first pin. Distances are in database
# units.
proc group_pins {iterms reach size} {
    set items {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend items [list $x $y [leaf_domain [$iterm getNet]] $iterm]
    }
    set items [lsort -integer -index 1 [lsort -integer -index 0 $items]]
    set taken {}
    set groups {}
    foreach seed $items {
        lassign $seed x y domain iterm
        if {[dict exists $taken $iterm]} continue
        set near {}
        foreach item $items {
            lassign $item ox oy odomain other
            if {$odomain ne $domain || [dict exists $taken $other]} continue
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$distance <= 2 * $reach} {
                lappend near [list $distance $other]
            }
        }
        set group {}
        foreach entry [lrange [lsort -integer -index 0 $near] 0 [expr {$size - 1}]] {
            set other [lindex $entry 1]
            dict set taken $other 1
            lappend group $other
        }
        lappend groups $group
    }
    return $groups
}

# A twin of the buffer that drives the source net, fed from the same net,
# takes the pins over at their centre. A leaf left without loads loses its
# buffer.
proc twin_leaf {iterms source name} {
    set driver [leaf_driver $source]
    set inst [odb::dbInst_create $::block [$driver getMaster] $name]
    lassign [centre $iterms] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [[$driver findITerm A] getNet]
    set output [odb::dbNet_create $::block "${name}_y"]
    [$inst findITerm Y] connect $output
    set left {}
    foreach iterm $iterms {
        dict set left [[$iterm getNet] getName] [$iterm getNet]
        $iterm disconnect
        $iterm connect $output
    }
    dict for {name net} $left {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set old [leaf_driver $net]
        if {!$loads && $old ne ""} {
            odb::dbInst_destroy $old
            odb::dbNet_destroy $net
        }
    }
    return $output
}

# Port registers get leaves of their own, a twin of the leaf of the group's
# middle register for each group of nearby port registers, so that balancing
# them moves no other register.
proc separate_port_leaves {names reach size} {
    set iterms [lmap name $names {db_iterm $name}]
    set count 0
    foreach group [group_pins $iterms $reach $size] {
        lassign [centre $group] x y
        set best ""
        set best_distance inf
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$distance < $best_distance && [leaf_driver [$iterm getNet]] ne ""} {
                set best $iterm
                set best_distance $distance
            }
        }
        if {$best eq ""} continue
        twin_leaf $group [$best getNet] "clock_port_leaf_$count"
        incr count
    }
    return $count
}

# Registers farther than reach from their leaf buffer move to twins of it
# nearer them. A long leaf wire is slow to switch at its far end.
proc split_long_leaves {reach size} {
    set leaves {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        dict set leaves [[$clock getNet] getName] [$clock getNet]
    }
    set count 0
    dict for {name net} $leaves {
        set driver [leaf_driver $net]
        if {$driver eq ""} continue
        lassign [$driver getLocation] dx dy
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
            lassign [[$iterm getInst] getLocation] x y
            if {abs($x - $dx) + abs($y - $dy) > $reach} {
                lappend far $iterm
            }
        }
        foreach group [group_pins $far [expr {$reach / 2}] $size] {
            twin_leaf $group $net "clock_split_leaf_$count"
            incr count
        }
    }
    return $count
}

# port leaf balance
# Each port leaf's mean arrival is compared with the mean of all the top's
# registers at both corners. A leaf's offset differs by up to 20 ps between
# the corners, since delay buffers and wires scale apart, so a leaf outside
# the window at either corner takes the step that centres the two: one
# delay buffer in front of its buffer for about every 14 ps that both lie
# early, or the removal of a delay buffer in front of it, or else a
# stronger buffer, where both lie late. Moving a leaf up the tree was tried
# and made it later, since its buffer then drove the upper branch's wire.
proc port_leaf_offsets {names} {
    set arrivals [register_arrivals]
    set means {}
    foreach corner {slow fast} {
        set values [lmap {pin corners} $arrivals {dict get $corners $corner}]
        dict set means $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set leaves {}
    foreach name $names {
        if {![dict exists $arrivals $name]} continue
        set net [[db_iterm $name] getNet]
        dict for {corner time} [dict get $arrivals $name] {
            dict lappend leaves [$net getName] [list $corner $time]
        }
    }
    set offsets {}
    dict for {leaf entries} $leaves {
        foreach corner {slow fast} {
            set values {}
            foreach entry $entries {
                if {[lindex $entry 0] eq $corner} {
                    lappend values [lindex $entry 1]
                }
            }
            dict set offsets $leaf $corner \
                [expr {[tcl::mathop::+ {*}$values] / [llength $values] - [dict get $means $corner]}]
        }
    }
    return $offsets
}

proc port_leaf_spread {offsets} {
    set text {}
    foreach corner {slow fast} {
        set values [lmap {leaf corners} $offsets {dict get $corners $corner}]
        lappend text [format "%s %+.1f to %+.1f ps" $corner [expr {[tcl::mathfunc::min {*}$values] * 1e12}] \
            [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
    }
    return [join $text {, }]
}

# one delay buffer in front of a pin, placed beside its cell, of the kind
# of the delay buffer that drives the pin already, else of the kind that
# ::port_delay_master names, else the clock stage's delay buffer
proc delay_in_front {iterm name} {
    set master_name $::env(CLOCK_DELAY_BUFFER)
    set driver [leaf_driver [$iterm getNet]]
    if {$driver ne "" && [string match clock_port_delay_* [$driver getName]]} {
        set master_name [[$driver getMaster] getName]
    } elseif {[info exists ::port_delay_master]} {
        set master_name $::port_delay_master
    }
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation {*}[[$iterm getInst] getLocation]
    $inst setPlacementStatus PLACED
    set net [$iterm getNet]
    set output [odb::dbNet_create $::block "${name}_y"]
    $iterm disconnect
    $iterm connect $output
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
}

# A removed buffer's loads move to its input net, whose wires go.
proc remove_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    if {[$input getWire] ne "NULL"} {
        odb::dbWire_destroy [$input getWire]
    }
}

# One step for every leaf outside the window, as a list of {action object
# count}.
proc port_leaf_steps {offsets window} {
    set steps {}
    dict for {leaf corners} $offsets {
        set slow [dict get $corners slow]
        set fast [dict get $corners fast]
        set driver [leaf_driver [$::block findNet $leaf]]
        if {$driver eq ""} continue
        set head [$driver findITerm A]
        set centre [expr {($slow + $fast) / 2}]
        if {max(abs($slow), abs($fast)) <= $window} continue
        if {$centre < -8e-12} {
            set count [expr {max(1, int((-$centre - 4e-12) / 14e-12))}]
            lappend steps [list delay $head $count]
        } elseif {$centre > 8e-12} {
            set parent [leaf_driver [$head getNet]]
            set sizes $::env(CLOCK_BUFFERS)
            set size [lsearch $sizes [[$driver getMaster] getName]]
            if {$parent ne "" && [string match clock*delay_* [$parent getName]]} {
                lappend steps [list remove $parent 1]
            } elseif {$size >= 0 && $size < [llength $sizes] - 1} {
                lappend steps [list upsize $driver [lindex $sizes [expr {$size + 1}]]]
            }
        }
    }
    return $steps
}

proc apply_port_leaf_steps {steps} {
    foreach step $steps {
        lassign $step action object count
        switch $action {
            delay {
                for {set index 0} {$index < $count} {incr index} {
                    while {[$::block findInst "clock_port_delay_$::port_delay_count"] ne "NULL"} {
                        incr ::port_delay_count
                    }
                    delay_in_front $object "clock_port_delay_$::port_delay_count"
                }
            }
            remove {
                remove_buffer $object
            }
            upsize {
                $object swapMaster [[ord::get_db] findMaster $count]
            }
        }
    }
}
set ::port_delay_count 0

# the worst clock pin slew of the loaded corners, in ps, and its pin
proc clock_slew {} {
    set worst 0
    set where ""
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max_rise]
        if {$slew > $worst} {
            set worst $slew
            set where [get_full_name $pin]
        }
    }
    return [list $worst $where]
}
