#!/bin/sh
# ============================================================================
# lint.sh  Lint the control unit and the top level
# ============================================================================
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top/lint}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"
cd "$root"
status=0

rtl="rtl/rpn_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/rpn_pkg.sv$' | tr '\n' ' ')"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v
        $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"

# Every warning outside the kit's models fails
lint() {
  name=$1
  shift
  log=$build/$name.log
  if ! verilator --lint-only -Wall -Wno-fatal -Wno-SPECIFYIGN --timing --timescale 1ns/1ps \
       -DFUNCTIONAL tests/regs/lint.vlt "$@" > "$log" 2>&1; then
    tail -n 20 "$log"
    echo "FAIL lint $name"
    status=1
    return
  fi
  if grep "^%" "$log" | grep -v "$PDK_ROOT" | grep -q .; then
    grep "^%" "$log" | grep -v "$PDK_ROOT"
    echo "FAIL lint $name"
    status=1
  else
    echo "PASS lint $name"
  fi
}

lint regs --top-module rpn_regs rtl/rpn_pkg.sv rtl/rpn_regs.sv rtl/rpn_clock_gate.sv \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
lint status --top-module rpn_status rtl/rpn_status.sv
for butterflies in 1 4; do
  # shellcheck disable=SC2086
  lint top_b$butterflies --top-module sirtaki_rpn -GBUTTERFLIES=$butterflies $rtl $models
done

# The top must also read in Yosys through slang, with cells and memories
# known from their Liberty views
libraries="read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib;"
for macro in RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
             RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist; do
  libraries="$libraries read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib;"
done
log=$build/slang.log
if yosys -p "$libraries read_slang --top sirtaki_rpn $rtl; hierarchy -check -top sirtaki_rpn" > "$log" 2>&1; then
  echo "PASS read_slang"
else
  tail -n 20 "$log"
  echo "FAIL read_slang"
  status=1
fi
exit $status
