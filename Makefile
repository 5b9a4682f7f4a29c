# Hitless merge unit: RTL, bench, flow and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD ?= build
LEVELS := hmu_link hmu_top
PYTHON ?= python3

include tools/tools.mk
include flow/flow.mk
include flow/hmu_top/top.mk
include tb/bench.mk
include model/model.mk
include scripts/checks.mk

.PHONY: all lock function early check-floorplan flow-ci core-bench-listed bench-open-listed ci signoff signoff-link signoff-top ir-sum-listed own-checks clean

# every result from committed files
all: gds-link abstract-link gds-top pictures-top

lock:
	signoff lock

# RTL, bench, coverage and mutants through the sign-off command, at both levels
function: lock
	signoff run signoff/hmu_link.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/hmu_link.function
	signoff run signoff/hmu_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/hmu_top.function

# constraints and taps of each placed level
early: $(LINK_DIR)/placed.def $(EARLY_TOP)
	signoff run signoff/hmu_link.toml --early $(LINK_DIR)/placed.def --out $(BUILD)/signoff/hmu_link.early
	signoff run signoff/hmu_top.toml --early $(EARLY_TOP) --out $(BUILD)/signoff/hmu_top.early

# floorplan and scan targets of the placed levels; each check first rejects its bad case
check-floorplan: $(LINK_DIR)/placed.def check-floorplan-top
	! $(PYTHON) scripts/check_floorplan.py --level hmu_link --def tests/cases/check_floorplan_bad.def \
	  --config flow/hmu_link/config.mk > $(BUILD)/check_floorplan_bad.txt
	$(PYTHON) scripts/check_floorplan.py --level hmu_link --def $(LINK_DIR)/placed.def --config flow/hmu_link/config.mk

# the flow at full size as far as each level goes
flow-ci: check-route-link equiv-link check-route-top equiv-top

# own checks whose misses the pending list may name
core-bench-listed:
	sh scripts/listed.sh core-bench $(MAKE) --no-print-directory core-bench

bench-open-listed:
	@failed=0; \
	for run in $(OPEN_RUNS); do \
	  sh scripts/listed.sh bench-$$run $(MAKE) --no-print-directory bench-open-$$run || failed=1; \
	done; \
	exit $$failed

ci: function core-bench-listed bench-open-listed link-bench flow-ci early check-floorplan

# the project's own checks, each held to the pending list
OWN_CHECKS := four-state slvt-share scan-shift-link scan-shift-top clock-checks-link clock-checks-top \
	flat-timing macro-vias check-scripts-fail

own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  sh scripts/listed.sh $$check $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	exit $$failed

# whole sign-off of each level
signoff-link: gds-link abstract-link
	signoff run signoff/hmu_link.toml --out $(BUILD)/signoff/hmu_link

signoff-top: all
	signoff run signoff/hmu_top.toml --out $(BUILD)/signoff/hmu_top

ir-sum-listed:
	sh scripts/listed.sh ir-sum $(MAKE) --no-print-directory ir-sum

# The partition is signed off first. Every later step runs whatever an earlier
# one found, once the top is built, and the last line names the steps that failed.
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-link || failed=" signoff-link"; \
	if $(MAKE) --no-print-directory all; then \
	  for step in own-checks signoff-top ir-sum-listed; do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	  done; \
	else \
	  failed="$$failed all (own checks and the top's sign-off not run)"; \
	fi; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL in$$failed"; exit 1; fi; \
	echo "make signoff: every step passed, or failed only where tb/pending lists it"

clean:
	rm -rf $(BUILD)/*
