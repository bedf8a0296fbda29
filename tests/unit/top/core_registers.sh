#!/bin/bash
# Unit test of the framing record in dms_core_registers, on the RTL and on a mutant
#   tests/unit/top/core_registers.sh
# BUILD_DIR sets the build folder, SIMULATOR_BUILD the simulator's Verilator-compatible build command.
set -u
cd "$(dirname "$0")/../../.."

build=${BUILD_DIR:-build/unit/core_registers}
simulator=${SIMULATOR_BUILD:-verilator}
passed=0
failed=0

# Build and run the bench with the given core registers source, keeping its log
# as $build/NAME/run.log. Returns 2 if it could not be built or did not finish.
bench() {
  local name=$1 source=$2
  local out=$build/$name

  rm -rf "$out"
  mkdir -p "$out"
  printf '%s\n' rtl/dms_pkg.sv rtl/dms_sync.sv rtl/dms_clock_gate.sv rtl/models/ICGx2_ASAP7_75t_L.sv \
    "$source" tests/unit/top/tb_dms_core_registers.sv > "$out/files.f"
  if ! timeout 600 $simulator --binary --timing --top-module tb_dms_core_registers --timescale 1ns/1ps \
       -Wno-fatal -j 4 --Mdir "$out/obj" -o tb -f "$out/files.f" > "$out/build.log" 2>&1; then
    echo "build of $name failed, see $out/build.log"
    tail -n 20 "$out/build.log"
    return 2
  fi

  timeout 60 "$out/obj/tb" > "$out/run.log" 2>&1
  local status=$?
  if [ $status -eq 124 ] || ! grep -q "CORE_REGISTERS PASS\|CORE_REGISTERS FAIL" "$out/run.log"; then
    echo "run of $name did not finish, see $out/run.log"
    tail -n 5 "$out/run.log"
    return 2
  fi
  if [ $status -eq 0 ] && grep -qx "CORE_REGISTERS PASS" "$out/run.log" \
     && ! grep -q "CORE_REGISTERS FAIL" "$out/run.log"; then
    return 0
  fi
  return 1
}

if ! command -v ${simulator%% *} > /dev/null; then
  echo "FAIL  simulator not found: ${simulator%% *}"
  echo "0 passed, 2 failed"
  exit 1
fi
mkdir -p "$build"

# Real RTL
bench core_registers rtl/top/dms_core_registers.sv
case $? in
  0) passed=$((passed + 1)); echo "pass  core_registers" ;;
  1) failed=$((failed + 1)); echo "FAIL  core_registers, see $build/core_registers/run.log"
     grep -m 5 "CORE_REGISTERS FAIL" "$build/core_registers/run.log" ;;
  *) failed=$((failed + 1)); echo "FAIL  core_registers" ;;
esac

# Mutant in which a clear wins over a break in its own cycle
mutant=$build/mutant/dms_core_registers.sv
rm -rf "$build/mutant"
mkdir -p "$build/mutant"
python3 - rtl/top/dms_core_registers.sv "$mutant" 2>&1 <<'EOF'
import sys

text = open(sys.argv[1]).read()
edits = [
    ("framing <= framing_break;", "framing <= 1'b0;"),
    ("framing_count <= {15'd0, framing_break};", "framing_count <= 16'd0;"),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"mutant edit does not apply: {old}")
    text = text.replace(old, new)
open(sys.argv[2], "w").write(text)
EOF
if [ $? -ne 0 ] || [ ! -s "$mutant" ] || cmp -s rtl/top/dms_core_registers.sv "$mutant"; then
  failed=$((failed + 1))
  echo "FAIL  core_registers_clear_wins_mutant: the mutant could not be made"
else
  bench core_registers_clear_wins_mutant "$mutant"
  case $? in
    1) passed=$((passed + 1))
       echo "pass  core_registers_clear_wins_mutant: caught"
       grep -m 1 "CORE_REGISTERS FAIL" "$build/core_registers_clear_wins_mutant/run.log" ;;
    0) failed=$((failed + 1)); echo "FAIL  core_registers_clear_wins_mutant: not caught" ;;
    *) failed=$((failed + 1)); echo "FAIL  core_registers_clear_wins_mutant" ;;
  esac
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
