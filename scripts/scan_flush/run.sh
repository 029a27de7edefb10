#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/scan_flush/run}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$build"

fail_early() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

[ $# -ge 1 ] || fail_early "no netlist given (run.sh TOP.v|TOP.odb [BLOCK.v ...])"

# NETLISTS
# A database is written out as Verilog in a scratch OpenROAD session.
netlists=()
for input in "$@"; do
  [ -f "$input" ] || fail_early "$input not found"
  case "$input" in
    *.odb)
      written="$build/$(basename "$input" .odb).v"
      OPENROAD_DB="$input" OPENROAD_VERILOG="$written" \
        openroad -threads 1 -no_init -exit scripts/scan_flush/write_netlist.tcl > "$build/write_netlist.log" 2>&1 \
        || fail_early "write_verilog from $input (log in $build/write_netlist.log)"
      netlists+=("$written")
      ;;
    *)
      netlists+=("$input")
      ;;
  esac
done

cells=("$kit"/verilog/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v "$kit/verilog/stdcell/empty.v")

# TRACE
rm -f "$build"/netlist*.v "$build/tb.vvp" "$build/sim.log"
models=()
for model in "${cells[@]}" "$kit/verilog/fakeram_256x128.v"; do
  models+=(--model "$model")
done
python3 scripts/scan_flush/scan_flush.py prepare --out "$build" --designs designs \
  "${models[@]}" "${netlists[@]}" > "$build/prepare.log" 2>&1
status=$?
cat "$build/prepare.log"
[ $status -eq 0 ] || fail_early "chain trace (log in $build/prepare.log)"

# SIMULATE
# Icarus cannot parse the edge path in the fakeram model's specify block,
# so the model is read through a filter that drops that block.
exec {ram}< <(sed '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' "$kit/verilog/fakeram_256x128.v")
iverilog -g2012 -o "$build/tb.vvp" -s tb_scan_flush "$build/tb_scan_flush.v" "$build/scan_wrappers.v" \
  "$build"/netlist*.v "/dev/fd/$ram" "${cells[@]}" > "$build/compile.log" 2>&1
if [ ! -s "$build/tb.vvp" ] || grep -qE ": (syntax )?error|error\(s\)|I give up" "$build/compile.log"; then
  cat "$build/compile.log"
  fail_early "compile (log in $build/compile.log)"
fi

(cd "$build" && vvp -n tb.vvp > sim.log 2>&1)

# CHECK
python3 scripts/scan_flush/scan_flush.py check --out "$build" --log "$build/sim.log"
