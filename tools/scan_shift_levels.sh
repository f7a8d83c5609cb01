#!/bin/sh
# ============================================================================
# scan_shift_levels.sh  Scan shift of a top and its partition in poppy
# ============================================================================
# Usage: tools/scan_shift_levels.sh TOP_NETLIST BLOCK_NETLIST [BUILD_DIR]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "SCAN FAIL: $1"
  exit 1
}

[ $# -eq 2 ] || [ $# -eq 3 ] || fail "usage: tools/scan_shift_levels.sh TOP_NETLIST BLOCK_NETLIST [BUILD_DIR]"
top=$(readlink -f "$1")
block=$(readlink -f "$2")
build=${3:-$root/build/checks/b4_scan}
mkdir -p "$build"
build=$(readlink -f "$build")
rm -f "$build/scan_chains.svh" "$build/sim.log"

command -v poppy > /dev/null || fail "poppy is not installed"
command -v python3 > /dev/null || fail "python3 is not installed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$top" ] || fail "missing netlist $top"
[ -f "$block" ] || fail "missing netlist $block"

# ============================================================================
# Chains traced through both netlists
# ============================================================================
python3 "$root/tests/scan/b4_scan_chains.py" "$top" "$block" "$build/scan_chains.svh" \
  || fail "chains not traced"

# ============================================================================
# File list: kit models of the SRAM macros and cells, netlists, bench
# ============================================================================
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
list=$build/files.f
{
  echo "-DFUNCTIONAL"
  echo "+incdir+$build"
  for file in $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
              $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
              $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v \
              "$block" "$top" "$root/tests/scan/scan_shift_tb.sv"; do
    [ -f "$file" ] || fail "missing $file"
    echo "$file"
  done
} > "$list" || exit 1

# ============================================================================
# Shift from the unknown start
# ============================================================================
start=$(date +%s)
timeout 2700 poppy sim -f "$list" --top scan_shift_tb --timescale 1ns/1ps -nospecify \
  --threads 4 --build-threads 4 --seed 1 > "$build/sim.log" 2>&1
status=$?
finish=$(date +%s)
grep -E "^SCAN|ProcAssertFail" "$build/sim.log" | head -60
echo "run $((finish - start)) s"
[ $status -eq 124 ] && fail "time-out after 2700 s"
grep -q "ProcAssertFail" "$build/sim.log" && fail "failed assertions"
[ $status -eq 0 ] || fail "simulator exited with $status"
grep -q "^SCAN FAIL" "$build/sim.log" && fail "failure lines in the log"
grep -q "^SCAN PASS" "$build/sim.log" || fail "the bench did not finish"
echo "SCAN PASS"
