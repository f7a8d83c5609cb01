#!/bin/sh
# ============================================================================
# equiv_level.sh  A derivative level's netlist proved equal to its RTL
# ============================================================================
# Usage: tools/equiv_level.sh TOP SCAN_BITS NETLIST STAGES DEFINES BLACKBOXES RTL_FILE...
# DEFINES and BLACKBOXES are space-separated lists and may be empty. The
# reference and the netlist both take each black box as a box with its pins.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "EQUIV FAIL: $1"
  exit 1
}

[ $# -ge 7 ] || fail "usage: tools/equiv_level.sh TOP SCAN_BITS NETLIST STAGES DEFINES BLACKBOXES RTL_FILE..."
top=$1
scan_bits=$2
netlist=$(readlink -f "$3")
stages=$(readlink -f "$4")
defines=$5
blackboxes=$6
shift 6

command -v gatesyn > /dev/null || fail "gatesyn is not installed"
command -v eqcheck > /dev/null || fail "eqcheck is not installed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -f "$netlist" ] || fail "missing netlist $netlist"
[ -f "$stages/hints.lec" ] || fail "missing synthesis stages in $stages"

threads=${EQUIV_THREADS:-4}
budget=${EQUIV_BUDGET:-3600}

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with the inputs one below.
mkdir -p "$root/build/checks/equiv_$top"
work=$(readlink -f "$root/build/checks/equiv_$top")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

# The reference's defines stand in a file ahead of the RTL
: > "$work/in/defines.sv"
for name in $defines; do
  echo "\`define $name" >> "$work/in/defines.sv"
done
rtl="$work/in/defines.sv"
for file in "$@"; do
  [ -f "$file" ] || fail "missing $file"
  rtl="$rtl $(readlink -f "$file")"
done

box_options=""
for name in $blackboxes; do
  box_options="$box_options --blackbox $name"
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
gatesyn ref --top "$top" $lib_options $box_options --remove-port scan_out \
  --findings "$work/in/ref.findings" --threads "$threads" -o "$work/in/ref.v" $rtl \
  > "$work/out/ref.log" 2>&1 || { tail -20 "$work/out/ref.log"; fail "reference not written"; }
[ -f "$work/in/ref.v" ] || fail "reference not written"
grep -q "^stop" "$work/in/ref.findings" && fail "reference stopped: $(grep '^stop' "$work/in/ref.findings")"
if [ -n "$blackboxes" ]; then
  [ -f "$work/in/ref.v.boxes" ] || fail "no box file for $blackboxes"
else
  : > "$work/in/ref.v.boxes"
fi

golden_x=free
if grep -q -E "^(x|undriven|full_case|parallel_case|z) " "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "reference findings that let an x pass:"
  grep -E "^(x|undriven|full_case|parallel_case|z) " "$work/in/ref.findings" | sed 's/^/  /'
fi

# ============================================================================
# Candidate: the netlist without its scan outputs, a box's scan inputs tied
# ============================================================================
# A hardened block's scan inputs are tied low in the RTL and joined to the
# chains in layout, so the netlist's copy ties them low again; the scan
# shift simulation checks those joins.
python3 - "$netlist" "$work/in/netlist.v" "$top" "$scan_bits" "$blackboxes" <<'EOF' || fail "scan ports not prepared in the netlist"
import re
import sys

source, target, top, scan_bits, boxes = sys.argv[1:6]
text = open(source).read()
start = text.index(f"module {top}")
header_end = text.index(");", start) + 2
header = text[start:header_end]
ports = re.sub(rf"^module\s+{top}\s*\(|\);$", "", header.strip()).split(",")
kept = [port.strip() for port in ports if port.strip() != "scan_out"]
if len(kept) == len(ports):
    sys.exit("no port scan_out in the netlist")
body = text[header_end:]
width = int(scan_bits) - 1
body, count = re.subn(rf"^(\s*)output(\s+\[{width}:0\]\s+scan_out\s*;)", r"\1wire\2", body, flags=re.M)
if count != 1:
    sys.exit(f"no declaration of scan_out[{width}:0] in the netlist")

for box in boxes.split():
    pattern = re.compile(rf"^\s*{box}\s+\\?\S+\s*\((.*?)\);", re.M | re.S)
    found = 0
    def tie(match):
        global found
        found += 1
        block = match.group(0)
        tied = ", ".join(["equiv_scan_low"] * 4)
        block, ties = re.subn(r"\.scan_in\s*\((?:[^()]|\([^()]*\))*\)", ".scan_in({" + tied + "})", block)
        if ties != 1:
            sys.exit(f"{box}: scan_in joined {ties} times")
        return block
    body = pattern.sub(tie, body)
    if found != 1:
        sys.exit(f"{found} instances of {box} in the netlist")
    body = body.replace(";", ";\n  wire equiv_scan_low;\n  sg13g2_tielo equiv_scan_low_cell (.L_LO(equiv_scan_low));", 1)

open(target, "w").write(text[:start] + f"module {top} (" + ",\n    ".join(kept) + ");" + body)
EOF
cp -r "$stages" "$work/in/stages"

clocks="'clk'"
[ "$top" = sirtaki_rpn ] && clocks="'clk', 's_axil_aclk', 'rd_clk'"
sed -e "s|@LIBERTY@|$lib_list|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" \
    -e "s|@TOP@|$top|g" -e "s|@CLOCKS@|$clocks|" \
    "$root/tools/equiv_level.yaml.in" > "$work/job.yaml"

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
