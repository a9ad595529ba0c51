yosys -import

# The tile is hardened and the SRAM is a kit macro, so both stay black boxes.
# The tile's box comes from its RTL, which takes the parameter that the top
# passes.
read_liberty -lib $::env(SRAM_LIB)
read_verilog -lib -sv $::env(TILE_RTL)

# The tile's view must come from a tile built with the top's template length.
regexp {TEMPLATE_LEN=(\d+)} $::env(PARAMETERS) -> length
set file [open $::env(TILE_LIB)]
set view [read $file]
close $file
if {![regexp {type \("cfg_template"\) \{[^\}]*bit_width : (\d+);} $view -> width] ||
    $width != 2 * $length} {
    error "the tile view does not match TEMPLATE_LEN $length"
}

source flow/synth.tcl

write_verilog -noattr -noexpr -nohex -nodec $::env(NETLIST)
