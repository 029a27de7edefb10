#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${SELFTEST_DIR:-build/gatesim_plant/selftest}
netlist=${1:-build/bdd_channel/results/6_final.v}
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
expect_fail no_input '^FAIL no channel netlist' bash scripts/gatesim_plant/run.sh
expect_fail missing '^FAIL netlist .* not found' bash scripts/gatesim_plant/run.sh build/none.v
if [ -f "$netlist" ]; then
  expect_fail no_buffer '^FAIL 0 port buffers drive mem_rd_data\[0\]' \
    env PLANT='mem_rd_data[0]' bash scripts/gatesim_plant/run.sh "$netlist"
  expect_fail unplanted '^FAIL assertion did not fire' \
    env PLANT=none bash scripts/gatesim_plant/run.sh "$netlist"
else
  echo "FAIL no_buffer and unplanted: $netlist not found"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
