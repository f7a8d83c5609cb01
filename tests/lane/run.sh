#!/bin/sh
# ============================================================================
# run.sh  Build the lane bench and replay every lane case
# ============================================================================
# Usage: tests/lane/run.sh [CASE_FOLDER]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=${1:-$root/tests/cases}
build=${BUILD_DIR:-$root/build/lane}/bench
mkdir -p "$build"

# Build
verilator --binary --timing -j 2 -Wno-fatal --top-module lane_tb -Mdir "$build" \
  "$root/tests/lane/lane_tb.sv" "$root/rtl/rpn_align_lane.sv" "$root"/rtl/rpn_lane_*.sv \
  > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/build.log"
  echo "LANE FAIL: bench did not build"
  exit 1
fi

# Replay
failed=0
count=0
for case_file in "$cases"/lane_*.txt; do
  if [ ! -f "$case_file" ]; then
    continue
  fi
  count=$((count + 1))
  result=$("$build/Vlane_tb" +vectors="$case_file" 2>&1)
  echo "$result" | grep -E "(PASS|FAIL|MISMATCH)"
  if ! echo "$result" | grep -q "^PASS "; then
    failed=$((failed + 1))
  fi
done

if [ "$count" -eq 0 ]; then
  echo "LANE FAIL: no lane cases in $cases"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "LANE FAIL: $failed of $count cases"
  exit 1
fi
echo "LANE PASS: $count cases"
