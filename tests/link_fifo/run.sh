#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

period=${1:-2.222}
lowest=${2:-3}
highest=${3:-7}
out=${OUT:-build/link_fifo}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
mkdir -p "$out"

# BUILD
if [ "${BUILD:-1}" = 1 ]; then
  sed -E 's/<= *\(?wd_in\)? *\| *\(?mem\[addr_in\]\)? *;/<= wd_in;/' \
    "$kit/fakeram_256x128.v" > "$out/fakeram_256x128.v"
  verilator --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -Irtl/common -Irtl/channel -Irtl/top \
    --top-module bdd_tb --Mdir "$out/obj" -o bench -j 4 \
    tb/bdd_tb.v tests/link_fifo/probe.sv rtl/common/*.v rtl/channel/*.v rtl/top/*.v \
    "$out/fakeram_256x128.v" "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    > "$out/build.log" 2>&1 || { grep -m5 '%Error' "$out/build.log"; exit 1; }
fi

# RUN
log="$out/slow_core_$period.log"
"$out/obj/bench" +test=slow_core +core_period_ns="$period" > "$log" 2>&1 || true
grep '^FIFO\|^LINK' "$log" || true

# CHECK
# Every link FIFO must reach the pointer round trip's occupancy and stay
# within the bound, and no binned point may be lost.
status=0
grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" || { echo "slow_core run failed: $(grep -m1 'check failed' "$log")"; status=1; }
fifos=$(grep -c '^FIFO .*at most [0-9]* of 8 entries in use' "$log" || true)
links=$(grep -c '^LINK .*: [0-9]* points lost' "$log" || true)
[ "$fifos" = 4 ] && [ "$links" = 4 ] || { echo "expected 4 FIFO and 4 LINK lines, read $fifos and $links"; status=1; }
while read -r used; do
  if [ "$used" -lt "$lowest" ] || [ "$used" -gt "$highest" ]; then
    echo "a link FIFO held at most $used entries, outside $lowest to $highest"
    status=1
  fi
done < <(sed -n 's/^FIFO .*at most \([0-9]*\) of 8 entries in use.*/\1/p' "$log")
while read -r lost; do
  [ "$lost" = 0 ] || { echo "$lost binned points lost on a link"; status=1; }
done < <(sed -n 's/^LINK .*: \([0-9]*\) points lost.*/\1/p' "$log")

if [ "$status" = 0 ]; then
  echo "link FIFO at ${period} ns: PASS (occupancy within $lowest to $highest, no point lost)"
else
  echo "link FIFO at ${period} ns: FAIL"
fi
exit "$status"
