#!/bin/bash
# scan shift through every chain of a placed or routed netlist, in Icarus with the kit's cell models
# usage: tests/scan/run.sh tsi_slice|tsi_top [STAGE]; STAGE names the netlist, 4_place by default
set -euo pipefail
root="$(cd "$(dirname "$0")/../.." && pwd)"
level="$1"
stage="${2:-4_place}"
out="$root/build/scan/$level"
models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
mkdir -p "$out"

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog is missing"
ls "$models"/asap7sc7p5t_*_RVT_TT_*.v >/dev/null 2>&1 || fail "no cell models in $models"

# the kit's models are regular-threshold only and behave alike; taps have no ports
netlist() {
  [ -f "$1" ] || fail "no netlist $1"
  sed -E -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' -e '/^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^(]*\(\);$/d' "$1"
}

# expected chain lengths, from the floorplan check of the same database
lengths() {
  local log="$1"
  [ -f "$log" ] || fail "no floorplan check log $log"
  grep -E '^INFO chain [0-9]+: [0-9]+ flops, [0-9]+ blocks$' "$log" || fail "no chain lines in $log"
}

args=()
sources=("$out/$level.v")
netlist "$root/build/$level/$stage.v" > "$out/$level.v"
if [ "$level" = tsi_top ]; then
  netlist "$root/build/tsi_slice/$stage.v" > "$out/tsi_slice.v"
  sources+=("$out/tsi_slice.v")
  declare -A inner
  while read -r _ _ chain flops _ _; do
    inner[${chain%:}]=$flops
  done < <(lengths "$root/build/tsi_slice/logs/check_floorplan.log")
fi
while read -r _ _ chain flops _ blocks _; do
  chain=${chain%:}
  total=$flops
  if [ "$blocks" -gt 0 ]; then
    [ -n "${inner[$chain]:-}" ] || fail "no slice chain $chain"
    total=$((flops + blocks * inner[$chain]))
  fi
  args+=("+chain$chain=$total")
done < <(lengths "$root/build/$level/logs/check_floorplan.log")

if ! iverilog -g2012 -o "$out/sim" -s "${level}_scan_tb" -I "$root/tests/scan" \
    "$root/tests/scan/${level}_scan_tb.sv" "${sources[@]}" "$models"/asap7sc7p5t_*_RVT_TT_*.v \
    "$root"/tb/macros/*.sv >"$out/build.log" 2>&1; then
  grep -v -i "warning\|sorry" "$out/build.log" | head -20
  fail "the simulation does not build"
fi
timeout 900 vvp -n "$out/sim" "${args[@]}" >"$out/run.log" 2>&1 || true
cat "$out/run.log" | grep -v '\$finish'
grep -q "^SCAN PASS" "$out/run.log"
