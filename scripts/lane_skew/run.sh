#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/lane_skew/run}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export BDD_LANE_SKEW=${LANE_SKEW:-100}
views=${CHANNEL_VIEWS:-build/bdd_channel/views}
limit=${SESSION_LIMIT:-3600}
mkdir -p "$build"

fail_early() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

[ $# -ge 1 ] || fail_early "no database given (run.sh CHANNEL.odb [TOP.odb])"
channel=$1
top=${2:-}
for input in "$channel" $top; do
  [ -f "$input" ] || fail_early "$input not found"
done
if [ -n "$top" ]; then
  for corner in slow fast; do
    [ -f "$views/bdd_channel_$corner.lib" ] || fail_early "$views/bdd_channel_$corner.lib not found"
  done
fi
command -v openroad > /dev/null || fail_early "openroad not found"

# SESSIONS
# One corner a session. A SPEF beside a database (6_final.spef next to
# 6_final.odb) is read in place of the placement estimate.
passed=0
failed=0
run_level() {
  local level=$1 db=$2 sdc=$3 corner=$4 log=$build/$1_$4.log
  local spef=${db%.odb}.spef
  [ -f "$spef" ] || spef=
  rm -f "${BDD_FIGURES_OUT:-/dev/null/none}" "${BDD_INSERTION_OUT:-/dev/null/none}"
  BDD_DB=$db BDD_SDC=$sdc BDD_CORNER=$corner BDD_SPEF=$spef \
    timeout "$limit" openroad -threads 2 -no_init -exit scripts/lane_skew/lane_skew.tcl > "$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL) ' "$log"
  sed -n '/^corner lane/,/^$/p' "$log"
  passed=$((passed + $(grep -c '^PASS ' "$log")))
  failed=$((failed + $(grep -c '^FAIL ' "$log")))
  if [ $status -ne 0 ] && ! grep -q '^FAIL ' "$log"; then
    echo "FAIL $level $corner session ended with status $status (log in $log)"
    grep -m 3 -iE '^error|\[ERROR' "$log"
    failed=$((failed + 1))
  elif ! grep -q "^DONE $corner" "$log" && ! grep -q '^FAIL ' "$log"; then
    echo "FAIL $level $corner session did not finish (log in $log)"
    failed=$((failed + 1))
  fi
}

for corner in slow fast; do
  BDD_FIGURES_OUT=$build/bdd_channel_$corner.txt BDD_INSERTION_OUT=$build/bdd_channel_${corner}_insertion.txt \
    run_level bdd_channel "$channel" constraints/bdd_channel.func.sdc $corner
  if [ -n "$top" ]; then
    BDD_EXTRA_LIBS=$views/bdd_channel_$corner.lib \
    BDD_CHANNEL_FIGURES=$build/bdd_channel_$corner.txt \
    BDD_CHANNEL_INSERTION=$build/bdd_channel_${corner}_insertion.txt \
    BDD_FIGURES_OUT=$build/bdd_top_$corner.txt BDD_INSERTION_OUT=$build/bdd_top_${corner}_insertion.txt \
      run_level bdd_top "$top" constraints/bdd_top.func.sdc $corner
  fi
done

# TABLE DOCUMENT
# Written whenever both corners were measured at the top, within the limit
# or not, since the table shows a miss as plainly as a pass.
if [ -n "${LANE_SKEW_RST:-}" ]; then
  rm -f "$LANE_SKEW_RST"
  if [ -z "$top" ]; then
    echo "FAIL lane table not written: no top database given"
    failed=$((failed + 1))
  elif tclsh scripts/lane_skew/write_table.tcl "$build" "$LANE_SKEW_RST" "${LANE_SKEW_RUN:-unnamed}" > "$build/write_table.log" 2>&1; then
    echo "PASS lane table written to $LANE_SKEW_RST"
    passed=$((passed + 1))
  else
    echo "FAIL lane table not written: $(tail -1 "$build/write_table.log")"
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
