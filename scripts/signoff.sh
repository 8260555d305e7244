#!/bin/bash
# sign-off of both levels: layout to GDS, the signoff command on each level, and the project's own
# checks of what it does not measure; only a SIGNOFF PASS of both levels and every step passing count
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
out="${1:-$root/build/signoff_make}"
cores="${NUM_CORES:-8}"
mkdir -p "$out"
cd "$root"

source "$root/scripts/steps.sh"

# the top's ECO keeps a database whose slice clocks its guard found outside the limit, so the layout
# goes on and this step fails on the guard's report
block_clocks() {
  cat "$root/build/tsi_top/reports/8_eco_guard.rpt" && grep -q '^PASS block clocks' "$root/build/tsi_top/reports/8_eco_guard.rpt"
}

step layout make NUM_CORES="$cores" layout
step slice_clocks block_clocks
step guard_case tests/cases/eco_guard/run.sh "$out/guard_case"
step handoff make NUM_CORES="$cores" handoff
step floorplan_slice env CHECK_ODB="$root/build/tsi_slice/final.odb" make NUM_CORES="$cores" slice-check
step floorplan_top env CHECK_ODB="$root/build/tsi_top/final.odb" make NUM_CORES="$cores" top-check
step spares_slice tests/cases/spares/run.sh tsi_slice "$out/spares_slice"
step spares_top tests/cases/spares/run.sh tsi_top "$out/spares_top"
step scan_slice tests/scan/run.sh tsi_slice final
step scan_top tests/scan/run.sh tsi_top final
step fourstate env OUT="$out/fourstate" tests/fourstate/run.sh
step flat_timing make NUM_CORES="$cores" flat-timing
step signoff_slice signoff_step PASS signoff/tsi_slice.toml "$root/build/signoff/tsi_slice"
step signoff_top signoff_step PASS signoff/tsi_top.toml "$root/build/signoff/tsi_top"

finish
