#!/bin/bash
# the short-round run on spoiled copies of rtl/; each copy must fail it
set -uo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
out="${1:-$root/build/short_round_cases}"
mkdir -p "$out"

failed=0
spoil() {
  local name=$1 file=$2 dir=$out/$1/rtl
  rm -rf "$out/$name"
  mkdir -p "$out/$name"
  cp -r "$root/rtl" "$dir"
  if ! python3 - "$dir/$file" "$3" "$4" <<'PY'
import re, sys
path, pattern, replacement = sys.argv[1:]
text = open(path).read()
changed, count = re.subn(pattern, replacement, text)
if count == 0:
    sys.exit(f"{path}: no match for {pattern!r}")
open(path, "w").write(changed)
PY
  then
    echo "CASE ERROR $name: the spoil did not apply"
    failed=$((failed + 1))
    return
  fi
  if RTL="$dir" OUT="$out/$name" "$root/tests/short_round/run.sh" >"$out/$name/run.out" 2>&1; then
    echo "CASE MISSED $name: the run passed"
    failed=$((failed + 1))
  else
    echo "CASE CAUGHT $name: $(grep -m1 'SHORT ROUND FAIL' "$out/$name/run.out")"
  fi
}

# slices built at their default N
spoil slices tsi_top.sv 'tsi_slice #\(\s*\.CAL_POSITIONS\(CAL_POSITIONS\)\s*\) ' 'tsi_slice '
spoil registers tsi_top.sv 'tsi_registers #\(\s*\.CAL_POSITIONS\(CAL_POSITIONS\)\s*\) u_registers' 'tsi_registers u_registers'
spoil swap tsi_registers.sv '\{23.d0, swap_active, 7.d0, swap_pending\}' "{23'd0, 1'b0, 7'd0, swap_pending}"
spoil lead tsi_registers.sv "\{losses\[p\], 2'd0, align_lead\[6\*p \+: 6\], 7'd0, align_locked\[p\]\}" "{losses[p], 3'd0, align_lead[6*p +: 6], 6'd0, align_locked[p]}"
spoil ais tsi_slice_health.sv 'assign read_record = page_4 \? record\[0\] : record\[1\];' "assign read_record = 4'hF;"
spoil idle tsi_slice_read.sv "\{16\{8'h66\}\}" "{16{8'h62}}"
spoil range tsi_slice_request.sv "< 9'\(CAL_POSITIONS\);" "< 9'(CAL_POSITIONS - 1);"
spoil irq tsi_registers.sv "\{lock_lost, 1'b0, rephase, \|stat_conflict, swap_finish\}" "{lock_lost, 1'b0, rephase, 1'b0, swap_finish}"
spoil slow tsi_registers.sv 'end else if \(!\(hit_map & swap_pending\)\) begin' "end else if (!(hit_map & swap_pending) && cal_position == 8'd0) begin"
spoil step tsi_calendar.sv "6'\(CAL_POSITIONS \+ 1\)" "6'(CAL_POSITIONS + 2)"
spoil page tsi_slice_port_bank.sv '<= read_select\[c\] & ~write\[' '<= read_select[c] & write['
spoil mute tsi_registers.sv 'assign acknowledge = state == RESPOND;' "assign acknowledge = 1'b0;"

if [ "$failed" -ne 0 ]; then
  echo "SHORT ROUND CASES FAIL: $failed cases not caught"
  exit 1
fi
echo "SHORT ROUND CASES PASS"
