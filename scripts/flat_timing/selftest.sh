#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=build/flat_timing/selftest
mkdir -p "$build"
passed=0
failed=0

# Each case feeds run.sh a bad input and expects it to fail with the given
# line.
expect_fail() {
  local name=$1 pattern=$2
  shift 2
  BUILD_DIR=$build/$name SESSION_LIMIT=600 "$@" > "$build/$name.out" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qE "$pattern" "$build/$name.out"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: status $status, no line matching '$pattern' (output in $build/$name.out)"
    failed=$((failed + 1))
  fi
}

# INPUTS
# A top with one channel copy, whose only cell is missing from every
# library, and SPEF files with a header alone.
cat > "$build/top.v" <<'VERILOG'
module bdd_top (core_clk, probe_in, probe_out);
  input core_clk;
  input probe_in;
  output probe_out;
  bdd_channel u_channel0 (.core_clk(core_clk), .probe_in(probe_in), .probe_out(probe_out));
endmodule
VERILOG
cat > "$build/channel.v" <<'VERILOG'
module bdd_channel (core_clk, probe_in, probe_out);
  input core_clk;
  input probe_in;
  output probe_out;
  MISSING_CELL u_missing (.A(probe_in), .Y(probe_out));
endmodule
VERILOG
for level in top channel; do
  printf '*SPEF "IEEE 1481-1998"\n*DESIGN "bdd_%s"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 UH\n' \
    "$level" > "$build/$level.spef"
done

# CASES
expect_fail arguments '^FAIL four files needed' bash scripts/flat_timing/run.sh "$build/top.v"
expect_fail missing '^FAIL .*not found' bash scripts/flat_timing/run.sh \
  "$build/top.v" build/none.spef "$build/channel.v" "$build/channel.spef"
expect_fail no_tool '^FAIL sta not found' env PATH=/usr/bin:/bin bash scripts/flat_timing/run.sh \
  "$build/top.v" "$build/top.spef" "$build/channel.v" "$build/channel.spef"
expect_fail unlinked '^FAIL func slow 1 of 1 leaf cells without a Liberty cell' bash scripts/flat_timing/run.sh \
  "$build/top.v" "$build/top.spef" "$build/channel.v" "$build/channel.spef"
# The shipped layouts with the SRAM macros looked up under another name:
# the SRAM input check finds no macro (needs make layouts).
top_v=build/bdd_top/results/6_final.v
channel_v=build/bdd_channel/results/6_final.v
if [ -s "$top_v" ] && [ -s "$channel_v" ]; then
  expect_fail no_srams '^FAIL func slow 0 SRAM macros and 0 SRAM input pins found' \
    env MODES=func CORNERS=slow BDD_SRAM_CELL=no_such_macro bash scripts/flat_timing/run.sh \
    "$top_v" build/bdd_top/results/6_final.spef "$channel_v" build/bdd_channel/results/6_final.spef
else
  echo "FAIL no_srams: $top_v and $channel_v needed (make layouts)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
