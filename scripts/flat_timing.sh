#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -ne 3 ]; then
  echo "usage: flat_timing.sh SLICE_DIR TOP_DIR REPORT_DIR" >&2
  exit 2
fi
slice_dir=$(realpath -m "$1")
top_dir=$(realpath -m "$2")
report_dir=$(realpath -m "$3")

export PLATFORM_DIR=${PLATFORM_DIR:-$root/build/platform/asap7}
constraints=$(realpath -m "${FLAT_CONSTRAINTS:-$root/constraints}")
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-SS FF TT}
jobs=${NUM_CORES:-4}
session_limit=${FLAT_SESSION_SECONDS:-1800}

if [ -z "${modes// }" ] || [ -z "${corners// }" ]; then
  echo "FAIL flat timing: no mode or no corner to time"
  exit 1
fi
if ! command -v sta >/dev/null; then
  echo "FAIL flat timing: sta is not installed"
  exit 1
fi
mkdir -p "$report_dir"
rm -f "$report_dir"/flat_*.result "$report_dir"/flat_*.status "$report_dir"/flat_*.rpt "$report_dir"/flat_timing.txt

# one single-threaded session for each mode and corner, at most $jobs at a time
start=$(date +%s)
for mode in $modes; do
  for corner in $corners; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    (
      begin=$(date +%s)
      FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SLICE_DIR=$slice_dir FLAT_TOP_DIR=$top_dir \
        FLAT_REPORT_DIR=$report_dir FLAT_CONSTRAINTS=$constraints \
        timeout "$session_limit" sta -no_init -no_splash -threads 1 -exit "$root/scripts/flat_timing.tcl" \
        > "$report_dir/flat_${mode}_$corner.log" 2>&1
      echo "$? $(( $(date +%s) - begin ))" > "$report_dir/flat_${mode}_$corner.status"
    ) &
  done
done
wait
runtime=$(( $(date +%s) - start ))

# verdict: setup and hold at every corner, slice clock offsets at SS and FF
status=0
{
  echo "flat timing of $top_dir with $slice_dir in every slice, times in ps"
  for mode in $modes; do
    for corner in $corners; do
      name=flat_${mode}_$corner
      code=""
      seconds=""
      [ -f "$report_dir/$name.status" ] && read -r code seconds < "$report_dir/$name.status"
      line=$(head -1 "$report_dir/$name.result" 2>/dev/null)
      if ! [[ $line =~ ^(PASS|FAIL)\ $mode\ +$corner\  ]]; then
        reason=$(grep -m1 -E '^(FAIL|Error)' "$report_dir/$name.log" 2>/dev/null)
        [ "$code" = 124 ] && reason="timed out after $session_limit s"
        line="FAIL $mode $corner  did not run (exit ${code:-none}): ${reason:-see $name.log}"
      elif [[ $line == PASS* && $code != 0 && $code != 1 ]]; then
        line="FAIL $mode $corner  session exit $code after its figures"
      fi
      echo "$line  (${seconds:-?} s)"
      [[ $line == PASS* ]] || status=1
    done
  done
  echo
  for corner in $corners; do
    result=$report_dir/flat_func_$corner.result
    [ -f "$result" ] || continue
    grep -A7 -E '^(PASS|FAIL|INFO) clock' "$result"
    grep -q '^FAIL clock' "$result" && status=1
  done
  echo
  echo "runtime $runtime s for $(echo $modes | wc -w) modes and $(echo $corners | wc -w) corners, $jobs sessions at a time"
  if [ $status -eq 0 ]; then
    echo "PASS flat timing"
  else
    echo "FAIL flat timing"
  fi
} > "$report_dir/flat_timing.txt"
cat "$report_dir/flat_timing.txt"
exit $status
