#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
CELLS="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
OUT=build/link
mkdir -p "$OUT"

SOURCES=(
  tests/link/tb_link.v
  rtl/channel/bdd_link.v
  rtl/channel/bdd_rx_capture.v
  rtl/channel/bdd_rx_bin.v
  rtl/channel/bdd_async_fifo.v
  rtl/channel/bdd_tile_writer.v
  rtl/common/bdd_sync.v
  rtl/common/bdd_reset_sync.v
  rtl/common/bdd_clock_gate.v
)

passed=0
failed=0
for channel in 0 1 2 3; do
  iverilog -g2012 -s tb_link -P tb_link.CHANNEL=$channel -o "$OUT/tb_link_$channel.vvp" \
    "${SOURCES[@]}" "$CELLS" 2> "$OUT/iverilog_$channel.log" || { cat "$OUT/iverilog_$channel.log"; exit 1; }
  plusargs=()
  if [ "$channel" = 1 ]; then
    plusargs=(+dump)
  fi
  vvp -n "$OUT/tb_link_$channel.vvp" "${plusargs[@]}" | tee "$OUT/sim_$channel.log" | grep -E "^(ERROR|RESULT|channel)" || true
  if grep -q "^RESULT PASS" "$OUT/sim_$channel.log" && ! grep -q "^ERROR" "$OUT/sim_$channel.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# Tile words of the dumped good frame against the reference model
if python3 tests/link/check_words.py --channel 1 --pixels "$OUT/pixels.hex" --words "$OUT/words.txt"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

echo "link: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
