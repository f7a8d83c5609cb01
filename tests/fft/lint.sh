#!/bin/sh
# ============================================================================
# lint.sh  Lint the spectrum engine at every butterfly count
# ============================================================================
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/fft/lint}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"
cd "$root"
status=0

# Warnings from the kit's models are not ours; every warning in rtl/ fails
for butterflies in 1 2 3 4; do
  log=$build/lint_b$butterflies.log
  verilator --lint-only -Wall -Wno-fatal -Wno-SPECIFYIGN --timing --timescale 1ns/1ps \
    -DFUNCTIONAL -GBUTTERFLIES=$butterflies --top-module rpn_fft \
    rtl/rpn_fft.sv rtl/rpn_fft_control.sv rtl/rpn_fft_schedule.sv \
    rtl/rpn_fft_memory.sv rtl/rpn_butterfly.sv rtl/rpn_twiddle_store.sv \
    rtl/rpn_twiddle_cordic.sv rtl/rpn_clock_gate.sv \
    rtl/rpn_sram_1p256x48.sv rtl/rpn_sram_1p256x32.sv \
    "$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" > "$log" 2>&1 || {
    tail -n 20 "$log"
    echo "FAIL lint B=$butterflies"
    status=1
    continue
  }
  if grep "^%" "$log" | grep -v "$PDK_ROOT" | grep -q .; then
    grep "^%" "$log" | grep -v "$PDK_ROOT"
    echo "FAIL lint B=$butterflies"
    status=1
  else
    echo "PASS lint B=$butterflies"
  fi
done
exit $status
