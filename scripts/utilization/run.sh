#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/utilization/run}
mkdir -p "$build"

fail_early() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

usage="run.sh --utilization FRACTION --slvt FRACTION CHANNEL.odb [TOP.odb]"
utilization=
slvt=
while [ $# -gt 0 ]; do
  case "$1" in
    --utilization) utilization=${2:-}; shift 2 ;;
    --slvt) slvt=${2:-}; shift 2 ;;
    -*) fail_early "unknown option $1 ($usage)" ;;
    *) break ;;
  esac
done
[[ "$utilization" =~ ^0?\.[0-9]+$ ]] || fail_early "utilization limit '$utilization' is no fraction ($usage)"
[[ "$slvt" =~ ^0?\.[0-9]+$ ]] || fail_early "SLVT limit '$slvt' is no fraction ($usage)"
[ $# -ge 1 ] || fail_early "no database given ($usage)"
for input in "$@"; do
  [ -f "$input" ] || fail_early "$input not found"
done
command -v openroad > /dev/null || fail_early "openroad not found"

# LEVELS
# The utilization limit holds for the channel, the first database. The SLVT
# limit holds at every level.
passed=0
failed=0
limit=$utilization
for db in "$@"; do
  log=$build/$(basename "$(dirname "$db")")_$(basename "$db" .odb).log
  BDD_DB=$db BDD_UTILIZATION_MAX=$limit BDD_SLVT_MAX=$slvt \
    timeout 600 openroad -threads 1 -no_init -exit scripts/utilization/utilization.tcl > "$log" 2>&1
  status=$?
  sed -n '/^level /,$p' "$log" | grep -v '^DONE '
  passed=$((passed + $(grep -c '^PASS ' "$log")))
  failed=$((failed + $(grep -c '^FAIL ' "$log")))
  if [ $status -ne 0 ] || ! grep -q '^DONE ' "$log"; then
    echo "FAIL $db not measured, status $status (log in $log)"
    grep -m 3 -iE '^error|\[ERROR' "$log"
    failed=$((failed + 1))
  fi
  limit=
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
