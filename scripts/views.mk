# Hand-off views of the final layout for chip integration

HANDOFF_DIR := $(BUILD)/views
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_SCRIPTS := scripts/views
HANDOFF_OPENROAD := openroad -no_splash -exit
HANDOFF_DB := $(FLOW_DIR)/final/$(FLOW_TOP).odb
HANDOFF_GDS := $(FLOW_DIR)/final/$(FLOW_TOP).gds
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_REPORTS := gray idle_power clocks

# Corners: Liberty, extraction rules and the role that the SDCs read
LIB_TYPICAL := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
CORNER_ss := ss_100C_1v60
CORNER_tt := tt_025C_1v80
CORNER_ff := ff_n40C_1v95
LIBERTY_ss := $(LIB_SLOW)
LIBERTY_tt := $(LIB_TYPICAL)
LIBERTY_ff := $(LIB_FAST)
RC_ss := max
RC_tt := nom
RC_ff := min
ROLE_ss := slow
ROLE_tt := typical
ROLE_ff := fast

# Threads of each session that runs beside others (timing models three at a time, constraints two)
VIEWS_THREADS ?= 2

HANDOFF_LEF := $(HANDOFF_DIR)/$(FLOW_TOP).lef
HANDOFF_NETLISTS := $(HANDOFF_DIR)/$(FLOW_TOP).v $(HANDOFF_DIR)/$(FLOW_TOP).pg.v
HANDOFF_SPEF := $(foreach rc,max nom min,$(HANDOFF_DIR)/spef/$(FLOW_TOP).$(rc).spef)
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(HANDOFF_DIR)/lib/$(FLOW_TOP)_$(mode)_$(CORNER_$(corner)).lib))
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(mode).sdc)
HANDOFF_COPIES := $(HANDOFF_DIR)/$(FLOW_TOP).gds $(foreach report,$(HANDOFF_REPORTS),$(HANDOFF_DIR)/reports/$(report).txt)
HANDOFF_VIEWS := $(HANDOFF_COPIES) $(HANDOFF_LEF) $(HANDOFF_NETLISTS) $(HANDOFF_SPEF) $(HANDOFF_LIBS) $(HANDOFF_SDC)

HANDOFF_ENV = VIEW_DB=$(HANDOFF_DB) VIEW_TOP=$(FLOW_TOP) SRAM_LIB=$(SRAM_LIB_RUN) VIEW_THREADS=$(VIEWS_THREADS)

.PHONY: views views-fault views-compared

# The views that the sign-off compares with their committed copies
views-compared: $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SDC)

views: $(HANDOFF_VIEWS)
	@cd $(HANDOFF_DIR) && for file in $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS)); do \
	    printf '%12d  %s  %s\n' $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1) $$file; \
	done > manifest.txt
	@cat $(HANDOFF_DIR)/manifest.txt

# The views are built from the final database and GDS alone. They are no prerequisites here, so that the views
# never start a flow stage: their content goes into the stamp instead.
$(HANDOFF_WORK)/final.stamp: FORCE
	@for file in $(HANDOFF_DB) $(HANDOFF_GDS); do \
	    [ -s $$file ] || { echo "FAIL views: no $$file, the final layout (make finish)"; exit 1; }; \
	done
	$(call stamp,$(HANDOFF_DB) $(HANDOFF_GDS),)

# Run one job with its log beside its output
define run_view
	@echo "views: $(1)"
	@mkdir -p $(dir $(2))
	@$(HANDOFF_ENV) $(3) > $(2) 2>&1 || { tail -n 20 $(2); echo "FAIL views $(1): see $(2)"; exit 1; }
endef

# GDS
$(HANDOFF_DIR)/$(FLOW_TOP).gds: $(HANDOFF_WORK)/final.stamp
	@mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@

# Abstract, checked against the database
$(HANDOFF_WORK)/abstract.stamp: $(HANDOFF_WORK)/final.stamp FORCE
	$(call stamp,$(HANDOFF_SCRIPTS)/abstract.tcl $(HANDOFF_SCRIPTS)/check_lef.tcl $(LAYOUT_SCRIPTS)/load.tcl $(filter %stamp,$^),)

$(HANDOFF_LEF): $(HANDOFF_WORK)/abstract.stamp
	@rm -f $@
	$(call run_view,abstract,$(HANDOFF_DIR)/abstract.log,VIEW_LEF=$@ $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/abstract.tcl)
	$(call run_view,abstract check,$(HANDOFF_DIR)/check_lef.log,VIEW_LEF=$@ $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/check_lef.tcl)
	@grep '^abstract' $(HANDOFF_DIR)/check_lef.log

