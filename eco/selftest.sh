#!/usr/bin/env bash
# The ECO's own steps must stop on a bad input: a patch that does not apply,
# a new netlist that lost a register, and a new netlist whose new register
# is not a plain flop. The cone comparison must also find no change
# between the old netlist and itself.
set -uo pipefail
cd "$(dirname "$0")/.."

work=${BUILD_DIR:-build/eco1_selftest}
old=${OLD_NETLIST:-build/bdd_top/synth.v}
new=${NEW_NETLIST:-build/eco1/synth.v}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

result() {
  if [ "$1" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

for file in "$old" "$new"; do
  [ -f "$file" ] || { echo "FAIL $file not found"; echo "0 passed, 1 failed"; exit 1; }
done

cones() {
  local netlist=$1
  shift
  args=()
  for group in AO INVBUF OA SEQ SIMPLE; do
    args+=(--model "$(ls "$kit"/verilog/stdcell/asap7sc7p5t_${group}_RVT_*.v)")
    args+=(--liberty "$(ls "$kit"/lib/NLDM/asap7sc7p5t_${group}_RVT_TT_*)")
  done
  python3 eco/cones.py --old "$old" --new "$netlist" "${args[@]}" \
    --lef "$kit/lef/fakeram_256x128.lef" --lef build/bdd_channel/views/bdd_channel.lef \
    --database "$work/database.txt" --out "$work/patch.json" "$@"
}

# Every instance of the old netlist stands in for the database.
python3 - "$old" > "$work/database.txt" <<'EOF'
import importlib.util
import re
import sys

spec = importlib.util.spec_from_file_location("scan_flush", "scripts/scan_flush/scan_flush.py")
netlist = importlib.util.module_from_spec(spec)
spec.loader.exec_module(netlist)
modules = netlist.Parser(open(sys.argv[1]).read()).modules()
design = netlist.Design(modules, {})
instantiated = {cell for module in modules.values() for cell, name, pins in module.instances}
top = [name for name in modules if name not in instantiated][0]
design.elaborate(top, "")
for path, cell, pins, outputs in design.instances:
    print("/".join(re.sub(r"([\[\]])", r"\\\1", part) for part in path.split("/")), cell)
EOF

# SAME NETLIST
cones "$old" > "$work/same.log" 2>&1
grep -q '^changed endpoints: 0$' "$work/same.log"
result $? "the old netlist against itself has no changed endpoint"

# LOST REGISTER
sed 's/\\more_q\$_SDFFE_PP0P_ /\\lost_q /' "$new" > "$work/lost.v"
sed -i '0,/\\count_q\[0\]\$_SDFFE_PP0P_ /s//\\renamed_q /' "$work/lost.v"
cones "$work/lost.v" > "$work/lost.log" 2>&1
status=$?
[ $status -ne 0 ] && grep -q 'that the new one lacks' "$work/lost.log"
result $? "a register that the new netlist lacks stops the patch"

# NEW REGISTER THAT IS NOT A FLOP
sed 's/DFFHQNx1_ASAP7_75t_L \\more_q\$_SDFFE_PP0P_ /DHLx1_ASAP7_75t_L \\more_q$_SDFFE_PP0P_ /' "$new" \
  | sed '/DHLx1_ASAP7_75t_L \\more_q/,/);/s/\.QN(/.Q(/' > "$work/latch.v"
cones "$work/latch.v" > "$work/latch.log" 2>&1
status=$?
[ $status -ne 0 ] && grep -q 'is not a plain flop' "$work/latch.log"
result $? "a new register that is no plain flop stops the patch"

# PATCH THAT DOES NOT APPLY
mkdir -p "$work/bad/eco"
cp eco/apply.sh "$work/bad/eco/"
printf -- '--- a/rtl/top/bdd_sorter.v\n+++ b/rtl/top/bdd_sorter.v\n@@ -1,1 +1,1 @@\n-no such line\n+changed\n' \
  > "$work/bad/eco/rtl.patch"
cp -r rtl model tb designs "$work/bad/"
(cd "$work/bad" && bash eco/apply.sh out > ../apply.log 2>&1)
[ $? -ne 0 ]
result $? "a patch that does not apply stops eco/apply.sh"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
