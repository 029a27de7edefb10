#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/handoff_work/check}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export BDD_ARC_TOLERANCE=${ARC_TOLERANCE:-5}
export BDD_ASYNC_PORTS="core_rst_n presetn rx_rst_n*"
python=${PYTHON_EXE:-python3}
corners=${CHECK_CORNERS:-slow fast typ}
limit=${SESSION_LIMIT:-1800}
mkdir -p "$build"

fail_early() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

# FILES
[ $# -ge 1 ] || fail_early "no hand-off folder given (run.sh HANDOFF)"
handoff=$1
[ -d "$handoff" ] || fail_early "$handoff not found"
[ -n "$corners" ] || fail_early "no corner to compare"
expected="manifest.tsv bdd_top/lane_skew.rst"
for level in bdd_channel bdd_top; do
  expected="$expected $level/$level.gds $level/$level.v $level/$level.lef"
  for corner in slow fast typ; do
    expected="$expected $level/${level}_$corner.lib $level/${level}_$corner.spef"
    for mode in func shift; do
      expected="$expected $level/${level}_${mode}_$corner.sdc"
    done
  done
done
for file in $expected; do
  [ -s "$handoff/$file" ] || fail_early "$handoff/$file not found or empty"
done
command -v openroad > /dev/null || fail_early "openroad not found"
"$python" -c "import klayout.db" 2> /dev/null || fail_early "$python has no klayout module"

passed=0
failed=0
count() {
  passed=$((passed + $(grep -c '^PASS ' "$1")))
  failed=$((failed + $(grep -c '^FAIL ' "$1")))
}

# MANIFEST
# Every file is listed once, with the hash of what lies in the folder.
log=$build/manifest.log
: > "$log"
for file in $expected; do
  [ "$file" = manifest.tsv ] && continue
  row=$(awk -F'\t' -v file="$file" '$1 == file' "$handoff/manifest.tsv")
  if [ "$(printf '%s\n' "$row" | grep -c .)" -ne 1 ]; then
    echo "FAIL manifest lists $file $(printf '%s\n' "$row" | grep -c .) times" >> "$log"
  elif [ "$(printf '%s' "$row" | cut -f7)" != "$(sha256sum < "$handoff/$file" | cut -d' ' -f1)" ]; then
    echo "FAIL manifest hash of $file differs from the file" >> "$log"
  fi
done
grep -q '^FAIL' "$log" || echo "PASS manifest lists every file with its hash" >> "$log"
cat "$log"
count "$log"

# NAMES
# No name in a netlist or SPEF may hold an absolute path, of this checkout,
# of the hand-off or of a build machine. The rule is written in paths.py.
named=
for level in bdd_channel bdd_top; do
  named="$named $handoff/$level/$level.v"
  for corner in slow fast typ; do
    named="$named $handoff/$level/${level}_$corner.spef"
  done
done
log=$build/names.log
timeout "$limit" "$python" scripts/handoff/paths.py check --folder "$(pwd -P)" --folder "$(pwd)" \
  --folder "$(realpath "$handoff")" $named > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|  )' "$log"
count "$log"
if [ $status -ne 0 ] && ! grep -q '^FAIL ' "$log"; then
  echo "FAIL name search ended with status $status (log in $log)"
  tail -3 "$log"
  failed=$((failed + 1))
fi

# PINS
for level in bdd_channel bdd_top; do
  merged=
  [ $level = bdd_top ] && merged="--merged bdd_channel:4"
  log=$build/pins_$level.log
  timeout "$limit" "$python" scripts/handoff/pins.py $level "$handoff/$level/$level.lef" \
    "$handoff/$level/$level.v" "$handoff/$level/$level.gds" $merged > "$log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL) ' "$log"
  count "$log"
  if [ $status -ne 0 ] && ! grep -q '^FAIL ' "$log"; then
    echo "FAIL $level pin comparison ended with status $status (log in $log)"
    tail -3 "$log"
    failed=$((failed + 1))
  fi
done

# ARCS
# The top's model at each corner against the routed top: the hand-off
# netlist and SPEF, with the channels by their hand-off models.
for corner in $corners; do
  log=$build/arcs_$corner.log
  BDD_CORNER=$corner BDD_LIB=$handoff/bdd_top/bdd_top_$corner.lib \
  BDD_EXTRA_LEFS=$handoff/bdd_channel/bdd_channel.lef BDD_EXTRA_LIBS=$handoff/bdd_channel/bdd_channel_$corner.lib \
  BDD_NETLIST=$handoff/bdd_top/bdd_top.v BDD_DESIGN=bdd_top BDD_SDC=constraints/bdd_top.func.sdc \
  BDD_SPEF=$handoff/bdd_top/bdd_top_$corner.spef \
    timeout "$limit" openroad -threads 2 -no_init -exit scripts/handoff/arcs.tcl > "$log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL|NOTE) ' "$log"
  count "$log"
  if [ $status -ne 0 ] && ! grep -q '^FAIL ' "$log"; then
    echo "FAIL bdd_top $corner arc session ended with status $status (log in $log)"
    grep -m 3 -iE '^error|\[ERROR' "$log"
    failed=$((failed + 1))
  elif ! grep -q "^DONE $corner" "$log" && ! grep -q '^FAIL ' "$log"; then
    echo "FAIL bdd_top $corner arc session did not finish (log in $log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
