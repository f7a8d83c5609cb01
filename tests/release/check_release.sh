#!/bin/sh
# ============================================================================
# check_release.sh  Released netlists and layouts against release 1.2
# ============================================================================
# Usage: tests/release/check_release.sh netlists|layouts [ROOT]
# Run with the build of commit 55dc1c4 (release 2.0), whose released
# revisions are release 1.2's. From the repair of release 2.1 on, the RTL
# builds new netlists and layouts, and no target runs this script.
set -u

kind=${1:-}
root=${2:-$(cd "$(dirname "$0")/../.." && pwd)}
table=$(dirname "$0")/release_1_2.sha256

# GDS files are compared with their time stamps left out
case $kind in
  netlists) pattern='/synth/sirtaki_rpn\.v$'; count=3 ;;
  layouts)  pattern='/final/sirtaki_rpn\.(def|gds)$'; count=6 ;;
  *) echo "RELEASE FAIL: usage: check_release.sh netlists|layouts [ROOT]"; exit 1 ;;
esac

[ -f "$table" ] || { echo "RELEASE FAIL: missing $table"; exit 1; }

status=0
checked=0
for file in $(awk '{print $2}' "$table" | grep -E "$pattern"); do
  expected=$(awk -v name="$file" '$2 == name {print $1}' "$table")
  if [ ! -f "$root/$file" ]; then
    echo "RELEASE FAIL: missing $file"
    status=1
    continue
  fi
  case $file in
    *.gds) actual=$(python3 "$(dirname "$0")/gds_hash.py" "$root/$file" | cut -c1-64) ;;
    *)     actual=$(sha256sum "$root/$file" | cut -c1-64) ;;
  esac
  checked=$((checked + 1))
  if [ "$actual" = "$expected" ]; then
    echo "equal     $file"
  else
    echo "different $file"
    status=1
  fi
done

[ $checked -eq $count ] || { echo "RELEASE FAIL: $checked of $count files compared"; exit 1; }
if [ $status -eq 0 ]; then
  echo "RELEASE PASS: $kind byte-equal to release 1.2"
else
  echo "RELEASE FAIL: $kind differ from release 1.2"
fi
exit $status
