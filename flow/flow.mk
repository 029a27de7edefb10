# ORFS DRIVER
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= $(or $(THREADS),8)
FLOW_BUILD := $(CURDIR)/build

# The platform sets its own list, so ours goes on the command line. DFFHQx4
# and DFFLQx4 have no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# SLVT is kept out of synthesis and left to the timing repairs, which swap
# it in only where a path needs it. Mapped freely, it took a third of the
# channel's cells, above the 28% limit.
FLOW_SYNTH_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL

export STAGE_SETTINGS := $(FLOW_SYNTH_DONT_USE)

# $(call orfs,LEVEL[,DONT_USE]) runs the flow's make for one level in its
# own work tree.
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(FLOW_BUILD)/flow/$(1) \
  BDD_ROOT=$(CURDIR) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(or $(2),$(FLOW_DONT_USE))'

orfs_results = build/flow/$(1)/results/asap7/$(1)/base
orfs_reports = build/flow/$(1)/reports/asap7/$(1)/base

# $(call orfs_run,LEVEL,SCRIPT,DATABASE,LOG) runs one of our scripts on a
# database with the level's flow settings.
orfs_run = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/$(2) BDD_CHECK_DB=$(CURDIR)/$(3) \
  RUN_LOG_NAME_STEM=$(4)

include flow/eco.mk

.PHONY: FORCE channel-synth channel-floorplan channel-global-place channel-place channel-views \
        channel-cts channel-grt channel-route channel-eco channel-final \
        channel-ci channel-check top-synth top-floorplan top-global-place top-place top-ci \
        top-check top-cts top-grt top-route top-eco top-flat-repair top-final top-views cells-by-unit

FORCE:

# BACK END
# $(call backend,LEVEL,DIR,CONFIG,SDC,VIEWS) gives a level its clock tree,
# global route, detailed route, ECO and finishing stages, each restarted only
# when the content of its inputs changes. VIEWS are the timing views of the
# blocks inside the level, which every stage times through. The clock tree stage moves the port
# budgets to the tree's mean arrival and repairs timing in POST_CTS_TCL.
# Global route runs on its own, so that overflow is judged before the
# detailed router starts. The ECO stage (flow/eco.mk) repairs what the
# routed database still misses, and finishing starts from its database.
# Finishing copies what sign-off and the top read to DIR/results. The routed
# SDC is kept beside the routed database, since finishing reads it with
# whichever database it starts from.
# LEVEL_FINAL_FROM = route finishes a level from its routed database and
# leaves the ECO stage out; FINAL_FROM sets both levels. The top finishes
# from its flat repair, which follows the ECO stage.
bdd_channel_FINAL_FROM ?= $(or $(FINAL_FROM),eco)
bdd_top_FINAL_FROM ?= $(or $(FINAL_FROM),flat_repair)

define backend
$(2)/cts.key: $(2)/place.odb FORCE
	@flow/stage_key $$@ $(3) 'DESIGN,CLOCK TREE' $(2)/place.odb flow/pre_cts.tcl flow/post_cts.tcl flow/port_buffers.tcl \
	  $$(wildcard flow/$(1)/pre_cts.tcl flow/$(1)/post_cts.tcl flow/$(1)/capture_clock.tcl flow/$(1)/read_clock.tcl flow/$(1)/clock_tree.tcl) $(4)

$(2)/cts.odb: $(2)/cts.key
	$$(call orfs,$(1)) do-4_1_cts do-4_cts
	cp $$(call orfs_results,$(1))/4_cts.odb $$@

$(2)/grt.key: $(2)/cts.odb FORCE
	@flow/stage_key $$@ $(3) DESIGN,ROUTING $(2)/cts.odb $(5)

$(2)/grt.odb: $(2)/grt.key
	$$(call orfs,$(1)) do-5_1_grt
	cp $$(call orfs_results,$(1))/5_1_grt.odb $$@

$(2)/route.key: $(2)/grt.odb FORCE
	@flow/stage_key $$@ $(3) DESIGN,ROUTING $(2)/grt.odb $(5)

