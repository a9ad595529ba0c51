read_db $::env(DATABASE)
set block [ord::get_db_block]
set failures 0
puts "[$block getName]: $::env(DATABASE)"

proc verdict {name ok detail} {
    global failures
    puts [format "%-16s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $detail]
    if {!$ok} {
        incr failures
    }
}

proc first_few {items} {
    if {![llength $items]} {
        return ""
    }
    return " ([join [lrange $items 0 3] {, }])"
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

# clock domains
# A register's clock is traced back through the tree's buffers, inverters
# and clock gates to the port that feeds it.
proc clock_port {net} {
    global clock_of_net
    set start $net
    if {[info exists clock_of_net($start)]} {
        return $clock_of_net($start)
    }
    set port none
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [master_of $inst]
        if {[string match ICG* $master]} {
            set net [pin_net $inst CLK]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [pin_net $inst A]
        } else {
            break
        }
    }
    set clock_of_net($start) $port
    return $port
}

proc domain_of {inst} {
    if {[[$inst getMaster] isBlock]} {
        return [clock_port [pin_net $inst core_clk]]
    }
    return [clock_port [pin_net $inst CLK]]
}

# scan_en through buffers, for the gates that pass scan data only in shift
# The walk is bounded only against loops: in run top-14 the repair chained
# 67 buffers between the scan_en port and the tiles' scan gates.
proc from_scan_enable {net} {
    for {set depth 0} {$depth < 1024 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} {
                return 1
            }
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|HB)} [master_of [$driver getInst]]]} {
            return 0
        }
        set net [pin_net [$driver getInst] A]
    }
    return 0
}

# next scan stage
# Each hop is {kind instance pin net inversions passed}: kind is flop,
# latch, tile or port. Buffers, inverters and AND gates opened by scan_en are
# walked through, and a branch that reaches no scan stage is dropped, so the
# functional fanout of a QN is ignored.
proc next_hops {net depth} {
    set hops {}
    if {$net eq "NULL" || $depth > 32} {
        return $hops
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend hops [list port {} [$bterm getName] NULL 0 {}]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [master_of $inst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                lappend hops [list tile $inst $index [pin_net $inst "scan_out\[$index\]"] 0 {}]
            }
        } elseif {[string match SDFH* $master] && $pin eq "SI"} {
            lappend hops [list flop $inst SI [pin_net $inst QN] 1 {}]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend hops [list latch $inst D [pin_net $inst Q] 0 {}]
        } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
            set invert [string match INV* $master]
            foreach hop [next_hops [pin_net $inst Y] [expr {$depth + 1}]] {
                lset hop 4 [expr {[lindex $hop 4] + $invert}]
                lset hop 5 [concat [list [plain [$inst getName]]] [lindex $hop 5]]
                lappend hops $hop
            }
        } elseif {[string match AND2* $master]} {
            set other [expr {$pin eq "A" ? "B" : "A"}]
            if {[from_scan_enable [pin_net $inst $other]]} {
                foreach hop [next_hops [pin_net $inst Y] [expr {$depth + 1}]] {
                    lset hop 5 [concat [list [plain [$inst getName]]] [lindex $hop 5]]
                    lappend hops $hop
                }
            }
        }
    }
    return $hops
}

# tracing
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [master_of $inst]]} {
        dict set scan_flops [plain [$inst getName]] 0
    }
}

set chains {}
set broken {}
set unlatched {}
set synchronized {}
set sync_ends {}
set tile_hops {}
set chain_count 0
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
    if {![regexp {^scan_in\[(\d+)\]$} $bterm -> chain]} continue
    incr chain_count
    set net [[$block findBTerm $bterm] getNet]
    set stages {}
    set hops_seen {}
    set last_domain {}
    set last_name $bterm
    set latches_since {}
    set last_flop {}
    set ended 0
    set visited {}
    while {1} {
        set hops [next_hops $net 0]
        if {[llength $hops] != 1} {
            lappend broken "chain $chain after $last_name: [llength $hops] scan stages follow"
            break
        }
        lassign [lindex $hops 0] kind inst pin net inversions passed
        if {$kind eq "port"} {
            if {$pin ne "scan_out\[$chain\]"} {
                lappend broken "chain $chain ends on $pin"
            } else {
                set ended 1
            }
            break
        }
        set name [plain [$inst getName]]
        if {[dict exists $visited $name]} {
            lappend broken "chain $chain loops at $name"
            break
        }
        dict set visited $name 1
        if {$kind eq "latch"} {
            lappend latches_since [list $name [domain_of $inst]]
            lappend stages [list latch $name]
            set last_name $name
            continue
        }
        set domain [domain_of $inst]
        if {$last_domain ne "" && $domain ne $last_domain} {
            set launched 0
            foreach latch $latches_since {
                if {[lindex $latch 1] eq $last_domain} {
                    set launched 1
                }
            }
            if {!$launched} {
                lappend unlatched "chain $chain $last_name ($last_domain) to $name ($domain)"
            }
        }
        set latches_since {}
        set last_domain $domain
        set last_name $name
        if {$kind eq "tile"} {
            lappend stages [list tile $name $pin]
            lappend tile_hops $chain $name $pin
            if {$pin != $chain} {
                lappend broken "chain $chain enters $name at scan_in\[$pin\]"
            }
            continue
        }
        lappend stages [list flop $name]
        set last_flop $name
        if {[dict exists $scan_flops $name]} {
            dict incr scan_flops $name
        }
        if {[regexp {(^|\.)u_sync_\w+\.(meta_q|sync_q|q)_reg} $name]} {
            lappend synchronized $name
        }
    }
    if {$ended && [regexp {(^|\.)u_sync_\w+\.meta_q_reg} $last_flop]} {
        lappend sync_ends "chain $chain ends on $last_flop"
    }
    dict set chains $chain $stages
}

