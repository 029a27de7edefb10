# LANE SKEW
# Each lane against its forwarded clock at its capture flops, SS and FF.
LANE_SKEW_CHANNEL ?= build/bdd_channel/results/6_final.odb
LANE_SKEW_TOP ?= build/bdd_top/results/6_final.odb
LANE_SKEW_VIEWS ?= build/bdd_channel/views

.PHONY: lane-skew lane-skew-selftest

lane-skew:
	BUILD_DIR=build/lane_skew/run CHANNEL_VIEWS=$(LANE_SKEW_VIEWS) \
	  bash scripts/lane_skew/run.sh $(LANE_SKEW_CHANNEL) $(LANE_SKEW_TOP)

lane-skew-selftest:
	bash scripts/lane_skew/selftest.sh
