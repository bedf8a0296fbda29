#!/usr/bin/env bash
# Expected verdicts of scripts/gds_layers.py on the generated GDS pairs
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/gds_layers
python=${PYTHON_EXE:-python3}
script=${GDS_LAYERS:-scripts/gds_layers.py}
metal="M1 V1 M2 V2 M3 V3 M4 V4 M5"
passed=0
failed=0

# The committed files must be what the generator writes now
fresh=$(mktemp -d)
trap 'rm -rf "$fresh"' EXIT
same=0
if $python $cases/make_cases.py "$fresh" > /dev/null; then
  same=1
  for file in "$fresh"/*.gds; do
    cmp -s "$file" "$cases/$(basename "$file")" || same=0
  done
fi
if [ $same -eq 1 ]; then
  echo "PASS generated: the committed GDS files equal the generator's output"
  passed=$((passed + 1))
else
  echo "FAIL generated: the generator failed or its output differs from the committed GDS files"
  failed=$((failed + 1))
fi

# after-file, expected exit code, a line that the output must hold
expect() {
  local after=$1 status=$2 line=$3 output actual
  output=$($python $script $cases/base.gds $cases/$after --may-change $metal 2>&1)
  actual=$?
  if [ "$actual" -eq "$status" ] && grep -qF -- "$line" <<< "$output"; then
    echo "PASS $after: exit $actual, \"$line\""
    passed=$((passed + 1))
  else
    echo "FAIL $after: exit $actual (expected $status), wanted \"$line\" in:"
    sed 's/^/    /' <<< "$output" | tail -n 12
    failed=$((failed + 1))
  fi
}

expect base.gds 0 "base layers: all 6 identical"
expect metal_only.gds 0 "routing layers changed: M1 V1 M2 V2 M3 M4"
expect metal_only.gds 0 "base layers: all 6 identical"
expect base_layer.gds 1 "FAIL cell INVx1_ASAP7_75t_L differs"
expect base_layer.gds 1 "base layers: 1 of 6 CHANGED: GATE"
expect m6.gds 1 "FAIL layer M6 (60/0) of the top changed"
expect m6.gds 1 "FAIL layer V5 (55/0) of the top changed"
expect moved.gds 1 "1 cell instances of the top are gone or moved"
expect partition_metal.gds 1 "FAIL cell case_partition differs"
expect unnamed.gds 1 "FAIL layers that the kit does not name: 63/0"
expect truncated.gds 2 "cannot be read"
expect missing.gds 2 "does not exist"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
