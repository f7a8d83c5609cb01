#!/bin/sh
# ============================================================================
# equiv.sh  Routed netlist proved equal to the RTL by eqcheck
# ============================================================================
# Usage: tools/equiv.sh NETLIST STAGES_FOLDER RTL_FILE...
set -u

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "EQUIV FAIL: $1"
  exit 1
}

[ $# -ge 3 ] || fail "usage: tools/equiv.sh NETLIST STAGES_FOLDER RTL_FILE..."
netlist=$(readlink -f "$1")
stages=$(readlink -f "$2")
shift 2

command -v gatesyn > /dev/null || fail "gatesyn is not installed"
command -v eqcheck > /dev/null || fail "eqcheck is not installed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -f "$stages/hints.lec" ] || fail "missing synthesis stages in $stages"

threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET:-3600}

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with the inputs one below.
mkdir -p "$root/build/checks/equiv"
work=$(readlink -f "$root/build/checks/equiv")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

rtl=""
for file in "$@"; do
  [ -f "$file" ] || fail "missing $file"
  rtl="$rtl $(readlink -f "$file")"
done

# ============================================================================
# Libraries
# ============================================================================
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
for sram in 1P_256x48 1P_256x32 1P_512x64 2P_512x32; do
  libraries="$libraries $kit/sg13g2_sram/lib/RM_IHPSG13_${sram}_c2_bm_bist_slow_1p08V_125C.lib"
done
lib_options=""
lib_list=""
for lib in $libraries; do
  [ -f "$lib" ] || fail "missing $lib"
  lib_options="$lib_options --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

# ============================================================================
# Reference from the RTL, scan outputs removed
# ============================================================================
gatesyn ref --top sirtaki_rpn $lib_options --remove-port scan_out \
  --findings "$work/in/ref.findings" --threads "$threads" -o "$work/in/ref.v" $rtl \
  > "$work/out/ref.log" 2>&1 || { tail -20 "$work/out/ref.log"; fail "reference not written"; }
[ -f "$work/in/ref.v" ] || fail "reference not written"
grep -q "^stop" "$work/in/ref.findings" && fail "reference stopped: $(grep '^stop' "$work/in/ref.findings")"

# An x or undriven net of the RTL may take any value in the netlist, which
# the check must be told. The findings are printed so that they are read.
golden_x=free
if grep -q -E "^(x|undriven|full_case|parallel_case|z) " "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "reference findings that let an x pass:"
  grep -E "^(x|undriven|full_case|parallel_case|z) " "$work/in/ref.findings" | sed 's/^/  /'
fi

# ============================================================================
# Candidate: the netlist without its scan outputs, hints of its synthesis
# ============================================================================
python3 - "$netlist" "$work/in/netlist.v" <<'EOF' || fail "scan outputs not removed from the netlist"
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(");", text.index("module sirtaki_rpn")) + 2
header = text[:header_end]
ports = re.sub(r"^module\s+sirtaki_rpn\s*\(|\);$", "", header.strip()).split(",")
ports = [port.strip() for port in ports if port.strip() != "scan_out"]
if len(ports) == header.count(",") + 1:
    sys.exit("no port scan_out in the netlist")
body, count = re.subn(r"^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)", r"\1wire\2", text[header_end:], flags=re.M)
if count != 1:
    sys.exit("no declaration of scan_out in the netlist")
open(sys.argv[2], "w").write("module sirtaki_rpn (" + ",\n    ".join(ports) + ");" + body)
EOF
cp -r "$stages" "$work/in/stages"

sed -e "s|@LIBERTY@|$lib_list|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" \
    "$root/tools/equiv.yaml.in" > "$work/job.yaml"

# ============================================================================
# Proof
# ============================================================================
# Only exit 0 passes: 2 is no answer, which a real fault can also end in.
cd "$work" || fail "no folder $work"
start=$(date +%s)
eqcheck --config job.yaml > out/run.log 2>&1
status=$?
finish=$(date +%s)
tail -25 out/run.log
echo "eqcheck exit $status after $((finish - start)) s (budget $budget s), golden_x $golden_x"
case $status in
  0) echo "EQUIV PASS" ;;
  1) fail "not equivalent" ;;
  2) fail "no answer within the budget" ;;
  3) fail "netlist refused" ;;
  4) fail "job, library or reference refused" ;;
  *) fail "eqcheck could not run (exit $status)" ;;
esac
