#!/usr/bin/env bash
# Usage: flat_repair.sh TOP.v TOP.spef CHANNEL.v CHANNEL.spef OUTDIR
set -uo pipefail
cd "$(dirname "$0")/../.."

[ $# -eq 5 ] || { echo "flat_repair.sh: five arguments needed" >&2; exit 2; }
export BDD_TOP_NETLIST=$1 BDD_TOP_SPEF=$2 BDD_CHANNEL_NETLIST=$3 BDD_CHANNEL_SPEF=$4
out=$5
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export BDD_REPAIR_MARGIN=${BDD_REPAIR_MARGIN:-10}
export BDD_REPAIR_HOLD_GUARD=${BDD_REPAIR_HOLD_GUARD:-30}
export BDD_REPAIR_ROUNDS=${BDD_REPAIR_ROUNDS:-4}
mkdir -p "$out"

# A session fails on its exit status, on a missing DONE line, and on any
# warning while loading other than the kit's output-pin timing groups and
# the clocks without a common period.
session() {
  local role=$1 mode=$2 corner=$3
  local log=$out/${role}_${mode}_$corner.log
  BDD_REPAIR_ROLE=$role BDD_MODE=$mode BDD_CORNER=$corner BDD_SDC=constraints/bdd_top.$mode.sdc \
    BDD_REPAIR_KEEP=${KEEP:-$out/keep_${mode}_$corner.txt} BDD_SWAPS=$out/swaps.txt \
    sta -no_init -no_splash -exit flow/bdd_top/flat_repair.tcl > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -q "^DONE $mode $corner" "$log"; then
    echo "FAIL $role $mode $corner: status $status, log in $log"
    return 1
  fi
  if grep -E '^(Warning|Error)' "$log" | grep -qvE '^Warning (1212|1010):'; then
    echo "FAIL $role $mode $corner: warnings while loading, log in $log"
    return 1
  fi
  grep -E '^(before|after|round|DONE) ' "$log"
}

# HOLD GUARDS
# The modes and corners that the setup session does not time, side by side.
session hold func fast & func_fast=$!
session hold shift fast & shift_fast=$!
session hold shift slow & shift_slow=$!
failed=0
for job in $func_fast $shift_fast $shift_slow; do
  wait "$job" || failed=1
done
[ $failed -eq 0 ] || exit 1

# SETUP
KEEP="$out/keep_func_fast.txt $out/keep_shift_fast.txt $out/keep_shift_slow.txt" session setup func slow
