# RESET X-CHECK
# Without netlists the check runs on the RTL of designs/bdd_top.json.
RESET_XCHECK_NETLISTS ?=

.PHONY: reset-xcheck

reset-xcheck:
	bash scripts/reset_xcheck/run.sh $(RESET_XCHECK_NETLISTS)
