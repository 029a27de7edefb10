# Gueret-BDD build: model, cases, RTL checks, flow, sign-off and hand-off views

PYTHON ?= python3
THREADS ?= 8
SIGNOFF ?= signoff

RTL_DIRS := rtl/common rtl/channel rtl/top
RTL_FILES := $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/channel/*.v)) $(sort $(wildcard rtl/top/*.v))
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v \
              $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: all roms cases model-test lint unit-tests bench ci ci-steps layouts signoff own-checks views

all: views

# MODEL AND CASES
roms:
	$(PYTHON) model/gen_roms.py --out rtl/channel

cases:
	$(PYTHON) model/make_cases.py --out tests/cases

model-test:
	$(PYTHON) model/test_model.py

# RTL CHECKS
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY \
	  $(addprefix -I,$(RTL_DIRS)) --top-module bdd_top $(RTL_FILES) $(KIT_MODELS)

unit-tests:
	bash tests/link/run.sh
	bash tests/nms_refine/run.sh
	bash tests/top_ctrl/run.sh
	bash tests/top_mem/run.sh
	BUTTERFLIES="2 1" bash tests/channel/run.sh
	bash tests/link_fifo/run.sh

# LINK FIFO AT THE LOWEST CORE RATE
# The slow_core run with a probe on every link FIFO: occupancy between the
# pointer round trip and the bound, and no binned point lost.
LINK_FIFO_PERIOD ?= 2.222

.PHONY: link-fifo link-fifo-selftest

link-fifo:
	OUT=build/link_fifo bash tests/link_fifo/run.sh $(LINK_FIFO_PERIOD) 3 7

link-fifo-selftest:
	OUT=build/link_fifo bash tests/link_fifo/selftest.sh

# CHANNEL GAPS AND ROUTING LAYERS
# Plain channels between partitions at most 12 um, channel wires up to M6
# and the top's signal and clock wires up to M7, on the final layouts.
LAYOUT_FACTS_CHANNEL ?= build/bdd_channel/results/6_final.odb
LAYOUT_FACTS_TOP ?= build/bdd_top/results/6_final.odb

.PHONY: layout-facts layout-facts-selftest

layout-facts:
	bash scripts/layout_facts/run.sh --gap 12 --channel-layer M6 --top-layer M7 \
	  $(LAYOUT_FACTS_CHANNEL) $(LAYOUT_FACTS_TOP)

layout-facts-selftest:
	CHANNEL_DB=$(LAYOUT_FACTS_CHANNEL) TOP_DB=$(LAYOUT_FACTS_TOP) bash scripts/layout_facts/selftest.sh

# SIGN-OFF
bench:
	$(SIGNOFF) run signoff/bdd_top.toml -j $(THREADS) --only lock,design,bench --out build/signoff/bench

# CI
# Every step runs, and the closing line counts them; a step that fails
# without a row in signoff/pending fails CI.
ci:
	rm -f build/ci/results.txt
	$(MAKE) --no-print-directory ci-steps
	scripts/ci_summary

ci-steps:
	scripts/ci_step model-test $(MAKE) --no-print-directory model-test
	scripts/ci_step eco-pick bash tests/eco_pick/run.sh
	scripts/ci_step cases-current sh -c '$(PYTHON) model/make_cases.py --out build/ci/cases >/dev/null && diff -r tests/cases build/ci/cases'
	scripts/ci_step bench $(SIGNOFF) run signoff/bdd_top.toml -j $(THREADS) --only $(CI_FUNCTION) --out build/signoff/ci_bench
	scripts/ci_step channel-flow $(MAKE) --no-print-directory channel-global-place
	scripts/ci_step flow_checks $(MAKE) --no-print-directory channel-ci
	scripts/ci_step early-channel $(SIGNOFF) run signoff/bdd_channel.toml -j $(THREADS) --early build/bdd_channel/global_place.odb --out build/signoff/ci_early_channel
	scripts/ci_step top-synth $(MAKE) --no-print-directory CHANNEL_VIEW_STAGE=place top-synth
	scripts/ci_step early-top $(SIGNOFF) run signoff/bdd_top.toml -j $(THREADS) --early build/bdd_top/synth.v --out build/signoff/ci_early_top

CI_FUNCTION ?= lock,design,bench,coverage,mutants

# FULL BUILD, SIGN-OFF AND HAND-OFF VIEWS
# The channel is routed first and its views are written again from the
# routed layout with its extracted parasitics. The top is then built on
# those views, with the channel placed four times.
layouts:
	$(MAKE) --no-print-directory channel-final
	$(MAKE) --no-print-directory CHANNEL_VIEW_STAGE=final channel-views top-final

# What ships is the channel and the top built from RTL. Every step runs, as
# in CI; the closing line counts them. Steps that share no file run side by
# side, each at THREADS: the channel's sign-off and then the top's, which
# needs the channel's run for its levels check, beside our own checks (one
# after another). Each step keeps its own log, and the results file takes
# one line a step.
SIGNOFF_STEPS := build/signoff_steps
SHIP_TOP = $(TOP)/results
STEP = STEP_DIR=$(SIGNOFF_STEPS) scripts/ci_step

signoff:
	rm -f $(SIGNOFF_STEPS)/results.txt
	$(STEP) layouts $(MAKE) --no-print-directory layouts
	{ $(STEP) signoff-channel \
	    $(SIGNOFF) run signoff/bdd_channel.toml -j $(THREADS) --out build/signoff/bdd_channel; \
	  $(STEP) signoff-top \
	    $(SIGNOFF) run signoff/bdd_top.toml -j $(THREADS) --out build/signoff/bdd_top; } & \
	$(MAKE) --no-print-directory own-checks & \
	wait
	STEP_DIR=$(SIGNOFF_STEPS) scripts/ci_summary

# Our own checks on what ships, one after another (part of make signoff).
own-checks:
	$(STEP) scan-flush $(MAKE) --no-print-directory scan-flush \
	  SCAN_FLUSH_CHANNEL=build/bdd_channel/results/6_final.odb \
	  SCAN_FLUSH_TOP="$(SHIP_TOP)/6_final.v build/bdd_channel/results/6_final.v"
	$(STEP) reset-xcheck $(MAKE) --no-print-directory reset-xcheck \
	  RESET_XCHECK_NETLISTS="$(SHIP_TOP)/6_final.v build/bdd_channel/results/6_final.v"
	$(STEP) clock-report $(MAKE) --no-print-directory clock-report \
	  CLOCK_REPORT_TOP=$(SHIP_TOP)/6_final.odb
	$(STEP) lane-skew $(MAKE) --no-print-directory lane-skew \
	  LANE_SKEW_TOP=$(SHIP_TOP)/6_final.odb
	$(STEP) flat-timing $(MAKE) --no-print-directory flat-timing \
	  FLAT_TIMING_TOP_NETLIST=$(SHIP_TOP)/6_final.v FLAT_TIMING_TOP_SPEF=$(SHIP_TOP)/6_final.spef
	$(STEP) view-compare $(MAKE) --no-print-directory view-compare \
	  VIEW_COMPARE_TOP_NETLIST=$(SHIP_TOP)/6_final.v VIEW_COMPARE_TOP_SPEF=$(SHIP_TOP)/6_final.spef
	$(STEP) utilization $(MAKE) --no-print-directory utilization \
	  UTILIZATION_CHANNEL=build/bdd_channel/place.odb UTILIZATION_TOP=
	$(STEP) slvt $(MAKE) --no-print-directory utilization UTILIZATION_MAX=0.99 \
	  UTILIZATION_TOP=$(SHIP_TOP)/6_final.odb
	$(STEP) link-fifo $(MAKE) --no-print-directory link-fifo
	$(STEP) layout-facts $(MAKE) --no-print-directory layout-facts \
	  LAYOUT_FACTS_TOP=$(SHIP_TOP)/6_final.odb

# HAND-OFF VIEWS
# Views of both levels under HANDOFF, from the layouts in VIEWS_BUILD: GDS,
# abstracts, timing models and SPEF at SS, FF and TT, netlists, both modes'
# constraints at the pins, the lane table and a manifest. RUN names the run
# that made the layouts (CHANNEL_RUN the channel's, if another). With
# another VIEWS_BUILD, the layouts there are taken as they stand.
VIEWS_BUILD ?= build
HANDOFF ?= $(VIEWS_BUILD)/handoff
RUN ?= unnamed
CHANNEL_RUN ?= $(RUN)

views: $(if $(filter build,$(VIEWS_BUILD)),layouts)
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory handoff-check

include scripts/handoff/handoff.mk

-include flow/flow.mk
-include eco/eco.mk
-include scripts/reset_xcheck/reset_xcheck.mk scripts/scan_flush/scan_flush.mk
-include scripts/clock_report/clock_report.mk scripts/lane_skew/lane_skew.mk
-include scripts/flat_timing/flat_timing.mk scripts/utilization/utilization.mk
-include scripts/view_compare/view_compare.mk scripts/gatesim_plant/gatesim_plant.mk
-include scripts/power_report/power_report.mk
