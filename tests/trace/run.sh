#!/bin/sh
# ============================================================================
# run.sh  Build the trace bench and compare the workload trace
# ============================================================================
# Usage: tests/trace/run.sh [TRACE_FILE [RTL_FOLDER [CASE_FOLDER]]]
# CASE_FOLDER holds the workload's config and stimulus files, by default
# those of tests/cases/ that the bench reads itself.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
trace=${1:-$root/tests/cases/trace_workload.hex}
rtl=$(cd "${2:-$root/rtl}" && pwd)
build=$root/build/tests/trace/$(basename "$rtl")
mkdir -p "$build"

fail() {
  echo "TRACE FAIL: $1"
  exit 1
}

cases=${3:-}
plusargs=""
if [ -n "$cases" ]; then
  plusargs="+config=$cases/bench_workload_config.hex +stimulus=$cases/bench_workload_stim.hex"
fi

# Kit models of the SRAM macros and of the clock-gate cell
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"
for file in $models "$rtl/rpn_pkg.sv" "$trace"; do
  [ -f "$file" ] || fail "missing $file"
done
sources="$rtl/rpn_pkg.sv $(ls "$rtl"/*.sv | grep -v '/rpn_pkg.sv$')"

# Build
start=$(date +%s)
# shellcheck disable=SC2086
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module trace_tb -Mdir "$build" -o trace_tb \
  $models $sources "$root/tests/trace/trace_tb.sv" > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build/build.log"
  fail "bench did not build"
fi
built=$(date +%s)

# Compare
cd "$root" || fail "no project root"
# shellcheck disable=SC2086
timeout 900 "$build/trace_tb" +trace="$trace" $plusargs > "$build/run.log" 2>&1
status=$?
finish=$(date +%s)
grep -E "^(trace |MISMATCH|replayed|loop latency)|TRACE (PASS|FAIL)" "$build/run.log" | cut -c1-300
echo "build $((built - start)) s, run $((finish - built)) s"
[ $status -eq 124 ] && fail "time-out after 900 s"
[ $status -eq 0 ] || fail "bench exited with $status"
grep -q "^TRACE PASS" "$build/run.log" || fail "no pass line"
