# VIEW AGAINST FLAT TIMING
# The worst paths across the channel boundary, timed with the channel views
# and flat, at SS (setup and hold) and FF (hold).
VIEW_COMPARE_TOP_NETLIST ?= build/bdd_top/results/6_final.v
VIEW_COMPARE_TOP_SPEF ?= build/bdd_top/results/6_final.spef
VIEW_COMPARE_CHANNEL_NETLIST ?= build/bdd_channel/results/6_final.v
VIEW_COMPARE_CHANNEL_SPEF ?= build/bdd_channel/results/6_final.spef
VIEW_COMPARE_VIEWS ?= build/bdd_channel/views
VIEW_COMPARE_THRESHOLD ?= 10

.PHONY: view-compare view-compare-selftest

view-compare:
	BUILD_DIR=build/view_compare/run THRESHOLD=$(VIEW_COMPARE_THRESHOLD) bash scripts/view_compare/run.sh \
	  $(VIEW_COMPARE_TOP_NETLIST) $(VIEW_COMPARE_TOP_SPEF) $(VIEW_COMPARE_CHANNEL_NETLIST) $(VIEW_COMPARE_CHANNEL_SPEF) \
	  $(VIEW_COMPARE_VIEWS)

view-compare-selftest:
	bash scripts/view_compare/selftest.sh
