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

# UNITS
# With PICTURE_UNITS set, the standard cells are drawn in the colour of their
# unit beside a legend, and the cells and area of each unit are printed. The
# legend names the units, so labels are not drawn in this mode.
if [ -n "${PICTURE_UNITS:-}" ]; then
  if ! PICTURE_DB=$db PICTURE_MVG=$work/units.mvg PICTURE_LEGEND=$work/legend.txt PICTURE_WIDTH=${WIDTH:-1600} \
    openroad -threads 2 -no_init -exit "$(dirname "$0")/units.tcl" > "$work/log" 2>&1 || ! grep -q '^DONE ' "$work/log"; then
    echo "FAIL $db not read"
    grep -m 3 -iE 'error' "$work/log" || true
    exit 1
  fi
  sed -n '/^unit /,/^total /p' "$work/log"
  convert -size "${WIDTH:-1600}x" "mvg:$work/units.mvg" "$work/full.png"
  [ -s "$work/full.png" ] || { echo "FAIL no picture written"; exit 1; }
  width=$(identify -format '%w' "$work/full.png")
  point=$((width / 28))

  # Legend rows of a swatch and a unit with its share of the cell area
  line=$((point * 3 / 2))
  rows=$(wc -l < "$work/legend.txt")
  draw=()
  row=0
  while IFS='|' read -r color label; do
    top=$((line / 2 + row * line))
    draw+=(-fill "$color" -stroke black -draw "rectangle $point,$top $((point * 2)),$((top + point))")
    draw+=(-stroke none -fill black -annotate "+$((point * 5 / 2))+$((top + point * 9 / 10))" "$label")
    row=$((row + 1))
  done < "$work/legend.txt"
  convert -size "$((point * 18))x$((rows * line + line))" xc:white -font DejaVu-Sans -pointsize "$point" \
    "${draw[@]}" "$work/legend.png"
  convert "$work/full.png" "$work/legend.png" -background white -gravity north +append \
    +repage -resize "${SIZE:-1000}x" -colors 128 "PNG8:$out"
  echo "PASS $out"
  exit 0
fi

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
