# SCAN SHIFT SIMULATION
# The chains are stitched after global placement, so the channel is checked
# on its placed database. The top needs its netlist followed by the channel's.
SCAN_FLUSH_CHANNEL ?= build/bdd_channel/place.odb
SCAN_FLUSH_TOP ?=

.PHONY: scan-flush scan-flush-channel scan-flush-top

scan-flush: scan-flush-channel scan-flush-top

scan-flush-channel:
	BUILD_DIR=build/scan_flush/bdd_channel bash scripts/scan_flush/run.sh $(SCAN_FLUSH_CHANNEL)

scan-flush-top:
	BUILD_DIR=build/scan_flush/bdd_top bash scripts/scan_flush/run.sh $(SCAN_FLUSH_TOP)
