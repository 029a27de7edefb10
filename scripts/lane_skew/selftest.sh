#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/lane_skew/selftest}
mkdir -p "$build"
passed=0
failed=0

# Each case feeds run.sh a bad input and expects it to fail with the given
# line.
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  BUILD_DIR=$build/$name "$@" > "$build/$name.out" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qE "$pattern" "$build/$name.out"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: status $status, no line matching '$pattern' (output in $build/$name.out)"
    failed=$((failed + 1))
  fi
}

# CASES
placed=build/bdd_channel/place.odb
echo "not a database" > "$build/garbage.odb"
expect_fail no_input '^FAIL no database' bash scripts/lane_skew/run.sh
expect_fail missing '^FAIL .*not found' bash scripts/lane_skew/run.sh build/none.odb
expect_fail no_tool '^FAIL openroad not found' env PATH=/usr/bin:/bin bash scripts/lane_skew/run.sh "$build/garbage.odb"
expect_fail garbage '^FAIL .*session ended' bash scripts/lane_skew/run.sh "$build/garbage.odb"
if [ -f "$placed" ]; then
  expect_fail timeout '^FAIL .*status 124' env SESSION_LIMIT=3 bash scripts/lane_skew/run.sh "$placed"
  expect_fail no_tree '^FAIL slow no clock tree' bash scripts/lane_skew/run.sh "$placed"
else
  echo "FAIL no_tree and timeout: $placed not found"
  failed=$((failed + 1))
fi

# TABLE DOCUMENT
# The generator refuses missing, garbled or short figures.
mkdir -p "$build/short" "$build/garbled"
for corner in slow fast; do
  for link in 0 1 2 3; do
    echo "rx_clk$link 40.0 90.0 216.0"
  done > "$build/short/bdd_top_${corner}_insertion.txt"
  cp "$build/short/bdd_top_${corner}_insertion.txt" "$build/garbled/"
  echo "rx_data0[0] rise 75.5 129.6" > "$build/short/bdd_top_$corner.txt"
  echo "rx_data0[0] rise 75.5" > "$build/garbled/bdd_top_$corner.txt"
done
expect_fail table_missing 'not found' tclsh scripts/lane_skew/write_table.tcl "$build/none" "$build/table.rst" selftest
expect_fail table_garbled 'unparsed line' tclsh scripts/lane_skew/write_table.tcl "$build/garbled" "$build/table.rst" selftest
expect_fail table_short 'no SS figure for rx_data0.0. fall' \
  tclsh scripts/lane_skew/write_table.tcl "$build/short" "$build/table.rst" selftest

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
