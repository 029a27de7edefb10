#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=build/utilization/selftest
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
# The placed databases stand in for real ones, with limits that they
# cannot meet.
channel=build/bdd_channel/place.odb
top=build/bdd_top/place.odb
echo "not a database" > "$build/garbage.odb"
expect_fail no_limit '^FAIL utilization limit' bash scripts/utilization/run.sh --slvt 0.28 "$channel"
expect_fail missing '^FAIL .*not found' bash scripts/utilization/run.sh --utilization 0.61 --slvt 0.28 build/none.odb
expect_fail no_tool '^FAIL openroad not found' env PATH=/usr/bin:/bin \
  bash scripts/utilization/run.sh --utilization 0.61 --slvt 0.28 "$build/garbage.odb"
expect_fail garbage '^FAIL .*not measured' bash scripts/utilization/run.sh --utilization 0.61 --slvt 0.28 "$build/garbage.odb"
for input in "$channel" "$top"; do
  if [ ! -f "$input" ]; then
    echo "FAIL $input not found"
    failed=$((failed + 1))
  fi
done
expect_fail over_utilization '^FAIL bdd_channel utilization' \
  bash scripts/utilization/run.sh --utilization 0.30 --slvt 0.28 "$channel"
expect_fail over_slvt '^FAIL bdd_top SLVT' \
  bash scripts/utilization/run.sh --utilization 0.61 --slvt 0.00001 "$channel" "$top"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
