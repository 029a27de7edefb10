#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/layout_facts/selftest}
mkdir -p "$build"
passed=0
failed=0

# Each case feeds run.sh a bad input and expects it to fail with the given
# line. The last case gives the specification's limits and must pass.
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  BUILD_DIR=$build/$name "$@" > "$build/$name.out" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qE "$pattern" "$build/$name.out"; then
    echo "PASS $name: $(grep -m 1 -E "$pattern" "$build/$name.out")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: status $status, no line matching '$pattern' (output in $build/$name.out)"
    failed=$((failed + 1))
  fi
}

# CASES
channel=${CHANNEL_DB:-build/bdd_channel/results/6_final.odb}
top=${TOP_DB:-build/bdd_top/results/6_final.odb}
run="bash scripts/layout_facts/run.sh"
echo "not a database" > "$build/garbage.odb"
expect_fail no_limit '^FAIL channel width limit' $run --channel-layer M6 --top-layer M7 "$channel" "$top"
expect_fail missing '^FAIL .*not found' $run --gap 12 --channel-layer M6 --top-layer M7 build/none.odb "$top"
expect_fail no_tool '^FAIL openroad not found' env PATH=/usr/bin:/bin \
  $run --gap 12 --channel-layer M6 --top-layer M7 "$build/garbage.odb" "$build/garbage.odb"
expect_fail garbage '^FAIL .*not measured' $run --gap 12 --channel-layer M6 --top-layer M7 "$build/garbage.odb" "$top"
for input in "$channel" "$top"; do
  if [ ! -f "$input" ]; then
    echo "FAIL $input not found"
    failed=$((failed + 1))
  fi
done
expect_fail narrow_gap '^FAIL bdd_top widest plain channel' $run --gap 10 --channel-layer M6 --top-layer M7 "$channel" "$top"
expect_fail low_layer '^FAIL bdd_channel signal and clock wires' $run --gap 12 --channel-layer M5 --top-layer M7 "$channel" "$top"
expect_fail swapped '^FAIL .*no partition placed' $run --gap 12 --channel-layer M7 --top-layer M7 "$top" "$channel"

BUILD_DIR=$build/limits $run --gap 12 --channel-layer M6 --top-layer M7 "$channel" "$top" > "$build/limits.out" 2>&1
status=$?
if [ $status -eq 0 ]; then
  echo "PASS limits: $(tail -1 "$build/limits.out")"
  passed=$((passed + 1))
else
  echo "FAIL limits: status $status (output in $build/limits.out)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
