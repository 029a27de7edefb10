# Gueret-BDD build: model, cases, RTL checks, flow, sign-off and hand-off views

PYTHON ?= python3
THREADS ?= 8
SIGNOFF ?= signoff

RTL_DIRS := rtl/common rtl/channel rtl/top
RTL_FILES := $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/channel/*.v)) $(sort $(wildcard rtl/top/*.v))
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v \
              $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: all roms cases model-test lint unit-tests bench ci ci-steps signoff views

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
	scripts/ci_step top-synth $(MAKE) --no-print-directory top-synth
	scripts/ci_step early-top $(SIGNOFF) run signoff/bdd_top.toml -j $(THREADS) --early build/bdd_top/synth.v --out build/signoff/ci_early_top

CI_FUNCTION ?= lock,design,bench,mutants

-include flow/flow.mk
-include scripts/reset_xcheck/reset_xcheck.mk scripts/scan_flush/scan_flush.mk