# Netlists
$(HANDOFF_WORK)/netlist.stamp: $(HANDOFF_WORK)/final.stamp FORCE
	$(call stamp,$(HANDOFF_SCRIPTS)/netlist.tcl $(LAYOUT_SCRIPTS)/load.tcl $(filter %stamp,$^),$(FILL_CELLS))

$(HANDOFF_NETLISTS) &: $(HANDOFF_WORK)/netlist.stamp
	$(call run_view,netlists,$(HANDOFF_DIR)/netlist.log,FILL_CELLS='$(FILL_CELLS)' VIEW_NETLIST=$(HANDOFF_DIR)/$(FLOW_TOP).v \
	    VIEW_PG_NETLIST=$(HANDOFF_DIR)/$(FLOW_TOP).pg.v $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/netlist.tcl)

# Parasitics at max, nominal and min RC
$(HANDOFF_WORK)/spef.stamp: $(HANDOFF_WORK)/final.stamp FORCE
	$(call stamp,$(HANDOFF_SCRIPTS)/extract.tcl $(LAYOUT_SCRIPTS)/load.tcl $(foreach rc,max nom min,$(RCX_RULES).$(rc).calibre) $(filter %stamp,$^),)

$(HANDOFF_SPEF) &: $(HANDOFF_WORK)/spef.stamp
	@rm -f $(HANDOFF_SPEF)
	$(call run_view,parasitics,$(HANDOFF_DIR)/spef/extract.log,VIEW_RCX_RULES=$(RCX_RULES) VIEW_SPEF_DIR=$(HANDOFF_DIR)/spef \
	    VIEW_THREADS=4 $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/extract.tcl)
	@grep '^extract' $(HANDOFF_DIR)/spef/extract.log

# Timing models, one session for each mode and corner: with several corners loaded, the fast model took the slow
# corner's clock-to-output. The SDC copy leaves out set_driving_cell, which write_timing_model would count into
# every arc. The three corners of a mode run together.
HANDOFF_MODEL_SOURCES := $(HANDOFF_SCRIPTS)/timing_model.tcl $(HANDOFF_SCRIPTS)/sort_liberty.tcl $(HANDOFF_SCRIPTS)/check_model.tcl $(LAYOUT_SCRIPTS)/load.tcl \
    $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc) $(FLOW_SIGNOFF_SDC) $(LIB_SLOW) $(LIB_TYPICAL) $(LIB_FAST)

$(HANDOFF_WORK)/models.stamp: $(HANDOFF_WORK)/final.stamp $(HANDOFF_WORK)/spef.stamp $(HANDOFF_WORK)/abstract.stamp \
    $(VIEWS_DIR)/stamp FORCE
	$(call stamp,$(HANDOFF_MODEL_SOURCES) $(filter %stamp,$^),)

$(HANDOFF_WORK)/%_model.sdc: $(HANDOFF_WORK)/models.stamp
	@sed -E 's/^( *)set_driving_cell .*/\1# set_driving_cell left out of the timing model/' constraints/$*.sdc > $@
	@! grep -q '^ *set_driving_cell' $@ && grep -q 'set_driving_cell left out' $@ \
	    || { rm -f $@; echo "FAIL views: no set_driving_cell taken out of constraints/$*.sdc"; exit 1; }

model_session = VIEW_MODE=$(1) VIEW_CORNER=$(CORNER_$(2)) SIGNOFF_ROLE=$(ROLE_$(2)) VIEW_LIBERTY=$(LIBERTY_$(2)) \
    VIEW_SPEF=$(HANDOFF_DIR)/spef/$(FLOW_TOP).$(RC_$(2)).spef VIEW_SDC=$(HANDOFF_WORK)/$(1)_model.sdc \
    VIEW_MODEL=$(HANDOFF_DIR)/lib/$(FLOW_TOP)_$(1)_$(CORNER_$(2)).lib \
    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/timing_model.tcl > $(HANDOFF_DIR)/lib/$(FLOW_TOP)_$(1)_$(CORNER_$(2)).log 2>&1

$(HANDOFF_LIBS) &: $(HANDOFF_WORK)/models.stamp $(HANDOFF_SPEF) $(HANDOFF_LEF) \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(mode)_model.sdc) | $(SRAM_LIB_RUN)
	@mkdir -p $(HANDOFF_DIR)/lib
	@rm -f $(HANDOFF_LIBS)
	@$(foreach mode,$(HANDOFF_MODES),echo "views: timing models $(mode) $(HANDOFF_CORNERS)"; \
	    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ENV) $(call model_session,$(mode),$(corner)) &) wait;)
	@status=0; \
	for model in $(HANDOFF_LIBS); do \
	    log=$${model%.lib}.log; \
	    if [ -s $$model ] && grep -q '^timing model' $$log \
	        && VIEW_TOP=$(FLOW_TOP) VIEW_MODEL=$$model VIEW_LEF=$(HANDOFF_LEF) sta -no_splash -exit \
	            $(HANDOFF_SCRIPTS)/check_model.tcl > $${log%.log}_check.log 2>&1; then \
	        grep -h '^timing model' $$log $${log%.log}_check.log; \
	    else \
	        tail -n 4 $$log $${log%.log}_check.log 2>/dev/null; echo "FAIL views: timing model $$model, see $$log"; \
	        rm -f $$model; status=1; \
	    fi; \
	done; \
	exit $$status

