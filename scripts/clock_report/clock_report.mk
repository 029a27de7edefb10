# CLOCK TREES
# Insertion and skew by clock at SS and FF. The top adds each channel's own
# tree behind its clock pins, so the channel is measured first.
CLOCK_REPORT_CHANNEL ?= build/bdd_channel/results/6_final.odb
CLOCK_REPORT_TOP ?= build/bdd_top/results/6_final.odb
CLOCK_REPORT_VIEWS ?= build/bdd_channel/views

.PHONY: clock-report clock-report-selftest

clock-report:
	BUILD_DIR=build/clock_report/run CHANNEL_VIEWS=$(CLOCK_REPORT_VIEWS) \
	  bash scripts/clock_report/run.sh $(CLOCK_REPORT_CHANNEL) $(CLOCK_REPORT_TOP)

clock-report-selftest:
	bash scripts/clock_report/selftest.sh
