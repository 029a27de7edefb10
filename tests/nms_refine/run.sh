#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

OUT=build/nms_refine
mkdir -p "$OUT"

SOURCES=(
  tests/nms_refine/tb_nms_refine.v
  rtl/channel/bdd_nms.v
  rtl/channel/bdd_refine.v
  rtl/channel/bdd_kernel_rom.v
)

# Two multiplier latencies, so that nothing relies on the butterfly's own,
# and one build with a single butterfly
build() {
  local name=$1
  shift
  iverilog -g2012 -s tb_nms_refine "$@" -o "$OUT/tb_$name.vvp" "${SOURCES[@]}" 2> "$OUT/iverilog_$name.log" \
    || { cat "$OUT/iverilog_$name.log"; exit 1; }
}

build latency2 -P tb_nms_refine.LATENCY=2
build latency5 -P tb_nms_refine.LATENCY=5
build single -P tb_nms_refine.LATENCY=3 -P tb_nms_refine.BUTTERFLIES=1

passed=0
failed=0

run_case() {
  local name=$1 build=$2 mode=$3
  local directory="$OUT/${name}_${mode}_${build}"
  python3 tests/nms_refine/cases.py make "$directory" "$name"
  local plusargs=("+dir=$directory")
  if [ "$mode" = steady ] || [ "$mode" = slow ]; then
    plusargs+=("+$mode")
  fi
  vvp -n "$OUT/tb_$build.vvp" "${plusargs[@]}" > "$directory/sim.log" 2>&1 || true
  grep -E "^(ERROR|RESULT|NMS|REFINE peak 0 )" "$directory/sim.log" | head -14 | sed "s/^/$name $mode $build: /"
  if grep -q "^RESULT PASS" "$directory/sim.log" && python3 tests/nms_refine/cases.py check "$directory"; then
    passed=$((passed + 1))
  else
    echo "FAIL $name $mode $build"
    failed=$((failed + 1))
  fi
}

for name in random plateau ties boundary lowthr fullscale empty; do
  run_case "$name" latency2 holds
done
run_case lowthr latency5 holds
run_case random latency5 holds
run_case random latency2 steady
run_case lowthr latency2 steady
run_case lowthr latency2 slow
run_case random single holds

echo "nms_refine: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
