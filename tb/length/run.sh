#!/bin/bash
# usage: tb/length/run.sh TEMPLATE_LEN WORK_DIR CELL_MODELS
# Builds the top's testbench and design at another template length and
# plays the cases made for it. A run passes only with BENCH PASS and no
# error, and a bench that does not build fails.
length=$1
work=$2
cells=$3
threads=${THREADS:-4}
name=length_$length
runs=("+test=workload" "+test=combine")

if [ ! -r "$cells" ]; then
    echo "$name: FAIL, could not run: cell models $cells missing"
    exit 1
fi
if [ ! -d "tests/cases/length_$length" ]; then
    echo "$name: FAIL, could not run: no cases in tests/cases/length_$length"
    exit 1
fi
files=$(python3 -c 'import json
design = json.load(open("designs/hailar_smd.json"))
print(" ".join(design["files"] + design["bench"]["files"]))') || { echo "$name: FAIL, could not read the design"; exit 1; }

# build
mkdir -p "$work/$name"
log=$work/$name/build.log
if ! verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
        --top-module hailar_smd_tb +define+SMD_TEMPLATE_LEN="$length" --Mdir "$work/$name/obj" -o bench \
        "$cells" $files > "$log" 2>&1; then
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
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$run_log" | tail -1)
    if [ $code -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|%Error' "$run_log"; then
        echo "$name   $run: FAIL (exit $code) $(grep -m1 -E 'BENCH FAIL|%Error' "$run_log")"
        status=1
    else
        echo "$name   $run: pass"
    fi
done
if [ $status -eq 0 ]; then
    echo "$name: pass"
else
    echo "$name: FAIL"
fi
exit $status
