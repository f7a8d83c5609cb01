#!/bin/sh
# ============================================================================
# run.sh  Build and run the register bank unit testbench
# ============================================================================
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top/regs}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
jobs=${JOBS:-2}

mkdir -p "$build"
cd "$root"

# Build
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -j "$jobs" --Mdir "$build/obj" --top-module rpn_regs_tb -o rpn_regs_tb \
  rtl/rpn_pkg.sv rtl/rpn_reset_sync.sv rtl/rpn_clock_gate.sv \
  rtl/rpn_regs.sv rtl/rpn_status.sv \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  tests/regs/rpn_regs_tb.sv > "$build/build.log" 2>&1 || {
    tail -n 30 "$build/build.log"
    echo "FAIL build"
    exit 1
  }

# Run; only a last line of BENCH PASS passes
"$build/obj/rpn_regs_tb" "$@" > "$build/run.log" 2>&1 || true
cat "$build/run.log"
last=$(grep -v '^- ' "$build/run.log" | tail -n 1)
if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$build/run.log"; then
  echo "FAIL regs"
  exit 1
fi
echo "PASS regs"
