# scan
# Each level has four scan inputs and four outputs, and every flop is a scan
# flop whose SE, like every clock gate's, is on scan_en. Chains are stitched
# after the clock tree, so their order is not judged here.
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
    set wrong {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        set name [$master getName]
        set pin [$inst findITerm SE]
        if {[string match DLL* $name]} continue
        if {![string match ICG* $name]} {
            incr flops
            if {![string match SDFH* $name]} {
                lappend wrong [$inst getName]
                continue
            }
        }
        if {$pin eq "NULL" || $enable eq "NULL" || [$pin getNet] ne $enable} {
            lappend wrong [$inst getName]
        }
    }
    verdict scan_flops [expr {$flops && ![llength $wrong]}] \
        "[llength $wrong] of $flops flops and clock gates not scan-ready [lrange $wrong 0 4]"
}
