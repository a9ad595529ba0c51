#!/bin/bash
# usage: tb/gating/run.sh LEVEL WORK_DIR CELL_MODELS
# Runs every run of the level's bench on the RTL with the clock-gate checks
# bound in. A run passes only with its bench's BENCH PASS, no error and the
# gating figures, and a bench that does not build fails.
level=$1
work=$2
cells=$3
threads=${THREADS:-4}

case "$level" in
    tile) design=designs/smd_tile.json; checks="tb/gating/tile_gates.sv" ;;
    top) design=designs/hailar_smd.json; checks="tb/gating/tile_gates.sv tb/gating/top_gates.sv" ;;
    *) echo "gating: FAIL, unknown level '$level'"; exit 1 ;;
esac
name=gating_$level
if [ ! -r "$cells" ]; then
    echo "$name: FAIL, could not run: cell models $cells missing"
    exit 1
fi

# sources and runs as the design states them
read_design() {
    python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
if sys.argv[2] == "top":
    print(design["bench"]["top"])
elif sys.argv[2] == "files":
    print(" ".join(design["files"] + design["bench"]["files"]))
else:
    print("\n".join(design["bench"]["plusargs"]))' "$design" "$1"
}
top=$(read_design top) || { echo "$name: FAIL, could not read $design"; exit 1; }
files=$(read_design files)
mapfile -t runs < <(read_design runs)

# build
mkdir -p "$work/$name"
log=$work/$name/build.log
if ! verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -j "$threads" \
        --top-module "$top" --Mdir "$work/$name/obj" -o bench "$cells" $files $checks > "$log" 2>&1; then
    echo "$name: FAIL, did not build ($(grep -m1 '%Error' "$log"))"
    exit 1
fi

# runs
status=0
for run in "${runs[@]}"; do
    label=$(echo "$run" | tr -d '+' | tr ' =' '_-')
    run_log=$work/$name/$label.log
    timeout 600 "$work/$name/obj/bench" $run +period_ns=0.909 > "$run_log" 2>&1
    code=$?
    if [ $code -ne 0 ] || ! grep -q '^BENCH PASS$' "$run_log" || grep -q -E 'BENCH FAIL|%Error' "$run_log" \
            || ! grep -q '^FIGURE gated_percent ' "$run_log"; then
        echo "$name   $run: FAIL (exit $code) $(grep -m1 -E 'GATING FAIL|BENCH FAIL|%Error' "$run_log")"
        status=1
    else
        echo "$name   $run: pass, $(grep '^FIGURE gated_percent ' "$run_log" | cut -d' ' -f3)% gated"
    fi
done
grep '^FIGURE gated_' "$work/$name/test-workload.log" 2>/dev/null
if [ $status -eq 0 ]; then
    echo "$name: pass"
else
    echo "$name: FAIL"
fi
exit $status
