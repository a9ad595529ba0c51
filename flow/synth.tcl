yosys -import

set design $::env(DESIGN)
set out_dir $::env(OUT_DIR)
set slow_libs $::env(SLOW_LIBS)

set dont_use {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use -dont_use $pattern
}

# kit cells instantiated in the RTL stay black boxes
foreach lib $slow_libs {
    read_liberty -lib -overwrite $lib
}

# rtl
foreach file $::env(RTL_FILES) {
    read_verilog -defer -sv $file
}
set parameters {}
foreach setting $::env(PARAMETERS) {
    lassign [split $setting =] name value
    lappend parameters -chparam $name $value
}
hierarchy -check -top $design {*}$parameters

# A hardened block was built with the level's parameters, which the level's
# script checks against its view, so its instances name none.
if {[info exists ::env(HARD_BLOCK)]} {
    setparam -unset TEMPLATE_LEN t:$::env(HARD_BLOCK)
}

# wires split one at a time
# Splitnets makes its new wires in the heap order of the old ones, and later
# passes break ties by wire order and by the order in which names were made,
# so the top's netlist followed the lengths of the paths that Yosys holds.
# Each wire is therefore split on its own, in name order, and the design is
# sorted after every split. Select reads names as patterns, so they are
# escaped.
proc split_wires {selection} {
    set selection "$selection s:2:1000000 %i x:* %d"
    set listing [tee -q -s result.string select -list {*}$selection]
    foreach wire [lsort [split [string trim $listing] \n]] {
        regsub -all {[][*?\\]} $wire {\\&} pattern
        splitnets $pattern
    }
    if {[string trim [tee -q -s result.string select -list {*}$selection]] ne ""} {
        error "split_wires: wires of $selection were left whole"
    }
    sort
}

# Register outputs are split into bits before flattening, so that each flop
# keeps the name of its own register rather than of a wire that aliases it.
yosys proc
yosys {setattr -set register_output 1 t:$*dff* %co:+[Q] w:* %i}
flatten
split_wires a:register_output
yosys {setattr -set register_output 1 t:$*dff* %co:+[Q] w:* %i}

# coarse and fine synthesis
# Yosys's own ABC pass is skipped: the single mapping below, with all three
# Vt flavours at the slow corner, sets the clock at this size.
synth -top $design -flatten -noabc -run coarse:fine
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v -run fine:check
opt -purge

# register names
split_wires w:*
yosys rename -wire t:$*DFF*

# synchronous resets
# Enables become multiplexers behind the reset, and each reset or set then
# drives a kit gate in front of its flop's D input (flow/reset_map.v), so
# that the reset term stays the last gate before D.
dfflegalize -cell {$_DFF_P_} x -cell {$_SDFF_PN0_} x -cell {$_SDFF_PP0_} x \
    -cell {$_SDFF_PN1_} x -cell {$_SDFF_PP1_} x
techmap -map $::env(RESET_MAP)
opt_clean

# flops
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt
setundef -zero

# prod_q[3]$_DFF_P_ becomes prod_q_reg[3]
yosys cd $design
foreach cell [tee -q -s result.string select -list t:DFF*] {
    set name [string range $cell [string length $design/] end]
    if {[regexp {^(.*?)((?:\[\d+\])*)\$_\w+_$} $name -> base index]} {
        yosys rename $name ${base}_reg$index
    }
}
yosys cd ..

# logic
set constraint_file $out_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell [lindex $::env(SYNTH_BUFFER) 0]"
puts $constraint "set_load 3.9"
close $constraint

set liberty {}
foreach lib $slow_libs {
    lappend liberty -liberty $lib
}
abc -script $::env(ABC_SCRIPT) {*}$liberty {*}$dont_use -constr $constraint_file

# clean up
split_wires w:*
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
insbuf -buf {*}$::env(SYNTH_BUFFER)
check -assert -mapped

# counts
tee -q -o $out_dir/synth_stat.txt stat {*}$liberty

proc count_cells {selection} {
    return [llength [tee -q -s result.string select -list $selection]]
}
set total [count_cells "$design/c:*"]
set flops [count_cells "$design/t:DFF*"]
set slvt [count_cells "$design/t:*_ASAP7_75t_SL"]
set slvt_pct [expr {100.0 * $slvt / $total}]
set summary [format "cells %d flops %d slvt %d (%.1f%%)" $total $flops $slvt $slvt_pct]
puts "synth: $summary"
set report [open $out_dir/synth_cells.txt w]
puts $report $summary
close $report

if {$slvt_pct > $::env(SLVT_LIMIT_PCT)} {
    error "SLVT share [format %.1f $slvt_pct]% is above $::env(SLVT_LIMIT_PCT)%"
}

write_verilog -noattr -noexpr -nohex -nodec $::env(NETLIST)
