#!/usr/bin/env bash
# each case spoils the spares of a level's final database and passes only if the floorplan check then
# fails on them
set -u
if [ $# -lt 2 ]; then
  echo "usage: run.sh tsi_slice|tsi_top OUT_DIR [STAGE]" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
level=$1
out=$(realpath -m "$2")
base="$root/build/$level/${3:-final}.odb"
if [ ! -f "$base" ]; then
  echo "FAIL spare cases: missing $base"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out"
failures=0
dont_use="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*"

# expect CASE PATTERN: the spoiled database must fail the spare check with PATTERN
expect() {
  local case=$1 pattern=$2
  mkdir -p "$out/$case"
  if ! SPOIL_FROM="$base" SPOIL_TO="$out/$case/spoiled.odb" SPOIL_CASE="$here/$case.tcl" \
      FLOW_SCRIPTS="$root/flow/scripts" make --no-print-directory -f "$root/flow/flow.mk" LEVEL="$level" \
      "DONT_USE_CELLS=$dont_use" tcl SCRIPT="$here/spoil.tcl" LOG="spare_case_${case}_spoil" > "$out/$case/spoil.out" 2>&1; then
    echo "FAIL $case: the spoiled database was not written"
    tail -5 "$out/$case/spoil.out"
    failures=$((failures + 1))
    return
  fi
  CHECK_ODB="$out/$case/spoiled.odb" make --no-print-directory -f "$root/flow/flow.mk" LEVEL="$level" \
    "DONT_USE_CELLS=$dont_use" tcl SCRIPT="$root/scripts/check_floorplan.tcl" LOG="spare_case_$case" \
    > "$out/$case/check.out" 2>&1
  local status=$?
  local log="$root/build/$level/logs/spare_case_$case.log"
  if [ $status -ne 0 ] && grep -qE "^FAIL [0-9]+ spare cells" "$log" && grep -qE "$pattern" "$log"; then
    echo "PASS $case: the check failed ($(grep -m1 -E "$pattern" "$log" | sed 's/^ *//' | cut -c1-110))"
  else
    echo "FAIL $case: exit $status, expected the spare check to fail with '$pattern'"
    grep -E "^(PASS|FAIL)" "$log" 2>/dev/null | tail -5
    failures=$((failures + 1))
  fi
}

expect output_connected "is connected to spoiled_spare_output"
expect input_open "/B2 is not tied"
expect supply_open "/VDD is not on its supply"
expect scan_enable_high "/SE is not tied low"
expect gated_leaf "CLK: leaf .* passes .*ICG"
expect macro_branch "CLK: leaf .* also clocks macro or block"
expect chain_net "CLK: .* is no leaf, it drives"
expect gate_branch "CLK: leaf .* is not on a register branch of the tree"
expect region_empty "region [a-z0-9]+ has no spares"
if [ "$level" = tsi_top ]; then
  expect other_clock "CLK: leaf .* is not fed from the clk port"
fi

if [ $failures -ne 0 ]; then
  echo "FAIL spare cases: $failures of them did not fail the check"
  exit 1
fi
echo "PASS spare cases: every spoiled database failed the check"
