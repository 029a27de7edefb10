#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD_DIR:-build/view_compare/selftest}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$build"
mkdir -p "$build/views" "$build/shifted" "$build/constraints"
passed=0
failed=0

# Each case runs run.sh and expects the given status and a line matching
# the pattern.
expect() {
  local name=$1 want=$2 pattern=$3
  shift 3
  BUILD_DIR=$build/$name SESSION_LIMIT=600 CHANNEL_COUNT=1 PATHS=2 CHECKS="slow:setup slow:hold" \
    SDC_DIR=$build/constraints "$@" > "$build/$name.out" 2>&1
  local status=$?
  if [ $((status != 0)) -eq "$want" ] && grep -qE "$pattern" "$build/$name.out"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: status $status, no line matching '$pattern' (output in $build/$name.out)"
    failed=$((failed + 1))
  fi
}

# INPUTS
# A top with one channel copy: a register into the channel through three
# buffers, and one out of it. Each SPEF annotates a single net.
cat > "$build/channel.v" <<'VERILOG'
module bdd_channel (core_clk, din, dout);
  input core_clk;
  input din;
  output dout;
  wire clock, d1, d2, d3, captured, launched;
  BUFx4_ASAP7_75t_R u_clock (.A(core_clk), .Y(clock));
  BUFx2_ASAP7_75t_R u_in1 (.A(din), .Y(d1));
  BUFx2_ASAP7_75t_R u_in2 (.A(d1), .Y(d2));
  BUFx2_ASAP7_75t_R u_in3 (.A(d2), .Y(d3));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clock), .D(d3), .QN(captured));
  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clock), .D(captured), .QN(launched));
  BUFx2_ASAP7_75t_R u_out (.A(launched), .Y(dout));
endmodule
VERILOG
cat > "$build/top.v" <<'VERILOG'
module bdd_top (core_clk, top_in, top_out);
  input core_clk;
  input top_in;
  output top_out;
  wire clock, to_channel, from_channel;
  BUFx4_ASAP7_75t_R u_clock (.A(core_clk), .Y(clock));
  DFFHQNx1_ASAP7_75t_R u_source (.CLK(clock), .D(top_in), .QN(to_channel));
  bdd_channel u_channel0 (.core_clk(clock), .din(to_channel), .dout(from_channel));
  DFFHQNx1_ASAP7_75t_R u_sink (.CLK(clock), .D(from_channel), .QN(top_out));
endmodule
VERILOG
spef() {
  local design=$1 net=$2 driver=$3 load=$4
  cat <<SPEF
*SPEF "ieee 1481-1999"
*DESIGN "$design"
*DATE ""
*VENDOR ""
*PROGRAM "selftest"
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*D_NET $net 1.0
*CONN
*I $driver O
*I $load I
*CAP
1 $driver 0.5
2 $load 0.5
*RES
1 $driver $load 0.1
*END
SPEF
}
spef bdd_top to_channel u_source:QN u_channel0:din > "$build/top.spef"
spef bdd_channel d1 u_in1:Y u_in2:A > "$build/channel.spef"
cat > "$build/constraints/bdd_top.func.sdc" <<'SDC'
create_clock -name core_clk -period 943 [get_ports core_clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_input_delay -clock core_clk 100 [get_ports top_in]
set_output_delay -clock core_clk 100 [get_ports top_out]
SDC

# The channel's view at SS from write_timing_model, and a copy with
# the setup arcs of din 100 ps larger. The view's arcs are characterized at
# ideal slews and without derates, which leaves the true pair 13 ps apart,
# so both cases are judged at 25 ps.
cat > "$build/write_view.tcl" <<TCL
source scripts/clock_report/liberty.tcl
read_verilog $build/channel.v
link_design bdd_channel
create_clock -name core_clk -period 943 [get_ports core_clk]
set_propagated_clock [all_clocks]
write_timing_model -library_name bdd_channel_slow $build/views/bdd_channel_slow.lib
TCL
BDD_CORNER=slow sta -no_init -no_splash -exit "$build/write_view.tcl" > "$build/write_view.log" 2>&1
awk '
  /pin\("/ { inside = ($0 ~ /pin\("din"\)/) }
  /timing\(\)/ { setup = 0 }
  /timing_type : setup_rising/ { setup = 1 }
  inside && setup && /values\("/ {
    match($0, /"[-0-9.]+"/)
    value = substr($0, RSTART + 1, RLENGTH - 2) + 100
    $0 = substr($0, 1, RSTART) value substr($0, RSTART + RLENGTH - 1)
  }
  { print }' "$build/views/bdd_channel_slow.lib" > "$build/shifted/bdd_channel_slow.lib"
if cmp -s "$build/views/bdd_channel_slow.lib" "$build/shifted/bdd_channel_slow.lib" ||
   ! grep -q 'setup_rising' "$build/views/bdd_channel_slow.lib"; then
  echo "FAIL no view with a setup arc on din (log in $build/write_view.log)"
  failed=$((failed + 1))
fi

# CASES
inputs=("$build/top.v" "$build/top.spef" "$build/channel.v" "$build/channel.spef")
expect arguments 1 '^FAIL five inputs needed' bash scripts/view_compare/run.sh "$build/top.v"
expect missing 1 '^FAIL .*none.spef not found' bash scripts/view_compare/run.sh \
  "$build/top.v" "$build/none.spef" "$build/channel.v" "$build/channel.spef" "$build/views"
expect no_view 1 '^FAIL .*bdd_channel_slow.lib not found' bash scripts/view_compare/run.sh "${inputs[@]}" "$build"
expect no_tool 1 '^FAIL sta not found' env PATH=/usr/bin:/bin bash scripts/view_compare/run.sh "${inputs[@]}" "$build/views"
expect matched 0 '^PASS func slow setup: 4 pairs, 0 differ' env THRESHOLD=25 bash scripts/view_compare/run.sh \
  "${inputs[@]}" "$build/views"
expect shifted 1 '^FAIL func slow setup: 4 pairs, 2 differ by more than 25 ps' env THRESHOLD=25 bash scripts/view_compare/run.sh \
  "${inputs[@]}" "$build/shifted"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
