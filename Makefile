# Coltsfoot-CMP build: flow stages, models, sign-off and the checks that CI runs

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD ?= build
SIGNOFF_CONFIG := signoff/coltsfoot_cmp.toml

-include flow/flow.mk
-include model/model.mk
-include scripts/checks.mk
-include scripts/sim.mk
-include scripts/layout_checks.mk
-include scripts/views.mk

.PHONY: help bench function early ci signoff signoff-run own-checks

help:
	@echo "make ci        checks that CI runs on every landing (README: the test command)"
	@echo "make function  sign-off lock, design, bench and mutant checks"
	@echo "make place     the flow through placement (stages: synth scan floorplan pdn place cts)"
	@echo "make early     sign-off constraint and tap checks on the placed database"
	@echo "make model     the protocol models (not in CI)"
	@echo "make bench-misses  bench cases that fail on the RTL for a listed cause, each with its expected failure"
	@echo "make event-reset-fault  run resets on the RTL without the event pulses' reset, which must fail (in make ci, 5 to 7 min)"
	@echo "make views     the hand-off views of the final layout in build/views (GDS, LEF, netlists, SPEF, Liberty, SDC)"
	@echo "make signoff   every stage to GDS, the whole sign-off run, the own checks and the views of the final layout"

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

early: $(BUILD)/flow/place/coltsfoot_cmp.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/place/coltsfoot_cmp.odb --out $(BUILD)/signoff/early

# The placed database is held to the floorplan and scan targets, the listed bench misses must still fail as listed,
# the own simulations run on the stitched database, and every own check must catch its planted faults
ci: function bench-misses init-order-fault event-reset-fault sram-ports sram-ports-fault place early check-floorplan \
    check-floorplan-fault four-state four-state-fault stitch scan-flush scan-flush-fault check-antenna-fault

# Whole sign-off: the flow to GDS, the sign-off command on the final database, the own checks on the final layout,
# and the hand-off views with their reports. Every part runs even when an earlier one fails, and the target fails if
# any did.
FINAL_DB := $(BUILD)/flow/final/coltsfoot_cmp.odb
# Checks that share built inputs run in one group, in order; the groups run side by side, the longest first
OWN_CHECK_GROUPS := check-idle-power+check-idle-power-fault four-state scan-flush check-floorplan \
    check-clocks+check-clocks-fault check-clock-slew+check-clock-slew-fault check-gray+check-gray-fault \
    check-sram-pins+check-sram-pins-fault check-antenna+check-antenna-fault
OWN_CHECKS := $(subst +, ,$(OWN_CHECK_GROUPS))
OWN_CHECK_JOBS ?= 3
OWN_CHECK_LOGS := $(BUILD)/checks/logs

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run
SIGNOFF_FLAGS ?=
signoff-run: $(FINAL_DB)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full

# The parasitics come first, since every layout check reads them
own-checks: $(FINAL_DB)
	@$(MAKE) --no-print-directory parasitics
	@rm -rf $(OWN_CHECK_LOGS) && mkdir -p $(OWN_CHECK_LOGS)
	@printf '%s\n' $(OWN_CHECK_GROUPS) | xargs -P $(OWN_CHECK_JOBS) -I GROUP sh -c \
	    '$(MAKE) -k --no-print-directory $$(echo GROUP | tr + " ") CHECK_FLOORPLAN_DB=$(FINAL_DB) \
	        SCAN_FLUSH_DB=$(FINAL_DB) > $(OWN_CHECK_LOGS)/GROUP.log 2>&1; echo $$? > $(OWN_CHECK_LOGS)/GROUP.rc'
	@failed=""; \
	for group in $(OWN_CHECK_GROUPS); do \
	    echo "== $$group"; cat $(OWN_CHECK_LOGS)/$$group.log; \
	    [ "$$(cat $(OWN_CHECK_LOGS)/$$group.rc 2>/dev/null)" = 0 ] || failed="$$failed $$group"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

# The sign-off command and the own checks run side by side; the command's output goes to its log.
# The abstract, timing models and constraints come first, since the sign-off compares them with their committed
# copies
signoff: $(FINAL_DB)
	@status=0; \
	mkdir -p $(BUILD)/signoff; \
	$(MAKE) --no-print-directory views-compared || status=1; \
	$(MAKE) --no-print-directory signoff-run > $(BUILD)/signoff/full.log 2>&1 & pid=$$!; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory views views-fault || status=1; \
	wait $$pid || status=1; \
	tail -n 40 $(BUILD)/signoff/full.log; \
	exit $$status
