#!/bin/bash
# the testbench's reset runs on spoiled copies of rtl/; each copy must fail one of them, and the
# unspoiled RTL built the same way must pass them all
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
out="${1:-$root/build/axi_reset_cases}"
runs=(reset_alone reset_together reset_after_write)
mkdir -p "$out"

command -v verilator >/dev/null || { echo "AXI RESET CASES FAIL: verilator is missing"; exit 1; }
command -v timeout >/dev/null || { echo "AXI RESET CASES FAIL: timeout is missing"; exit 1; }

# build the bench on one copy of the RTL; four jobs at most, no host-specific code generation
build() {
  local rtl=$1 dir=$2
  rm -rf "$dir/obj"
  timeout 900 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tsi_tb --Mdir "$dir/obj" -o tsi_tb \
    "$rtl"/*.sv "$root"/tb/macros/*.sv "$root"/tests/fourstate/icg_model.v "$root"/model/tsi_model.sv "$root"/tb/tsi_tb.sv \
    >"$dir/build.log" 2>&1 && [ -x "$dir/obj/tsi_tb" ]
}

# a run ends in BENCH PASS, BENCH FAIL, or neither (crash, time-out), which is an error
run() {
  local dir=$1 test=$2
  timeout 120 "$dir/obj/tsi_tb" +test="$test" +period_ns=0.943 >"$dir/$test.log" 2>&1
  local last
  last="$(grep -v '^- ' "$dir/$test.log" | grep -v '^[[:space:]]*$' | tail -1)"
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$dir/$test.log"; then
    echo pass
  elif grep -q "BENCH FAIL" "$dir/$test.log"; then
    echo fail
  else
    echo error
  fi
}

failed=0

# control
mkdir -p "$out/control"
if ! build "$root/rtl" "$out/control"; then
  echo "CASE ERROR control: the bench does not build (log in $out/control/build.log)"
  failed=$((failed + 1))
else
  for test in "${runs[@]}"; do
    verdict=$(run "$out/control" "$test")
    if [ "$verdict" != pass ]; then
      echo "CASE ERROR control: run $test ends in $verdict on the unspoiled RTL"
      failed=$((failed + 1))
    fi
  done
fi

spoil() {
  local name=$1 file=$2 dir=$out/$1
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r "$root/rtl" "$dir/rtl"
  if ! python3 - "$dir/rtl/$file" "$3" "$4" <<'PY'
import re, sys
path, pattern, replacement = sys.argv[1:]
text = open(path).read()
changed, count = re.subn(pattern, replacement, text)
if count != 1:
    sys.exit(f"{path}: {count} matches for {pattern!r}, expected 1")
open(path, "w").write(changed)
PY
  then
    echo "CASE ERROR $name: the spoil did not apply"
    failed=$((failed + 1))
    return
  fi
  if ! build "$dir/rtl" "$dir"; then
    echo "CASE ERROR $name: the bench does not build (log in $dir/build.log)"
    failed=$((failed + 1))
    return
  fi
  local caught="" errors=""
  for test in "${runs[@]}"; do
    case $(run "$dir" "$test") in
      fail) caught="$caught $test" ;;
      error) errors="$errors $test" ;;
    esac
  done
  if [ -n "$errors" ]; then
    echo "CASE ERROR $name: runs$errors neither passed nor failed"
    failed=$((failed + 1))
  elif [ -z "$caught" ]; then
    echo "CASE MISSED $name: every reset run passed"
    failed=$((failed + 1))
  else
    echo "CASE CAUGHT $name by$caught"
    for test in $caught; do
      grep -m2 "BENCH FAIL" "$dir/$test.log" | sed "s/^/  $test: /"
    done
  fi
}

# the AXI view of the core reset taken as both stages low instead of either
spoil core_view tsi_axi_slave.sv 'core_in_reset <= ~core_stage_a_n \| ~core_stage_c_n;' 'core_in_reset <= ~core_stage_a_n & ~core_stage_c_n;'

if [ "$failed" -ne 0 ]; then
  echo "AXI RESET CASES FAIL: $failed cases not caught or not run"
  exit 1
fi
echo "AXI RESET CASES PASS"
