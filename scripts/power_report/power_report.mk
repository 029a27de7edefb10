# POWER REPORT
# Power by class, unit and clock tree, SRAM accesses by phase and load
# shares, from the sign-off's own power run of each level.
POWER_SIGNOFF ?= build/signoff
POWER_BUILD ?= build/power
POWER_TOP ?= $(POWER_SIGNOFF)/bdd_top
POWER_CHANNEL ?= $(POWER_SIGNOFF)/bdd_channel

.PHONY: power-report

power-report:
	$(PYTHON) scripts/power_report/power_report.py activity --level top --power-dir $(POWER_TOP)/power \
	  --netlist $(POWER_TOP)/layout/final.v --out $(POWER_BUILD)/top
	$(PYTHON) scripts/power_report/power_report.py activity --level channel --power-dir $(POWER_CHANNEL)/power \
	  --netlist $(POWER_CHANNEL)/layout/final.v --out $(POWER_BUILD)/channel
	for run in top/full top/clock channel/full channel/clock; do \
	  level=$${run%/*}; dir=$(POWER_TOP)/power; [ $$level = channel ] && dir=$(POWER_CHANNEL)/power; \
	  POWER_DIR=$$dir POWER_ACTIVITY=$(POWER_BUILD)/$$run.tcl POWER_TABLE=$(POWER_BUILD)/$$run.tsv \
	    openroad -no_splash -no_init -threads 1 -exit scripts/power_report/power_run.tcl > $(POWER_BUILD)/$$run.log 2>&1 & \
	done; \
	wait; \
	! grep -L '^POWER TABLE' $(POWER_BUILD)/top/*.log $(POWER_BUILD)/channel/*.log | grep .
	OUT=$(POWER_BUILD)/probe bash tests/power_probe/run.sh
	$(PYTHON) scripts/power_report/power_report.py report \
	  --top-power $(POWER_TOP)/power --top-netlist $(POWER_TOP)/layout/final.v \
	  --channel-power $(POWER_CHANNEL)/power --channel-netlist $(POWER_CHANNEL)/layout/final.v \
	  --build $(POWER_BUILD) --probe $(POWER_BUILD)/probe/counts.txt --out $(POWER_BUILD)/tables.rst
