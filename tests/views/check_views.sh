#!/usr/bin/env bash
# ==============================================================================
# check_views.sh  Hand-off views checked as the chip uses them
# ==============================================================================
# Usage: check_views.sh VIEWS_DIR LAYOUT_DIR REVISION OUT_DIR
# LAYOUT is the layout tool's command line, THREADS its thread count.
# VIEW_CELL names the cell (sirtaki_rpn). VIEW_LEVEL=1 takes a derivative
# level's set, whose SPEF files are compared with the layout's own corner
# files and whose GDS pins are checked. VIEW_BLOCK is the path, less
# _CORNER.lib, of a partition's timing models, read with the top's netlist
# and layout.

set -u
if [ $# -ne 4 ]; then
    echo "usage: $0 VIEWS_DIR LAYOUT_DIR REVISION OUT_DIR" >&2
    exit 2
fi
views=$1
layout_dir=$2
revision=$3
out=$4
threads=${THREADS:-3}
python=${PYTHON:-python3}
layout=${LAYOUT:-}
cell=${VIEW_CELL:-sirtaki_rpn}
level=${VIEW_LEVEL:-0}
block=${VIEW_BLOCK:-}
mkdir -p "$out"

passed=0
failed=0

result() {
    printf '%-5s %-24s %s\n' "$1" "$2" "$3"
    if [ "$1" = pass ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

# One session: its result lines are printed and counted, and a session that
# ends badly without a FAIL line fails on its own
session() {
    local name=$1
    shift
    local log=$out/$name.log
    "$@" > "$log" 2>&1
    local status=$?
    grep -E '^(pass|FAIL|note) |^      ' "$log"
    passed=$((passed + $(grep -c '^pass ' "$log")))
    failed=$((failed + $(grep -c '^FAIL ' "$log")))
    if [ $status -ne 0 ] && ! grep -q '^FAIL ' "$log"; then
        result FAIL "session/$name" "exit $status, last lines of $log:"
        tail -5 "$log" | sed 's/^/      /'
    fi
}

# ==============================================================================
# Folder and tools
# ==============================================================================
expected="$cell.gds $cell.lef $cell.v ${cell}_slow.spef ${cell}_typ.spef ${cell}_fast.spef
          ${cell}_slow.lib ${cell}_typ.lib ${cell}_fast.lib
          ${cell}_func.sdc ${cell}_scan_shift.sdc"
for file in $expected; do
    if [ -s "$views/$file" ]; then result pass "file/$file" "present"; else result FAIL "file/$file" "missing or empty"; fi
done
for file in $(ls -A "$views" 2>/dev/null); do
    case " $(echo $expected) logs " in
        *" $file "*) ;;
        *) result FAIL "file/$file" "not a view of the hand-off" ;;
    esac
done
for file in $cell.odb; do
    [ -s "$layout_dir/$file" ] || result FAIL "layout/$file" "missing in $layout_dir"
done
if [ -n "$block" ]; then
    for corner in slow typ fast; do
        [ -s "${block}_$corner.lib" ] || result FAIL "block/$corner" "${block}_$corner.lib missing"
    done
fi

# The handed-off wires must be the layout's own at each corner. A derivative
# level's final folder holds the same corner files. A revision's holds the
# nominal extraction alone, whose nets each corner's file must repeat.
if [ "$level" = 1 ]; then
    for corner in slow typ fast; do
        file=${cell}_$corner.spef
        if cmp -s "$views/$file" "$layout_dir/$file"; then
            result pass "spef/$corner" "$file equals the layout's"
        else
            result FAIL "spef/$corner" "$file differs from $layout_dir/$file or is missing"
        fi
    done
fi

if [ -z "$layout" ]; then
    result FAIL tools "LAYOUT names no layout tool"
fi
command -v sta > /dev/null || result FAIL tools "the timer sta is not installed"

# ==============================================================================
# Views
# ==============================================================================
export VIEWS_DIR=$views LAYOUT_DIR=$layout_dir CHECK_OUT=$out CHECK_REVISION=$revision FLOW_THREADS=$threads
export CHECK_CELL=$cell CHECK_BLOCK=$block

FLOW_CORNERS=slow session lef $layout tests/views/check_lef.tcl
if [ "$level" = 1 ]; then
    session gds "$python" tests/views/check_gds.py "$views" "$cell" --pins
else
    session gds "$python" tests/views/check_gds.py "$views" "$cell"
fi

if [ "$level" != 1 ]; then
    for corner in slow typ fast; do
        session "spef_$corner" "$python" tests/views/spef_nets.py "spef/$corner" \
            "$views/${cell}_$corner.spef" "$layout_dir/$cell.spef"
    done
fi

for mode in func scan_shift; do
    CHECK_MODE=$mode session "netlist_$mode" sta -threads "$threads" -no_splash -exit tests/views/check_netlist.tcl
done

# The layout is timed first, and its port slacks are the reference
for corner in slow typ fast; do
    rm -f "$out/layout_$corner.tsv"
    FLOW_CORNERS=$corner session "layout_$corner" $layout tests/views/layout_ports.tcl
    if [ -s "$out/layout_$corner.tsv" ]; then
        CHECK_CORNER=$corner session "liberty_$corner" \
            sta -threads "$threads" -no_splash -exit tests/views/liberty_ports.tcl
    else
        result FAIL "ports/$corner" "no port slacks from the layout"
    fi
done

echo "views of $revision in $views: $passed passed, $failed failed"
[ $failed -eq 0 ]
