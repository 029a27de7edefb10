#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${OUT:-build/sram_clocks}
source_root=${SOURCE:-.}
jobs=${JOBS:-4}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
mkdir -p "$out/logs"

# MODELS
# Plain SRAM writes, as in the bench's own build.
sed -E 's/<= *\(?wd_in\)? *\| *\(?mem\[addr_in\]\)? *;/<= wd_in;/' \
  "$kit/fakeram_256x128.v" > "$out/fakeram_256x128.v"

# BUILD
# SOURCE points at another copy of the RTL (a tree with rtl/ in it), so that
# a changed design can be run against the same testbench.
rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open("designs/bdd_top.json"))["files"]))' "$source_root")
verilator --cc --main --exe --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
  -I"$source_root/rtl/common" -I"$source_root/rtl/channel" -I"$source_root/rtl/top" \
  --top-module sram_clock_tb --prefix Vbench --Mdir "$out/obj" -o bench \
  tb/bdd_tb.v tests/sram_clocks/sram_clock_tb.v $rtl \
  "$out/fakeram_256x128.v" "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  > "$out/build.log" 2>&1 || { grep -m5 '%Error' "$out/build.log"; exit 1; }
make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 \
  >> "$out/build.log" 2>&1 || { grep -m5 'error' "$out/build.log"; exit 1; }

# RUNS
if [ $# -eq 0 ]; then
  set -- basic workload template_regs resets_alone
fi

run_one() {
  local test=$1
  local log=$out/logs/$test.log
  "$out/obj/bench" +test="$test" +period_ns=0.943 > "$log" 2>&1 || true
  if grep -q 'BENCH FAIL\|%Error' "$log" || ! grep -q '^BENCH PASS' "$log"; then
    printf '%-16s FAIL  %s\n' "$test" "$(grep -m1 'check failed' "$log" || tail -1 "$log")"
  else
    printf '%-16s PASS\n' "$test"
  fi
}
export -f run_one
export out
printf '%s\n' "$@" | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {}
