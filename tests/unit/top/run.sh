#!/bin/bash
# Top-level unit test: build the testbench with Verilator and run it on test cases.
#   tests/unit/top/run.sh [CASE_DIR...]
# BUILD_DIR sets the build folder and PARTITION_DIR another source folder for dms_partition.
set -u
cd "$(dirname "$0")/../../.."

build=${BUILD_DIR:-build/top_rtl/unit}
partition=${PARTITION_DIR:-rtl/partition}
cases=("$@")
# Every folder of tests/cases that holds a bench case; the layout checks' cases have no raw.hex
if [ ${#cases[@]} -eq 0 ]; then
  for folder in tests/cases/*/; do
    [ -f "$folder/raw.hex" ] && cases+=("$folder")
  done
fi

# Packages first, then the wrappers, models, partition, top and testbench
sources="rtl/dms_pkg.sv $(ls $partition/*_pkg.sv 2>/dev/null)"
sources="$sources $(ls rtl/*.sv | grep -v dms_pkg.sv) $(ls rtl/models/*.sv)"
sources="$sources $(ls $partition/*.sv | grep -v _pkg.sv) $(ls rtl/top/*.sv) tests/unit/top/tb_dms_top.sv"

mkdir -p "$build"
if ! verilator --binary --timing -j 3 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
     --top-module tb_dms_top -Mdir "$build/obj" -o tb $sources > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for case in "${cases[@]}"; do
  name=$(basename "$case")
  log="$build/$name.log"
  "$build/obj/tb" +case="$case" > "$log" 2>&1
  if [ $? -eq 0 ] && grep -q "^1 passed, 0 failed" "$log"; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name, see $log"
    grep -m 5 "FAIL\|Error" "$log"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
