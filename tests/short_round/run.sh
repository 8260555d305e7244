#!/bin/bash
# egress and conflict checks of tsi_top built with CAL_POSITIONS = 128, in Verilator; RTL=DIR points it at another copy of rtl/
set -uo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
rtl="${RTL:-$root/rtl}"
out="${OUT:-$root/build/short_round}"

fail() {
  echo "SHORT ROUND FAIL: $*"
  exit 1
}

command -v verilator >/dev/null || fail "verilator is missing"
command -v timeout >/dev/null || fail "timeout is missing"
ls "$rtl"/*.sv >/dev/null 2>&1 || fail "no RTL in $rtl"
[ -f "$root/tests/fourstate/icg_model.v" ] || fail "no clock gate model in tests/fourstate"
mkdir -p "$out" || fail "cannot make $out"
rm -rf "$out/obj"

# four jobs at most, and no host-specific code generation
if ! timeout 600 verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tsi_short_round_tb --Mdir "$out/obj" -o tsi_short_round \
    "$rtl"/*.sv "$root"/tb/macros/*.sv "$root"/tests/fourstate/icg_model.v "$root"/tests/short_round/tsi_short_round_tb.sv >"$out/build.log" 2>&1; then
  grep -i "error" "$out/build.log" | head -20
  tail -5 "$out/build.log"
  fail "the simulation does not build (log in $out/build.log)"
fi
[ -x "$out/obj/tsi_short_round" ] || fail "no simulation binary in $out/obj"

timeout 120 "$out/obj/tsi_short_round" +verilator+quiet >"$out/run.log" 2>&1
status=$?
tail -30 "$out/run.log"
[ "$status" -eq 124 ] && fail "the simulation timed out"

# the bench's last line decides; an error or a failure anywhere in the log also fails the run
last="$(grep -v '^- ' "$out/run.log" | grep -v '^[[:space:]]*$' | tail -1)"
if grep -q -e "SHORT ROUND FAIL" -e "%Error" -e "%Fatal" "$out/run.log"; then
  exit 1
fi
[ "$status" -eq 0 ] || fail "the simulation ended with status $status"
[ "$last" = "SHORT ROUND PASS" ] || fail "the run did not end with SHORT ROUND PASS"
exit 0
