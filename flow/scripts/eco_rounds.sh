#!/bin/bash
# rounds of the ECO stage on a copy of the routed database; with a guard script, the blocks' clocks are
# measured flat ahead of each repair, for its fit, and judged after the last round, with one more round
# where they are outside
set -u
folder=$LEVEL_DIR
work=$folder/8_eco_work.odb

run() {
  local step=$1 round=$2 script=$3
  local start=$SECONDS
  echo "openroad $(basename "$script") -> $folder/logs/8_eco_${step}_$round.log"
  if ECO_STEP=$step ECO_ROUND=$round openroad -no_init -threads "$NUM_CORES" -exit \
      -log "$folder/logs/8_eco_${step}_$round.log" "$script" > "$folder/logs/8_eco_${step}_$round.out" 2>&1; then
    echo "  $step of round $round took $((SECONDS - start)) s"
    return 0
  fi
  tail -20 "$folder/logs/8_eco_${step}_$round.out"
  mv -f "$work" "$folder/8_eco_failed.odb"
  echo "stage 8_eco failed"
  exit 1
}

mkdir -p "$folder/logs"
cp "$folder/7_route.odb" "$work"
round=0
while true; do
  run measure $round "$FLOW_SCRIPTS/eco.tcl"
  if [ $round -eq "$ECO_ROUNDS" ] || grep -qxE 'clean|stalled' "$folder/8_eco.status"; then
    break
  fi
  # the guard's flat measurement corrects the fit of the blocks' clock chains in the repair
  if [ -n "${ECO_GUARD_TCL:-}" ]; then
    run guard $round "$ECO_GUARD_TCL"
    cp "$folder/reports/8_eco_guard.rpt" "$folder/logs/8_eco_guard_$round.rpt"
  fi
  run repair $round "$FLOW_SCRIPTS/eco.tcl"
  run route $round "$FLOW_SCRIPTS/eco_route.tcl"
  round=$((round + 1))
done
tail -1 "$folder/8_eco.status"

# a miss after one more round keeps the database: the layout goes on, and make signoff fails on the report
if [ -n "${ECO_GUARD_TCL:-}" ]; then
  run guard $round "$ECO_GUARD_TCL"
  cp "$folder/reports/8_eco_guard.rpt" "$folder/logs/8_eco_guard_$round.rpt"
  if grep -qx outside "$folder/8_eco_guard.status"; then
    echo "block clocks outside the limit after round $round, one more round"
    run repair $round "$FLOW_SCRIPTS/eco.tcl"
    run route $round "$FLOW_SCRIPTS/eco_route.tcl"
    round=$((round + 1))
    run measure $round "$FLOW_SCRIPTS/eco.tcl"
    run guard $round "$ECO_GUARD_TCL"
    cp "$folder/reports/8_eco_guard.rpt" "$folder/logs/8_eco_guard_$round.rpt"
  fi
  tail -1 "$folder/reports/8_eco_guard.rpt"
fi
mv -f "$work" "$folder/8_eco.odb"
