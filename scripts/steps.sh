# step runner shared by the landing checks and the sign-off target: each step runs, a failed one is
# counted, and finish prints the summary line and sets the exit status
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

# a signoff run passes when its verdict is one of the words given, never when a check failed
signoff_step() {
  local verdicts="$1"
  local config="$2"
  local folder="$3"
  shift 3
  # the transcript sits beside the run's folder, whose parent a clean checkout does not have yet
  mkdir -p "$(dirname "$folder")"
  signoff run "$config" -j "$cores" --out "$folder" "$@" | tee "$folder.txt"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] || return 1
  tail -1 "$folder.txt" | grep -Eq "^SIGNOFF ($verdicts) "
}

finish() {
  echo
  if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
