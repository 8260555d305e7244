#!/bin/bash
# four-state reset simulation in Icarus; RTL=DIR points it at another copy of rtl/
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
rtl="${RTL:-$root/rtl}"
out="${OUT:-$root/build/fourstate}"
mkdir -p "$out"

command -v iverilog >/dev/null || { echo "FOURSTATE FAIL: iverilog is missing"; exit 1; }

if ! iverilog -g2012 -o "$out/sim" -s tsi_reset_tb \
    "$rtl"/*.sv "$root"/tb/macros/*.sv "$root"/tests/fourstate/icg_model.v \
    "$root"/tests/fourstate/tsi_reset_tb.sv >"$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FOURSTATE FAIL: the simulation does not build"
  exit 1
fi

timeout 600 vvp -n "$out/sim" >"$out/run.log" 2>&1 || true
tail -12 "$out/run.log"
grep -q "^FOURSTATE PASS" "$out/run.log"
