#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

# Each case hands run.sh a copy of a good hand-off with one fault and
# expects it to fail with the given line. The copy links to the good files
# and holds only the changed ones.
handoff=${HANDOFF:-build/handoff}
build=${BUILD_DIR:-build/handoff_work/selftest}
python=${PYTHON_EXE:-python3}
mkdir -p "$build"
passed=0
failed=0

expect_fail() {
  local name=$1 pattern=$2
  shift 2
  BUILD_DIR=$build/$name "$@" > "$build/$name.out" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qE "$pattern" "$build/$name.out"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: status $status, no line matching '$pattern' (output in $build/$name.out)"
    failed=$((failed + 1))
  fi
}

expect_pass() {
  local name=$1 pattern=$2
  shift 2
  BUILD_DIR=$build/$name "$@" > "$build/$name.out" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -qE "$pattern" "$build/$name.out"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: status $status, or no line matching '$pattern' (output in $build/$name.out)"
    failed=$((failed + 1))
  fi
}

# A copy of the hand-off in $build/NAME/handoff, every file linked.
copy() {
  local target=$build/$1/handoff
  rm -rf "$target"
  mkdir -p "$target/bdd_channel" "$target/bdd_top"
  for file in "$handoff"/manifest.tsv "$handoff"/bdd_channel/* "$handoff"/bdd_top/*; do
    ln -s "$(realpath "$file")" "$target/${file#"$handoff"/}"
  done
  echo "$target"
}

# Replace a linked file by the output of a command on it, and give the
# copy's manifest the new hash.
edit() {
  local target=$1 file=$2
  shift 2
  local source
  source=$(readlink -f "$target/$file")
  rm "$target/$file"
  "$@" < "$source" > "$target/$file"
  local hash
  hash=$(sha256sum < "$target/$file" | cut -d' ' -f1)
  local manifest
  manifest=$(cat "$target/manifest.tsv")
  rm "$target/manifest.tsv"
  printf '%s\n' "$manifest" | awk -F'\t' -v OFS='\t' -v file="$file" -v hash="$hash" \
    '$1 == file {$7 = hash} {print}' > "$target/manifest.tsv"
}

if [ ! -s "$handoff/manifest.tsv" ]; then
  echo "FAIL no hand-off in $handoff to take the cases from (make views)"
  echo "0 passed, 1 failed"
  exit 1
fi

# FILES AND TOOLS
expect_fail no_input '^FAIL no hand-off folder' bash scripts/handoff/run.sh
expect_fail missing_folder '^FAIL .* not found' bash scripts/handoff/run.sh "$build/none"

target=$(copy missing_lib)
rm "$target/bdd_top/bdd_top_fast.lib"
expect_fail missing_lib '^FAIL .*bdd_top_fast.lib not found' bash scripts/handoff/run.sh "$target"

target=$(copy no_tool)
expect_fail no_tool '^FAIL openroad not found' env PATH=/usr/bin:/bin bash scripts/handoff/run.sh "$target"

target=$(copy stale_manifest)
rm "$target/manifest.tsv"
grep -v '^bdd_top/bdd_top\.v' "$handoff/manifest.tsv" > "$target/manifest.tsv"
expect_fail stale_manifest '^FAIL manifest lists bdd_top/bdd_top.v 0 times' \
  env CHECK_CORNERS=typ bash scripts/handoff/run.sh "$target"

# PINS
target=$(copy lef_pin)
edit "$target" bdd_top/bdd_top.lef awk '/^  PIN pk_valid$/ {skip = 1} !skip {print} /^  END pk_valid$/ {skip = 0}'
expect_fail lef_pin '^FAIL bdd_top: LEF signal pins equal the netlist ports' \
  env CHECK_CORNERS=typ bash scripts/handoff/run.sh "$target"

target=$(copy lef_obstruction)
edit "$target" bdd_channel/bdd_channel.lef sed '/^ *OBS *$/,/^ *END *$/d'
expect_fail lef_obstruction '^FAIL bdd_channel: .*has no OBS section' \
  env CHECK_CORNERS=typ bash scripts/handoff/run.sh "$target"

target=$(copy netlist_port)
edit "$target" bdd_channel/bdd_channel.v sed 's/\bcand_ready\b/cand_take/g'
expect_fail netlist_port '^FAIL bdd_channel: LEF signal pins equal the netlist ports' \
  env CHECK_CORNERS=typ bash scripts/handoff/run.sh "$target"

target=$(copy gds_label)
mkdir -p "$build/gds_label"
"$python" -c '
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
cell = layout.cell("bdd_channel")
for layer in layout.layer_indexes():
    for shape in list(cell.shapes(layer).each(db.Shapes.STexts)):
        if shape.text.string == "seq_stall":
            cell.shapes(layer).erase(shape)
layout.write(sys.argv[2])
' "$(readlink -f "$handoff/bdd_channel/bdd_channel.gds")" "$build/gds_label/unlabelled.gds"
edit "$target" bdd_channel/bdd_channel.gds cat "$build/gds_label/unlabelled.gds"
expect_fail gds_label '^FAIL bdd_channel: GDS labels equal the LEF pins' \
  env CHECK_CORNERS=typ bash scripts/handoff/run.sh "$target"

# NAMES
# A clean copy passes. The planted copy names one net of the top after a
# source file under the checkout's absolute path, in the netlist and the
# SPEF alike, so that the SPEF still annotates it.
target=$(copy clean_names)
expect_pass clean_names '^PASS .*bdd_top/bdd_top\.v: no absolute path' \
  env CHECK_CORNERS=typ bash scripts/handoff/run.sh "$target"

plant='import re, sys
name = "net15$func$" + sys.argv[2] + "/rtl/top/bdd_top.v:1$1"
text = sys.stdin.read()
if sys.argv[1] == "spef":
    escaped = re.sub(r"([^A-Za-z0-9_])", lambda match: "\\" + match.group(1), name)
    text = re.sub(r"^(\*\d+) net15$", lambda match: match.group(1) + " " + escaped, text, count=1, flags=re.M)
else:
    text = re.sub(r"\bnet15\b", lambda match: "\\" + name + " ", text)
sys.stdout.write(text)'
target=$(copy absolute_name)
edit "$target" bdd_top/bdd_top.v "$python" -c "$plant" verilog "$(pwd -P)"
edit "$target" bdd_top/bdd_top_typ.spef "$python" -c "$plant" spef "$(pwd -P)"
expect_fail absolute_name '^FAIL .*bdd_top/bdd_top\.v: absolute path in [0-9]+ places' \
  env CHECK_CORNERS=typ bash scripts/handoff/run.sh "$target"

# ARCS
# The model's pk_ready setup moved to 999 ps, then its hold arc renamed.
setup_arc='/pin\("pk_ready"\)/ {pin = 1}
  pin && /setup_rising/ {arc = 1}
  arc && !done && /values\(/ {sub(/values\("[^"]*"\)/, "values(\"999\")"); done = 1}
  {print}'
target=$(copy input_arc)
edit "$target" bdd_top/bdd_top_typ.lib awk "$setup_arc"
expect_fail input_arc '^FAIL typ worst input arc pk_ready setup_rising' \
  env CHECK_CORNERS=typ bash scripts/handoff/run.sh "$target"

hold_arc='/pin\("pk_ready"\)/ {pin = 1}
  pin && !done && /hold_rising/ {sub(/hold_rising/, "non_seq_hold_rising"); done = 1}
  {print}'
target=$(copy missing_arc)
edit "$target" bdd_top/bdd_top_typ.lib awk "$hold_arc"
expect_fail missing_arc '^FAIL typ pk_ready: no hold_rising arc in the model' \
  env CHECK_CORNERS=typ bash scripts/handoff/run.sh "$target"

target=$(copy broken_lib)
edit "$target" bdd_top/bdd_top_typ.lib head -c 100000
expect_fail broken_lib '^FAIL bdd_top typ arc session ended' \
  env CHECK_CORNERS=typ bash scripts/handoff/run.sh "$target"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
