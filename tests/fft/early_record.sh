#!/bin/sh
# ============================================================================
# early_record.sh  The early-record bench on the derivative, and on a fault
# ============================================================================
# Builds tests/fft/early_record_tb.sv on the RTL with SIRTAKI_RPN_B4 defined
# and runs it, then on a copy whose engine control counts a record dropped
# at record_done twice (discard_owed loaded with the discard inverted, the
# survivor of the partition's mutant check), where the run must fail.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/fft/early_record}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
jobs=${JOBS:-2}

cd "$root" || exit 1
status=0

# Fault: one line of rpn_fft_control.sv
before="discard_owed   <= done_drop \&\& (discard || discard_owed);"
after="discard_owed   <= done_drop \&\& (!discard || discard_owed);"

for variant in rtl discard_owed; do
  work=$build/$variant
  rm -rf "$work"
  mkdir -p "$work/rtl"
  cp rtl/*.sv "$work/rtl/"
  if [ "$variant" != rtl ]; then
    sed -i "s/$before/$after/" "$work/rtl/rpn_fft_control.sv"
    if cmp -s rtl/rpn_fft_control.sv "$work/rtl/rpn_fft_control.sv"; then
      echo "FAIL early_record $variant: the line to change is not in rtl/rpn_fft_control.sv"
      status=1
      continue
    fi
  fi
  verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DSIRTAKI_RPN_B4 --top-module early_record_tb -Mdir "$work/obj" -o early_record_tb \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    "$work/rtl/rpn_pkg.sv" $(ls "$work"/rtl/*.sv | grep -v '/rpn_pkg.sv$') \
    tests/fft/early_record_tb.sv > "$work/build.log" 2>&1 || {
      tail -n 20 "$work/build.log"
      echo "FAIL early_record $variant: build"
      status=1
      continue
    }
  timeout 300 "$work/obj/early_record_tb" > "$work/run.log" 2>&1
  last=$(grep -v '^- ' "$work/run.log" | tail -n 1)
  if [ "$variant" = rtl ]; then
    grep "^- " "$work/run.log" | grep -v "Verilog\|S i m u\|Verilator:"
    if [ "$last" = "BENCH PASS" ]; then
      echo "PASS early_record on the RTL"
    else
      grep "^ERROR\|BENCH" "$work/run.log"
      echo "FAIL early_record on the RTL"
      status=1
    fi
  elif [ "$last" = "BENCH PASS" ]; then
    echo "FAIL early_record $variant: the bench passed with the fault"
    status=1
  else
    echo "PASS early_record $variant: $(grep -m 1 '^ERROR' "$work/run.log" | cut -d: -f2- | sed 's/^ *//')"
  fi
done
exit $status
