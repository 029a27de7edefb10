#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/view_compare/run}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export BDD_PATHS=${PATHS:-20}
export BDD_CHANNEL_COUNT=${CHANNEL_COUNT:-4}
threshold=${THRESHOLD:-10}
modes=${MODES:-func}
checks=${CHECKS:-slow:setup slow:hold fast:hold}
sdc_dir=${SDC_DIR:-constraints}
limit=${SESSION_LIMIT:-3600}
parallel=${SESSIONS:-2}
mkdir -p "$build"

fail_early() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

[ $# -eq 5 ] || fail_early "five inputs needed (run.sh TOP.v TOP.spef CHANNEL.v CHANNEL.spef VIEWS_DIR)"
for input in "$1" "$2" "$3" "$4"; do
  [ -s "$input" ] || fail_early "$input not found or empty"
done
views=$5
corners=$(for check in $checks; do echo "${check%%:*}"; done | sort -u)
[ -n "$corners" ] || fail_early "no checks given"
for corner in $corners; do
  [ -s "$views/bdd_channel_$corner.lib" ] || fail_early "$views/bdd_channel_$corner.lib not found or empty"
done
for mode in $modes; do
  [ -s "$sdc_dir/bdd_top.$mode.sdc" ] || fail_early "$sdc_dir/bdd_top.$mode.sdc not found or empty"
done
command -v sta > /dev/null || fail_early "sta not found"
command -v tclsh > /dev/null || fail_early "tclsh not found"
export BDD_TOP_NETLIST=$1 BDD_TOP_SPEF=$2 BDD_CHANNEL_NETLIST=$3 BDD_CHANNEL_SPEF=$4
export BDD_OUT=$build

# SESSIONS
# Every warning from linking, SPEF or the constraints counts as a failure to
# load, as in flat timing.
session() {
  local analysis=$1 mode=$2 corner=$3 find=$4 match=$5
  local log=$build/${analysis}_${mode}_$corner.$([ "$find" = 1 ] && echo find || echo match).log
  BDD_ANALYSIS=$analysis BDD_MODE=$mode BDD_CORNER=$corner BDD_SDC=$sdc_dir/bdd_top.$mode.sdc \
    BDD_CHANNEL_VIEW=$views/bdd_channel_$corner.lib BDD_CHECKS="$corner_checks" BDD_FIND=$find BDD_MATCH=$match \
    timeout "$limit" sta -no_init -no_splash -exit scripts/view_compare/session.tcl > "$log" 2>&1
  local status=$?
  local warnings
  warnings=$(grep -E '^(Warning|Error)' "$log" | grep -vE '^Warning (1212|1010):')
  if [ -n "$warnings" ]; then
    echo "FAIL $mode $corner $analysis session: $(echo "$warnings" | wc -l) warnings or errors (log in $log)"
    echo "$warnings" | head -5
    return 1
  fi
  if [ $status -ne 0 ] || ! grep -q "^DONE $analysis $mode $corner" "$log"; then
    echo "FAIL $mode $corner $analysis session ended with status $status (log in $log)"
    grep -m 3 -iE 'error' "$log"
    return 1
  fi
}

# Paths found in the view-based analysis are timed flat, in the session that
# finds the flat analysis' own; a second view-based session times those.
compare() {
  local mode=$1 corner=$2 stem=$build/${1}_$2
  corner_checks=$(for check in $checks; do [ "${check%%:*}" = "$corner" ] && echo "${check#*:}"; done | xargs)
  session view "$mode" "$corner" 1 "" &&
    session flat "$mode" "$corner" 1 "$build/view_${mode}_$corner.found.tsv" &&
    session view "$mode" "$corner" 0 "$build/flat_${mode}_$corner.found.tsv" &&
    tclsh scripts/view_compare/compare.tcl "$build" "$mode" "$corner" "$threshold" "$corner_checks" > "$stem.txt" 2>&1
  local status=$?
  if [ -f "$stem.txt" ]; then
    grep -E '^(PASS|FAIL) ' "$stem.txt"
    if [ $status -ne 0 ] && ! grep -q '^FAIL ' "$stem.txt"; then
      echo "FAIL $mode $corner comparison did not finish ($stem.txt)"
      tail -3 "$stem.txt"
    fi
  fi
  return $status
}

rm -f "$build"/*.result "$build"/*.txt "$build"/*.tsv "$build"/*.rpt
for mode in $modes; do
  for corner in $corners; do
    compare "$mode" "$corner" > "$build/${mode}_$corner.result" 2>&1 &
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
      wait -n
    done
  done
done
wait

passed=0
failed=0
for mode in $modes; do
  for corner in $corners; do
    result=$build/${mode}_$corner.result
    cat "$result"
    passed=$((passed + $(grep -c '^PASS ' "$result")))
    failed=$((failed + $(grep -c '^FAIL ' "$result")))
    if ! grep -qE '^(PASS|FAIL) ' "$result"; then
      echo "FAIL $mode $corner no result"
      failed=$((failed + 1))
    fi
  done
done
echo "tables in $build/*.txt, path reports in $build/*.rpt"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
