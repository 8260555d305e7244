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

step layout make NUM_CORES="$cores" layout
step handoff make NUM_CORES="$cores" handoff
step floorplan_slice env CHECK_ODB="$root/build/tsi_slice/final.odb" make NUM_CORES="$cores" slice-check
step floorplan_top env CHECK_ODB="$root/build/tsi_top/final.odb" make NUM_CORES="$cores" top-check
step scan_slice tests/scan/run.sh tsi_slice final
step scan_top tests/scan/run.sh tsi_top final
step fourstate env OUT="$out/fourstate" tests/fourstate/run.sh
step flat_timing make NUM_CORES="$cores" flat-timing
step signoff_slice signoff_step PASS signoff/tsi_slice.toml "$root/build/signoff/tsi_slice"
step signoff_top signoff_step PASS signoff/tsi_top.toml "$root/build/signoff/tsi_top"

finish
