#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${TB_OUT:-build/tb}
jobs=${JOBS:-4}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
mkdir -p "$out/logs"

# MODELS
# The kit's fakeram model ORs every write into the old word. The bench needs
# plain writes, so a corrected model is generated here, as the sign-off bench does.
sed -E 's/<= *\(?wd_in\)? *\| *\(?mem\[addr_in\]\)? *;/<= wd_in;/' \
  "$kit/fakeram_256x128.v" > "$out/fakeram_256x128.v"

# BUILD
if [ "${BUILD:-1}" = 1 ]; then
  verilator --cc --main --exe --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    -Irtl/common -Irtl/channel -Irtl/top \
    --top-module bdd_tb --Mdir "$out/obj" -o bench \
    tb/bdd_tb.v rtl/common/*.v rtl/channel/*.v rtl/top/*.v \
    "$out/fakeram_256x128.v" "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    > "$out/build.log" 2>&1 || { grep -m5 '%Error' "$out/build.log"; exit 1; }
  # same C++ optimisation as the sign-off build, so run times compare
  make -s -C "$out/obj" -f Vbdd_tb.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 \
    >> "$out/build.log" 2>&1 || { grep -m5 'error' "$out/build.log"; exit 1; }
fi

# RUNS
if [ $# -gt 0 ]; then
  printf '+test=%s\n' "$@" > "$out/runs.txt"
else
  cp tb/bench_runs.txt "$out/runs.txt"
fi

run_one() {
  local args=$1
  local name=${args//+/}
  name=${name// /,}
  "$out/obj/bench" $args +period_ns=0.943 > "$out/logs/$name.log" 2>&1 || true
  local seconds
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$out/logs/$name.log" | tail -1)
  if grep -q 'BENCH FAIL' "$out/logs/$name.log" || ! grep -q '^BENCH PASS' "$out/logs/$name.log"; then
    printf '%-28s FAIL %6s s  %s\n' "$name" "${seconds:-?}" \
      "$(grep -m1 'check failed\|%Error\|Assertion' "$out/logs/$name.log" || tail -1 "$out/logs/$name.log")"
  else
    printf '%-28s PASS %6s s\n' "$name" "${seconds:-?}"
  fi
}
export -f run_one
export out
xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} < "$out/runs.txt"
