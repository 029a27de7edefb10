# Gueret-BDD build: model, cases, RTL checks, flow, sign-off and hand-off views

PYTHON ?= python3
THREADS ?= 8
SIGNOFF ?= signoff

RTL_DIRS := rtl/common rtl/channel rtl/top
RTL_FILES := $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/channel/*.v)) $(sort $(wildcard rtl/top/*.v))
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v \
              $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: all roms cases model-test lint unit-tests bench ci ci-steps layouts signoff views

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
	bash tests/channel/run.sh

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

# Every step runs, as in CI; the closing line counts them.
SIGNOFF_STEPS := build/signoff_steps

signoff:
	rm -f $(SIGNOFF_STEPS)/results.txt
	STEP_DIR=$(SIGNOFF_STEPS) scripts/ci_step layouts $(MAKE) --no-print-directory layouts
	STEP_DIR=$(SIGNOFF_STEPS) scripts/ci_step signoff-channel \
	  $(SIGNOFF) run signoff/bdd_channel.toml -j $(THREADS) --out build/signoff/bdd_channel
	STEP_DIR=$(SIGNOFF_STEPS) scripts/ci_step signoff-top \
	  $(SIGNOFF) run signoff/bdd_top.toml -j $(THREADS) --out build/signoff/bdd_top
	STEP_DIR=$(SIGNOFF_STEPS) scripts/ci_step scan-flush $(MAKE) --no-print-directory scan-flush \
	  SCAN_FLUSH_CHANNEL=build/bdd_channel/results/6_final.odb \
	  SCAN_FLUSH_TOP="build/bdd_top/results/6_final.v build/bdd_channel/results/6_final.v"
	STEP_DIR=$(SIGNOFF_STEPS) scripts/ci_step reset-xcheck $(MAKE) --no-print-directory reset-xcheck \
	  RESET_XCHECK_NETLISTS="build/bdd_top/results/6_final.v build/bdd_channel/results/6_final.v"
	STEP_DIR=$(SIGNOFF_STEPS) scripts/ci_step clock-report $(MAKE) --no-print-directory clock-report
	STEP_DIR=$(SIGNOFF_STEPS) scripts/ci_step lane-skew $(MAKE) --no-print-directory lane-skew
	STEP_DIR=$(SIGNOFF_STEPS) scripts/ci_step flat-timing $(MAKE) --no-print-directory flat-timing
	STEP_DIR=$(SIGNOFF_STEPS) scripts/ci_step utilization $(MAKE) --no-print-directory utilization \
	  UTILIZATION_CHANNEL=build/bdd_channel/place.odb UTILIZATION_TOP=
	STEP_DIR=$(SIGNOFF_STEPS) scripts/ci_step slvt $(MAKE) --no-print-directory utilization UTILIZATION_MAX=0.99
	STEP_DIR=$(SIGNOFF_STEPS) scripts/ci_summary

# Hand-off views of both levels: GDS, LEF, Liberty by corner, netlist,
# SPEF and the constraints of both modes.
HANDOFF := build/handoff

views: layouts
	$(MAKE) --no-print-directory CHANNEL_VIEW_STAGE=final top-views
	for level in bdd_channel bdd_top; do \
	  mkdir -p $(HANDOFF)/$$level && \
	  cp build/$$level/results/6_final.gds $(HANDOFF)/$$level/$$level.gds && \
	  cp build/$$level/results/6_final.v $(HANDOFF)/$$level/$$level.v && \
	  cp build/$$level/results/6_final.spef $(HANDOFF)/$$level/$$level.spef && \
	  cp build/$$level/views/$$level.lef build/$$level/views/$${level}_*.lib $(HANDOFF)/$$level/ && \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	$(MAKE) --no-print-directory lane-skew
	cp build/lane_skew/run/bdd_top_slow.txt $(HANDOFF)/bdd_top/lane_skew_slow.txt
	cp build/lane_skew/run/bdd_top_fast.txt $(HANDOFF)/bdd_top/lane_skew_fast.txt

-include flow/flow.mk
-include scripts/reset_xcheck/reset_xcheck.mk scripts/scan_flush/scan_flush.mk
-include scripts/clock_report/clock_report.mk scripts/lane_skew/lane_skew.mk
-include scripts/flat_timing/flat_timing.mk scripts/utilization/utilization.mk
