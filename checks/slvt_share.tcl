read_db $::env(DATABASE)
set block [ord::get_db_block]

# cells of the level itself
# Taps and fill carry no logic, and hardened blocks and SRAMs are counted at
# their own level.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}

set limit $::env(SLVT_LIMIT_PCT)
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
set ok [expr {$cells > 0 && $share <= $limit}]
puts [format "%-16s %s  %s: %d SLVT of %d cells, %.1f%% against at most %s%%" slvt_share \
    [expr {$ok ? "pass" : "FAIL"}] [$block getName] $slvt $cells $share $limit]
if {!$ok} {
    exit 1
}
