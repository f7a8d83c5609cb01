#!/bin/sh
# ============================================================================
# run.sh  Build and run the pulse report unit bench
# ============================================================================
# The second build has the delay copies reset to 0 and must fail.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top/report}
mkdir -p "$build/bad"
cd "$root"

bench() {
  name=$1
  source=$2
  verilator --binary --timing -Wall -Wno-fatal -Wno-SYNCASYNCNET --timescale 1ns/1ps -j 2 --Mdir "$build/$name" --top-module pulse_report_tb \
    -o pulse_report_tb "$source" tests/report/pulse_report_tb.sv > "$build/$name.build.log" 2>&1 || {
      tail -n 20 "$build/$name.build.log"
      echo "REPORT FAIL: $name bench did not build"
      exit 1
    }
  "$build/$name/pulse_report_tb" > "$build/$name.log" 2>&1
  grep -E '^BENCH (PASS|FAIL)' "$build/$name.log" | tail -n 1
}

# Bench on the RTL
result=$(bench good rtl/rpn_pulse_report.sv)
echo "$result"
case $result in
  "BENCH PASS") ;;
  *) grep -m 5 MISMATCH "$build/good.log"; echo "REPORT FAIL"; exit 1 ;;
esac

# The bench must catch the copies reset to 0
sed 's/<= 16'"'"'h4000;/<= '"'"'0;/' rtl/rpn_pulse_report.sv > "$build/bad/rpn_pulse_report.sv"
if cmp -s rtl/rpn_pulse_report.sv "$build/bad/rpn_pulse_report.sv"; then
  echo "REPORT FAIL: the bad copy equals the RTL"
  exit 1
fi
result=$(bench bad "$build/bad/rpn_pulse_report.sv")
case $result in
  "BENCH FAIL"*) echo "PASS self-check: copies reset to 0 fail the bench ($result)" ;;
  *) echo "REPORT FAIL: copies reset to 0 passed the bench"; exit 1 ;;
esac
echo "REPORT PASS"
