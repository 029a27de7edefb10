# UTILIZATION AND SLVT
# The channel is held to its 58% target within the three points that the
# floorplan check allows, on the placed database from which its outline
# follows; the full build checks SLVT (at most 28% of cells at every level)
# on the routed databases with the utilization limit lifted.
UTILIZATION_CHANNEL ?= build/bdd_channel/results/6_final.odb
UTILIZATION_TOP ?= build/bdd_top/results/6_final.odb
UTILIZATION_MAX ?= 0.61
UTILIZATION_SLVT_MAX ?= 0.28

.PHONY: utilization utilization-selftest

utilization:
	BUILD_DIR=build/utilization/run bash scripts/utilization/run.sh \
	  --utilization $(UTILIZATION_MAX) --slvt $(UTILIZATION_SLVT_MAX) $(UTILIZATION_CHANNEL) $(UTILIZATION_TOP)

utilization-selftest:
	bash scripts/utilization/selftest.sh
