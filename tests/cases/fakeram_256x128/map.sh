#!/usr/bin/env bash
# passes only when the released platform refuses the former 256x128 page
set -u
platform=${1:?usage: map.sh PLATFORM_DIR}
here=$(cd "$(dirname "$0")" && pwd)
log=$(mktemp)
trap 'rm -f "$log"' EXIT

libs=$(ls "$platform"/lib/NLDM/fake*.lib 2>/dev/null)
if [ -z "$libs" ]; then
  echo "FAIL: no macro Liberty under $platform/lib/NLDM"
  exit 1
fi

read_libs=""
for lib in $libs; do
  read_libs="$read_libs read_liberty -lib $lib;"
done

yosys -q -p "$read_libs read_verilog -sv $here/former_page.sv; hierarchy -check -top former_page; synth -top former_page; stat" >"$log" 2>&1
status=$?

if [ $status -eq 0 ]; then
  echo "FAIL: former_page mapped against $platform, so fakeram_256x128 is still released"
  exit 1
fi
if ! grep -q "fakeram_256x128' .*is not part of the design" "$log"; then
  echo "FAIL: yosys stopped for another reason:"
  cat "$log"
  exit 1
fi
echo "PASS: fakeram_256x128 is not part of the released platform"
