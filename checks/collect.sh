#!/bin/bash
# usage: collect.sh REPORT PART...
# Every part ends with the exit status of the run that wrote it. The report
# passes when every part was written, every run ended with status 0, no
# verdict failed and at least one passed.
report=$1
shift
status=0
: > "$report"
for part in "$@"; do
    if [ ! -s "$part" ]; then
        echo "could not run: $part was not written" >> "$report"
        status=1
        continue
    fi
    grep -v -E '^\[INFO|^OpenROAD|^Features included|^This program|^license|^Copyright' "$part" >> "$report"
    if ! tail -1 "$part" | grep -q '^status 0$'; then
        status=1
    fi
done
if grep -q -E '^[a-z_]+ +FAIL  |: FAIL' "$report"; then
    status=1
fi
if ! grep -q -E '^[a-z_]+ +pass  |: pass' "$report"; then
    status=1
fi
echo "$(basename "$report" .txt): $([ $status = 0 ] && echo pass || echo FAIL)" >> "$report"
grep -E '^[a-z_]+ +(pass|FAIL)  |: (pass|FAIL)|could not run' "$report"
exit $status