# chains and ports
set lengths {}
set complete 0
dict for {chain stages} $chains {
    set flops [llength [lsearch -all -index 0 $stages flop]]
    set tiles [llength [lsearch -all -index 0 $stages tile]]
    set latches [llength [lsearch -all -index 0 $stages latch]]
    lappend lengths "$chain: $flops flops[expr {$tiles ? ", $tiles tiles" : ""}][expr {$latches ? ", $latches lockup latches" : ""}]"
}
set expected $::env(CHAINS_PER_LEVEL)
verdict chain_count [expr {$chain_count == $expected && ![llength $broken]}] \
    "$chain_count scan inputs, $expected expected, [llength $broken] chains broken[first_few $broken]"
puts "                 [join $lengths {; }]"

# every scan flop once
set missing {}
set twice {}
dict for {name count} $scan_flops {
    if {$count == 0} {
        lappend missing $name
    } elseif {$count > 1} {
        lappend twice $name
    }
}
verdict chain_cover [expr {[dict size $scan_flops] && ![llength $missing] && ![llength $twice]}] \
    "[llength $missing] of [dict size $scan_flops] scan flops in no chain[first_few $missing], [llength $twice] in more than one[first_few $twice]"

# tiles in order
# Top chain k runs through chain k of tiles 0 to 7 in order.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [master_of $inst] eq "smd_tile"} {
        lappend tiles [plain [$inst getName]]
    }
}
if {[llength $tiles]} {
    set wrong_order {}
    set want [lsort -dictionary $tiles]
    dict for {chain stages} $chains {
        set seen [lmap stage [lsearch -all -inline -index 0 $stages tile] {lindex $stage 1}]
        if {$seen ne $want} {
            lappend wrong_order "chain $chain: $seen"
        }
    }
    verdict tile_hops [expr {![llength $wrong_order]}] \
        "[llength $tiles] tiles, [llength $wrong_order] chains not through all of them in order[first_few $wrong_order]"
}

# clock changes
verdict lockup_latches [expr {![llength $unlatched]}] \
    "[llength $unlatched] clock changes without a lockup latch of the launching clock[first_few $unlatched]"

# synchronizers
verdict synchronizers [expr {![llength $synchronized] && ![llength $sync_ends]}] \
    "[llength $synchronized] synchronizer flops in chains[first_few $synchronized], [llength $sync_ends] chains ending on a first stage[first_few $sync_ends]"

# chain file
# The shift simulation takes its chain lengths from this file, so it must
# list the traced flops in their traced order.
if {[info exists ::env(CHAINS)] && $::env(CHAINS) ne ""} {
    set listed {}
    set disagree {}
    if {![file readable $::env(CHAINS)]} {
        lappend disagree "$::env(CHAINS) not readable"
    } else {
        set file [open $::env(CHAINS)]
        while {[gets $file line] >= 0} {
            set fields [split [string trim $line] \t]
            if {[llength $fields] < 3 || ![string is integer -strict [lindex $fields 1]]} continue
            lassign $fields chain position name
            set name [plain $name]
            if {[dict exists $scan_flops $name]} {
                dict lappend listed $chain [list $position $name]
            }
        }
        close $file
        dict for {chain stages} $chains {
            set traced [lmap stage [lsearch -all -inline -index 0 $stages flop] {lindex $stage 1}]
            set rows {}
            if {[dict exists $listed $chain]} {
                set rows [lmap row [lsort -integer -index 0 [dict get $listed $chain]] {lindex $row 1}]
            }
            if {$rows ne $traced} {
                lappend disagree "chain $chain: [llength $rows] listed, [llength $traced] traced"
            }
        }
    }
    verdict chain_file [expr {![llength $disagree]}] \
        "[llength $disagree] chains differ from [file tail $::env(CHAINS)][first_few $disagree]"
}

if {$failures} {
    puts "scan chains: $failures checks failed"
    exit 1
}
puts "scan chains: all checks passed"
