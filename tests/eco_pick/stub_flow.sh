#!/usr/bin/env bash
# stub_flow.sh LEVEL SCRIPT DATABASE LOG [NAME=VALUE]... stands in for the
# flow's run of flow/eco.tcl in tests/eco_pick/stage.sh. A timing session
# (BDD_ECO_MODE set) adds two rows of made-up figures to BDD_ECO_REPORT and
# writes an empty extraction; a pass writes BDD_ECO_DB naming its input,
# unless its log name is STUB_FAIL, where it exits 139 as a crash does.
level=$1; script=$2; db=$3; stem=$4; shift 4
for a in "$@"; do export "$a"; done
[ -f "$db" ] || { echo "stub: no $db"; exit 1; }
if [ -n "${BDD_ECO_MODE:-}" ]; then
  [ -f "$BDD_ECO_REPORT" ] || echo "stage  mode   corner    setup_wns    setup_tns     hold_wns     hold_tns   slew    cap fanout" > "$BDD_ECO_REPORT"
  w=-31.1; [ "$BDD_ECO_STAGE" = eco1 ] && w=-44.8
  for c in SS FF; do printf '%-6s %-6s %-6s %12s %12s %12s %12s %6s %6s %6s\n' $BDD_ECO_STAGE $BDD_ECO_MODE $c $w -1.0 5.0 0.0 0 0 0 >> "$BDD_ECO_REPORT"; done
  touch "$BDD_ECO_SPEF"; exit 0
fi
[ "$stem" = "${STUB_FAIL:-none}" ] && { echo "stub: crash in $stem"; exit 139; }
echo "$stem from $db" > "$BDD_ECO_DB"
