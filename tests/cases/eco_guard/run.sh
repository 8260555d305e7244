#!/usr/bin/env bash
# the ECO's guard on the slices' clocks, run on the final top with a margin that leaves 0.1 ps of the
# 30 ps limit, must fail; the same run with the stated margin shows the figures it judged
set -u
if [ $# -ne 1 ]; then
  echo "usage: run.sh OUT_DIR" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$(realpath -m "$1")
top="$root/build/tsi_top"
for file in "$top/final.odb" "$top/final.spef"; do
  if [ ! -f "$file" ]; then
    echo "FAIL guard case: missing $file"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"
dont_use="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

guard() {
  local name=$1
  shift
  GUARD_ODB="$top/final.odb" GUARD_SPEF="$top/final.spef" GUARD_REPORT="$out/$name.rpt" GUARD_STATUS="$out/$name.status" \
    GUARD_CORRECTIONS="$out/$name.corrections" GUARD_DIR="$out/$name" \
    make --no-print-directory -f "$root/flow/flow.mk" LEVEL=tsi_top "DONT_USE_CELLS=$dont_use" "$@" \
    tcl SCRIPT="$root/flow/scripts/eco_guard.tcl" LOG="guard_case_$name" > "$out/$name.out" 2>&1
}

guard tight ECO_BLOCK_CLOCK_MARGIN=29.9
if grep -q "^FAIL block clocks" "$out/tight.rpt" 2>/dev/null && grep -qx outside "$out/tight.status"; then
  echo "PASS tight: the guard failed ($(tail -1 "$out/tight.rpt" | cut -c1-100))"
else
  echo "FAIL tight: the guard did not fail with a 0.1 ps limit"
  tail -5 "$out/tight.out"
  exit 1
fi
