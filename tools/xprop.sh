#!/bin/sh
# ============================================================================
# xprop.sh  Four-state reset simulation of sirtaki_rpn in poppy
# ============================================================================
# Usage: tools/xprop.sh [RTL_FOLDER]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
build=$root/build/tests/xprop/$(basename "$rtl")
mkdir -p "$build"

fail() {
  echo "XPROP FAIL: $1"
  exit 1
}

command -v poppy > /dev/null || fail "poppy is not installed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# File list: kit models of the SRAM macros and cells, then the RTL
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
list=$build/files.f
{
  echo "-DFUNCTIONAL"
  for file in $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
              $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
              $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
              "$rtl/rpn_pkg.sv" $(ls "$rtl"/*.sv | grep -v '/rpn_pkg.sv$') \
              "$root/tests/xprop/xprop_tb.sv"; do
    [ -f "$file" ] || fail "missing $file"
    echo "$file"
  done
} > "$list" || exit 1

# Run from the unknown start; poppy exits 1 on $error
start=$(date +%s)
timeout 900 poppy sim -f "$list" --top xprop_tb --timescale 1ns/1ps -nospecify \
  --threads 2 --build-threads 2 --seed 1 > "$build/sim.log" 2>&1
status=$?
finish=$(date +%s)
grep -E -A1 "XPROP|ProcAssertFail" "$build/sim.log" | grep -v "^--" | head -30
echo "run $((finish - start)) s"
[ $status -eq 124 ] && fail "time-out after 900 s"
grep -q "ProcAssertFail" "$build/sim.log" && fail "failed assertions in the design"
[ $status -eq 0 ] || fail "simulator exited with $status"
grep -q "XPROP FAIL" "$build/sim.log" && fail "failure lines in the log"
grep -q "XPROP outputs known" "$build/sim.log" || fail "the bench did not finish"
echo "XPROP PASS"
