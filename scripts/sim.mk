# Own simulations: four-state start-up of the RTL, scan flush of the stitched netlist, and the faults they must catch

SIM_DIR := $(BUILD)/sim

.PHONY: four-state four-state-fault scan-flush scan-flush-fault

four-state:
	scripts/four_state/run.sh $(SIM_DIR)/four_state

# The fault patch takes the reset off a control flop in a copy of the RTL, and the check must name its output
four-state-fault:
	@mkdir -p $(SIM_DIR)
	@if scripts/four_state/run.sh $(SIM_DIR)/four_state_fault tests/cases/four_state_reset.patch \
	    > $(SIM_DIR)/four_state_fault.txt 2>&1; then \
	    cat $(SIM_DIR)/four_state_fault.txt; echo "fault four_state_reset: the check passed on the faulty RTL"; exit 1; \
	fi
	@grep -F 'FAIL lt_ready' $(SIM_DIR)/four_state_fault.txt \
	    || { cat $(SIM_DIR)/four_state_fault.txt; echo "fault four_state_reset: the check failed, but not on lt_ready"; exit 1; }
	@echo "fault four_state_reset: caught"

# Scan flush of the netlist of a stitched database, written afresh on every run. The database is read as it stands,
# by its absolute path, so that make never runs the flow for it: make ci and make signoff build it first, and the
# sign-off's fault copies hold it without the stages before it.
SCAN_FLUSH_DB ?= $(FLOW_DIR)/stitch/$(FLOW_TOP).odb
SCAN_FLUSH_DIR := $(SIM_DIR)/scan_flush

scan-flush: $(abspath $(SCAN_FLUSH_DB))
	@mkdir -p $(SCAN_FLUSH_DIR)
	@SCAN_FLUSH_DB=$(SCAN_FLUSH_DB) SCAN_FLUSH_NETLIST=$(SCAN_FLUSH_DIR)/coltsfoot_cmp.v \
	    openroad -no_splash -exit scripts/scan_flush/write_netlist.tcl > $(SCAN_FLUSH_DIR)/write_netlist.log 2>&1 \
	    || { tail -n 5 $(SCAN_FLUSH_DIR)/write_netlist.log; echo "FAIL scan flush: no netlist from $(SCAN_FLUSH_DB)"; exit 1; }
	@grep '^scan flush' $(SCAN_FLUSH_DIR)/write_netlist.log || true
	scripts/scan_flush/run.sh $(SCAN_FLUSH_DIR)/coltsfoot_cmp.v $(SCAN_FLUSH_DIR)

# Each fault is planted in a copy of the database, and the flush of its netlist must fail with the expected line
SCAN_FLUSH_FAULTS := scan_swapped scan_enable_tied
expect_scan_swapped := FAIL scan chain 0: chain 1's pattern
expect_scan_enable_tied := FAIL scan chain 5: no pattern

scan-flush-fault: $(addprefix scan-flush-fault-,$(SCAN_FLUSH_FAULTS))

scan-flush-fault-%: $(abspath $(SCAN_FLUSH_DB))
	@mkdir -p $(SCAN_FLUSH_DIR)/faults/$*
	@$(call plant_fault,$*,$(SCAN_FLUSH_DB),$(SCAN_FLUSH_DIR)/faults/$*/coltsfoot_cmp.odb) \
	    > $(SCAN_FLUSH_DIR)/faults/$*/plant.log 2>&1 \
	    || { tail -n 5 $(SCAN_FLUSH_DIR)/faults/$*/plant.log; echo "fault $*: could not be planted"; exit 1; }
	@if $(MAKE) --no-print-directory scan-flush SCAN_FLUSH_DB=$(SCAN_FLUSH_DIR)/faults/$*/coltsfoot_cmp.odb \
	    SCAN_FLUSH_DIR=$(SCAN_FLUSH_DIR)/faults/$* > $(SCAN_FLUSH_DIR)/faults/$*.txt 2>&1; then \
	    cat $(SCAN_FLUSH_DIR)/faults/$*.txt; echo "fault $*: the flush passed on the faulty database"; exit 1; \
	fi
	@grep -F "$(expect_$*)" $(SCAN_FLUSH_DIR)/faults/$*.txt \
	    || { cat $(SCAN_FLUSH_DIR)/faults/$*.txt; echo "fault $*: the flush failed, but without '$(expect_$*)'"; exit 1; }
	@echo "fault $*: caught"
	@rm -f $(SCAN_FLUSH_DIR)/faults/$*/coltsfoot_cmp.odb $(SCAN_FLUSH_DIR)/faults/$*/coltsfoot_cmp.v

