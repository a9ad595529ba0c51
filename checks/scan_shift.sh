#!/bin/bash
# usage: scan_shift.sh LEVEL WORK_DIR CELL_MODELS SRAM_MODEL TILE_CHAINS TILE_NETLIST [TOP_CHAINS TOP_NETLIST]
level=$1
work=$2
cells=$3
sram=$4
tile_chains=$5
tile_netlist=$6

if [ "$level" = tile ]; then
    lengths=$(python3 checks/shift_lengths.py --chains "$tile_chains" --netlist "$tile_netlist" \
        --bench shift_tile_tb) || exit 1
    exec checks/run_bench.sh scan_shift_tile "$work" -I tb/shift $lengths -s shift_tile_tb \
        tb/shift/tile_tb.v "$cells" "$tile_netlist"
fi

top_chains=$7
top_netlist=$8
lengths=$(python3 checks/shift_lengths.py --chains "$top_chains" --netlist "$top_netlist" \
    --tile-chains "$tile_chains" --tile-netlist "$tile_netlist" --bench shift_top_tb) || exit 1
exec checks/run_bench.sh scan_shift_top "$work" -I tb/shift $lengths -s shift_top_tb \
    tb/shift/top_tb.v "$cells" "$sram" "$top_netlist" "$tile_netlist"
