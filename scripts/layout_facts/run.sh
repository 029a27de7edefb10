#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/layout_facts/run}
mkdir -p "$build"

fail_early() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

usage="run.sh --gap UM --channel-layer LAYER --top-layer LAYER CHANNEL.odb TOP.odb"
gap=
channel_layer=
top_layer=
while [ $# -gt 0 ]; do
  case "$1" in
    --gap) gap=${2:-}; shift 2 ;;
    --channel-layer) channel_layer=${2:-}; shift 2 ;;
    --top-layer) top_layer=${2:-}; shift 2 ;;
    -*) fail_early "unknown option $1 ($usage)" ;;
    *) break ;;
  esac
done
[[ "$gap" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail_early "channel width limit '$gap' is no number of um ($usage)"
[[ "$channel_layer" =~ ^M[0-9]+$ ]] || fail_early "channel layer limit '$channel_layer' is no metal layer ($usage)"
[[ "$top_layer" =~ ^M[0-9]+$ ]] || fail_early "top layer limit '$top_layer' is no metal layer ($usage)"
[ $# -eq 2 ] || fail_early "two databases needed ($usage)"
channel=$1
top=$2
for input in "$channel" "$top"; do
  [ -f "$input" ] || fail_early "$input not found"
done
command -v openroad > /dev/null || fail_early "openroad not found"

# SESSIONS
# The channel goes first, since its outline is held against the abstract
# that the top places.
passed=0
failed=0
run_level() {
  local db=$1 log=$build/$2.log
  shift 2
  env "$@" BDD_DB="$db" timeout 900 openroad -threads 1 -no_init -exit scripts/layout_facts/layout_facts.tcl > "$log" 2>&1
  local status=$?
  grep -E '^(layers|outline|gap|channels|PASS|FAIL) ' "$log"
  passed=$((passed + $(grep -c '^PASS ' "$log")))
  failed=$((failed + $(grep -c '^FAIL ' "$log")))
  if [ $status -ne 0 ] || ! grep -q '^DONE ' "$log"; then
    echo "FAIL $db not measured, status $status (log in $log)"
    grep -m 3 -iE '^error|\[ERROR' "$log"
    failed=$((failed + 1))
  fi
}

run_level "$channel" channel BDD_LAYER_MAX="$channel_layer" BDD_POWER_LIMITED=1 BDD_GAP_MAX=
size=$(awk '/^outline / { print $3, $4 }' "$build/channel.log")
if [ -z "$size" ]; then
  echo "FAIL no outline read from $channel"
  failed=$((failed + 1))
fi
run_level "$top" top BDD_LAYER_MAX="$top_layer" BDD_POWER_LIMITED= BDD_GAP_MAX="$gap" BDD_PARTITION_SIZE="$size"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
