#!/bin/bash
# Unit test of the batch count clear and wrap in dms_sequencer, on the patched RTL and on eight mutants
#   eco/batch/unit/run.sh [RTL_DIR]
# RTL_DIR (or the variable of that name) is the patched source folder, build/eco/batch/src by default.
# BUILD_DIR sets the build folder, SIMULATOR_BUILD the simulator's Verilator-compatible build command.
set -u
cd "$(dirname "$0")/../../.."

rtl=${1:-${RTL_DIR:-build/eco/batch/src}}
build=${BUILD_DIR:-build/eco/batch/unit}
simulator=${SIMULATOR_BUILD:-verilator}
sequencer=$rtl/rtl/top/dms_sequencer.sv
passed=0
failed=0

# Build and run the bench with the given sequencer source, keeping its log as
# $build/NAME/run.log and its processor time in seconds as $build/NAME/time.
# Returns 2 if it could not be built or did not finish.
bench() {
  local name=$1 source=$2
  local out=$build/$name

  rm -rf "$out"
  mkdir -p "$out"
  printf '%s\n' "$rtl/rtl/dms_pkg.sv" "$rtl/rtl/dms_clock_gate.sv" "$rtl/rtl/models/ICGx2_ASAP7_75t_L.sv" \
    "$source" eco/batch/unit/tb_dms_sequencer_count.sv > "$out/files.f"
  if ! timeout 600 $simulator --binary --timing --top-module tb_dms_sequencer_count --timescale 1ns/1ps \
       -Wno-fatal -j 4 --Mdir "$out/obj" -o tb -f "$out/files.f" > "$out/build.log" 2>&1; then
    echo "build of $name failed, see $out/build.log"
    tail -n 20 "$out/build.log"
    return 2
  fi

  local TIMEFORMAT='%U %S'
  { time timeout 300 "$out/obj/tb" > "$out/run.log" 2>&1; } 2> "$out/time.raw"
  local status=$?
  awk '{ printf "%.1f\n", $1 + $2 }' "$out/time.raw" > "$out/time"
  if [ $status -eq 124 ] || ! grep -q "SEQUENCER_COUNT PASS\|SEQUENCER_COUNT FAIL" "$out/run.log"; then
    echo "run of $name did not finish, see $out/run.log"
    tail -n 5 "$out/run.log"
    return 2
  fi
  if [ $status -eq 0 ] && grep -qx "SEQUENCER_COUNT PASS" "$out/run.log" \
     && ! grep -q "SEQUENCER_COUNT FAIL" "$out/run.log"; then
    return 0
  fi
  return 1
}

# Summary of a run: completions, cycles and processor time
summary() {
  local out=$build/$1
  echo "      $(grep -m 1 "completions in" "$out/run.log"), $(cat "$out/time") s processor time"
}

if ! command -v ${simulator%% *} > /dev/null; then
  echo "FAIL  simulator not found: ${simulator%% *}"
  echo "0 passed, 9 failed"
  exit 1
fi
if [ ! -f "$sequencer" ]; then
  echo "FAIL  no patched sequencer at $sequencer (make eco-batch-src writes it)"
  echo "0 passed, 9 failed"
  exit 1
fi
mkdir -p "$build"

# Patched RTL
bench sequencer_count "$sequencer"
case $? in
  0) passed=$((passed + 1)); echo "pass  sequencer_count"; summary sequencer_count ;;
  1) failed=$((failed + 1)); echo "FAIL  sequencer_count, see $build/sequencer_count/run.log"
     grep -m 5 "SEQUENCER_COUNT FAIL" "$build/sequencer_count/run.log" ;;
  *) failed=$((failed + 1)); echo "FAIL  sequencer_count" ;;
esac

# Mutant of the patched sequencer by one scripted edit, which must apply exactly once
mutant() {
  local name=$1 pattern=$2 replacement=$3
  local copy=$build/mutant/$name/dms_sequencer.sv

  rm -rf "$build/mutant/$name"
  mkdir -p "$build/mutant/$name"
  python3 - "$sequencer" "$copy" "$pattern" "$replacement" "$name" 2>&1 <<'EOF'
import re
import sys

source, copy, pattern, replacement, name = sys.argv[1:]
text = open(source).read()
edited, count = re.subn(pattern, replacement, text)
if count != 1:
    sys.exit(f"mutant edit applies {count} times, not once: {pattern}")
open(copy, "w").write(f"// Mutant {name} of dms_sequencer.sv, written by eco/batch/unit/run.sh\n" + edited)
EOF
  if [ $? -ne 0 ] || [ ! -s "$copy" ] || cmp -s "$sequencer" "$copy"; then
    failed=$((failed + 1))
    echo "FAIL  $name: the mutant could not be made"
    return
  fi
  diff -u "$sequencer" "$copy" > "$build/mutant/$name/edit.diff"

  bench "$name" "$copy"
  case $? in
    1) passed=$((passed + 1))
       echo "pass  $name: caught"
       grep -m 3 "SEQUENCER_COUNT FAIL" "$build/$name/run.log" | sed 's/^/      /'
       summary "$name" ;;
    0) failed=$((failed + 1)); echo "FAIL  $name: not caught" ;;
    *) failed=$((failed + 1)); echo "FAIL  $name" ;;
  esac
}

# Wrapped bit cleared in the first cycle without a completion
mutant wrapped_pulse \
  "(if \(batch_count == 16'hFFFF\) begin\s*count_wrapped <= 1'b1;\s*end\s*end)" \
  "\1 else begin\n      count_wrapped <= 1'b0;\n    end"

# Wrapped bit cleared by the next completion
mutant wrapped_next_completion \
  "if \(batch_count == 16'hFFFF\) begin\s*count_wrapped <= 1'b1;\s*end" \
  "count_wrapped <= batch_count == 16'hFFFF;"

# Completion lost to a clear in its own cycle
mutant clear_wins \
  "batch_count <= \{15'd0, batch_done\};" \
  "batch_count <= 16'd0;"

# A wrap in the cycle of a clear leaves the wrapped bit set
mutant wrap_beats_clear \
  "(batch_count <= \{15'd0, batch_done\};\s*)count_wrapped <= 1'b0;" \
  "\1count_wrapped <= batch_done && batch_count == 16'hFFFF;"

# Wrapped bit set as the count reaches 0xFFFF, one completion early
mutant wrapped_at_ffff \
  "if \(batch_count == 16'hFFFF\) begin" \
  "if (batch_count == 16'hFFFE) begin"

# A clear leaves the wrapped bit as it is
mutant clear_keeps_wrapped \
  "(batch_count <= \{15'd0, batch_done\};)\s*count_wrapped <= 1'b0;" \
  "\1"

# Bit 0 not cleared, as if the clear missed its gate: a clear at an odd count leaves 1
mutant clear_keeps_bit0 \
  "batch_count <= \{15'd0, batch_done\};" \
  "batch_count <= {15'd0, batch_count[0] ^ batch_done};"

# A core reset leaves the wrapped bit as it is
mutant reset_keeps_wrapped \
  "(batch_count <= 16'd0;)\s*count_wrapped <= 1'b0;(\s*end else if \(count_clear\))" \
  "\1\2"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
