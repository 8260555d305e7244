#!/bin/bash
# landing checks: each step runs, a failed one is counted, and the summary line closes the run
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
out="${1:-$root/build/ci}"
cores="${CI_CORES:-4}"
mkdir -p "$out"
cd "$root"

source "$root/scripts/steps.sh"

step release make NUM_CORES="$cores" test-release
step function_top signoff_step 'PASS|OPEN|PARTIAL' signoff/tsi_top.toml "$out/signoff_top" --only lock,design,bench,mutants,coverage
step function_slice signoff_step 'PASS|OPEN|PARTIAL' signoff/tsi_slice.toml "$out/signoff_slice" --only lock,design,bench,mutants,coverage
step axi_reset_cases tests/cases/axi_reset/run.sh "$out/axi_reset_cases"
step fourstate env OUT="$out/fourstate" tests/fourstate/run.sh
step short_round env OUT="$out/short_round" tests/short_round/run.sh
step short_round_cases tests/cases/short_round/run.sh "$out/short_round_cases"
step slice_parameters python3 scripts/check_slice_parameters.py
step slice_parameters_cases tests/cases/slice_parameters/run.sh "$out/slice_parameters_cases"
step flow_slice make NUM_CORES="$cores" ci-slice
step floorplan_slice make NUM_CORES="$cores" ci-slice-check
step early_slice signoff_step 'PASS|OPEN|PARTIAL' signoff/tsi_slice.toml "$out/early_slice" --early build/tsi_slice/4_1_global.odb
step synth_top make NUM_CORES="$cores" ci-top-synth
step early_top signoff_step 'PASS|OPEN|PARTIAL' signoff/tsi_top.toml "$out/early_top" --early build/tsi_top/1_synth.v

finish
