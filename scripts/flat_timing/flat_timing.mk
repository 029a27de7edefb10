# FLAT TIMING
# The top with its four channel copies, both modes at SS and FF.
FLAT_TIMING_TOP_NETLIST ?= build/bdd_top/results/6_final.v
FLAT_TIMING_TOP_SPEF ?= build/bdd_top/results/6_final.spef
FLAT_TIMING_CHANNEL_NETLIST ?= build/bdd_channel/results/6_final.v
FLAT_TIMING_CHANNEL_SPEF ?= build/bdd_channel/results/6_final.spef

.PHONY: flat-timing flat-timing-selftest flat-timing-placed flat-timing-cts

flat-timing:
	BUILD_DIR=build/flat_timing/run bash scripts/flat_timing/run.sh \
	  $(FLAT_TIMING_TOP_NETLIST) $(FLAT_TIMING_TOP_SPEF) $(FLAT_TIMING_CHANNEL_NETLIST) $(FLAT_TIMING_CHANNEL_SPEF)

flat-timing-selftest:
	bash scripts/flat_timing/selftest.sh

# The placed levels with ideal clocks and their placement estimates, for the
# bank paths across the partition boundary before either level is routed.
FLAT_PLACED := build/flat_timing/placed

flat-timing-placed:
	mkdir -p $(FLAT_PLACED)
	$(call orfs_run,bdd_channel,scripts/flat_timing/write_placed.tcl,build/bdd_channel/place.odb,flat_placed) \
	  BDD_EXPORT=$(CURDIR)/$(FLAT_PLACED)/channel
	$(call orfs_run,bdd_top,scripts/flat_timing/write_placed.tcl,build/bdd_top/place.odb,flat_placed) \
	  BDD_EXPORT=$(CURDIR)/$(FLAT_PLACED)/top
	BUILD_DIR=build/flat_timing/placed_run BDD_IDEAL_CLOCKS=1 bash scripts/flat_timing/run.sh \
	  $(FLAT_PLACED)/top.v $(FLAT_PLACED)/top_slow.spef $(FLAT_PLACED)/channel.v $(FLAT_PLACED)/channel_slow.spef

# The top after its tree, with its placement estimates and propagated
# clocks, against the routed channel: each tree is judged here before the
# top is routed.
flat-timing-cts:
	mkdir -p $(FLAT_PLACED)
	$(call orfs_run,bdd_top,scripts/flat_timing/write_placed.tcl,build/bdd_top/cts.odb,flat_cts) \
	  BDD_EXPORT=$(CURDIR)/$(FLAT_PLACED)/top_cts
	BUILD_DIR=build/flat_timing/cts_run bash scripts/flat_timing/run.sh \
	  $(FLAT_PLACED)/top_cts.v $(FLAT_PLACED)/top_cts_slow.spef $(FLAT_TIMING_CHANNEL_NETLIST) $(FLAT_TIMING_CHANNEL_SPEF)
