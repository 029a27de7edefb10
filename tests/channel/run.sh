#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
base=${BUILD_DIR:-$root/build/channel/harness}
cases=${*:-basic}
# SIM=icarus selects the four-state simulator
simulator=${SIM:-verilator}
# BUTTERFLIES=1 or 2 runs one size of the channel alone
sizes=${BUTTERFLIES:-2 1}
cell_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

sources=(
  "$root/tests/channel/tb_channel.v"
  "$root"/rtl/channel/*.v
  "$root"/rtl/common/*.v
  "$cell_model"
)

status=0
total_passed=0
total_failed=0
for butterflies in $sizes; do
  build=$base/butterflies$butterflies
  mkdir -p "$build"
  echo "channel, BUTTERFLIES $butterflies"

  # BUILD
  case $simulator in
    verilator)
      verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --top-module tb_channel -GBUTTERFLIES="$butterflies" --Mdir "$build/obj_dir" -o tb_channel \
        "${sources[@]}" > "$build/verilator.log" 2>&1 \
        || { tail -40 "$build/verilator.log"; exit 1; }
      run=("$build/obj_dir/tb_channel")
      ;;
    icarus)
      iverilog -g2012 -o "$build/tb_channel.vvp" -s tb_channel -Ptb_channel.BUTTERFLIES="$butterflies" "${sources[@]}"
      run=(vvp -n "$build/tb_channel.vvp")
      ;;
    *)
      echo "unknown simulator $simulator"
      exit 2
      ;;
  esac

  # RUNS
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
done

# PASS LENGTH AGAINST THE OTHER SIZE
# The mean FFT pass of the stall-free runs, pipeline fill included, so one
# butterfly lands a little under twice two. Between 1.8 and 2.2 is taken as
# twice.
fft_mean() {
  sed -nE 's/^  pass [0-9]+ op [0145] .*: ([0-9]+) cycles,.*/\1/p' "$1" \
    | awk '{ sum += $1; count++ } END { if (count == 24) printf "%.1f", sum / count }'
}

if [[ " $sizes " == *" 1 "* && " $sizes " == *" 2 "* ]]; then
  for case in $cases; do
    one=$(fft_mean "$base/butterflies1/$case/stall0.log")
    two=$(fft_mean "$base/butterflies2/$case/stall0.log")
    if [[ -n $one && -n $two ]] && awk -v one="$one" -v two="$two" 'BEGIN { exit !(one >= 1.8 * two && one <= 2.2 * two) }'; then
      echo "$case, fft pass with one butterfly $one cycles, with two $two: twice"
      total_passed=$((total_passed + 1))
    else
      echo "$case, fft pass with one butterfly ${one:-unknown} cycles, with two ${two:-unknown}: not twice"
      total_failed=$((total_failed + 1))
      status=1
    fi
  done
else
  echo "fft pass ratio not checked, it needs both sizes"
fi

echo "channel: $total_passed passed, $total_failed failed"
exit $status
