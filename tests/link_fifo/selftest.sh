#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

# The check must fail on a bound below the occupancy and on a core period
# at which the FIFO fills, and pass on the specified figures.
export OUT=${OUT:-build/link_fifo}
failed=0

bash tests/link_fifo/run.sh 2.222 3 7 >/dev/null || { echo "selftest: specified figures fail"; failed=1; }
BUILD=0 bash tests/link_fifo/run.sh 2.222 3 2 >/dev/null && { echo "selftest: a bound of 2 entries passed"; failed=1; }
BUILD=0 bash tests/link_fifo/run.sh 3.0 3 7 >/dev/null && { echo "selftest: a 3.0 ns core period passed"; failed=1; }

[ "$failed" = 0 ] && echo "link FIFO selftest: PASS" || echo "link FIFO selftest: FAIL"
exit "$failed"
