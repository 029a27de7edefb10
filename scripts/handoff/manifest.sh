#!/usr/bin/env bash
set -euo pipefail

handoff=$1
run=$2
channel_run=$3
shift 3

commit=$(git rev-parse HEAD)
changed=$(git status --porcelain --untracked-files=no | awk '{print $2}' | paste -sd ' ' -)

corner_name() {
  case $1 in
    slow) echo SS ;;
    fast) echo FF ;;
    typ) echo TT ;;
  esac
}

# ROWS
# Level, corner and mode follow from each file's name.
{
  echo "# Hand-off views of bdd_top, listed by scripts/handoff/manifest.sh (make views)."
  echo "# Views written at commit $commit."
  if [ -n "$changed" ]; then
    echo "# The checkout differed from that commit in: $changed"
  fi
  printf 'file\tlevel\tcorner\tmode\trun\tcommit\tsha256\n'
  for file in "$@"; do
    [ -s "$handoff/$file" ] || { echo "$handoff/$file missing or empty" >&2; exit 1; }
    level=${file%%/*}
    name=$(basename "$file")
    corner=all
    mode=all
    case $name in
      *_func_*.sdc | *_shift_*.sdc)
        stem=${name%.sdc}
        corner=$(corner_name "${stem##*_}")
        mode=$(echo "$stem" | awk -F_ '{print $(NF-1)}') ;;
      *.lib)
        corner=$(corner_name "$(basename "$name" .lib | awk -F_ '{print $NF}')")
        mode=func ;;
      *.spef)
        corner=$(corner_name "$(basename "$name" .spef | awk -F_ '{print $NF}')") ;;
      lane_skew.rst)
        corner="SS FF"
        mode=func ;;
    esac
    level_run=$run
    [ "$level" = bdd_channel ] && level_run=$channel_run
    printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$file" "$level" "$corner" "$mode" "$level_run" "$commit" \
      "$(sha256sum < "$handoff/$file" | cut -d' ' -f1)"
  done
} > "$handoff/manifest.tsv.new"
mv "$handoff/manifest.tsv.new" "$handoff/manifest.tsv"
echo "manifest: $# files in $handoff/manifest.tsv"
