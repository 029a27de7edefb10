#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/clock_report/run}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export BDD_RX_INSERTION=${RX_INSERTION:-350}
export BDD_CORE_INSERTION=${CORE_INSERTION:-595}
export BDD_CHANNEL_SKEW=${CHANNEL_SKEW:-80}
export BDD_BLOCK_SKEW=${BLOCK_SKEW:-100}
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
  rm -f "${BDD_FIGURES_OUT:-/dev/null/none}"
  BDD_DB=$db BDD_SDC=$sdc BDD_CORNER=$corner BDD_SPEF=$spef \
    timeout "$limit" openroad -threads 2 -no_init -exit scripts/clock_report/clock_report.tcl > "$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|channel pin) ' "$log"
  sed -n '/^corner clock/,/^$/p' "$log"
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
  BDD_FIGURES_OUT=$build/bdd_channel_$corner.txt run_level bdd_channel "$channel" constraints/bdd_channel.func.sdc $corner
  if [ -n "$top" ]; then
    BDD_EXTRA_LIBS=$views/bdd_channel_$corner.lib \
    BDD_CHANNEL_FIGURES=$build/bdd_channel_$corner.txt \
      run_level bdd_top "$top" constraints/bdd_top.func.sdc $corner
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
