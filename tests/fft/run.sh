#!/bin/sh
# ============================================================================
# run.sh  Build and run the spectrum engine testbench per B
# ============================================================================
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/fft/bench}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
jobs=${JOBS:-2}
counts=${*:-4 3 2 1}

cd "$root"
status=0

for butterflies in $counts; do
  work=$build/b$butterflies
  mkdir -p "$work"

  # Build
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -DFUNCTIONAL -GBUTTERFLIES=$butterflies -j "$jobs" \
    --Mdir "$work/obj" --top-module rpn_fft_tb -o rpn_fft_tb \
    rtl/rpn_clock_gate.sv rtl/rpn_sram_1p256x48.sv rtl/rpn_sram_1p256x32.sv \
    rtl/rpn_butterfly.sv rtl/rpn_twiddle_cordic.sv rtl/rpn_twiddle_store.sv \
    rtl/rpn_fft_schedule.sv rtl/rpn_fft_memory.sv rtl/rpn_fft_control.sv \
    rtl/rpn_fft.sv \
    "$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
    tests/fft/rpn_fft_monitor.sv tests/fft/rpn_fft_tb.sv > "$work/build.log" 2>&1 || {
      tail -n 30 "$work/build.log"
      echo "FAIL fft B=$butterflies: build"
      status=1
      continue
    }

  # Run; only a last line of BENCH PASS passes
  "$work/obj/rpn_fft_tb" > "$work/run.log" 2>&1 || true
  cat "$work/run.log"
  last=$(grep -v '^- ' "$work/run.log" | grep -v '^FIGURE' | tail -n 1)
  if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$work/run.log"; then
    echo "FAIL fft B=$butterflies"
    status=1
  else
    echo "PASS fft B=$butterflies"
  fi
done
exit $status
