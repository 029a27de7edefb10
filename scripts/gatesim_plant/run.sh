#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/gatesim_plant}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
plant=${PLANT:-mem_rd_bank[0]}
test=${TEST:-basic}
seed=${SEED:-1}
jobs=${JOBS:-4}

fail() {
  echo "FAIL $1"
  exit 1
}

netlist=${1:-}
[ -n "$netlist" ] || fail "no channel netlist given"
[ -f "$netlist" ] || fail "netlist $netlist not found"
command -v verilator > /dev/null || fail "verilator not found"
mkdir -p "$build"
rm -f "$build/bdd_channel.v" "$build/obj/bench" "$build/run.log"

# NETLIST COPY
python3 scripts/gatesim_plant/plant.py --plant "$plant" "$netlist" "$build/bdd_channel.v" \
  || fail "netlist copy"

# CELLS FROM LIBERTY
# With the kit's Verilog cell models the channel netlist gave no pattern in
# Verilator, so the netlist is flattened onto the functions of the Liberty
# cells instead. The clock gate has no function there and gets its own model.
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libraries=()
for group in AO INVBUF OA SEQ SIMPLE; do
  found=$(ls "$lib"/asap7sc7p5t_${group}_RVT_TT_nldm_*.lib* 2> /dev/null | head -1)
  [ -n "$found" ] || fail "no RVT TT Liberty of $group in $lib"
  libraries+=("$found")
done
command -v yosys > /dev/null || fail "yosys not found"
rm -f "$build/flat.v"
yosys -q -l "$build/flatten.log" -p "read_liberty -ignore_miss_func ${libraries[*]}; \
  read_verilog -lib scripts/gatesim_plant/icg_model.v; read_verilog $build/bdd_channel.v; \
  hierarchy -top bdd_channel; flatten -noscopeinfo; opt_clean; write_verilog -noattr $build/flat.v" \
  > /dev/null 2>&1 || fail "flattening (log in $build/flatten.log)"

# The kit's fakeram model ORs every write into the old word, so the bench
# gets the same corrected copy as in tb/run.sh.
sed -E 's/<= *\(?wd_in\)? *\| *\(?mem\[addr_in\]\)? *;/<= wd_in;/' \
  "$kit/fakeram_256x128.v" > "$build/fakeram_256x128.v"

# BUILD
# The top stays RTL with its assertions, and the channel is the netlist.
verilator --cc --main --exe --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --output-groups "$jobs" --output-split-cfuncs 1000 \
  -Irtl/common -Irtl/top \
  --top-module bdd_tb --Mdir "$build/obj" -o bench \
  tb/bdd_tb.v rtl/common/*.v rtl/top/*.v "$build/flat.v" \
  scripts/gatesim_plant/icg_model.v "$build/fakeram_256x128.v" \
  > "$build/build.log" 2>&1 || fail "verilator (log in $build/build.log)"
make -s -C "$build/obj" -f Vbdd_tb.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 \
  >> "$build/build.log" 2>&1 || fail "C++ build (log in $build/build.log)"
[ -x "$build/obj/bench" ] || fail "no bench binary (log in $build/build.log)"

# RUN
# Every flop and memory starts at a random value, as in gate-level sign-off.
"$build/obj/bench" +verilator+seed+"$seed" +test="$test" +period_ns=0.943 \
  +verilator+rand+reset+2 > "$build/run.log" 2>&1
status=$?

# RESULT
# The assertion counts only after the bench has checked the registers once
# after reset, since the point is that the armed checks still fire.
fired=$(grep -n -m1 -E 'bdd_xbar\.v:[0-9]+: Assertion failed' "$build/run.log")
if [ -n "$fired" ]; then
  after_reset=$(grep -n -m1 'check ok' "$build/run.log" | cut -d: -f1)
  if [ -z "$after_reset" ] || [ "$after_reset" -gt "${fired%%:*}" ]; then
    fail "assertion fired before the first check after reset: ${fired#*:}"
  fi
  echo "PASS bank conflict assertion fired: ${fired#*:}"
  exit 0
fi
if ! grep -qE '^BENCH (PASS|FAIL)|Verilog \$(finish|stop)' "$build/run.log"; then
  fail "run ended without a result, status $status (log in $build/run.log)"
fi
fail "assertion did not fire: $(grep -m1 -E '^BENCH (PASS|FAIL)' "$build/run.log") (log in $build/run.log)"
