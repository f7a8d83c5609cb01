#!/bin/bash
# ============================================================================
# run.sh  Build and run the cross-spectrum and readout unit benches
# ============================================================================
# Usage: tests/xspec/run.sh [case ...]   (all cases of tests/cases/xspec_runs.txt by default)
# SEED picks the start state and the rd_clk phase of every run.
set -u
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build/xspec/bench}
JOBS=2
SEED=${SEED:-$RANDOM}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref

RTL="rtl/rpn_xspec.sv rtl/rpn_xspec_product.sv rtl/rpn_readout.sv rtl/rpn_readout_scale.sv
     rtl/rpn_readout_fifo.sv rtl/rpn_readout_gray.sv rtl/rpn_readout_stream.sv
     rtl/rpn_clock_gate.sv rtl/rpn_sram_1p512x64.sv rtl/rpn_sync.sv rtl/rpn_reset_sync.sv"
MODELS="$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
        $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"

for file in $MODELS; do
  if [ ! -f "$file" ]; then
    echo "XSPEC TESTS FAIL: missing $file"
    exit 1
  fi
done

# Lint of the units alone, kit models waived
mkdir -p $BUILD
for top in rpn_xspec rpn_readout; do
  if ! verilator --lint-only -Wall --timescale 1ns/1ps -DFUNCTIONAL tests/xspec/lint.vlt \
         --top-module $top $RTL $MODELS > $BUILD/lint_$top.log 2>&1; then
    cat $BUILD/lint_$top.log
    echo "XSPEC TESTS FAIL: lint of $top"
    exit 1
  fi
done
echo "lint clean"

# Bench
if ! verilator --binary --timing --assert -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --x-initial unique --x-assign unique -j $JOBS --Mdir $BUILD/obj --top-module xspec_tb \
       tests/xspec/xspec_tb.sv $RTL $MODELS > $BUILD/build.log 2>&1; then
  tail -30 $BUILD/build.log
  echo "XSPEC TESTS FAIL: bench build"
  exit 1
fi

failed=0
passed=0
while read -r name plusargs; do
  case "$name" in ''|'#'*) continue ;; esac
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  SEED=$(( (SEED * 1103515245 + 12345) % 2147483648 ))
  phase=$(( SEED % 10000 ))
  log=$BUILD/$name.log
  timeout 600 $BUILD/obj/Vxspec_tb $plusargs +rd_phase_ps=$phase \
    +verilator+rand+reset+2 +verilator+seed+$(( SEED % 100000 + 1 )) > "$log" 2>&1
  if grep -q "^XSPEC BENCH PASS" "$log" && ! grep -qE "^FAIL|Assertion failed|%Error" "$log"; then
    passed=$((passed + 1))
    echo "pass $name (seed $SEED, rd_clk phase $phase ps)"
  else
    failed=$((failed + 1))
    echo "FAIL $name (seed $SEED, rd_clk phase $phase ps), see $log"
    grep -E "FAIL|Assertion|%Error" "$log" | head -5
  fi
done < tests/cases/xspec_runs.txt

if [ $failed -ne 0 ] || [ $passed -eq 0 ]; then
  echo "XSPEC TESTS FAIL: $failed failed, $passed passed"
  exit 1
fi
echo "XSPEC TESTS PASS: $passed runs"
