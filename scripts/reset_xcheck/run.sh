#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/xcheck}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
cycles=${CYCLES:-2000}
mkdir -p "$build"

with_rtl=0
netlists=()
for argument in "$@"; do
  case "$argument" in
    --rtl) with_rtl=1 ;;
    *) netlists+=("$argument") ;;
  esac
done
if [ ${#netlists[@]} -eq 0 ]; then
  with_rtl=1
fi

fail_early() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

# SOURCES
# Netlists are simulated from copies with the LVT and SLVT cells mapped onto
# the RVT models, which are the only ones the kit ships.
sources=()
defined=" "
rm -f "$build"/netlist*.v
if [ ${#netlists[@]} -gt 0 ]; then
  for netlist in "${netlists[@]}"; do
    [ -f "$netlist" ] || fail_early "netlist $netlist not found"
    defined+="$(sed -nE 's/^module[[:space:]]+([A-Za-z0-9_]+).*/\1/p' "$netlist" | tr '\n' ' ')"
  done
  python3 scripts/scan_flush/scan_flush.py netlists --out "$build" "${netlists[@]}" > /dev/null \
    || fail_early "netlist copies"
  sources+=("$build"/netlist*.v "$build/scan_wrappers.v")
fi

if [ "$with_rtl" -eq 1 ]; then
  rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('designs/bdd_top.json'))['files']))") \
    || fail_early "cannot read the file list of designs/bdd_top.json"
  for file in $rtl_files; do
    module=$(basename "$file" .v)
    case "$defined" in
      *" $module "*) ;;
      *) sources+=("$file") ;;
    esac
  done
fi

# The fakeram model's specify block uses an edge path that Icarus cannot
# parse. Only that block is dropped, and the file is read in place.
exec {ram}< <(sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$kit/fakeram_256x128.v")
cells=("$kit"/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v "$kit/stdcell/empty.v")

# BUILD
rm -f "$build/tb.vvp" "$build/sim.log"
iverilog -g2012 -o "$build/tb.vvp" -s tb_reset_xcheck \
  scripts/reset_xcheck/tb_reset_xcheck.v "${sources[@]}" "/dev/fd/$ram" "${cells[@]}" \
  > "$build/compile.log" 2>&1
if [ ! -s "$build/tb.vvp" ] || grep -qE ": (syntax )?error|error\(s\)|I give up" "$build/compile.log"; then
  cat "$build/compile.log"
  fail_early "compile (log in $build/compile.log)"
fi

# RUN
vvp -n "$build/tb.vvp" +cycles="$cycles" > "$build/sim.log" 2>&1
grep -E "^(PASS|FAIL|INFO)" "$build/sim.log"
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/sim.log" | tail -1)
if [ -z "$summary" ]; then
  fail_early "simulation ended without a result (log in $build/sim.log)"
fi
echo "$summary"
set -- $summary
[ "$3" -eq 0 ]
