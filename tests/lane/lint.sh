#!/bin/sh
# ============================================================================
# lint.sh  Lint the alignment lane
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/lane}/lint
log=$build/rpn_align_lane.log
mkdir -p "$build"
cd "$root"

if ! verilator --lint-only -Wall -Wno-fatal --top-module rpn_align_lane \
     rtl/rpn_align_lane.sv rtl/rpn_lane_*.sv > "$log" 2>&1; then
  tail -n 20 "$log"
  echo "FAIL lint rpn_align_lane"
  exit 1
fi
if grep -q "^%" "$log"; then
  grep "^%" "$log"
  echo "FAIL lint rpn_align_lane"
  exit 1
fi
echo "PASS lint rpn_align_lane"
