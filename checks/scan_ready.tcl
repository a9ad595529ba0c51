# scan
# Each level has four scan inputs and four outputs, and every flop is a scan
# flop whose SE, like every clock gate's, is on scan_en or on its buffer tree.
# Synchronizer flops (inside a u_sync_* instance) may stay plain, so that no
# chain passes through one. The chains themselves are judged by
# checks/scan_chains.tcl.
# The walk ends after 512 buffers. The 150 ps slew limit of the top's flow
# strung 66 buffers between scan_en and the west edge's flops (run top-09).
proc buffered_from {net port} {
    for {set depth 0} {$depth < 512 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port && [$bterm getIoType] eq "INPUT"} {
                return 1
            }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc check_scan {block} {
    set ports {}
    foreach term [$block getBTerms] {
        if {[regexp {^scan_(in|out)\[\d+\]$} [$term getName]]} {
            lappend ports [$term getName]
        }
    }
    verdict scan_ports [expr {[llength $ports] == 8}] "[llength $ports] scan ports"

    set enable [$block findNet scan_en]
    set flops 0
    set synchronizers 0
    set wrong {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        set name [$master getName]
        set pin [$inst findITerm SE]
        if {[string match DLL* $name]} continue
        if {[regexp {(^|[./])u_sync_} [$inst getName]] && [string match DFFHQN* $name]} {
            incr synchronizers
            continue
        }
        if {![string match ICG* $name]} {
            incr flops
            if {![string match SDFH* $name]} {
                lappend wrong [$inst getName]
                continue
            }
        }
        if {$pin eq "NULL" || $enable eq "NULL" || ![buffered_from [$pin getNet] scan_en]} {
            lappend wrong [$inst getName]
        }
    }
    verdict scan_flops [expr {$flops && ![llength $wrong]}] \
        "[llength $wrong] of $flops flops, $synchronizers plain synchronizer flops and the clock gates not scan-ready [lrange $wrong 0 4]"
}
