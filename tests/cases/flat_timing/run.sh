#!/usr/bin/env bash
# each case spoils one input of a good pair of routed levels and passes only if the check then fails for that reason
set -u
if [ $# -ne 3 ]; then
  echo "usage: run.sh SLICE_DIR TOP_DIR OUT_DIR" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
slice_dir=$(realpath -m "$1")
top_dir=$(realpath -m "$2")
out=$(realpath -m "$3")
for file in "$slice_dir/final.v" "$slice_dir/final.spef" "$top_dir/final.v" "$top_dir/final.spef"; do
  if [ ! -f "$file" ]; then
    echo "FAIL flat timing cases: missing $file"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"
failures=0

# expect CASE PATTERN SLICE TOP [environment words]: the check must exit non-zero and print PATTERN
expect() {
  local case=$1 pattern=$2 slice=$3 top=$4
  shift 4
  env FLAT_MODES=shift FLAT_CORNERS=FF "$@" "$root/scripts/flat_timing.sh" "$slice" "$top" "$out/$case/reports" \
    > "$out/$case/flat.out" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qE "$pattern" "$out/$case/flat.out"; then
    echo "PASS $case: the check failed ($(grep -m1 -E "$pattern" "$out/$case/flat.out" | cut -c1-110))"
  else
    echo "FAIL $case: exit $status, expected a failure matching '$pattern'"
    tail -5 "$out/$case/flat.out"
    failures=$((failures + 1))
  fi
}

# the slice SPEF is missing
mkdir -p "$out/missing_spef/slice"
ln -s "$slice_dir/final.v" "$out/missing_spef/slice/final.v"
expect missing_spef "missing .*/slice/final.spef" "$out/missing_spef/slice" "$top_dir"

# the slice SPEF holds its first 2,000 nets only
mkdir -p "$out/partial_spef/slice"
ln -s "$slice_dir/final.v" "$out/partial_spef/slice/final.v"
awk '/^\*D_NET/ && ++nets > 2000 {exit} {print}' "$slice_dir/final.spef" > "$out/partial_spef/slice/final.spef"
expect partial_spef "loaded drivers unannotated" "$out/partial_spef/slice" "$top_dir"

# the slice netlist is another module, so the top's slice instances stay unresolved
mkdir -p "$out/other_netlist/slice"
ln -s "$here/other_block.v" "$out/other_netlist/slice/final.v"
ln -s "$slice_dir/final.spef" "$out/other_netlist/slice/final.spef"
expect other_netlist "u_slice0 is not linked" "$out/other_netlist/slice" "$top_dir"

# shift constraints with setup and hold uncertainty that no path can meet
mkdir -p "$out/tight_clock"
expect tight_clock "^FAIL shift FF +setup +-[0-9.]+ .* hold +-[0-9.]+" "$slice_dir" "$top_dir" FLAT_CONSTRAINTS="$here/tight"

if [ $failures -ne 0 ]; then
  echo "FAIL flat timing cases: $failures did not fail as expected"
  exit 1
fi
echo "PASS flat timing cases"
