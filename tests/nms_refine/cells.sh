#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export TMPDIR=/tmp
ROOT=$(pwd)
OUT=build/nms_refine/cells
mkdir -p "$OUT"

# Yosys reads plain Liberty, so the compressed kit files are unpacked here.
for group in AO INVBUF OA SIMPLE; do
  [ -s "$OUT/$group.lib" ] || zcat "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz > "$OUT/$group.lib"
done
cp "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib "$OUT/SEQ.lib"
LIBERTY="-liberty $OUT/SIMPLE.lib -liberty $OUT/AO.lib -liberty $OUT/OA.lib -liberty $OUT/INVBUF.lib -liberty $OUT/SEQ.lib"

for top in bdd_nms bdd_refine; do
  yosys -q -l "$OUT/$top.log" -p "
    read_slang $ROOT/rtl/channel/$top.v $ROOT/rtl/channel/bdd_kernel_rom.v --top $top
    synth -flatten -top $top -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
    dfflibmap -liberty $OUT/SEQ.lib
    abc -D 943 $LIBERTY
    opt_clean
    tee -o $OUT/$top.stat stat $LIBERTY
    write_verilog -noattr $OUT/$top.netlist.v
  " > /dev/null &
done
wait

for top in bdd_nms bdd_refine; do
  cells=$(grep -E "^ +[0-9]+ +[0-9.]+ +cells$|Number of cells" "$OUT/$top.stat" | head -1 | awk '{print $1 == "Number" ? $4 : $1}')
  flops=$(grep -E "DFF|DHL" "$OUT/$top.stat" | awk '{sum += $1} END {print sum + 0}')
  echo "$top: $cells cells, $flops flops"
done

# Timing after a quick placement, design repair and gate sizing.
# The ASAP7 libraries count time in ps.
for top in bdd_nms bdd_refine; do
  {
    echo "read_lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef"
    echo "read_lef $FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"
    for lib in "$OUT"/*.lib; do
      echo "read_liberty $lib"
    done
    echo "read_verilog $OUT/$top.netlist.v"
    echo "link_design $top"
    echo "create_clock -name clk -period 943 [get_ports clk]"
    echo "set_input_delay 100 -clock clk [delete_from_list [all_inputs] [get_ports clk]]"
    echo "set_output_delay 200 -clock clk [all_outputs]"
    echo "initialize_floorplan -utilization 50 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t"
    echo "source $FLOW_HOME/platforms/asap7/openRoad/make_tracks.tcl"
    echo "place_pins -hor_layers M4 -ver_layers M5"
    echo "global_placement -skip_io -density 0.6"
    echo "source $FLOW_HOME/platforms/asap7/setRC.tcl"
    echo "estimate_parasitics -placement"
    echo "repair_design"
    echo "estimate_parasitics -placement"
    echo "repair_timing -setup -skip_pin_swap"
    echo "estimate_parasitics -placement"
    echo "report_worst_slack -max -digits 1"
    echo "report_checks -path_delay max -digits 1 -group_path_count 5 -format end"
    echo "report_checks -path_delay max -digits 1"
    echo "exit"
  } > "$OUT/$top.place.tcl"
  openroad -no_init -threads 2 -exit "$OUT/$top.place.tcl" > "$OUT/$top.place.log" 2>&1 &
done
wait
for top in bdd_nms bdd_refine; do
  echo "$top: $(grep -E '^worst slack' "$OUT/$top.place.log" || echo 'timing not reported')"
done
