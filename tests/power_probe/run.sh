#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${OUT:-build/power_probe}
test=${TEST:-workload}
seed=${SEED:-1}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
mkdir -p "$out"

# MODELS
# Plain SRAM writes, as in the bench's own build.
sed -E 's/<= *\(?wd_in\)? *\| *\(?mem\[addr_in\]\)? *;/<= wd_in;/' \
  "$kit/fakeram_256x128.v" > "$out/fakeram_256x128.v"

# BUILD
# Icarus does not elaborate the locked bench (a string and a boolean in one
# conditional), so the bench's own Verilator build is used, with the probe
# as a second top module.
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/bdd_top.json"))["files"]))')
verilator --cc --main --exe --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  -Irtl/common -Irtl/channel -Irtl/top \
  --prefix Vbench --Mdir "$out/obj" -o probe \
  tb/bdd_tb.v tests/power_probe/power_probe.v $rtl \
  "$out/fakeram_256x128.v" "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$out/build.log" 2>&1 || { grep -m5 '%Error' "$out/build.log"; exit 1; }
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 \
  >> "$out/build.log" 2>&1 || { grep -m5 'error' "$out/build.log"; exit 1; }

# RUN
# Seed 1 is the seed of the sign-off's activity run.
"$out/obj/probe" +verilator+seed+"$seed" +test="$test" +period_ns=0.943 > "$out/$test.log" 2>&1 || true
grep -q '^BENCH PASS' "$out/$test.log" || { echo "bench did not pass, see $out/$test.log"; exit 1; }
grep -q '^PROBE end' "$out/$test.log" || { echo "probe wrote no counts, see $out/$test.log"; exit 1; }
grep '^PROBE' "$out/$test.log" > "$out/counts.txt"
echo "counts in $out/counts.txt"
