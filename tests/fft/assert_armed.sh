#!/bin/sh
# ============================================================================
# assert_armed.sh  The crossbar's own assertions fire once armed by a reset
# ============================================================================
# The bank checks in rpn_fft_memory are armed only by a reset that holds
# over two clock edges (so that runs from random starts judge no state that
# no reset has cleared). This builds a copy of the engine with the schedule
# fault 'bank' of inject.sh (units 1 and 3 take the banks of units 0 and 2)
# and with assertions on, and the run must stop on the bank assertion: an
# arming that never happened would let it pass. The sources in rtl/ are not
# touched.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/fft/assert_armed}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$root" || exit 1

before="wanted\[unit\]       = 2'(unit);"
after="wanted[unit]       = 2'(unit \& 2);"
rm -rf "$work"
mkdir -p "$work/rtl"
for source in rpn_clock_gate rpn_sram_1p256x48 rpn_sram_1p256x32 rpn_butterfly rpn_twiddle_cordic \
              rpn_twiddle_store rpn_fft_schedule rpn_fft_memory rpn_fft_control rpn_fft; do
  cp "rtl/$source.sv" "$work/rtl/"
done
sed -i "s/$before/$after/" "$work/rtl/rpn_fft_schedule.sv"
if cmp -s rtl/rpn_fft_schedule.sv "$work/rtl/rpn_fft_schedule.sv"; then
  echo "FAIL assert_armed: the line to change is not in rtl/rpn_fft_schedule.sv"
  exit 1
fi
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -DFUNCTIONAL -GBUTTERFLIES=4 -j "${JOBS:-2}" \
  --Mdir "$work/obj" --top-module rpn_fft_tb -o rpn_fft_tb \
  "$work/rtl/rpn_clock_gate.sv" "$work/rtl/rpn_sram_1p256x48.sv" "$work/rtl/rpn_sram_1p256x32.sv" \
  "$work/rtl/rpn_butterfly.sv" "$work/rtl/rpn_twiddle_cordic.sv" "$work/rtl/rpn_twiddle_store.sv" \
  "$work/rtl/rpn_fft_schedule.sv" "$work/rtl/rpn_fft_memory.sv" "$work/rtl/rpn_fft_control.sv" \
  "$work/rtl/rpn_fft.sv" \
  "$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  tests/fft/rpn_fft_monitor.sv tests/fft/rpn_fft_tb.sv > "$work/build.log" 2>&1 || {
    tail -n 20 "$work/build.log"
    echo "FAIL assert_armed: build"
    exit 1
  }
timeout 300 "$work/obj/rpn_fft_tb" > "$work/run.log" 2>&1
if grep -q "^BENCH PASS" "$work/run.log"; then
  echo "FAIL assert_armed: the bench passed with the fault"
  exit 1
fi
first=$(grep -m 1 "Assertion failed" "$work/run.log")
case $first in
  *rpn_fft_memory.sv:*u_memory*) echo "PASS assert_armed: $first" ;;
  *) echo "FAIL assert_armed: no bank assertion fired (first: $(head -n 3 "$work/run.log" | tr '\n' ' '))"; exit 1 ;;
esac
