read_db $::env(SOURCE)
set block [ord::get_db_block]
set db [ord::get_db]

# Chain and slot lists may give a name with or without the escapes that the
# database keeps before brackets.
proc find_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

switch $::env(DAMAGE) {
    moved_slice {
        set slots [open $::env(SLICES)]
        gets $slots
        gets $slots line
        close $slots
        set inst [find_instance [lindex [split $line \t] 0]]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 2 * [$block getDbUnitsPerMicron]}] $y
        puts "moved [$inst getName] by 2 um"
    }
    mirrored_sram {
        set west {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
            if {$west eq "" || [[$inst getBBox] xMin] < [[$west getBBox] xMin]} {
                set west $inst
            }
        }
        set orient [expr {[$west getOrient] eq "MY" ? "R0" : "MY"}]
        $west setPlacementStatus PLACED
        $west setOrient $orient
        puts "turned [$west getName] to $orient"
    }
    all_slvt {
        set swapped 0
        foreach inst [$block getInsts] {
            if {![regexp {^(\w+)_ASAP7_75t_[LR]$} [[$inst getMaster] getName] -> base]} continue
            set twin [$db findMaster ${base}_ASAP7_75t_SL]
            if {$twin ne "NULL" && [$inst swapMaster $twin]} {
                incr swapped
            }
        }
        puts "swapped $swapped cells to SLVT"
    }
    broken_chain {
        set chains [open $::env(CHAINS)]
        set name {}
        while {[gets $chains line] >= 0} {
            lassign [split $line \t] chain position instance
            if {$chain eq "0" && $position eq "10"} {
                set name $instance
            }
        }
        close $chains
        set inst [find_instance $name]
        set shift_in [$inst findITerm SI]
        $shift_in disconnect
        $shift_in connect [[$inst findITerm QN] getNet]
        puts "looped SI of [$inst getName] to its own QN"
    }
    default {
        error "unknown damage $::env(DAMAGE)"
    }
}

write_db $::env(TARGET)