# Bench cases that fail on the current RTL for a known cause. The bench is built with the sign-off bench's Verilator
# options, the kit's cell models and no sign-off probes. Each case must still fail first with its expected line, or
# it leaves this list.
BENCH_MISSES := skew_ten_words
# Deskew can align at 10 words of skew on a quiet link, where the case expects an alignment error at once
miss_skew_ten_words := 10 words of skew: init request sent while deskew is not aligned

BENCH_MISSES_DIR := $(SIM_DIR)/bench_misses
BENCH_SOURCES = $(shell python3 -c 'import json; design = json.load(open("design.json")); \
    print(" ".join(design["files"] + design["bench"]["files"]))')
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_KIT_MODELS := $(addprefix $(PDK_ROOT)/sky130A/libs.ref/,sky130_fd_sc_hd/verilog/primitives.v \
    sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v)
BENCH_VERILATOR_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench -o bench \
    --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000

.PHONY: bench-misses

# The C++ model is compiled at -O0, since GCC takes about ten minutes over the bench's test code at -O1 and these
# runs are short
ifeq ($(strip $(BENCH_MISSES)),)
bench-misses:
	@echo "bench misses: none listed"
else
bench-misses:
	@rm -rf $(BENCH_MISSES_DIR)
	@mkdir -p $(BENCH_MISSES_DIR)
	@sed -E 's/(parameter VERBOSE = )1/\10/' $(filter %32x512_8.v,$(BENCH_KIT_MODELS)) > $(BENCH_MISSES_DIR)/sram.v
	@verilator $(BENCH_VERILATOR_FLAGS) --Mdir $(BENCH_MISSES_DIR)/obj --top-module $(BENCH_TOP) \
	    $(filter-out %32x512_8.v,$(BENCH_KIT_MODELS)) $(BENCH_MISSES_DIR)/sram.v $(BENCH_SOURCES) \
	    > $(BENCH_MISSES_DIR)/build.log 2>&1 \
	    || { tail -n 20 $(BENCH_MISSES_DIR)/build.log; echo "FAIL bench misses: Verilator could not build the bench"; exit 1; }
	@$(MAKE) -s -C $(BENCH_MISSES_DIR)/obj -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O1 \
	    > $(BENCH_MISSES_DIR)/compile.log 2>&1 \
	    || { tail -n 20 $(BENCH_MISSES_DIR)/compile.log; echo "FAIL bench misses: the bench did not compile"; exit 1; }
	@status=0; \
	for entry in $(foreach name,$(BENCH_MISSES),'$(name)|$(miss_$(name))'); do \
	    name=$${entry%%|*}; expected=$${entry#*|}; \
	    log=$(BENCH_MISSES_DIR)/$$name.log; \
	    result=0; \
	    timeout 300 prlimit --fsize=50000000 --core=0 --stack=1000000000 $(BENCH_MISSES_DIR)/obj/bench \
	        +verilator+seed+1 +test=$$name +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 || result=$$?; \
	    first=$$(grep -m 1 -E 'BENCH FAIL|%Error' $$log || true); \
	    last=$$(grep -v -e '^- ' -e '^$$' $$log | tail -n 1); \
	    if [ $$result -ne 0 ]; then \
	        echo "FAIL $$name: the bench exited with status $$result: $$first"; status=1; \
	    elif [ "$$last" = "BENCH PASS" ] && [ -z "$$first" ]; then \
	        echo "FAIL $$name: passes, remove it from the list of misses"; status=1; \
	    elif [[ "$$last" == "BENCH FAIL"* ]] && grep -qF "$$expected" <<< "$${first#*] }"; then \
	        echo "KNOWN MISS $$name: $$first"; \
	    else \
	        echo "FAIL $$name: fails, but not first with '$$expected': $$first"; status=1; \
	    fi; \
	done; \
	exit $$status
endif

# A fault as a patch on a copy of the RTL, with the bench built on the copy as for the bench misses:
# $(call patched_bench,NAME,FOLDER,PATCH)
define patched_bench
	@rm -rf $(2)
	@mkdir -p $(2)/copy
	@cp --parents $(BENCH_RTL) $(2)/copy/
	@patch -d $(2)/copy -p1 -s < $(3) || { echo "fault $(1): $(3) does not apply"; exit 1; }
	@sed -E 's/(parameter VERBOSE = )1/\10/' $(filter %32x512_8.v,$(BENCH_KIT_MODELS)) > $(2)/sram.v
	@verilator $(BENCH_VERILATOR_FLAGS) --Mdir $(2)/obj --top-module $(BENCH_TOP) \
	    $(filter-out %32x512_8.v,$(BENCH_KIT_MODELS)) $(2)/sram.v $(addprefix $(2)/copy/,$(BENCH_RTL)) $(BENCH_FILES) \
	    > $(2)/build.log 2>&1 \
	    || { tail -n 20 $(2)/build.log; echo "fault $(1): Verilator could not build the bench"; exit 1; }
	@$(MAKE) -s -C $(2)/obj -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O1 > $(2)/compile.log 2>&1 \
	    || { tail -n 20 $(2)/compile.log; echo "fault $(1): the bench did not compile"; exit 1; }
endef

# The bench run on the patched copy must fail, and first with the expected line:
# $(call patched_bench_fails,NAME,FOLDER,PLUSARGS,EXPECTED)
define patched_bench_fails
	@result=0; \
	timeout 300 prlimit --fsize=50000000 --core=0 --stack=1000000000 $(2)/obj/bench \
	    +verilator+seed+1 $(3) +period_ns=$(BENCH_PERIOD_NS) > $(2)/bench.log 2>&1 || result=$$?; \
	first=$$(grep -m 1 -E 'BENCH FAIL|%Error' $(2)/bench.log || true); \
	last=$$(grep -v -e '^- ' -e '^$$' $(2)/bench.log | tail -n 1); \
	if [ $$result -ne 0 ]; then \
	    echo "fault $(1): the bench exited with status $$result: $$first"; exit 1; \
	elif [ "$$last" = "BENCH PASS" ] && [ -z "$$first" ]; then \
	    echo "fault $(1): the bench passed on the faulty RTL"; exit 1; \
	elif ! grep -qF "$(4)" <<< "$$first"; then \
	    echo "fault $(1): the bench failed, but not first with '$(4)': $$first"; exit 1; \
	fi; \
	echo "$$first"; \
	echo "fault $(1): caught"
endef

BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: init-order-fault event-reset-fault

# The RTL from before the init-word interlock of the output stream, with the bench's init-order cases
# (+init_order_only). The bench must fail first on its init-order check.
init-order-fault:
	$(call patched_bench,init_order_interlock,$(SIM_DIR)/init_order_fault,tests/cases/init_order_interlock.patch)
	$(call patched_bench_fails,init_order_interlock,$(SIM_DIR)/init_order_fault,+test=restart +init_order_only,so the tile started while that word was queued)

# The sequencer's event pulses without their reset, with run resets. A core reset in the cycle after an east tile's
# first beat then leaves that tile's count in TILES_OUT.
event-reset-fault:
	$(call patched_bench,event_reset,$(SIM_DIR)/event_reset_fault,tests/cases/event_reset.patch)
	$(call patched_bench_fails,event_reset,$(SIM_DIR)/event_reset_fault,+test=resets,TILES_OUT reads 1 after the core reset)

# SRAM port check: every run of the bench with a monitor bound to each SRAM macro, which the sign-off bench may not
# have. The fault holds the tile store's read enable at 1, and the idle run must fail on it.
SRAM_PORTS_DIR := $(SIM_DIR)/sram_ports
sram_ports_expected := read port of coltsfoot_cmp_tb.dut.u_tile_store

.PHONY: sram-ports sram-ports-fault

sram-ports:
	BENCH_VERILATOR_FLAGS="$(BENCH_VERILATOR_FLAGS)" scripts/sram_ports/run.sh $(SRAM_PORTS_DIR)/runs

sram-ports-fault:
	@mkdir -p $(SRAM_PORTS_DIR)
	@if BENCH_VERILATOR_FLAGS="$(BENCH_VERILATOR_FLAGS)" scripts/sram_ports/run.sh $(SRAM_PORTS_DIR)/fault \
	    tests/cases/local_read_stuck.patch > $(SRAM_PORTS_DIR)/fault.txt 2>&1; then \
	    cat $(SRAM_PORTS_DIR)/fault.txt; echo "fault local_read_stuck: the check passed on the faulty RTL"; exit 1; \
	fi
	@grep -F '$(sram_ports_expected)' $(SRAM_PORTS_DIR)/fault.txt \
	    || { cat $(SRAM_PORTS_DIR)/fault.txt; echo "fault local_read_stuck: the check failed, but not on a tile-store read port"; exit 1; }
	@echo "fault local_read_stuck: caught"
