#!/bin/sh
# Yosys and OpenROAD break some ties by heap address, so that the tile's
# netlist moved with the caller's home, locale and make variables. Every
# tool therefore runs in a fixed environment that holds only the stage
# variables below. Address randomization is left on: no stage changed with
# it on or off.
set -eu

flow=$(cd "$(dirname "$0")" && pwd -P)
root=$(dirname "$flow")

stage_variables="
ABC_SCRIPT AREA CELL_LEFS CHAINS CHAINS_PER_LEVEL CLOCK_BRANCH_BUFFER
CLOCK_BUFFERS CLOCK_DELAY_BUFFER CLOCK_ROOT_BUFFER CLOCK_TRIM CORNER CORNER_LIBS DAMAGE
DATABASE DESIGN DONT_USE FAST_LIBS FILL_CELLS FLAT_TABLE FLOP_LIB GDS_ALLOW_EMPTY HARD_BLOCK
HOLD_BUFFERS HOLD_MARGIN IMAGE INPUT KEEP_TARGET MAX_ROUTING_LAYER
MIN_CLOCK_LAYER MIN_ROUTING_LAYER MODE NETLIST OUTPUT OUT_DIR PARAMETERS
PLACE_SITE PLATFORM_DIR PORT_BUFFER QT_QPA_PLATFORM RCX_RULES REPAIR_DONT_USE
REPORT RESET_MAP RESOLUTION ROUTE_ADJUSTMENT ROUTE_THREADS RTL_FILES
SCAN_BUFFER SCAN_GATE SCAN_LOCKUP SCAN_PLAIN SCAN_SWAP SDC SETUP_MARGIN
SKEW_LIMIT_PS SLICES SLOW_LIBS SLVT_LIMIT_PCT SOURCE SPEF SRAM_LIB SRAM_MASTER
SWAP_ROUNDS SWAP_SIDE SWAP_TARGET SYNTH_BUFFER TAP_CELL TAP_DISTANCE_UM TARGET
TECH_LEF THREADS TIE_HIGH TIE_HIGH_PORT TIE_LOW TIE_LOW_PORT TILE_DB
TILE_FAST_LIB TILE_LIB TILE_NETLIST TILE_RTL TILE_SLOW_LIB TILE_SPEF TIMING_CHECKS
TOP_DB TOP_NETLIST TOP_SPEF VIEW_DIR VIEW_LIB VIEW_SDC
"

if [ $# -lt 1 ]; then
    echo "usage: flow/tool.sh TOOL ARGUMENT..." >&2
    exit 2
fi
tool=$(command -v "$1") || { echo "flow/tool.sh: $1 not found" >&2; exit 2; }
shift

# variables the scripts read
# The flow's and the checks' Tcl, and any script named on the command line,
# are searched on every call. A variable that is read but not listed above
# stops the call here, since the tool would not see it.
scripts=$(find "$root/flow" "$root/checks" -name '*.tcl')
for argument in "$@"; do
    case $argument in
        *.tcl | *.py) [ -f "$argument" ] && scripts="$scripts $argument" ;;
    esac
done
# shellcheck disable=SC2086
computed=$(grep -lE 'env\(\$|array (get|names) (::)?env|environ\[[^"'\'']|environ\.get\([^"'\'']|getenv\([^"'\'']' \
    $scripts || true)
if [ -n "$computed" ]; then
    echo "flow/tool.sh: an environment variable is read by a computed name in" $computed >&2
    exit 2
fi
# shellcheck disable=SC2086
read_names=$(grep -hoE 'env\([A-Za-z_0-9]+\)|environ(\.get\(|\[)["'\''][A-Za-z_0-9]+|getenv\(["'\''][A-Za-z_0-9]+' $scripts |
    sed -E 's/.*[("'\'']([A-Za-z_0-9]+)\)?$/\1/' | sort -u)
missing=""
for name in $read_names; do
    case " $(echo $stage_variables) " in
        *" $name "*) ;;
        *) missing="$missing $name" ;;
    esac
done
if [ -n "$missing" ]; then
    echo "flow/tool.sh: read by the scripts but not passed to the tools:$missing" >&2
    exit 2
fi

# fixed environment
set -- PATH="$(dirname "$tool"):/usr/bin:/bin" HOME=/tmp LANG=C TZ=UTC TMPDIR=/tmp "$tool" "$@"
for name in $stage_variables; do
    if eval "[ -n \"\${$name+set}\" ]"; then
        eval "value=\$$name"
        set -- "$name=$value" "$@"
    fi
done
# working folder
# Each tool runs in a fresh folder of fixed length under /tmp whose entries
# are links to those of the checkout, and relative paths reach the same
# files. Callers run it from the checkout's root. The folder does not hide
# the checkout's path: Tcl resolves the link of every script that it
# sources, so the path's length still shifts the tools' heap. That moved
# the top's netlist (runs top-15 and top-16) through Yosys's splitnets,
# which makes new wires in heap order, so flow/synth.tcl splits one wire
# at a time in name order.
here=$(pwd -P)
if [ "$here" != "$root" ]; then
    echo "flow/tool.sh: run from $here, not from the checkout's root $root" >&2
    exit 2
fi
work=$(mktemp -d /tmp/hailar-tool.XXXXXXXX)
trap 'rm -rf "$work"' EXIT
trap 'exit 129' HUP
trap 'exit 130' INT
trap 'exit 143' TERM
for entry in "$root"/* "$root"/.[!.]*; do
    [ -e "$entry" ] || [ -L "$entry" ] || continue
    ln -s "$entry" "$work/"
done
cd "$work"

# Standard input is closed as well: with a pipe there in place of /dev/null,
# the tile's netlist had 25,008 cells against 25,318.
status=0
env -i "$@" < /dev/null || status=$?
exit $status
