#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/channel/harness}
cases=${*:-basic}
# SIM=icarus selects the four-state simulator
simulator=${SIM:-verilator}
cell_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p "$build"

sources=(
  "$root/tests/channel/tb_channel.v"
  "$root"/rtl/channel/*.v
  "$root"/rtl/common/*.v
  "$cell_model"
)

case $simulator in
  verilator)
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      --top-module tb_channel --Mdir "$build/obj_dir" -o tb_channel "${sources[@]}" > "$build/verilator.log" 2>&1 \
      || { tail -40 "$build/verilator.log"; exit 1; }
    run=("$build/obj_dir/tb_channel")
    ;;
  icarus)
    iverilog -g2012 -o "$build/tb_channel.vvp" -s tb_channel "${sources[@]}"
    run=(vvp -n "$build/tb_channel.vvp")
    ;;
  *)
    echo "unknown simulator $simulator"
    exit 2
    ;;
esac

status=0
total_passed=0
total_failed=0
for case in $cases; do
  python3 "$root/tests/channel/prepare.py" "$root/tests/cases/$case" "$build/$case"
  for stall in 0 20; do
    log="$build/$case/stall$stall.log"
    "${run[@]}" +data="$build/$case" +stall=$stall +ready=70 +seed=7 > "$log"
    grep -E "^(FAIL|  )" "$log" || true
    summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$log" || echo "no summary")
    echo "$case, stall $stall%: $summary"
    if echo "$summary" | grep -qE "^[0-9]+ passed, 0 failed"; then
      total_passed=$((total_passed + 1))
    else
      total_failed=$((total_failed + 1))
      status=1
    fi
  done
done

echo "channel: $total_passed passed, $total_failed failed"
exit $status
