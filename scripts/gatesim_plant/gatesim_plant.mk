# PLANTED BANK CONFLICT
# The channel's netlist with a read bank bit tied low must trip the crossbar
# assertion in the top's RTL, from a random start.
GATESIM_PLANT_NETLIST ?= build/bdd_channel/results/6_final.v

.PHONY: gatesim-plant gatesim-plant-selftest

gatesim-plant:
	BUILD_DIR=build/gatesim_plant/planted bash scripts/gatesim_plant/run.sh $(GATESIM_PLANT_NETLIST)

gatesim-plant-selftest:
	bash scripts/gatesim_plant/selftest.sh $(GATESIM_PLANT_NETLIST)