$(2)/route.odb: $(2)/route.key
	$$(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $$(call orfs_results,$(1))/5_route.sdc $(2)/route.sdc
	cp $$(call orfs_results,$(1))/5_route.odb $$@

$(call eco,$(1),$(2),$(3),$(5))

$(2)/final.key: $(2)/$($(1)_FINAL_FROM).odb FORCE
	@flow/stage_key $$@ $(3) DESIGN,ROUTING,FINISHING $(2)/$($(1)_FINAL_FROM).odb $(5)

$(2)/final.odb: $(2)/final.key
	cp $(2)/$($(1)_FINAL_FROM).odb $$(call orfs_results,$(1))/5_route.odb
	cp $(2)/route.sdc $$(call orfs_results,$(1))/5_route.sdc
	$$(call orfs,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	mkdir -p $(2)/results
	cp $(2)/synth.v $(2)/results/1_synth.v
	cp $$(addprefix $$(call orfs_results,$(1))/6_final.,odb gds v sdc spef) $(2)/results/
	cp $$(call orfs_results,$(1))/6_final.odb $$@
endef

# CHANNEL
CHANNEL := build/bdd_channel
CHANNEL_RESULTS := $(call orfs_results,bdd_channel)
CHANNEL_REPORTS := $(call orfs_reports,bdd_channel)
CHANNEL_RTL := $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/channel/*.v))
CHANNEL_SDC := constraints/bdd_channel.func.sdc constraints/bdd_channel.shift.sdc
CHANNEL_CONFIG := flow/bdd_channel/config.mk

channel-synth: $(CHANNEL)/synth.v
channel-floorplan: $(CHANNEL)/floorplan.odb
channel-global-place: $(CHANNEL)/global_place.odb
channel-place: $(CHANNEL)/place.odb
channel-views: $(CHANNEL)/views/bdd_channel.lef
channel-cts: $(CHANNEL)/cts.odb
channel-grt: $(CHANNEL)/grt.odb
channel-route: $(CHANNEL)/route.odb
channel-eco: $(CHANNEL)/eco.odb
channel-final: $(CHANNEL)/final.odb

# The SDC enters at the floorplan stage, so that a change of constraints
# does not repeat synthesis. The constraints that the floorplan stage
# writes key the later stages, since the database does not hold them.
$(CHANNEL)/synth.key: FORCE
	@flow/stage_key $@ $(CHANNEL_CONFIG) DESIGN,SYNTHESIS $(CHANNEL_RTL) flow/synth.tcl

$(CHANNEL)/synth.v: $(CHANNEL)/synth.key
	$(call orfs,bdd_channel,$(FLOW_SYNTH_DONT_USE)) do-yosys-canonicalize do-yosys
	cp $(CHANNEL_REPORTS)/synth_stat.txt $(CHANNEL)/synth_stat.txt
	cp $(CHANNEL_RESULTS)/1_2_yosys.v $@

$(CHANNEL)/floorplan.key: $(CHANNEL)/synth.v FORCE
	@flow/stage_key $@ $(CHANNEL_CONFIG) DESIGN,FLOORPLAN $(CHANNEL)/synth.v $(CHANNEL_SDC) \
	  flow/scan_cells.tcl flow/scan_swap.tcl flow/reload_sdc.tcl flow/edge_pins.tcl \
	  flow/bdd_channel/outline.tcl flow/bdd_channel/pins.tcl flow/bdd_channel/pdn.tcl

$(CHANNEL)/floorplan.odb: $(CHANNEL)/floorplan.key
	cp constraints/bdd_channel.func.sdc $(CHANNEL_RESULTS)/1_2_yosys.sdc
	$(call orfs,bdd_channel) do-1_synth do-floorplan
	cp $(CHANNEL_REPORTS)/outline.rpt $(CHANNEL)/outline.rpt
	cp $(CHANNEL_RESULTS)/2_floorplan.sdc $(CHANNEL)/floorplan.sdc
	cp $(CHANNEL_RESULTS)/2_floorplan.odb $@

$(CHANNEL)/global_place.key: $(CHANNEL)/floorplan.odb FORCE
	@flow/stage_key $@ $(CHANNEL_CONFIG) DESIGN,PLACEMENT $(CHANNEL)/floorplan.odb $(CHANNEL)/floorplan.sdc \
	  flow/clock_root.tcl flow/scan_stitch.tcl flow/spares.tcl flow/bdd_channel/chains.tcl flow/bdd_channel/capture.tcl \
	  flow/bdd_channel/post_global_place.tcl

$(CHANNEL)/global_place.odb: $(CHANNEL)/global_place.key
	$(call orfs,bdd_channel) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(CHANNEL_REPORTS)/scan_chains.txt $(CHANNEL)/scan_chains.txt
	cp $(CHANNEL_REPORTS)/spares.rpt $(CHANNEL)/spares.rpt
	cp $(CHANNEL_RESULTS)/3_3_place_gp.odb $@

$(CHANNEL)/place.key: $(CHANNEL)/global_place.odb FORCE
	@flow/stage_key $@ $(CHANNEL_CONFIG) DESIGN,PLACEMENT $(CHANNEL)/global_place.odb

$(CHANNEL)/place.odb: $(CHANNEL)/place.key
	$(call orfs,bdd_channel) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(CHANNEL_RESULTS)/3_place.odb $@

$(eval $(call backend,bdd_channel,$(CHANNEL),$(CHANNEL_CONFIG),$(CHANNEL_SDC)))

# Timing views and abstract of the channel, one corner a session, from the
# channel after its clock tree (CHANNEL_VIEW_STAGE = cts) or routed with its
# extracted parasitics (final, for the full build). CI synthesizes the top
# on the placed channel's views (place), whose timing arcs leave the
# unbuffered clock net's delay out of every output and are good for
# synthesis only.
CHANNEL_VIEW_STAGE ?= cts
CHANNEL_VIEW_DB := $(CHANNEL)/$(CHANNEL_VIEW_STAGE).odb
CHANNEL_VIEW_SPEF := $(if $(filter final,$(CHANNEL_VIEW_STAGE)),$(CURDIR)/$(CHANNEL)/results/6_final.spef)

$(CHANNEL)/views.key: $(CHANNEL_VIEW_DB) FORCE
	@flow/stage_key $@ $(CHANNEL_CONFIG) DESIGN $(CHANNEL_VIEW_DB) flow/write_views.tcl \
	  constraints/bdd_channel.func.sdc

$(CHANNEL)/views/bdd_channel.lef: $(CHANNEL)/views.key
	$(call orfs_run,bdd_channel,flow/write_views.tcl,$(CHANNEL_VIEW_DB),views_slow) \
	  BDD_VIEW_CORNER=slow BDD_VIEWS_DIR=$(CURDIR)/$(CHANNEL)/views BDD_VIEW_SPEF=$(CHANNEL_VIEW_SPEF)
	$(call orfs_run,bdd_channel,flow/write_views.tcl,$(CHANNEL_VIEW_DB),views_fast) \
	  BDD_VIEW_CORNER=fast BDD_VIEWS_DIR=$(CURDIR)/$(CHANNEL)/views BDD_VIEW_SPEF=$(CHANNEL_VIEW_SPEF)
	$(call orfs_run,bdd_channel,flow/write_views.tcl,$(CHANNEL_VIEW_DB),views_typ) \
	  BDD_VIEW_CORNER=typ BDD_VIEWS_DIR=$(CURDIR)/$(CHANNEL)/views BDD_VIEW_SPEF=$(CHANNEL_VIEW_SPEF)
	$(if $(CHANNEL_VIEW_SPEF),cp $(CHANNEL)/results/6_final.gds $(CHANNEL)/views/bdd_channel.gds)

# The channel's own clock figures at SS and FF, which the top's tree reads
# to hold its registers at the channel's registers. The clock report's
# verdicts are judged later in sign-off; here only its figures are taken.
CHANNEL_CLOCKS := $(CHANNEL)/views/clock_slow.txt $(CHANNEL)/views/clock_fast.txt
CHANNEL_CLOCK_DB := $(if $(CHANNEL_VIEW_SPEF),$(CHANNEL)/results/6_final.odb,$(CHANNEL_VIEW_DB))

$(CHANNEL)/views/clock_slow.txt: $(CHANNEL)/views/bdd_channel.lef
	-BUILD_DIR=$(CHANNEL)/clock bash scripts/clock_report/run.sh $(CHANNEL_CLOCK_DB)
	cp $(CHANNEL)/clock/bdd_channel_slow.txt $(CHANNEL)/views/clock_slow.txt
	cp $(CHANNEL)/clock/bdd_channel_fast.txt $(CHANNEL)/views/clock_fast.txt

$(CHANNEL)/views/clock_fast.txt: $(CHANNEL)/views/clock_slow.txt

# What CI holds the globally placed channel to: constraints, supplies and
# macros, then the floorplan and scan targets.
channel-ci: $(CHANNEL)/global_place.odb
	$(call orfs_run,bdd_channel,flow/ci_checks.tcl,$(CHANNEL)/global_place.odb,ci_checks)
	$(call orfs_run,bdd_channel,scripts/check_floorplan.tcl,$(CHANNEL)/global_place.odb,check_floorplan)

channel-check: $(CHANNEL)/place.odb
	$(call orfs_run,bdd_channel,scripts/check_floorplan.tcl,$(CHANNEL)/place.odb,check_floorplan)

# TOP
TOP := build/bdd_top
TOP_RESULTS := $(call orfs_results,bdd_top)
TOP_REPORTS := $(call orfs_reports,bdd_top)
TOP_RTL := $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/top/*.v)) rtl/channel/bdd_channel.v
TOP_SDC := constraints/bdd_top.func.sdc constraints/bdd_top.shift.sdc
TOP_CONFIG := flow/bdd_top/config.mk
CHANNEL_VIEWS := $(CHANNEL)/views/bdd_channel.lef $(CHANNEL)/views/bdd_channel_slow.lib \
                 $(CHANNEL)/views/bdd_channel_fast.lib

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-global-place: $(TOP)/global_place.odb
top-place: $(TOP)/place.odb
top-cts: $(TOP)/cts.odb
top-grt: $(TOP)/grt.odb
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-final: $(TOP)/final.odb

$(TOP)/synth.key: FORCE
	@flow/stage_key $@ $(TOP_CONFIG) DESIGN,SYNTHESIS $(TOP_RTL) flow/synth.tcl

# The channel is a black box here, taken from its Liberty view.
$(TOP)/synth.v: $(TOP)/synth.key | $(CHANNEL)/views/bdd_channel.lef
	$(call orfs,bdd_top,$(FLOW_SYNTH_DONT_USE)) do-yosys-canonicalize do-yosys
	cp $(TOP_REPORTS)/synth_stat.txt $(TOP)/synth_stat.txt
	cp $(TOP_RESULTS)/1_2_yosys.v $@

$(TOP)/floorplan.key: $(TOP)/synth.v FORCE | $(CHANNEL)/views/bdd_channel.lef
	@flow/stage_key $@ $(TOP_CONFIG) DESIGN,FLOORPLAN $(TOP)/synth.v $(TOP_SDC) $(CHANNEL_VIEWS) \
	  flow/scan_cells.tcl flow/scan_swap.tcl flow/reload_sdc.tcl flow/edge_pins.tcl flow/bdd_top/geometry.tcl \
	  flow/bdd_top/floorplan.tcl flow/bdd_top/post_floorplan.tcl flow/bdd_top/macros.tcl flow/bdd_top/order.tcl \
	  flow/bdd_top/pins.tcl flow/bdd_top/pdn.tcl

$(TOP)/floorplan.odb: $(TOP)/floorplan.key
	cp constraints/bdd_top.func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(call orfs,bdd_top) do-1_synth do-2_1_floorplan
	cp $(TOP_RESULTS)/2_1_floorplan.odb $(TOP_RESULTS)/2_2_floorplan_macro.odb
	$(call orfs,bdd_top) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	cp $(TOP_REPORTS)/outline.rpt $(TOP)/outline.rpt
	cp $(TOP_RESULTS)/2_floorplan.sdc $(TOP)/floorplan.sdc
	cp $(TOP_RESULTS)/2_floorplan.odb $@

$(TOP)/global_place.key: $(TOP)/floorplan.odb FORCE
	@flow/stage_key $@ $(TOP_CONFIG) DESIGN,PLACEMENT $(TOP)/floorplan.odb $(TOP)/floorplan.sdc \
	  flow/clock_root.tcl flow/scan_stitch.tcl flow/spares.tcl flow/bdd_top/chains.tcl flow/bdd_top/post_global_place.tcl \
	  $(CHANNEL_VIEWS)

$(TOP)/global_place.odb: $(TOP)/global_place.key
	$(call orfs,bdd_top) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(TOP_REPORTS)/scan_chains.txt $(TOP)/scan_chains.txt
	cp $(TOP_REPORTS)/spares.rpt $(TOP)/spares.rpt
	cp $(TOP_RESULTS)/3_3_place_gp.odb $@

$(TOP)/place.key: $(TOP)/global_place.odb FORCE
	@flow/stage_key $@ $(TOP_CONFIG) DESIGN,PLACEMENT $(TOP)/global_place.odb $(CHANNEL_VIEWS)

$(TOP)/place.odb: $(TOP)/place.key
	$(call orfs,bdd_top) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(TOP_RESULTS)/3_place.odb $@

$(TOP)/cts.key: $(CHANNEL_CLOCKS)
$(eval $(call backend,bdd_top,$(TOP),$(TOP_CONFIG),$(TOP_SDC) $(CHANNEL_CLOCKS) $(CHANNEL_VIEWS),$(CHANNEL_VIEWS)))

# FLAT REPAIR
# The channel views read the paths across a channel's edge up to 37 ps
# better than flat timing does, so the repairs that time through them leave
# some of those paths short. Here the ECO's database is timed flat with the
# routed channels, and the top's cells on every path under the margin move
# to a faster threshold voltage of the same footprint. Neither placement nor
# routing changes. flat_repair/repair.rpt has the slack before and after.
FLAT_REPAIR := $(TOP)/flat_repair
top-flat-repair: $(TOP)/flat_repair.odb

$(TOP)/flat_repair.key: $(TOP)/eco.odb $(CHANNEL)/final.odb FORCE
	@flow/stage_key $@ $(TOP_CONFIG) DESIGN $(TOP)/eco.odb $(CHANNEL)/results/6_final.v \
	  $(CHANNEL)/results/6_final.spef flow/flat_export.tcl flow/bdd_top/flat_repair.sh \
	  flow/bdd_top/flat_repair.tcl flow/bdd_top/swap_cells.tcl scripts/clock_report/liberty.tcl $(TOP_SDC)

$(TOP)/flat_repair.odb: $(TOP)/flat_repair.key
	rm -rf $(FLAT_REPAIR) $(TOP)/flat_repair.new.odb
	mkdir -p $(FLAT_REPAIR)
	$(call orfs_run,bdd_top,flow/flat_export.tcl,$(TOP)/eco.odb,flat_export) BDD_EXPORT=$(CURDIR)/$(FLAT_REPAIR)/top
	flow/bdd_top/flat_repair.sh $(FLAT_REPAIR)/top.v $(FLAT_REPAIR)/top.spef $(CHANNEL)/results/6_final.v \
	  $(CHANNEL)/results/6_final.spef $(FLAT_REPAIR) > $(FLAT_REPAIR)/repair.rpt || { cat $(FLAT_REPAIR)/repair.rpt; exit 1; }
	cat $(FLAT_REPAIR)/repair.rpt
	$(call orfs_run,bdd_top,flow/bdd_top/swap_cells.tcl,$(TOP)/eco.odb,swap_cells) \
	  BDD_SWAPS=$(CURDIR)/$(FLAT_REPAIR)/swaps.txt BDD_SWAPPED_DB=$(CURDIR)/$(TOP)/flat_repair.new.odb
	rm -f $(FLAT_REPAIR)/top.v $(FLAT_REPAIR)/top.spef
	mv $(TOP)/flat_repair.new.odb $@

# The swap stage must stop on a bad list: an instance that the database
# does not hold, and a cell of another footprint in place of a chosen one.
FLAT_REPAIR_SELFTEST := build/flat_repair_selftest

# $(call swap_expect_fail,NAME,MESSAGE)
swap_expect_fail = if $(call orfs_run,bdd_top,flow/bdd_top/swap_cells.tcl,$(TOP)/eco.odb,swap_selftest_$(1)) \
    BDD_SWAPS=$(CURDIR)/$(FLAT_REPAIR_SELFTEST)/$(1).txt BDD_SWAPPED_DB=$(CURDIR)/$(FLAT_REPAIR_SELFTEST)/$(1).odb \
    > $(FLAT_REPAIR_SELFTEST)/$(1).out 2>&1; then \
    echo "FAIL $(1): the swaps were applied"; exit 1; \
  elif grep -q '$(2)' $(FLAT_REPAIR_SELFTEST)/$(1).out; then \
    echo "PASS $(1)"; \
  else \
    echo "FAIL $(1): no $(2) in $(FLAT_REPAIR_SELFTEST)/$(1).out"; exit 1; \
  fi

.PHONY: flat-repair-selftest

flat-repair-selftest:
	test -s $(FLAT_REPAIR)/swaps.txt
	rm -rf $(FLAT_REPAIR_SELFTEST)
	mkdir -p $(FLAT_REPAIR_SELFTEST)
	echo "u_no_such_cell BUFx2_ASAP7_75t_SL" > $(FLAT_REPAIR_SELFTEST)/unknown.txt
	head -1 $(FLAT_REPAIR)/swaps.txt | awk '{print $$1, "DFFHQNx3_ASAP7_75t_SL"}' > $(FLAT_REPAIR_SELFTEST)/footprint.txt
	@$(call swap_expect_fail,unknown,FLW-0992)
	@$(call swap_expect_fail,footprint,FLW-0993)

# Timing views and abstract of the routed top, for the chip, one corner a
# session.
$(TOP)/views.key: $(TOP)/final.odb FORCE
	@flow/stage_key $@ $(TOP_CONFIG) DESIGN $(TOP)/final.odb flow/write_views.tcl constraints/bdd_top.func.sdc

$(TOP)/views/bdd_top.lef: $(TOP)/views.key
	$(call orfs_run,bdd_top,flow/write_views.tcl,$(TOP)/final.odb,views_slow) \
	  BDD_VIEW_CORNER=slow BDD_VIEWS_DIR=$(CURDIR)/$(TOP)/views BDD_VIEW_SPEF=$(CURDIR)/$(TOP)/results/6_final.spef
	$(call orfs_run,bdd_top,flow/write_views.tcl,$(TOP)/final.odb,views_fast) \
	  BDD_VIEW_CORNER=fast BDD_VIEWS_DIR=$(CURDIR)/$(TOP)/views BDD_VIEW_SPEF=$(CURDIR)/$(TOP)/results/6_final.spef
	$(call orfs_run,bdd_top,flow/write_views.tcl,$(TOP)/final.odb,views_typ) \
	  BDD_VIEW_CORNER=typ BDD_VIEWS_DIR=$(CURDIR)/$(TOP)/views BDD_VIEW_SPEF=$(CURDIR)/$(TOP)/results/6_final.spef

top-views: $(TOP)/views/bdd_top.lef

top-ci: $(TOP)/global_place.odb
	$(call orfs_run,bdd_top,flow/ci_checks.tcl,$(TOP)/global_place.odb,ci_checks)
	$(call orfs_run,bdd_top,scripts/check_floorplan.tcl,$(TOP)/global_place.odb,check_floorplan)

top-check: $(TOP)/place.odb
	$(call orfs_run,bdd_top,scripts/check_floorplan.tcl,$(TOP)/place.odb,check_floorplan)

# REPORTS
cells-by-unit: $(CHANNEL)/synth.v
	$(or $(PYTHON),python3) scripts/cells_by_unit $(CHANNEL)/synth.v $(wildcard $(TOP)/synth.v)

