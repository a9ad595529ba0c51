set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# members
# Each register bit is found by name and given its datapath bit, which sets
# the column, and an order within its band, which runs from the pin edge down.
# A pattern captures the flat bit index last, after the unit number if the
# register has several copies.
proc slice_members {pattern width order} {
    set members {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp $pattern $name -> unit index]} continue
        if {$index eq ""} {
            set index $unit
            set unit 0
        }
        set bit [expr {$index % $width}]
        set word [expr {$index / $width}]
        lappend members [list $inst $bit [expr $order]]
    }
    return $members
}

# Bands are shares of the core height from the pin edge. The interpolators
# take the samples first, the delay line then runs down the middle beside the
# select-and-compress logic that reads it, and the tree rows, pairs and
# scores close the column. The combiner's register is the head of the delay
# line, so the newest entries sit at the top of that band.
set bands {
    interpolator 0.03 0.28
    delay_line   0.28 0.70
    select       0.70 0.84
    compress     0.84 0.89
    score        0.89 0.92
}

set members(interpolator) [concat \
    [slice_members {^u_interp(\d+)\.prod_q_reg\[(\d+)\]$} 12 {100 * $unit + $word}] \
    [slice_members {^u_interp(\d+)\.y_q_reg\[(\d+)\]$} 10 {100 * $unit + 4}]]
set members(delay_line) [slice_members {^u_corr\.dline_q_reg\[(\d+)\]$} 11 {-$word}]
set members(select) [slice_members {^u_corr\.u_tree(\d+)\.row_q_reg\[(\d+)\]$} 17 {100 * $unit + $word}]
set members(compress) [slice_members {^u_corr\.u_tree(\d+)\.pair_q_reg\[(\d+)\]$} 17 {100 * $unit + $word}]
set members(score) [slice_members {^u_corr\.u_tree(\d+)\.score_q_reg\[(\d+)\]$} 17 {$unit}]

# columns
set columns 0
foreach {band top bottom} $bands {
    if {![llength $members($band)]} {
        error "slice band $band matches no register"
    }
    foreach member $members($band) {
        set columns [expr {max($columns, [lindex $member 1] + 1)}]
    }
}
set pitch [expr {double([$core dx]) / $columns}]

# rows, top first
set rows [lsort -integer -decreasing -index 0 [lmap row [$block getRows] {
    list [[$row getBBox] yMin] [$row getOrient]
}]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]

# Fixed cells (taps and end caps, then every slot taken) are kept per row, so
# that a slot that would overlap one moves to the nearest free sites.
array set taken {}
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

proc free_x {y x width} {
    global taken site_width core
    for {set step 0} {$step < 200} {incr step} {
        foreach candidate [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
            if {$candidate < [$core xMin] || $candidate + $width > [$core xMax]} continue
            set clear 1
            if {[info exists taken($y)]} {
                foreach span $taken($y) {
                    if {$candidate < [lindex $span 1] && [lindex $span 0] < $candidate + $width} {
                        set clear 0
                        break
                    }
                }
            }
            if {$clear} {
                return $candidate
            }
        }
    }
    error "no free site near $x in the row at $y"
}

# slots
set slots [open $::env(OUT_DIR)/slices.tsv w]
puts $slots "instance\tband\tbit\tx_um\ty_um\torient"
set row_count [llength $rows]
foreach {band top bottom} $bands {
    set first_row [expr {int($top * $row_count)}]
    set band_rows [expr {int($bottom * $row_count) - $first_row}]
    for {set bit 0} {$bit < $columns} {incr bit} {
        set column [lsort -real -index 2 [lsearch -all -inline -index 1 -exact $members($band) $bit]]
        set count [llength $column]
        if {!$count} continue
        if {$count > $band_rows} {
            error "band $band has $count registers in column $bit and only $band_rows rows"
        }
        set center [expr {[$core xMin] + ($bit + 0.5) * $pitch}]
        set index 0
        foreach member $column {
            set inst [lindex $member 0]
            lassign [lindex $rows [expr {$first_row + int(($index + 0.5) * $band_rows / $count)}]] y orient
            set width [[$inst getMaster] getWidth]
            set x [expr {[$core xMin] + round(($center - $width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
            set x [free_x $y $x $width]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend taken($y) [list $x [expr {$x + $width}]]
            puts $slots [format "%s\t%s\t%d\t%.3f\t%.3f\t%s" [$inst getName] $band $bit \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
            incr index
        }
    }
}
close $slots
