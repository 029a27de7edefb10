# HAND-OFF FILES
# Every view is written from the build's routed layouts, one corner a
# session. Logs and session folders go to HANDOFF_WORK.
HANDOFF_WORK ?= $(HANDOFF)_work
HANDOFF_CORNERS := slow fast typ
HANDOFF_MODES := func shift
HANDOFF_RUNS = $(RUN)$(if $(filter-out $(RUN),$(CHANNEL_RUN)), with $(CHANNEL_RUN))
# The top ships from its own layout (HANDOFF_TOP = bdd_top); another build
# folder under VIEWS_BUILD can be named instead.
HANDOFF_TOP ?= bdd_top
handoff_results = $(VIEWS_BUILD)/$(if $(filter bdd_top,$(1)),$(HANDOFF_TOP),$(1))/results

# $(call handoff_session,LOG,SCRIPT) runs one of our scripts in openroad and
# shows the end of its log when it fails.
handoff_session = openroad -threads $(FLOW_THREADS) -no_init -exit scripts/handoff/$(2) > $(1) 2>&1 \
  || { tail -5 $(1); exit 1; }

# $(call handoff_views,LEVEL,CORNER) writes the level's timing model at one
# corner (and its abstract at SS) with the flow's view script, from the
# extracted SPEF of that corner. The top reads the hand-off channel views.
handoff_views = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(abspath $(HANDOFF_WORK))/flow/$(1) \
  BDD_ROOT=$(CURDIR) \
  BDD_CHANNEL_VIEWS=$(abspath $(HANDOFF))/bdd_channel \
  NUM_CORES=$(FLOW_THREADS) \
  run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_$(2) \
  BDD_CHECK_DB=$(abspath $(call handoff_results,$(1)))/6_final.odb \
  BDD_VIEW_CORNER=$(2) BDD_VIEWS_DIR=$(abspath $(HANDOFF))/$(1) \
  BDD_VIEW_SPEF=$(abspath $(HANDOFF_WORK))/spef/$(1)_$(2).spef > $(HANDOFF_WORK)/$(1)_views_$(2).log 2>&1 \
  || { tail -5 $(HANDOFF_WORK)/$(1)_views_$(2).log; exit 1; }

handoff_extra_libs = $(if $(filter bdd_top,$(1)),$(HANDOFF)/bdd_channel/bdd_channel_$(2).lib)

# LEVELS
# $(call handoff_level,LEVEL) gives the rules of one level's files.
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(call handoff_results,$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

# The netlist and SPEF copies name Yosys's generated wires by source paths
# relative to the checkout, so the hand-off does not depend on the folder it
# was built in. The views and constraints are written from the SPEF as
# extracted, whose names match the layout's.
$(HANDOFF)/$(1)/$(1).v: $(call handoff_results,$(1))/6_final.v scripts/handoff/paths.py
	mkdir -p $$(@D)
	$(PYTHON) scripts/handoff/paths.py relative $$< $$@

$(HANDOFF_WORK)/spef/$(1)_%.spef: $(call handoff_results,$(1))/6_final.odb scripts/handoff/extract.tcl
	mkdir -p $$(@D)
	BDD_DB=$$< BDD_CORNER=$$* BDD_SPEF_OUT=$$@ FLOW_HOME=$(FLOW_HOME) \
	  $$(call handoff_session,$(HANDOFF_WORK)/$(1)_extract_$$*.log,extract.tcl)

$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF_WORK)/spef/$(1)_%.spef scripts/handoff/paths.py
	mkdir -p $$(@D)
	$(PYTHON) scripts/handoff/paths.py relative $$< $$@

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/spef/$(1)_$(corner).spef)

$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF_WORK)/spef/$(1)_%.spef $(call handoff_results,$(1))/6_final.odb \
  flow/write_views.tcl constraints/$(1).func.sdc $(if $(filter bdd_top,$(1)),$(HANDOFF)/bdd_channel/bdd_channel_%.lib)
	$$(call handoff_views,$(1),$$*)

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/$(1)_slow.lib
	test -s $$@ && touch $$@

HANDOFF_FILES += $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)))
endef

# $(call handoff_sdc,LEVEL,MODE,CORNER,RUN) writes the constraints of one
# mode as they stand at the level's pins at one corner.
define handoff_sdc
$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_WORK)/spef/$(1)_$(3).spef constraints/$(1).$(2).sdc \
  scripts/handoff/boundary_sdc.tcl $(call handoff_extra_libs,$(1),$(3))
	BDD_DB=$(call handoff_results,$(1))/6_final.odb BDD_SPEF=$(HANDOFF_WORK)/spef/$(1)_$(3).spef \
	  BDD_CORNER=$(3) BDD_SDC=constraints/$(1).$(2).sdc BDD_SDC_OUT=$$@ \
	  BDD_EXTRA_LIBS='$(call handoff_extra_libs,$(1),$(3))' BDD_RUN='$(4)' FLOW_HOME=$(FLOW_HOME) \
	  $$(call handoff_session,$(HANDOFF_WORK)/$(1)_sdc_$(2)_$(3).log,boundary_sdc.tcl)
endef

$(eval $(call handoff_level,bdd_channel))
$(eval $(call handoff_level,bdd_top))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_sdc,bdd_channel,$(mode),$(corner),$(CHANNEL_RUN))) \
  $(eval $(call handoff_sdc,bdd_top,$(mode),$(corner),$(RUN)))))

# LANE TABLE
# The lane table is written whatever its verdict, which make signoff judges.
$(HANDOFF)/bdd_top/lane_skew.rst: $(call handoff_results,bdd_channel)/6_final.odb \
  $(call handoff_results,bdd_top)/6_final.odb scripts/lane_skew/lane_skew.tcl scripts/lane_skew/write_table.tcl
	-$(MAKE) --no-print-directory lane-skew RUN='$(HANDOFF_RUNS)' \
	  LANE_SKEW_CHANNEL=$(call handoff_results,bdd_channel)/6_final.odb \
	  LANE_SKEW_TOP=$(call handoff_results,bdd_top)/6_final.odb \
	  LANE_SKEW_VIEWS=$(VIEWS_BUILD)/bdd_channel/views LANE_SKEW_OUT=$(HANDOFF_WORK)/lane_skew
	mkdir -p $(@D)
	cp $(LANE_SKEW_RST) $@

HANDOFF_FILES += $(HANDOFF)/bdd_top/lane_skew.rst

# MANIFEST AND CHECK
.PHONY: handoff handoff-check handoff-selftest

handoff: $(HANDOFF_FILES)
	bash scripts/handoff/manifest.sh $(HANDOFF) '$(RUN)' '$(CHANNEL_RUN)' $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES))

handoff-check:
	BUILD_DIR=$(HANDOFF_WORK)/check bash scripts/handoff/run.sh $(HANDOFF)

handoff-selftest:
	BUILD_DIR=$(HANDOFF_WORK)/selftest HANDOFF=$(HANDOFF) bash scripts/handoff/selftest.sh
