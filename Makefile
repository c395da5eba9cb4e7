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

.PHONY: help bench function early ci signoff signoff-run own-checks

help:
	@echo "make ci        checks that CI runs on every landing (README: the test command)"
	@echo "make function  sign-off lock, design, bench and mutant checks"
	@echo "make place     the flow through placement (stages: synth scan floorplan pdn place cts)"
	@echo "make early     sign-off constraint and tap checks on the placed database"
	@echo "make model     the protocol models (not in CI)"
	@echo "make bench-misses  bench cases that fail on the RTL for a listed cause, each with its expected failure"
	@echo "make signoff   every stage to GDS, the whole sign-off run and the own checks on the final layout"

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

early: $(BUILD)/flow/place/coltsfoot_cmp.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/place/coltsfoot_cmp.odb --out $(BUILD)/signoff/early

# The placed database is held to the floorplan and scan targets, the listed bench misses must still fail as listed,
# the own simulations run on the stitched database, and every own check must catch its planted faults
ci: function bench-misses place early check-floorplan check-floorplan-fault four-state four-state-fault stitch \
    scan-flush scan-flush-fault

# Whole sign-off: the flow to GDS, the sign-off command on the final database, and the own checks on the final
# layout. Every part runs even when an earlier one fails, and the target fails if any did.
FINAL_DB := $(BUILD)/flow/final/coltsfoot_cmp.odb
OWN_CHECKS := four-state scan-flush check-floorplan check-clocks check-clocks-fault check-clock-slew \
    check-clock-slew-fault check-gray check-gray-fault check-sram-pins check-sram-pins-fault check-idle-power \
    check-idle-power-fault

signoff-run: $(FINAL_DB)
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/full

own-checks: $(FINAL_DB)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check CHECK_FLOORPLAN_DB=$(FINAL_DB) SCAN_FLUSH_DB=$(FINAL_DB) \
	        || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

signoff: $(FINAL_DB)
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status
