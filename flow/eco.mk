# ECO
# $(call eco,LEVEL,DIR,CONFIG,VIEWS) repairs the timing that the routed database
# still misses, between the route and finishing stages. The repair reads
# the constraints as the clock-tree stage does, and routes what it changed
# again (the top routes every signal net again). Each pass of the stage
# is then timed in DIR/eco.rpt, one mode a session, with the mode's case
# analysis and a fresh extraction of its own routing, as sign-off does.
# So the layout that the stage writes is one whose final routing was timed:
# routing again moves single paths by tens of ps (a full reroute took the
# top's worst path from -31.1 to -44.8 ps while its repair gained), and a
# pass that loses is not handed on.
#
# PASSES
# While the best pass so far misses setup, hold, slew, capacitance or
# fanout in any row, and fewer than BDD_ECO_PASSES passes have run, another
# pass repairs that pass's database from the extraction of its final
# routing. The stage writes the best pass (flow/eco_pick: a pass that meets
# hold and the electrical limits first, then the higher worst setup slack,
# then the higher total, then the earlier pass), and its name ends the
# report. The database is moved into place only once every pass is timed.
# A later pass whose repair or routing session fails leaves no database:
# the report says "failed ecoN", no further pass runs, and the stage writes
# the best pass that was timed. A failed first pass or timing session stops
# the stage. On the top, the second pass's setup repair crashed OpenROAD
# (signal 11 in GlobalRouter::addDirtyNet, from swapMaster) on the first
# pass's routed database (run top-27).
BDD_ECO_PASSES ?= 2

# $(call eco_time,LEVEL,DATABASE,STAGE,MODE,REPORT) adds the rows of one
# mode to REPORT and leaves the extraction in STAGE.spef beside it.
eco_time = $(call orfs_run,$(1),flow/eco.tcl,$(2),eco_timing_$(3)_$(4)) \
  BDD_ECO_STAGE=$(3) BDD_ECO_MODE=$(4) BDD_ECO_SDC=$(CURDIR)/constraints/$(1).$(4).sdc \
  BDD_ECO_REPORT=$(CURDIR)/$(5) BDD_ECO_SPEF=$(CURDIR)/$(dir $(5))$(3).spef

define eco
$(2)/eco.key: $(2)/route.odb FORCE
	@flow/stage_key $$@ $(3) 'DESIGN,CLOCK TREE,ROUTING' $(2)/route.odb flow/eco.tcl flow/eco.mk flow/eco_pick \
	  constraints/$(1).func.sdc constraints/$(1).shift.sdc $(4)

$(2)/eco.odb: $(2)/eco.key
	rm -f $(2)/eco.rpt $(2)/eco.rpt.new $(2)/eco.new.odb $(2)/eco[0-9]*.odb $(2)/route.spef $(2)/eco*.spef
	$$(call eco_time,$(1),$(2)/route.odb,route,func,$(2)/eco.rpt.new)
	$$(call eco_time,$(1),$(2)/route.odb,route,shift,$(2)/eco.rpt.new)
	for pass in $$$$(seq 1 $(BDD_ECO_PASSES)); do \
	  from=$$$$(flow/eco_pick next $(2)/eco.rpt.new $(BDD_ECO_PASSES)) || exit 1; \
	  if [ "$$$$from" = stop ]; then break; fi; \
	  echo "ECO pass $$$$pass repairs $$$$from"; \
	  if ! $$(call orfs_run,$(1),flow/eco.tcl,$(2)/$$$$from.odb,eco$$$${pass}) BDD_ECO_DB=$(CURDIR)/$(2)/eco$$$${pass}.odb \
	    BDD_ECO_SPEF=$(CURDIR)/$(2)/$$$$from.spef; then \
	    if [ $$$$pass -eq 1 ]; then exit 1; fi; \
	    echo "ECO pass $$$$pass FAILED: no database, see its log eco$$$${pass}.log"; \
	    rm -f $(2)/eco$$$${pass}.odb; echo "failed eco$$$${pass}" >> $(2)/eco.rpt.new; break; \
	  fi; \
	  $$(call eco_time,$(1),$(2)/eco$$$${pass}.odb,eco$$$${pass},func,$(2)/eco.rpt.new) || exit 1; \
	  $$(call eco_time,$(1),$(2)/eco$$$${pass}.odb,eco$$$${pass},shift,$(2)/eco.rpt.new) || exit 1; \
	done
	chosen=$$$$(flow/eco_pick pick $(2)/eco.rpt.new) && mv $(2)/$$$$chosen.odb $(2)/eco.new.odb \
	  && echo "written $$$$chosen" >> $(2)/eco.rpt.new
	rm -f $(2)/route.spef $(2)/eco[0-9]*.spef $(2)/eco[0-9]*.odb
	mv $(2)/eco.rpt.new $(2)/eco.rpt
	mv $(2)/eco.new.odb $$@
endef

# SELFTEST
# The stage must stop on a bad input, here the top's routed database:
# constraints that time nothing, and a detailed route cut off after its
# first pass, which leaves violations. DETAILED_ROUTE_END_ITERATION=0 still
# runs that pass (25 minutes on the top with four threads).
ECO_SELFTEST_DB ?= build/bdd_top/route.odb
ECO_SELFTEST := build/eco_selftest

# $(call eco_expect_fail,NAME,MESSAGE,COMMAND)
eco_expect_fail = if $(3) > $(ECO_SELFTEST)/$(1).out 2>&1; then \
    echo "FAIL $(1): the stage passed"; exit 1; \
  elif grep -q '$(2)' $(ECO_SELFTEST)/$(1).out; then \
    echo "PASS $(1)"; \
  else \
    echo "FAIL $(1): no $(2) in $(ECO_SELFTEST)/$(1).out"; exit 1; \
  fi

.PHONY: eco-selftest

eco-selftest:
	test -f $(ECO_SELFTEST_DB)
	rm -rf $(ECO_SELFTEST)
	mkdir -p $(ECO_SELFTEST)
	touch $(ECO_SELFTEST)/untimed.sdc
	@$(call eco_expect_fail,untimed,FLW-0978,$(call orfs_run,bdd_top,flow/eco.tcl,$(ECO_SELFTEST_DB),eco_selftest_untimed) \
	  BDD_ECO_STAGE=route BDD_ECO_MODE=func BDD_ECO_SDC=$(CURDIR)/$(ECO_SELFTEST)/untimed.sdc \
	  BDD_ECO_REPORT=$(CURDIR)/$(ECO_SELFTEST)/eco.rpt BDD_ECO_SPEF=$(CURDIR)/$(ECO_SELFTEST)/route.spef)
	@$(call eco_expect_fail,violations,FLW-0975,$(call orfs_run,bdd_top,flow/eco.tcl,$(ECO_SELFTEST_DB),eco_selftest_violations) \
	  BDD_ECO_DB=$(CURDIR)/$(ECO_SELFTEST)/eco.odb BDD_ECO_SPEF=$(CURDIR)/$(ECO_SELFTEST)/route.spef \
	  DETAILED_ROUTE_END_ITERATION=0)
