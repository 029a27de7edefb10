#!/usr/bin/env bash
# run.sh DATABASE OUT.png [LABEL X Y]... : a small picture of a layout, with
# labels at fractions of its width and height.
set -euo pipefail
[ $# -ge 2 ] || { echo "FAIL run.sh DATABASE OUT.png [LABEL X Y]..."; exit 1; }
db=$1
out=$2
shift 2
[ -f "$db" ] || { echo "FAIL $db not found"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
PICTURE_DB=$db PICTURE_OUT=$work/full.png PICTURE_WIDTH=${WIDTH:-1600} QT_QPA_PLATFORM=offscreen \
  openroad -no_init -exit "$(dirname "$0")/layout.tcl" > "$work/log" 2>&1
[ -s "$work/full.png" ] || { echo "FAIL no picture written"; tail -5 "$work/log"; exit 1; }
size=$(identify -format '%w %h' "$work/full.png")
width=${size% *}
height=${size#* }
args=()
while [ $# -ge 3 ]; do
  x=$(awk -v f="$2" -v w="$width" 'BEGIN { printf "%d", f * w }')
  y=$(awk -v f="$3" -v h="$height" 'BEGIN { printf "%d", f * h }')
  args+=(-annotate "+$x+$y" "$1")
  shift 3
done
convert "$work/full.png" -font DejaVu-Sans -fill white -undercolor '#000000a0' -pointsize $((width / 45)) "${args[@]}" \
  -resize "${SIZE:-720}x" -colors 128 "PNG8:$out"
echo "PASS $out"
