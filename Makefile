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

.PHONY: all lock function early check-floorplan flow-ci core-bench-listed bench-open-listed ci signoff own-checks clean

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

# whole sign-off and the project's own checks
own-checks: four-state slvt-share scan-shift clock-checks flat-timing macro-vias check-scripts-fail

signoff: all own-checks
	signoff run signoff/hmu_link.toml --out $(BUILD)/signoff/hmu_link
	signoff run signoff/hmu_top.toml --out $(BUILD)/signoff/hmu_top
	$(MAKE) --no-print-directory ir-sum

clean:
	rm -rf $(BUILD)/*
