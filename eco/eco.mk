# FUNCTIONAL ECO
# A functional ECO on the top's final database: the patches eco/*.patch
# applied to a copy of the sources (eco/apply.sh), the changed registers'
# cones found by comparing the two syntheses (eco/cones.py), placed beside
# the cells that they connect to (eco/patch.tcl), routed (eco/route.tcl),
# repaired and finished. Release 1.3 was made this way (the MORE flag). Its
# patches are part of the sources since release 2.0, so eco/ holds no patch
# and make eco1 stops until one is written. Release 1.3's patches and its
# sign-off configuration are kept in eco/release-1.3, outside the build and
# CI; they run at commit d4c8f02 (tag release-1.3), as eco/*.patch and
# signoff/bdd_top_eco1.toml there. Every stage is keyed by the
# content of what it reads, as the flow's stages are.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_START := $(TOP)/results/6_final.odb
ECO1_PATCHES := $(wildcard eco/*.patch)
ECO1_WORK := $(FLOW_BUILD)/flow/bdd_top_eco1
ECO1_RESULTS := $(ECO1_WORK)/results/asap7/bdd_top/base
ECO1_REPORTS := $(ECO1_WORK)/reports/asap7/bdd_top/base

# $(call eco1_orfs[,DONT_USE]) runs the flow's make on the top's settings in
# a work tree of the ECO's own, so that the release's logs and reports stay.
eco1_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/bdd_top/config.mk \
  WORK_HOME=$(ECO1_WORK) \
  BDD_ROOT=$(CURDIR) \
  BDD_CHANNEL_VIEWS=$(CURDIR)/$(CHANNEL)/views \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(or $(1),$(FLOW_DONT_USE))'

# $(call eco1_run,SCRIPT,DATABASE,LOG) runs one of our scripts on a database.
eco1_run = $(call eco1_orfs) run RUN_SCRIPT=$(CURDIR)/$(1) BDD_CHECK_DB=$(CURDIR)/$(2) \
  RUN_LOG_NAME_STEM=$(3)

.PHONY: eco1 eco1-src eco1-synth eco1-patch eco1-route eco1-repair eco1-final

eco1: $(ECO1)/final.odb
eco1-src: $(ECO1)/src.stamp
eco1-synth: $(ECO1)/synth.v
eco1-patch: $(ECO1)/patch.odb
eco1-route: $(ECO1)/route.odb
eco1-repair: $(ECO1)/eco.odb
eco1-final: $(ECO1)/final.odb

# PATCHED SOURCES
$(ECO1)/src.key: FORCE
	@flow/stage_key $@ /dev/null '' eco/apply.sh $(ECO1_PATCHES) $(RTL_FILES) \
	  $(wildcard model/*.py) tb/bdd_tb.v tb/bench_runs.txt tb/run.sh designs/bdd_top.json

$(ECO1)/src.stamp: $(ECO1)/src.key
	@test -n "$(ECO1_PATCHES)" || { echo "eco1: no patch in eco/ (an ECO starts from eco/*.patch)"; exit 1; }
	PYTHON=$(PYTHON) eco/apply.sh $(ECO1_SRC)
	cp $< $@

ECO1_RTL = $(sort $(wildcard $(ECO1_SRC)/rtl/common/*.v)) $(sort $(wildcard $(ECO1_SRC)/rtl/top/*.v))

# SYNTHESIS
# The top's own synthesis settings on the patched RTL, with the channel a
# black box as in the release.
$(ECO1)/synth.key: $(ECO1)/src.stamp FORCE
	@flow/stage_key $@ $(TOP_CONFIG) DESIGN,SYNTHESIS $(ECO1)/src.stamp $(CHANNEL_VIEWS)

$(ECO1)/synth.v: $(ECO1)/synth.key
	$(call eco1_orfs,$(FLOW_SYNTH_DONT_USE)) VERILOG_FILES='$(addprefix $(CURDIR)/,$(ECO1_RTL))' \
	  do-yosys-canonicalize do-yosys
	cp $(ECO1_REPORTS)/synth_stat.txt $(ECO1)/synth_stat.txt
	cp $(ECO1_RESULTS)/1_2_yosys.v $@

# PATCH
# The changed registers' cones go into release 1.2's final database, and the
# new cells are placed in free space beside the cells that they connect to.
ECO1_KIT := $(FLOW_HOME)/platforms/asap7
ECO1_CONES = $(PYTHON) $(CURDIR)/eco/cones.py --old $(CURDIR)/$(TOP)/synth.v --new $(CURDIR)/$(ECO1)/synth.v \
  $(foreach group,AO INVBUF OA SEQ SIMPLE,--model $(wildcard $(ECO1_KIT)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_*.v) \
    --liberty $(wildcard $(ECO1_KIT)/lib/NLDM/asap7sc7p5t_$(group)_RVT_TT_*)) \
  --lef $(ECO1_KIT)/lef/fakeram_256x128.lef --lef $(CURDIR)/$(CHANNEL)/views/bdd_channel.lef

$(ECO1)/patch.key: $(ECO1)/synth.v FORCE
	@flow/stage_key $@ $(TOP_CONFIG) DESIGN,PLACEMENT $(ECO1)/synth.v $(TOP)/synth.v $(ECO1_START) \
	  eco/cones.py eco/patch.tcl flow/scan_cells.tcl scripts/scan_flush/scan_flush.py $(CHANNEL)/views/bdd_channel.lef

$(ECO1)/patch.odb: $(ECO1)/patch.key
	$(call eco1_run,eco/patch.tcl,$(ECO1_START),eco1_patch) BDD_ECO_DIR=$(CURDIR)/$(ECO1) \
	  BDD_ECO_CONES='$(ECO1_CONES)' BDD_ECO_REPORT=$(CURDIR)/$(ECO1)/patch.rpt BDD_ECO_DB=$(CURDIR)/$(ECO1)/patch.new.odb
	mv $(ECO1)/patch.new.odb $@

# ROUTE
$(ECO1)/route.key: $(ECO1)/patch.odb FORCE
	@flow/stage_key $@ $(TOP_CONFIG) DESIGN,ROUTING $(ECO1)/patch.odb eco/route.tcl

$(ECO1)/route.odb: $(ECO1)/route.key
	$(call eco1_run,eco/route.tcl,$(ECO1)/patch.odb,eco1_route) BDD_ECO_DB=$(CURDIR)/$(ECO1)/route.new.odb
	cp $(TOP)/route.sdc $(ECO1)/route.sdc
	mv $(ECO1)/route.new.odb $@

# TIMING REPAIR
# The flow's own ECO repair on the routed patch, timed before and after
# in both modes at SS and FF with a fresh extraction (flow/eco.mk). It
# keeps no margin, so that only what the patch broke is repaired, and it
# routes the nets that it changes incrementally. With the flow's slew and
# capacitance margins of 20%, repair_design resized a buffer that the patch
# does not reach (place14252, run eco-1), so those margins are 0 here too.
ECO1_REPAIR_SETTINGS := BDD_ECO_REROUTE_ALL=0 BDD_ECO_SETUP_MARGIN=0 BDD_ECO_HOLD_MARGIN=0 BDD_ECO_SETUP_ROUNDS=1 \
  SLEW_MARGIN=0 CAP_MARGIN=0

# $(call eco1_time,DATABASE,STAGE,MODE,REPORT)
eco1_time = $(call eco1_run,flow/eco.tcl,$(1),eco1_timing_$(2)_$(3)) \
  BDD_ECO_STAGE=$(2) BDD_ECO_MODE=$(3) BDD_ECO_SDC=$(CURDIR)/constraints/bdd_top.$(3).sdc \
  BDD_ECO_REPORT=$(CURDIR)/$(4) BDD_ECO_SPEF=$(CURDIR)/$(ECO1)/$(2).spef

# The settings are keyed by a file that changes only with them.
$(ECO1)/repair_settings.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(ECO1_REPAIR_SETTINGS)' | cmp -s - $@ || echo '$(ECO1_REPAIR_SETTINGS)' > $@

$(ECO1)/eco.key: $(ECO1)/route.odb $(ECO1)/repair_settings.txt FORCE
	@flow/stage_key $@ $(TOP_CONFIG) 'DESIGN,CLOCK TREE,ROUTING' $(ECO1)/route.odb flow/eco.tcl \
	  $(TOP_SDC) $(CHANNEL_VIEWS) $(ECO1)/repair_settings.txt

$(ECO1)/eco.odb: $(ECO1)/eco.key
	rm -f $(ECO1)/eco.rpt $(ECO1)/eco.rpt.new $(ECO1)/eco.new.odb $(ECO1)/route.spef $(ECO1)/eco.spef
	$(call eco1_time,$(ECO1)/route.odb,route,func,$(ECO1)/eco.rpt.new)
	$(call eco1_time,$(ECO1)/route.odb,route,shift,$(ECO1)/eco.rpt.new)
	$(call eco1_run,flow/eco.tcl,$(ECO1)/route.odb,eco1_repair) $(ECO1_REPAIR_SETTINGS) \
	  BDD_ECO_DB=$(CURDIR)/$(ECO1)/eco.new.odb BDD_ECO_SPEF=$(CURDIR)/$(ECO1)/route.spef
	$(call eco1_time,$(ECO1)/eco.new.odb,eco,func,$(ECO1)/eco.rpt.new)
	$(call eco1_time,$(ECO1)/eco.new.odb,eco,shift,$(ECO1)/eco.rpt.new)
	rm -f $(ECO1)/route.spef $(ECO1)/eco.spef
	mv $(ECO1)/eco.rpt.new $(ECO1)/eco.rpt
	mv $(ECO1)/eco.new.odb $@

# FINISHING
# As the release finishes the top: fill, reports, extraction and the GDS
# with the channel's layout merged. results/ holds what sign-off reads,
# with the ECO's synthesis as the synthesized netlist.
$(ECO1)/final.key: $(ECO1)/eco.odb FORCE
	@flow/stage_key $@ $(TOP_CONFIG) DESIGN,ROUTING,FINISHING $(ECO1)/eco.odb $(ECO1)/synth.v $(CHANNEL_VIEWS)

$(ECO1)/final.odb: $(ECO1)/final.key
	mkdir -p $(ECO1_RESULTS)
	cp $(ECO1)/eco.odb $(ECO1_RESULTS)/5_route.odb
	cp $(ECO1)/route.sdc $(ECO1_RESULTS)/5_route.sdc
	$(call eco1_orfs) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(ECO1)/results
	cp $(ECO1)/synth.v $(ECO1)/results/1_synth.v
	cp $(addprefix $(ECO1_RESULTS)/6_final.,odb gds v sdc spef) $(ECO1)/results/
	cp $(ECO1_RESULTS)/6_final.odb $@

# SELFTEST
# Needs the release's and the ECO's syntheses.
.PHONY: eco1-selftest

eco1-selftest: $(ECO1)/synth.v
	BUILD_DIR=build/eco1_selftest OLD_NETLIST=$(TOP)/synth.v NEW_NETLIST=$(ECO1)/synth.v bash eco/selftest.sh

# PATCH PATHS
# Setup and hold slack at SS and FF at each input of the new registers and
# at pk_data[35], on the final layout in func mode.
.PHONY: eco1-paths

eco1-paths: $(ECO1)/final.odb
	$(call eco1_run,eco/paths.tcl,$(ECO1)/results/6_final.odb,eco1_paths) \
	  BDD_PATHS_SDC=$(CURDIR)/constraints/bdd_top.func.sdc BDD_PATHS_SPEF=$(CURDIR)/$(ECO1)/paths.spef \
	  BDD_PATHS_REPORT=$(CURDIR)/$(ECO1)/paths.rpt BDD_ECO_PATCH_REPORT=$(CURDIR)/$(ECO1)/patch.rpt
	rm -f $(ECO1)/paths.spef
	cat $(ECO1)/paths.rpt
