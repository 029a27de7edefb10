#!/usr/bin/env bash
# The routed ECO stage's judge of its passes (flow/eco_pick), on reports
# written here: the rows of top-26's ECO stage with a second pass made up
# around them, and bad reports that must stop the stage.
set -uo pipefail
cd "$(dirname "$0")/../.."
out=${OUT:-build/eco_pick}
rm -rf "$out" && mkdir -p "$out"
export OUT=$out
failed=0

heading="stage  mode   corner    setup_wns    setup_tns     hold_wns     hold_tns   slew    cap fanout"
row() { printf '%-6s %-6s %-6s %12s %12s %12s %12s %6s %6s %6s\n' "$@"; }

# $1 name, then the expected output, then the command's arguments
expect() {
  local name=$1 want=$2; shift 2
  local got
  if got=$(flow/eco_pick "$@" 2>"$out/$name.err") && [ "$got" = "$want" ]; then
    echo "PASS $name: $got"
  else
    echo "FAIL $name: got '${got:-}' (status $?), wanted '$want'"; failed=1
  fi
}
expect_fail() {
  local name=$1; shift
  if flow/eco_pick "$@" >"$out/$name.out" 2>"$out/$name.err"; then
    echo "FAIL $name: accepted"; failed=1
  elif [ $? -eq 2 ] && grep -q '^eco_pick: ' "$out/$name.err"; then
    echo "PASS $name: $(cat "$out/$name.err")"
  else
    echo "FAIL $name: no eco_pick message"; failed=1
  fi
}

route_rows() {
  echo "$heading"
  row route func SS -31.1 -299.6 11.3 0.0 1 0 0
  row route func FF 152.5 0.0 1.3 0.0 0 0 0
  row route shift SS 120.0 0.0 12.0 0.0 0 0 0
  row route shift FF 200.0 0.0 3.0 0.0 0 0 0
}
pass_rows() { # name setup_SS hold_FF slew
  row "$1" func SS "$2" -199.7 8.9 0.0 "$4" 0 0
  row "$1" func FF 139.7 0.0 "$3" 0.0 0 0 0
  row "$1" shift SS 118.0 0.0 12.0 0.0 0 0 0
  row "$1" shift FF 199.0 0.0 5.0 0.0 0 0 0
}

{ route_rows; } > "$out/route_only.rpt"
expect first_pass_from_route route next "$out/route_only.rpt" 2

{ route_rows; pass_rows eco1 -44.8 7.6 0; } > "$out/one_pass.rpt"
expect second_pass_from_eco1 eco1 next "$out/one_pass.rpt" 2
expect no_pass_beyond_limit stop next "$out/one_pass.rpt" 1

{ route_rows; pass_rows eco1 -44.8 7.6 0; pass_rows eco2 -36.0 6.0 0; } > "$out/gained.rpt"
expect later_pass_gained eco2 pick "$out/gained.rpt"
expect limit_reached stop next "$out/gained.rpt" 2
expect third_pass_from_best eco2 next "$out/gained.rpt" 3

{ route_rows; pass_rows eco1 -36.0 6.0 0; pass_rows eco2 -44.8 7.6 0; } > "$out/lost.rpt"
expect later_pass_lost eco1 pick "$out/lost.rpt"
expect third_pass_from_eco1 eco1 next "$out/lost.rpt" 3

{ route_rows; pass_rows eco1 -44.8 7.6 0; pass_rows eco2 -20.0 -0.5 0; } > "$out/hold.rpt"
expect hold_miss_loses eco1 pick "$out/hold.rpt"
{ route_rows; pass_rows eco1 -44.8 7.6 0; pass_rows eco2 -20.0 6.0 2; } > "$out/slew.rpt"
expect slew_miss_loses eco1 pick "$out/slew.rpt"

{ route_rows; pass_rows eco1 -44.8 7.6 0; pass_rows eco2 -44.8 7.6 0; } > "$out/tie.rpt"
expect tie_goes_to_first eco1 pick "$out/tie.rpt"

{ route_rows; pass_rows eco1 47.5 9.6 0; } > "$out/met.rpt"
expect met_stops stop next "$out/met.rpt" 2
{ cat "$out/met.rpt"; echo "written eco1"; } > "$out/written.rpt"
expect closing_line_read eco1 pick "$out/written.rpt"

{ route_rows; pass_rows eco1 -44.8 7.6 0; echo "failed eco2"; } > "$out/failed.rpt"
expect failed_pass_not_taken eco1 pick "$out/failed.rpt"

{ route_rows; pass_rows eco1 -44.8 7.6 0; echo "eco1   func   SS   oops"; } > "$out/unread.rpt"
expect_fail unread_line pick "$out/unread.rpt"
{ route_rows; pass_rows eco1 -44.8 7.6 0 | head -2; } > "$out/mode_missing.rpt"
expect_fail mode_missing pick "$out/mode_missing.rpt"
{ route_rows; pass_rows eco1 -44.8 7.6 0; pass_rows eco1 -40.0 7.6 0; } > "$out/twice.rpt"
expect_fail row_twice pick "$out/twice.rpt"
{ route_rows; pass_rows eco2 -44.8 7.6 0; } > "$out/gap.rpt"
expect_fail pass_missing pick "$out/gap.rpt"
{ pass_rows eco1 -44.8 7.6 0; } > "$out/no_route.rpt"
expect_fail no_route_rows pick "$out/no_route.rpt"
expect_fail no_pass pick "$out/route_only.rpt"
expect_fail no_report pick "$out/absent.rpt"
expect_fail bad_limit next "$out/one_pass.rpt" two

bash "$(dirname "$0")/stage.sh" || failed=1

exit $failed
