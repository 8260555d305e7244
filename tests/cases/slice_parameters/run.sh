#!/bin/bash
# scripts/check_slice_parameters.py on spoiled copies of the top's RTL and flow settings; each must fail it
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
out="${1:-$root/build/slice_parameters_cases}"
mkdir -p "$out"

failed=0
spoil() {
  local name=$1 file=$2 dir=$out/$1
  rm -rf "$dir"
  mkdir -p "$dir/rtl" "$dir/flow/tsi_top"
  cp "$root/rtl/tsi_top.sv" "$root/rtl/tsi_slice.sv" "$dir/rtl/"
  cp "$root/flow/tsi_top/config.mk" "$dir/flow/tsi_top/"
  if ! python3 - "$dir/$file" "$3" "$4" <<'PY'
import re, sys
path, pattern, replacement = sys.argv[1:]
text = open(path).read()
changed, count = re.subn(pattern, replacement, text, count=1)
if count == 0:
    sys.exit(f"{path}: no match for {pattern!r}")
open(path, "w").write(changed)
PY
  then
    echo "CASE ERROR $name: the spoil did not apply"
    failed=$((failed + 1))
    return
  fi
  if python3 "$root/scripts/check_slice_parameters.py" "$dir" >"$dir/check.out" 2>&1; then
    echo "CASE MISSED $name: the check passed"
    failed=$((failed + 1))
  else
    echo "CASE CAUGHT $name: $(grep -m1 '^FAIL' "$dir/check.out")"
  fi
}

spoil unpassed rtl/tsi_top.sv 'tsi_slice #\(\s*\.CAL_POSITIONS\(CAL_POSITIONS\)\s*\) u_slice2' 'tsi_slice u_slice2'
spoil constant rtl/tsi_top.sv '\.CAL_POSITIONS\(CAL_POSITIONS\)\s*\) u_slice1' '.CAL_POSITIONS(128)) u_slice1'
spoil top_default rtl/tsi_top.sv 'parameter int CAL_POSITIONS = 256' 'parameter int CAL_POSITIONS = 128'
spoil slice_default rtl/tsi_slice.sv 'parameter int CAL_POSITIONS = 256' 'parameter int CAL_POSITIONS = 192'
spoil top_params flow/tsi_top/config.mk 'export SYNTH_BLACKBOXES' 'export VERILOG_TOP_PARAMS = CAL_POSITIONS 128\nexport SYNTH_BLACKBOXES'
spoil extra rtl/tsi_top.sv '\.CAL_POSITIONS\(CAL_POSITIONS\)\s*\) u_slice0' '.CAL_POSITIONS(CAL_POSITIONS), .PAGES(2)) u_slice0'
spoil lost_slice rtl/tsi_top.sv '\n  tsi_slice #\(\s*\.CAL_POSITIONS\(CAL_POSITIONS\)\s*\) u_slice3' '\n  tsi_spare_slice u_slice3'

if [ "$failed" -ne 0 ]; then
  echo "SLICE PARAMETER CASES FAIL: $failed cases not caught"
  exit 1
fi
echo "SLICE PARAMETER CASES PASS"
