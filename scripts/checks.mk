# Floorplan and scan check on the placed database, and the faults that it must catch

CHECK_FLOORPLAN_DB ?= $(BUILD)/flow/place/$(FLOW_TOP).odb
CHECK_DIR := $(BUILD)/checks
CHECK_OPENROAD := openroad -no_splash -exit
CHECK_ENV = DIE_SIZE='$(DIE_SIZE)' SRAM_LOCAL_PATTERN='$(SRAM_LOCAL_PATTERN)' \
    SRAM_PEER_PATTERN='$(SRAM_PEER_PATTERN)' SCAN_CHAINS='$(SCAN_CHAINS)'

.PHONY: check-floorplan check-floorplan-fault

check-floorplan:
	CHECK_DB=$(CHECK_FLOORPLAN_DB) $(CHECK_ENV) $(CHECK_OPENROAD) scripts/check_floorplan.tcl

# A fault planted by its script in tests/cases: $(call plant_fault,NAME,DATABASE_IN,DATABASE_OUT)
plant_fault = FAULT_IN=$(2) FAULT_OUT=$(3) $(CHECK_ENV) $(CHECK_OPENROAD) tests/cases/$(1).tcl

# The sign-off's fault entries plant into the built database itself (FAULT_OUT equal to FAULT_IN), in their copy
# of the build
plant-%:
	$(call plant_fault,$*,$(FAULT_IN),$(FAULT_OUT))

# Each fault is planted in a copy of the database, and the check must fail on the copy with the expected line
FLOORPLAN_FAULTS := sram_flipped pin_moved register_moved scan_mixed channel_buffer
expect_sram_flipped := FAIL sram L2: R0 (planned MX)
expect_pin_moved := FAIL pins east: tx_valid on north (planned east)
expect_register_moved := than 20 um from their SRAM: u_reorder_buffer.bank\[1\].ram.write_enable_q
expect_scan_mixed := FAIL scan chains: stitched in part
expect_channel_buffer := fault_channel_buffer (L0-L1)

check-floorplan-fault: $(addprefix check-floorplan-fault-,$(FLOORPLAN_FAULTS))

check-floorplan-fault-%:
	@mkdir -p $(CHECK_DIR)/faults
	@$(call plant_fault,$*,$(CHECK_FLOORPLAN_DB),$(CHECK_DIR)/faults/$*.odb) > $(CHECK_DIR)/faults/$*.log 2>&1 \
	    || { tail -n 5 $(CHECK_DIR)/faults/$*.log; echo "fault $*: could not be planted"; exit 1; }
	@if CHECK_DB=$(CHECK_DIR)/faults/$*.odb $(CHECK_ENV) $(CHECK_OPENROAD) scripts/check_floorplan.tcl \
	    > $(CHECK_DIR)/faults/$*.txt 2>&1; then \
	    echo "fault $*: the check passed on the faulty database"; exit 1; \
	fi
	@grep -F '$(expect_$*)' $(CHECK_DIR)/faults/$*.txt \
	    || { echo "fault $*: the check failed, but without '$(expect_$*)'"; exit 1; }
	@echo "fault $*: caught"
	@rm -f $(CHECK_DIR)/faults/$*.odb
