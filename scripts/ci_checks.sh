#!/bin/bash
# landing checks: each step runs, a failed one is counted, and the summary line closes the run
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
out="${1:-$root/build/ci}"
cores="${CI_CORES:-4}"
mkdir -p "$out"
cd "$root"

passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@" >"$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -25 "$out/$name.log"
    echo "   FAILED in $((SECONDS - start)) s (log: $out/$name.log)"
  fi
}

# a signoff run passes when its verdict is PARTIAL or OPEN, never when a check failed
signoff_step() {
  local config="$1"
  local folder="$2"
  shift 2
  signoff run "$config" -j "$cores" --out "$folder" "$@" | tee "$folder.txt"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  tail -1 "$folder.txt" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL) '
}

step release make NUM_CORES="$cores" test-release
step function_top signoff_step signoff/tsi_top.toml "$out/signoff_top" --only lock,design,bench,mutants,coverage
step function_slice signoff_step signoff/tsi_slice.toml "$out/signoff_slice" --only lock,design,bench,mutants
step fourstate env OUT="$out/fourstate" tests/fourstate/run.sh
step flow_slice make NUM_CORES="$cores" ci-slice
step floorplan_slice make NUM_CORES="$cores" ci-slice-check
step early_slice signoff_step signoff/tsi_slice.toml "$out/early_slice" --early build/tsi_slice/4_1_global.odb
step synth_top make NUM_CORES="$cores" ci-top-synth
step early_top signoff_step signoff/tsi_top.toml "$out/early_top" --early build/tsi_top/1_synth.v

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