# Constraints as plain SDC, each read back alone against its source
HANDOFF_SDC_SOURCES := $(HANDOFF_SCRIPTS)/plain_sdc.tcl $(HANDOFF_SCRIPTS)/check_sdc.tcl $(LAYOUT_SCRIPTS)/load.tcl \
    $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc) $(FLOW_SIGNOFF_SDC) $(LIB_SLOW)

$(HANDOFF_WORK)/sdc.stamp: $(HANDOFF_WORK)/final.stamp $(HANDOFF_WORK)/spef.stamp $(HANDOFF_WORK)/netlist.stamp \
    $(VIEWS_DIR)/stamp FORCE
	$(call stamp,$(HANDOFF_SDC_SOURCES) $(filter %stamp,$^),)

sdc_session = VIEW_MODE=$(1) VIEW_SOURCE_SDC=constraints/$(1).sdc VIEW_LIBERTY=$(LIB_SLOW) \
    VIEW_SPEF=$(HANDOFF_DIR)/spef/$(FLOW_TOP).max.spef VIEW_PLAIN_SDC=$(HANDOFF_DIR)/sdc/$(1).sdc \
    VIEW_REFERENCE=$(HANDOFF_WORK)/$(1)_source_written.sdc \
    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/plain_sdc.tcl > $(HANDOFF_DIR)/sdc/$(1).log 2>&1

# mode, SDC to check, folder of the log, folder of the constraints as read back
sdc_check = VIEW_MODE=$(1) VIEW_PLAIN_SDC=$(2) VIEW_LIBERTY=$(LIB_SLOW) VIEW_NETLIST=$(HANDOFF_DIR)/$(FLOW_TOP).v \
    VIEW_REFERENCE=$(HANDOFF_WORK)/$(1)_source_written.sdc VIEW_REREAD=$(4)/$(1)_plain_written.sdc \
    sta -no_splash -exit $(HANDOFF_SCRIPTS)/check_sdc.tcl > $(3)/$(1)_check.log 2>&1

$(HANDOFF_SDC) &: $(HANDOFF_WORK)/sdc.stamp $(HANDOFF_SPEF) $(HANDOFF_NETLISTS) | $(SRAM_LIB_RUN)
	@mkdir -p $(HANDOFF_DIR)/sdc
	@rm -f $(HANDOFF_SDC)
	@echo "views: constraints $(HANDOFF_MODES)"
	@$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_ENV) $(call sdc_session,$(mode)) &) wait
	@echo "views: constraints read back alone"
	@$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_ENV) $(call sdc_check,$(mode),$(HANDOFF_DIR)/sdc/$(mode).sdc,$(HANDOFF_DIR)/sdc,$(HANDOFF_WORK)) &) wait
	@status=0; \
	for mode in $(HANDOFF_MODES); do \
	    log=$(HANDOFF_DIR)/sdc/$$mode; \
	    grep -h '^plain sdc' $$log.log || true; \
	    if [ -s $$log.sdc ] && grep -q '^plain sdc: written' $$log.log && grep -q '^plain sdc: read back' $$log\_check.log; then \
	        grep -h '^plain sdc' $$log\_check.log; \
	    else \
	        tail -n 8 $$log.log $$log\_check.log; echo "FAIL views: $$mode constraints, see $$log.log and $$log""_check.log"; \
	        rm -f $$log.sdc; status=1; \
	    fi; \
	done; \
	exit $$status

# Reports of the same run: the clock, Gray-bus and idle-power checks must have run on this final database
$(HANDOFF_DIR)/reports/%.txt: $(HANDOFF_WORK)/final.stamp FORCE
	@[ -s $(LAYOUT_CHECK_DIR)/$*.txt ] \
	    || { echo "FAIL views: no $(LAYOUT_CHECK_DIR)/$*.txt (make check-$(subst _,-,$*))"; exit 1; }
	@[ $(LAYOUT_CHECK_DIR)/$*.txt -nt $(HANDOFF_DB) ] \
	    || { echo "FAIL views: $(LAYOUT_CHECK_DIR)/$*.txt is older than $(HANDOFF_DB)"; exit 1; }
	@mkdir -p $(@D)
	@cp -p $(LAYOUT_CHECK_DIR)/$*.txt $@

