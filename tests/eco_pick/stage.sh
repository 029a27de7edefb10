#!/usr/bin/env bash
# The routed ECO stage's recipe (flow/eco.mk) run with a stub in place of
# the flow (tests/eco_pick/stub_flow.sh): two passes that both finish, a
# second pass that crashes, and a first pass that crashes.
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(mkdir -p "${OUT:-$root/build/eco_pick}" && cd "${OUT:-$root/build/eco_pick}" && pwd)/stage
rm -rf "$out" && mkdir -p "$out/constraints" "$out/build/bdd_top"
ln -s "$root/flow" "$out/flow"
touch "$out/config.mk" "$out/constraints/bdd_top.func.sdc" "$out/constraints/bdd_top.shift.sdc"
cat > "$out/stage.mk" <<MK
orfs_run = $root/tests/eco_pick/stub_flow.sh \$(1) \$(2) \$(3) \$(4)
FORCE:
include flow/eco.mk
\$(eval \$(call eco,bdd_top,build/bdd_top,config.mk,))
MK
failed=0

# $1 name, $2 the log name that crashes, $3 expected status, $4 expected
# last lines of the report (or "-" for none), $5 expected database content
case_run() {
  local name=$1 crash=$2 want_status=$3 want_tail=$4 want_db=$5
  rm -f "$out"/build/bdd_top/eco* "$out"/build/bdd_top/*.spef
  echo routed > "$out/build/bdd_top/route.odb"
  (cd "$out" && STUB_FAIL=$crash make -f stage.mk build/bdd_top/eco.odb > "$out/$name.log" 2>&1)
  local status=$?
  local tail_got=- db_got=-
  [ -f "$out/build/bdd_top/eco.rpt" ] && tail_got=$(tail -n 2 "$out/build/bdd_top/eco.rpt" | awk '{print $1, $2}' | paste -sd'|')
  [ -f "$out/build/bdd_top/eco.odb" ] && db_got=$(cat "$out/build/bdd_top/eco.odb")
  if [ $((status != 0)) -eq "$want_status" ] && [ "$tail_got" = "$want_tail" ] && [ "$db_got" = "$want_db" ]; then
    echo "PASS stage_$name: status $status, report ends '$tail_got', database '$db_got'"
  else
    echo "FAIL stage_$name: status $status, report ends '$tail_got', database '$db_got'; log in $out/$name.log"
    failed=1
  fi
}

# The stub times eco1 at -44.8 ps and every other stage at -31.1 ps.
case_run two_passes none 0 "eco2 shift|written eco2" "eco2 from build/bdd_top/eco1.odb"
case_run second_crashes eco2 0 "failed eco2|written eco1" "eco1 from build/bdd_top/route.odb"
case_run first_crashes eco1 1 "-" "-"
exit $failed
