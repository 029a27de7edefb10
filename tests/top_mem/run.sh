#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/top_mem}
kit=${FLOW_HOME:?FLOW_HOME must point at OpenROAD-flow-scripts}/platforms/asap7/verilog
fakeram=$kit/fakeram_256x128.v
cell_model=$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p "$build"
cd "$root"

passed=0
failed=0

pass() {
  passed=$((passed + 1))
  echo "PASS $1"
}

fail() {
  failed=$((failed + 1))
  echo "FAIL $1"
}

simulate() {
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN "$@"
}

# LINT
if verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ps/1ps -Irtl/common -Irtl/top \
     --top-module bdd_xbar tests/top_mem/kit.vlt rtl/top/bdd_xbar.v > "$build/lint_xbar.log" 2>&1; then
  pass "lint bdd_xbar"
else
  fail "lint bdd_xbar (see $build/lint_xbar.log)"
fi

if verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ps/1ps -Irtl/common -Irtl/top \
     --top-module bdd_bank tests/top_mem/kit.vlt rtl/top/bdd_bank.v rtl/top/bdd_sram_256x128.v \
     "$fakeram" > "$build/lint_bank.log" 2>&1; then
  pass "lint bdd_bank"
else
  fail "lint bdd_bank (see $build/lint_bank.log)"
fi

if verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ps/1ps -Irtl/common -Irtl/top \
     --top-module bdd_apb_regs tests/top_mem/kit.vlt rtl/top/bdd_apb_regs.v rtl/common/bdd_sync.v \
     rtl/common/bdd_reset_sync.v rtl/common/bdd_clock_gate.v "$cell_model" > "$build/lint_apb.log" 2>&1; then
  pass "lint bdd_apb_regs"
else
  fail "lint bdd_apb_regs (see $build/lint_apb.log)"
fi

# MEMORY PATH
if simulate --top-module tb_mem -Mdir "$build/mem" -o tb_mem tests/top_mem/tb_mem.v \
     rtl/top/bdd_xbar.v rtl/top/bdd_bank.v rtl/top/bdd_sram_256x128.v "$fakeram" \
     > "$build/mem_build.log" 2>&1; then
  for seed in 1 2 3 4; do
    "$build/mem/tb_mem" +seed=$seed > "$build/mem_seed$seed.log" 2>&1
    grep -h "reads checked" "$build/mem_seed$seed.log"
    if grep -q "^PASS mem_random" "$build/mem_seed$seed.log" && ! grep -q "%Error" "$build/mem_seed$seed.log"; then
      pass "random bank traffic, seed $seed"
    else
      fail "random bank traffic, seed $seed (see $build/mem_seed$seed.log)"
    fi
  done

  # Six conflicts are injected, and each must fire one crossbar assertion.
  "$build/mem/tb_mem" +seed=1 +conflict +verilator+error+limit+100 > "$build/mem_conflict.log" 2>&1
  fired=$(grep -c "Assertion failed in tb_mem.u_xbar" "$build/mem_conflict.log")
  grep -h "Assertion failed" "$build/mem_conflict.log"
  if [ "$fired" -eq 6 ]; then
    pass "conflict assertion fires on each of 6 injected conflicts"
  else
    fail "conflict assertion fired $fired times for 6 injected conflicts"
  fi
else
  fail "memory testbench build (see $build/mem_build.log)"
fi

# APB REGISTERS
if simulate --top-module tb_apb -Mdir "$build/apb" -o tb_apb tests/top_mem/tb_apb.v \
     rtl/top/bdd_apb_regs.v rtl/common/bdd_sync.v rtl/common/bdd_reset_sync.v \
     rtl/common/bdd_clock_gate.v "$cell_model" > "$build/apb_build.log" 2>&1; then
  "$build/apb/tb_apb" > "$build/apb.log" 2>&1
  grep -v "^-" "$build/apb.log"
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$build/apb.log")
  if [ -n "$summary" ] && ! grep -q "%Error" "$build/apb.log"; then
    set -- $summary
    passed=$((passed + $1))
    failed=$((failed + $3))
  else
    fail "APB testbench did not finish (see $build/apb.log)"
  fi
else
  fail "APB testbench build (see $build/apb_build.log)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
