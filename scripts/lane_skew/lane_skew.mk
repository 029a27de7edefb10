# LANE SKEW
# Each lane against its forwarded clock at its capture flops, SS and FF.
# The table is also written as a document, named after RUN.
LANE_SKEW_CHANNEL ?= build/bdd_channel/results/6_final.odb
LANE_SKEW_TOP ?= build/bdd_top/results/6_final.odb
LANE_SKEW_VIEWS ?= build/bdd_channel/views
LANE_SKEW_OUT ?= build/lane_skew/run
LANE_SKEW_RST ?= doc/lane_skew.rst

.PHONY: lane-skew lane-skew-selftest

lane-skew:
	BUILD_DIR=$(LANE_SKEW_OUT) CHANNEL_VIEWS=$(LANE_SKEW_VIEWS) \
	  LANE_SKEW_RST=$(LANE_SKEW_RST) LANE_SKEW_RUN='$(or $(RUN),unnamed)' \
	  bash scripts/lane_skew/run.sh $(LANE_SKEW_CHANNEL) $(LANE_SKEW_TOP)

lane-skew-selftest:
	bash scripts/lane_skew/selftest.sh