# Faults: the abstract check must fail on a LEF without one clock pin, the model check on a model without one output,
# and the constraint check on an SDC with an unknown register in an exception and on one without a case analysis
HANDOFF_FAULT_DIR := $(HANDOFF_WORK)/faults
HANDOFF_FAULTS := lef_pin model_pin sdc_object sdc_case
expect_lef_pin := FAIL abstract: port rxclk2 has no pin
expect_model_pin := FAIL timing model: pins differ from the abstract: 1 missing (first tx_valid)
expect_sdc_object := FAIL plain sdc: warning
expect_sdc_case := FAIL plain sdc: 1 set_case_analysis against 2
plant_sdc_object := awk '!done && previous ~ /get_cells \{\\$$/ { sub(/^ +/, "&fault_"); done = 1 } { print; previous = $$0 }'
plant_sdc_case := grep -v '^set_case_analysis 0 \[get_ports {scan_en}\]$$'

views-fault: $(addprefix views-fault-,$(HANDOFF_FAULTS))

views-fault-lef_pin: $(HANDOFF_LEF)
	@mkdir -p $(HANDOFF_FAULT_DIR)/lef_pin
	@sed '/^  PIN rxclk2$$/,/^  END rxclk2$$/d' $< > $(HANDOFF_FAULT_DIR)/lef_pin/$(FLOW_TOP).lef
	@if $(HANDOFF_ENV) VIEW_LEF=$(HANDOFF_FAULT_DIR)/lef_pin/$(FLOW_TOP).lef $(HANDOFF_OPENROAD) \
	    $(HANDOFF_SCRIPTS)/check_lef.tcl > $(HANDOFF_FAULT_DIR)/lef_pin/check.log 2>&1; then \
	    echo "fault lef_pin: the check passed on the faulty abstract"; exit 1; \
	fi
	@grep -F '$(expect_lef_pin)' $(HANDOFF_FAULT_DIR)/lef_pin/check.log \
	    || { tail -n 5 $(HANDOFF_FAULT_DIR)/lef_pin/check.log; echo "fault lef_pin: the check failed, but without '$(expect_lef_pin)'"; exit 1; }
	@echo "fault lef_pin: caught"

views-fault-model_pin: $(HANDOFF_LIBS)
	@mkdir -p $(HANDOFF_FAULT_DIR)/model_pin
	@tclsh tests/cases/drop_liberty_pin.tcl $(firstword $(HANDOFF_LIBS)) $(HANDOFF_FAULT_DIR)/model_pin/$(notdir $(firstword $(HANDOFF_LIBS))) \
	    tx_valid || { echo "fault model_pin: could not be planted"; exit 1; }
	@if VIEW_TOP=$(FLOW_TOP) VIEW_MODEL=$(HANDOFF_FAULT_DIR)/model_pin/$(notdir $(firstword $(HANDOFF_LIBS))) VIEW_LEF=$(HANDOFF_LEF) \
	    sta -no_splash -exit $(HANDOFF_SCRIPTS)/check_model.tcl > $(HANDOFF_FAULT_DIR)/model_pin/check.log 2>&1; then \
	    echo "fault model_pin: the check passed on the faulty model"; exit 1; \
	fi
	@grep -F '$(expect_model_pin)' $(HANDOFF_FAULT_DIR)/model_pin/check.log \
	    || { tail -n 5 $(HANDOFF_FAULT_DIR)/model_pin/check.log; echo "fault model_pin: the check failed, but without '$(expect_model_pin)'"; exit 1; }
	@echo "fault model_pin: caught"

views-fault-sdc_%: $(HANDOFF_SDC) | $(SRAM_LIB_RUN)
	@mkdir -p $(HANDOFF_FAULT_DIR)/sdc_$*
	@$(plant_sdc_$*) $(HANDOFF_DIR)/sdc/func.sdc > $(HANDOFF_FAULT_DIR)/sdc_$*/func.sdc
	@if cmp -s $(HANDOFF_DIR)/sdc/func.sdc $(HANDOFF_FAULT_DIR)/sdc_$*/func.sdc; then echo "fault sdc_$*: could not be planted"; exit 1; fi
	@if $(HANDOFF_ENV) $(call sdc_check,func,$(HANDOFF_FAULT_DIR)/sdc_$*/func.sdc,$(HANDOFF_FAULT_DIR)/sdc_$*,$(HANDOFF_FAULT_DIR)/sdc_$*); then \
	    echo "fault sdc_$*: the check passed on the faulty constraints"; exit 1; \
	fi
	@grep -F '$(expect_sdc_$*)' $(HANDOFF_FAULT_DIR)/sdc_$*/func_check.log \
	    || { tail -n 5 $(HANDOFF_FAULT_DIR)/sdc_$*/func_check.log; echo "fault sdc_$*: the check failed, but without '$(expect_sdc_$*)'"; exit 1; }
	@echo "fault sdc_$*: caught"
