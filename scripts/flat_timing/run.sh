#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/flat_timing/run}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export BDD_UNANNOTATED_MAX=${UNANNOTATED_MAX:-10}
limit=${SESSION_LIMIT:-3600}
mkdir -p "$build"

fail_early() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

[ $# -eq 4 ] || fail_early "four files needed (run.sh TOP.v TOP.spef CHANNEL.v CHANNEL.spef)"
for input in "$@"; do
  [ -s "$input" ] || fail_early "$input not found or empty"
done
command -v sta > /dev/null || fail_early "sta not found"
export BDD_TOP_NETLIST=$1 BDD_TOP_SPEF=$2 BDD_CHANNEL_NETLIST=$3 BDD_CHANNEL_SPEF=$4
export BDD_OUT=$build

# SESSIONS
# One mode and one corner a session. Every warning from linking, SPEF or
# the constraints counts as a failure to load.
passed=0
failed=0
for mode in ${MODES:-func shift}; do
  for corner in ${CORNERS:-slow fast}; do
    log=$build/${mode}_$corner.log
    BDD_MODE=$mode BDD_CORNER=$corner BDD_SDC=constraints/bdd_top.$mode.sdc \
      timeout "$limit" sta -no_init -no_splash -exit scripts/flat_timing/flat_timing.tcl > "$log" 2>&1
    status=$?
    grep -E '^(PASS|FAIL|SKIP|unlinked|unannotated) ' "$log"
    passed=$((passed + $(grep -c '^PASS ' "$log")))
    failed=$((failed + $(grep -c '^FAIL ' "$log")))
    warnings=$(grep -E '^(Warning|Error)' "$log" | grep -vE '^Warning (1212|1010):' )
    if [ -n "$warnings" ]; then
      echo "FAIL $mode $corner $(echo "$warnings" | wc -l) warnings while loading (log in $log)"
      echo "$warnings" | head -5
      failed=$((failed + 1))
    fi
    if [ $status -ne 0 ] && ! grep -q '^FAIL ' "$log"; then
      echo "FAIL $mode $corner session ended with status $status (log in $log)"
      failed=$((failed + 1))
    elif ! grep -q "^DONE $mode $corner" "$log" && ! grep -q '^FAIL ' "$log"; then
      echo "FAIL $mode $corner session did not finish (log in $log)"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
