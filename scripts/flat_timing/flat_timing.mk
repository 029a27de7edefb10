# FLAT TIMING
# The top with its four channel copies, both modes at SS and FF.
FLAT_TIMING_TOP_NETLIST ?= build/bdd_top/results/6_final.v
FLAT_TIMING_TOP_SPEF ?= build/bdd_top/results/6_final.spef
FLAT_TIMING_CHANNEL_NETLIST ?= build/bdd_channel/results/6_final.v
FLAT_TIMING_CHANNEL_SPEF ?= build/bdd_channel/results/6_final.spef

.PHONY: flat-timing flat-timing-selftest

flat-timing:
	BUILD_DIR=build/flat_timing/run bash scripts/flat_timing/run.sh \
	  $(FLAT_TIMING_TOP_NETLIST) $(FLAT_TIMING_TOP_SPEF) $(FLAT_TIMING_CHANNEL_NETLIST) $(FLAT_TIMING_CHANNEL_SPEF)

flat-timing-selftest:
	bash scripts/flat_timing/selftest.sh
