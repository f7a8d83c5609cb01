#!/bin/sh
# ============================================================================
# inject.sh  Faulty copies of the engine, each caught by the schedule monitor
# ============================================================================
# Each fault is one line changed in a copy of the engine's RTL under
# build/fft/inject/NAME. The copy is built at B = 4 with the unit testbench
# and its schedule monitor, with the RTL's own crossbar assertions off, and
# the run must fail with the monitor's message for that fault, or, for the
# faults gate and enable, which keep the engine's clock running while idle
# as survivors of the mutant checks do, with the bench's clock gate message.
# The sources in rtl/ are not touched.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/fft/inject}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
jobs=${JOBS:-2}
names=${*:-bank count pairs stage1 unload twiddle set gate enable}

cd "$root" || exit 1
status=0

# NAME: file, line before, line after, and the messages that the monitor
# must print, separated by semicolons
fault() {
  case $1 in
    bank)    set -- rpn_fft_schedule.sv "wanted\[unit\]       = 2'(unit);" "wanted[unit]       = 2'(unit \& 2);" \
               "reads: two on bank;read twice in the stage;read 1024 different words, 2048 expected;writes: two on bank" ;;
    count)   set -- rpn_fft_schedule.sv "member_valid\[unit\] = 1'b1;" "member_valid[unit] = (unit != 3);" \
               "reads: 6 reads, 8 expected;writes: 6 writes, 8 expected;twiddles: units 0111 request twiddles" ;;
    pairs)   set -- rpn_fft.sv "issue_read_index\[2 \* unit + 1\] = issue_lower\[unit\] | issue_span;" \
               "issue_read_index[2 * unit + 1] = issue_lower[unit] | (issue_span >> 1);" \
               "reads: unit 0 pairs words" ;;
    stage1)  set -- rpn_fft_schedule.sv "lower\[unit\] = {1'b0, step\[8:0\], 1'b1};" "lower[unit] = {1'b0, step[8:0], 1'b0};" \
               "stage 1 step 0 writes: two on bank;written twice in the stage" ;;
    unload)  set -- rpn_fft.sv "issue_read_index\[1\] = bit_reverse(mirror_bin);" \
               "issue_read_index[1] = bit_reverse({1'b0, issue_step}) ^ 11'h009;" \
               "unload bin 1: reads word 1033 for X[2048 - k], not 2047;unload bin 1: two on bank" ;;
    twiddle) set -- rpn_fft_schedule.sv "exponent\[unit\] = 10'(lower\[unit\] << (4'd10 - p));" \
               "exponent[unit] = 10'(lower[unit] << (4'd10 - p)) + 10'(unit == 1);" \
               "not a multiple of 90 degrees apart;table 0 read at entry 0, unit 1 needs entry 1" ;;
    set)     set -- rpn_fft_control.sv "issue_set    <= record_set ^ pending_stage\[0\];" \
               "issue_set    <= record_set ^ !pending_stage[0];" \
               "stage 2 step 0 reads: from set;stage 2 step 0 writes: to set" ;;
    gate)    set -- rpn_twiddle_store.sv "request\[number\]         = 1'b0;" \
               "request[number]         = (number == 1);" \
               "engine clock runs while idle" ;;
    enable)  set -- rpn_fft.sv "|| read_valid != '0 ||" "|| 1'b1 ||" \
               "engine clock runs while idle" ;;
    *)       return 1 ;;
  esac
  file=$1 before=$2 after=$3 messages=$4
}

for name in $names; do
  fault "$name" || { echo "FAIL inject $name: no such fault"; status=1; continue; }
  work=$build/$name
  rm -rf "$work"
  mkdir -p "$work/rtl"
  for source in rpn_clock_gate rpn_sram_1p256x48 rpn_sram_1p256x32 rpn_butterfly rpn_twiddle_cordic \
                rpn_twiddle_store rpn_fft_schedule rpn_fft_memory rpn_fft_control rpn_fft; do
    cp "rtl/$source.sv" "$work/rtl/"
  done
  sed -i "s/$before/$after/" "$work/rtl/$file"
  if cmp -s "rtl/$file" "$work/rtl/$file"; then
    echo "FAIL inject $name: the line to change is not in rtl/$file"
    status=1
    continue
  fi

  # Build with assertions off, so that the monitor, not the crossbar's own
  # assertions, judges the fault
  verilator --binary --timing --no-assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -DFUNCTIONAL -GBUTTERFLIES=4 -j "$jobs" \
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
      echo "FAIL inject $name: build"
      status=1
      continue
    }
  timeout 300 "$work/obj/rpn_fft_tb" > "$work/run.log" 2>&1
  grep "^ERROR" "$work/run.log" > "$work/monitor.log"
  if grep -q "^BENCH PASS" "$work/run.log"; then
    echo "FAIL inject $name: the bench passed with the fault"
    status=1
    continue
  fi
  missing=""
  old_ifs=$IFS
  IFS=";"
  for message in $messages; do
    grep -qF "$message" "$work/monitor.log" || missing="$missing '$message'"
  done
  IFS=$old_ifs
  if [ -n "$missing" ]; then
    echo "FAIL inject $name: no monitor message$missing (first: $(head -n 1 "$work/monitor.log"))"
    status=1
  else
    echo "PASS inject $name: $(sed 's/^ERROR[^:]*: //' "$work/monitor.log" | sort -u | head -n 40 | \
      awk -v list="$messages" 'BEGIN { n = split(list, want, ";") } { for (i = 1; i <= n; i++) if (index($0, want[i]) && !(i in shown)) { shown[i] = 1; printf "%s%s", (count++ ? "; " : ""), $0 } }')"
  fi
done
exit $status
