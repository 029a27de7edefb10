#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=build/top_ctrl
mkdir -p "$build"
cell_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

iverilog -g2012 -o "$build/tb.vvp" -s tb_top_ctrl \
  tests/top_ctrl/tb_top_ctrl.v tests/top_ctrl/tb_channel.v \
  rtl/top/bdd_sequencer.v rtl/top/bdd_frame_groups.v rtl/top/bdd_sorter.v \
  rtl/top/bdd_reduce.v rtl/top/bdd_peak_out.v rtl/common/bdd_clock_gate.v \
  "$cell_models" 2> "$build/compile.log"
if [ ! -s "$build/tb.vvp" ] || grep -v "sorry: ifnone" "$build/compile.log" | grep -q .; then
  cat "$build/compile.log"
  echo "0 passed, 1 failed"
  exit 1
fi

tests="${TESTS:-ops skew_free link_reset stopped_link restart third_group back_to_back sorter pk_stall empty halt core_reset}"
passed=0
failed=0
for test in $tests; do
  vvp -n "$build/tb.vvp" +test="$test" > "$build/$test.log" 2>&1
  grep -E "^(ERROR|FIGURE|RESULT)" "$build/$test.log" | head -20
  if grep -q "^RESULT $test: .* 0 errors" "$build/$test.log" && ! grep -q "^ERROR" "$build/$test.log"; then
    passed=$((passed + 1))
  else
    echo "FAIL $test (log in $build/$test.log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
