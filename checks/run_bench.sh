#!/bin/bash
# usage: run_bench.sh NAME WORK_DIR ICARUS_OPTIONS...
# A bench that does not compile or prints no verdict of its own fails.
name=$1
work=$2
shift 2
mkdir -p "$work"
log=$work/$name.log

for file in "$@"; do
    if [[ $file == *.v && ! -r $file ]]; then
        echo "$name: FAIL, could not run: $file missing"
        exit 1
    fi
done
if ! iverilog -g2012 -o "$work/$name.vvp" "$@" > "$log" 2>&1; then
    echo "$name: FAIL, did not compile ($(grep -m1 -i error "$log"))"
    exit 1
fi
vvp -n "$work/$name.vvp" >> "$log" 2>&1
line=$(grep -E '^(four_state|scan_shift): (pass|FAIL)' "$log" | tail -1)
grep -E '^(four_state|scan_shift): ' "$log" | grep -v -E ': (pass|FAIL)' | head -8 | sed "s/^/$name   /"
if [ -z "$line" ]; then
    echo "$name: FAIL, no verdict (see $log)"
    exit 1
fi
echo "$name: ${line#*: }"
case "$line" in
    *": pass"*) exit 0 ;;
    *) exit 1 ;;
esac
