yosys -import

# The tile is hardened and the SRAM is a kit macro, so both stay black boxes
# with the pins of their timing views.
read_liberty -lib $::env(SRAM_LIB)
read_liberty -lib $::env(TILE_LIB)

# The top's RTL sets TEMPLATE_LEN on every tile, so the tile's black box is
# given the parameter. Its pins keep the widths of the hardened view, which
# must have been built with the same template length.
set stub $::env(OUT_DIR)/smd_tile_stub.v
select =smd_tile
write_verilog -blackboxes -selected $stub
select -clear
delete =smd_tile
set file [open $stub]
set text [read $file]
close $file
regsub {module smd_tile\(} $text "module smd_tile #(parameter TEMPLATE_LEN = 0) (" text
set file [open $stub w]
puts $file $text
close $file
read_verilog -sv $stub

regexp {TEMPLATE_LEN=(\d+)} $::env(PARAMETERS) -> length
if {![regexp {input \[(\d+):0\] cfg_template} $text -> msb] || $msb + 1 != 2 * $length} {
    error "the tile view does not match TEMPLATE_LEN $length"
}

source flow/synth.tcl

# OpenSTA can't read the parameter on a black box, and the view has no use
# for it.
setparam -unset TEMPLATE_LEN t:smd_tile
write_verilog -noattr -noexpr -nohex -nodec $::env(NETLIST)
