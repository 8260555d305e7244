#!/usr/bin/env bash
# each case spoils one view of a copy of the slice's hand-off and passes only if the check then fails for that reason
set -u
if [ $# -ne 2 ]; then
  echo "usage: run.sh HANDOFF_DIR OUT_DIR" >&2
  exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
handoff=$(realpath -m "$1")
out=$(realpath -m "$2")
python=${PYTHON_EXE:-python3}
level=tsi_slice
good=$handoff/$level
views="$level.gds $level.lef ${level}_SS.lib ${level}_TT.lib ${level}_FF.lib $level.v ${level}_power.v $level.spef
  ${level}_func.sdc ${level}_shift.sdc"
for view in $views; do
  if [ ! -f "$good/$view" ]; then
    echo "FAIL hand-off cases: missing $good/$view (make handoff builds it)"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"
failures=0

# a copy of the good views as links; a case replaces the ones it spoils
copy() {
  mkdir -p "$out/$1/$level" "$out/$1/scripts"
  for view in $views; do
    ln -s "$good/$view" "$out/$1/$level/$view"
  done
  for script in memory_release.py check_no_256x128.py; do
    ln -s "$root/scripts/$script" "$out/$1/scripts/$script"
  done
}

# replace a linked view by a file of its own, given on stdin
spoil() {
  rm -f "$out/$1/$level/$2"
  cat > "$out/$1/$level/$2"
}

manifest() {
  (cd "$out/$1" && find -L . -type f ! -name 'manifest.sha256*' -printf '%P\n' | LC_ALL=C sort | xargs sha256sum > manifest.sha256)
}

# expect CASE PATTERN [environment words]: the check must exit non-zero and print PATTERN
expect() {
  local case=$1 pattern=$2
  shift 2
  env "$@" "$python" "$root/scripts/check_handoff.py" "$out/$case" --levels $level > "$out/$case.out" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qE "$pattern" "$out/$case.out"; then
    echo "PASS $case: the check failed ($(grep -m1 -E "$pattern" "$out/$case.out" | cut -c1-120))"
  else
    echo "FAIL $case: exit $status, expected a failure matching '$pattern'"
    grep -E '^FAIL' "$out/$case.out" | head -5
    failures=$((failures + 1))
  fi
}

# the good copy passes, so the failures below come from what each case spoils
copy good
manifest good
"$python" "$root/scripts/check_handoff.py" "$out/good" --levels $level > "$out/good.out" 2>&1
if [ $? -eq 0 ] && grep -q '^PASS hand-off' "$out/good.out"; then
  echo "PASS good: the unspoiled copy passes"
else
  echo "FAIL good: the unspoiled copy does not pass"
  grep -E '^FAIL' "$out/good.out" | head -5
  failures=$((failures + 1))
fi

# a Liberty corner is missing
copy missing_view
rm "$out/missing_view/$level/${level}_TT.lib"
manifest missing_view
expect missing_view "^FAIL $level views: missing or empty: liberty TT"

# the LEF lost a pin
copy lef_pin
sed '/^  PIN stat_conflict$/,/^  END stat_conflict$/d' "$good/$level.lef" | spoil lef_pin $level.lef
manifest lef_pin
expect lef_pin "^FAIL $level lef and netlist: 1 only in netlist \(stat_conflict\)"

# the netlist turned an output into an input
copy netlist_direction
sed 's/^ output stat_conflict;$/ input stat_conflict;/' "$good/$level.v" | spoil netlist_direction $level.v
manifest netlist_direction
expect netlist_direction "^FAIL $level lef and netlist: 1 with another direction \(stat_conflict\)"

# the netlist with supply pins has none
copy power_netlist
spoil power_netlist ${level}_power.v < "$good/$level.v"
manifest power_netlist
expect power_netlist "^FAIL $level lef and power netlist: 2 only in LEF \(VDD, VSS\)"

# one Liberty corner renamed a pin
copy liberty_pin
sed 's/pin("cfg_done")/pin("cfg_ready")/' "$good/${level}_FF.lib" | spoil liberty_pin ${level}_FF.lib
manifest liberty_pin
expect liberty_pin "^FAIL $level lef and liberty FF: 1 only in LEF \(cfg_done\); 1 only in ${level}_FF.lib \(cfg_ready\)"

# the SPEF belongs to another design
copy spef_design
sed '2s/^\*DESIGN .*/*DESIGN "tsi_top"/' "$good/$level.spef" | spoil spef_design $level.spef
manifest spef_design
expect spef_design "^FAIL $level spef design: \*DESIGN tsi_top"

# the constraints still call the sign-off SDC library
copy sdc_unresolved
spoil sdc_unresolved ${level}_func.sdc < "$root/constraints/${level}_func.sdc"
manifest sdc_unresolved
expect sdc_unresolved "^FAIL $level sdc func resolved: [0-9]+ lines need the sign-off SDC library"

# the constraints name a port of the top that the slice does not have
copy sdc_port
{ cat "$good/${level}_func.sdc"; echo 'set_input_delay -clock clk -max 380 [get_ports round_start]'; } | spoil sdc_port ${level}_func.sdc
manifest sdc_port
expect sdc_port "^FAIL $level sdc func ports: 1 patterns match no netlist port: round_start"

# the reference register's clock pin has the wrong name
copy sdc_pin
sed 's|/CLK}\]|/CK}]|' "$good/${level}_shift.sdc" | spoil sdc_pin ${level}_shift.sdc
manifest sdc_pin
expect sdc_pin "^FAIL $level sdc shift pins: 1 pins not in the netlist"

# the stream's top cell has another name
copy gds_top
rm "$out/gds_top/$level/$level.gds"
"$python" - "$good/$level.gds" "$out/gds_top/$level/$level.gds" <<'EOF'
import sys
import klayout.db

layout = klayout.db.Layout()
layout.read(sys.argv[1])
layout.top_cells()[0].name = "tsi_slice_old"
layout.write(sys.argv[2])
EOF
manifest gds_top
expect gds_top "^FAIL $level gds top cell: top cells tsi_slice_old"

# the GDS can't be read without the klayout module
copy no_klayout
manifest no_klayout
mkdir -p "$out/no_klayout_module/klayout"
echo 'raise ImportError("stand-in without klayout")' > "$out/no_klayout_module/klayout/__init__.py"
expect no_klayout "^FAIL $level gds: the klayout module is not importable" PYTHONPATH="$out/no_klayout_module"

# a view changed after the checksums were taken
copy manifest_changed
manifest manifest_changed
{ cat "$good/${level}_TT.lib"; echo '/* edited */'; } | spoil manifest_changed ${level}_TT.lib
expect manifest_changed "^FAIL hand-off manifest: 1 differ from their checksum \(tsi_slice/tsi_slice_TT.lib\)"

# the withdrawal script is left out
copy manifest_script
rm "$out/manifest_script/scripts/memory_release.py"
manifest manifest_script
expect manifest_script "^FAIL hand-off manifest: 1 expected entries missing \(scripts/memory_release.py\)"

# the build resolves the constraints on the slice's final database and reads them back in plain sta, and a
# spoiled copy of the committed func constraints must stop it
build() {
  local case=$1 pattern=$2
  make --no-print-directory -f "$root/flow/handoff.mk" HANDOFF_LEVEL=$level HANDOFF_DIR="$out/$case/handoff" \
    HANDOFF_LOGS="$out/$case/logs" HANDOFF_CONSTRAINTS="$out/$case/constraints" \
    "$out/$case/handoff/$level/${level}_func.sdc" > "$out/$case.out" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qE "$pattern" "$out/$case.out" && [ ! -f "$out/$case/handoff/$level/${level}_func.sdc" ]; then
    echo "PASS $case: the build failed ($(grep -m1 -E "$pattern" "$out/$case.out" | cut -c1-120))"
  else
    echo "FAIL $case: exit $status, expected a failed build matching '$pattern'"
    tail -5 "$out/$case.out"
    failures=$((failures + 1))
  fi
}

# a constraint on a port that the slice does not have reads with a warning
mkdir -p "$out/sdc_read/constraints"
{ cat "$root/constraints/${level}_func.sdc"; echo 'set_max_delay 500 -from [get_ports round_start]'; } \
  > "$out/sdc_read/constraints/${level}_func.sdc"
build sdc_read "^Warning 366: ${level}_func.sdc.new line [0-9]+, port 'round_start' not found"

# without the sign-off SDC library no reference register can be picked
mkdir -p "$out/sdc_library/constraints"
grep -v '^source /opt/signoff/sdc.tcl' "$root/constraints/${level}_func.sdc" > "$out/sdc_library/constraints/${level}_func.sdc"
build sdc_library 'invalid command name "at_mean_arrival"'

if [ $failures -ne 0 ]; then
  echo "FAIL hand-off cases: $failures did not go as expected"
  exit 1
fi
echo "PASS hand-off cases"
