# Own checks on the routed layout: clock insertion, skew and slew, Gray pointer buses and idle power, and their faults

LAYOUT_DIR ?= $(FLOW_DIR)/final
LAYOUT_DB ?= $(LAYOUT_DIR)/$(FLOW_TOP).odb
LAYOUT_NETLIST ?= $(LAYOUT_DIR)/$(FLOW_TOP).v
LAYOUT_CHECK_DIR := $(BUILD)/checks
LAYOUT_SCRIPTS := scripts/layout_checks
LAYOUT_OPENROAD := openroad -no_splash -exit
PARASITICS_DIR := $(LAYOUT_CHECK_DIR)/parasitics
SPEF_FILES := $(PARASITICS_DIR)/ss.spef $(PARASITICS_DIR)/ff.spef $(PARASITICS_DIR)/tt.spef

# The corners take the kit's max, min and nominal rules, as the sign-off does
RCX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
LIB_FAST ?= $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
LIB_TYPICAL ?= $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

LAYOUT_ENV = CHECK_DB=$(LAYOUT_DB) LIB_SLOW=$(LIB_SLOW) LIB_FAST=$(LIB_FAST) LIB_TYPICAL=$(LIB_TYPICAL) \
    SRAM_LIB=$(SRAM_LIB_RUN) CHECK_SDC_DIR=constraints CHECK_SPEF_DIR=$(PARASITICS_DIR) EB_DEPTH=$(EB_DEPTH)

.PHONY: parasitics check-clocks check-clocks-fault check-clock-slew check-clock-slew-fault check-gray check-gray-fault \
    check-idle-power check-idle-power-fault idle-power-judge plant-clock_pin plant-gray_bit \
    plant-clock_slew_weak_driver

# Parasitics
# The database is read as it stands, by its absolute path, so that make never runs the flow for it: make signoff
# builds it first, and the sign-off's fault copies hold it without the stages before it.
parasitics: $(SPEF_FILES)

$(SPEF_FILES) &: $(abspath $(LAYOUT_DB)) $(LAYOUT_SCRIPTS)/extract.tcl $(LAYOUT_SCRIPTS)/load.tcl
	@mkdir -p $(PARASITICS_DIR)
	@$(LAYOUT_ENV) EXTRACT_RULES_MAX=$(RCX_RULES).max.calibre EXTRACT_RULES_MIN=$(RCX_RULES).min.calibre \
	    EXTRACT_RULES_NOM=$(RCX_RULES).nom.calibre \
	    $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/extract.tcl > $(PARASITICS_DIR)/extract.log 2>&1 \
	    || { rm -f $(SPEF_FILES); tail -n 5 $(PARASITICS_DIR)/extract.log; echo "FAIL parasitics: no SPEF from $(LAYOUT_DB)"; exit 1; }
	@grep '^extract' $(PARASITICS_DIR)/extract.log

# Clock insertion and skew: every clock of both modes at both corners
CLOCK_RUNS := func_ss func_ff shift_ss shift_ff
CLOCK_DIR := $(LAYOUT_CHECK_DIR)/clocks
CLOCK_HEADER := mode  corner clock                 sinks insertion  earliest    skew    cap  s_cap  result latest sink

check-clocks: $(SPEF_FILES) | $(SRAM_LIB_RUN)
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_DIR)/*.txt
	@status=0; \
	for run in $(CLOCK_RUNS); do \
	    $(LAYOUT_ENV) CHECK_MODE=$${run%_*} CHECK_CORNER=$${run#*_} CHECK_OUT=$(CLOCK_DIR)/$$run.txt \
	        $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/check_clocks.tcl > $(CLOCK_DIR)/$$run.log 2>&1 || status=1; \
	    grep -h '^FAIL' $(CLOCK_DIR)/$$run.log || true; \
	    [ -s $(CLOCK_DIR)/$$run.txt ] || { echo "FAIL clocks $$run: no figures, see $(CLOCK_DIR)/$$run.log"; status=1; }; \
	done; \
	{ echo '$(CLOCK_HEADER)'; for run in $(CLOCK_RUNS); do cat $(CLOCK_DIR)/$$run.txt 2>/dev/null || true; done; } \
	    > $(LAYOUT_CHECK_DIR)/clocks.txt; \
	cat $(LAYOUT_CHECK_DIR)/clocks.txt; \
	exit $$status

# Clock-path slew at every pin of every clock tree, in both modes at the three corners
CLOCK_SLEW_RUNS := func_ss func_tt func_ff shift_ss shift_tt shift_ff
CLOCK_SLEW_DIR := $(LAYOUT_CHECK_DIR)/clock_slew
CLOCK_SLEW_HEADER := mode  corner   pins   limit   worst   over  result worst pin

check-clock-slew: $(SPEF_FILES) | $(SRAM_LIB_RUN)
	@mkdir -p $(CLOCK_SLEW_DIR)
	@rm -f $(CLOCK_SLEW_DIR)/*.txt
	@status=0; \
	for run in $(CLOCK_SLEW_RUNS); do \
	    $(LAYOUT_ENV) CHECK_MODE=$${run%_*} CHECK_CORNER=$${run#*_} CHECK_OUT=$(CLOCK_SLEW_DIR)/$$run.txt \
	        $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/check_clock_slew.tcl > $(CLOCK_SLEW_DIR)/$$run.log 2>&1 || status=1; \
	    grep -h '^FAIL' $(CLOCK_SLEW_DIR)/$$run.log || true; \
	    [ -s $(CLOCK_SLEW_DIR)/$$run.txt ] || { echo "FAIL clock slew $$run: no figures, see $(CLOCK_SLEW_DIR)/$$run.log"; status=1; }; \
	done; \
	{ echo '$(CLOCK_SLEW_HEADER)'; for run in $(CLOCK_SLEW_RUNS); do cat $(CLOCK_SLEW_DIR)/$$run.txt 2>/dev/null || true; done; } \
	    > $(LAYOUT_CHECK_DIR)/clock_slew.txt; \
	cat $(LAYOUT_CHECK_DIR)/clock_slew.txt; \
	exit $$status

# Gray pointer buses of every lane, both ways, at both corners
GRAY_DIR := $(LAYOUT_CHECK_DIR)/gray
GRAY_HEADER := corner bus            launch    capture   bits  delay_ns  bit spread_ns  d_cap  s_cap  result

check-gray: $(SPEF_FILES) | $(SRAM_LIB_RUN)
	@mkdir -p $(GRAY_DIR)
	@rm -f $(GRAY_DIR)/*.txt
	@status=0; \
	for corner in ss ff; do \
	    $(LAYOUT_ENV) CHECK_CORNER=$$corner CHECK_OUT=$(GRAY_DIR)/$$corner.txt \
	        $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/check_gray.tcl > $(GRAY_DIR)/$$corner.log 2>&1 || status=1; \
	    grep -h '^FAIL' $(GRAY_DIR)/$$corner.log || true; \
	    [ -s $(GRAY_DIR)/$$corner.txt ] || { echo "FAIL gray $$corner: no figures, see $(GRAY_DIR)/$$corner.log"; status=1; }; \
	done; \
	{ echo '$(GRAY_HEADER)'; cat $(GRAY_DIR)/ss.txt $(GRAY_DIR)/ff.txt 2>/dev/null || true; } > $(LAYOUT_CHECK_DIR)/gray.txt; \
	cat $(LAYOUT_CHECK_DIR)/gray.txt; \
	exit $$status

# Faults: one resistor of the slow corner's SPEF raised, on a lane 0 clock pin and on a Gray synchronizer input, and
# each check must fail on that pin
LAYOUT_FAULT_DIR := $(LAYOUT_CHECK_DIR)/faults
CLOCK_PIN_FAULT := 'g_lane[0].u_elastic_buffer.write_code[0]' CLK 2e6
GRAY_BIT_FAULT := 'g_lane[2].u_elastic_buffer.read_pointer_sync.stage1[3]' D 5e6

check-clocks-fault: $(SPEF_FILES) | $(SRAM_LIB_RUN)
	@mkdir -p $(LAYOUT_FAULT_DIR)/clock_pin
	@python3 tests/cases/spef_resistor.py $(PARASITICS_DIR)/ss.spef $(LAYOUT_FAULT_DIR)/clock_pin/ss.spef \
	    $(CLOCK_PIN_FAULT) || { echo "fault clock_pin: could not be planted"; exit 1; }
	@if $(LAYOUT_ENV) CHECK_SPEF_DIR=$(LAYOUT_FAULT_DIR)/clock_pin CHECK_MODE=func CHECK_CORNER=ss \
	    CHECK_OUT=$(LAYOUT_FAULT_DIR)/clock_pin/clocks.txt $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/check_clocks.tcl \
	    > $(LAYOUT_FAULT_DIR)/clock_pin.txt 2>&1; then \
	    echo "fault clock_pin: the check passed on the faulty parasitics"; exit 1; \
	fi
	@grep -E 'rxclk0 .* FAIL +g_lane\[0\]\.u_elastic_buffer\.write_code\[0\]' $(LAYOUT_FAULT_DIR)/clock_pin.txt \
	    || { tail -n 8 $(LAYOUT_FAULT_DIR)/clock_pin.txt; echo "fault clock_pin: the check failed, but not on rxclk0 at the planted pin"; exit 1; }
	@echo "fault clock_pin: caught"
	@rm -f $(LAYOUT_FAULT_DIR)/clock_pin/ss.spef

check-gray-fault: $(SPEF_FILES) | $(SRAM_LIB_RUN)
	@mkdir -p $(LAYOUT_FAULT_DIR)/gray_bit
	@python3 tests/cases/spef_resistor.py $(PARASITICS_DIR)/ss.spef $(LAYOUT_FAULT_DIR)/gray_bit/ss.spef \
	    $(GRAY_BIT_FAULT) || { echo "fault gray_bit: could not be planted"; exit 1; }
	@if $(LAYOUT_ENV) CHECK_SPEF_DIR=$(LAYOUT_FAULT_DIR)/gray_bit CHECK_CORNER=ss \
	    CHECK_OUT=$(LAYOUT_FAULT_DIR)/gray_bit/gray.txt $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/check_gray.tcl \
	    > $(LAYOUT_FAULT_DIR)/gray_bit.txt 2>&1; then \
	    echo "fault gray_bit: the check passed on the faulty parasitics"; exit 1; \
	fi
	@grep -E 'lane 2 read +clk_core +rxclk2 +[0-9]+ +[0-9.]+ +3 .* FAIL$$' $(LAYOUT_FAULT_DIR)/gray_bit.txt \
	    || { tail -n 8 $(LAYOUT_FAULT_DIR)/gray_bit.txt; echo "fault gray_bit: the check failed, but not on lane 2 read bit 3"; exit 1; }
	@echo "fault gray_bit: caught"
	@rm -f $(LAYOUT_FAULT_DIR)/gray_bit/ss.spef

# The sign-off's fault entries plant the same resistors into the slow corner's SPEF itself, in their copy of the
# build, once the parasitics are up to date
plant-clock_pin: $(SPEF_FILES)
	python3 tests/cases/spef_resistor.py $(PARASITICS_DIR)/ss.spef $(PARASITICS_DIR)/ss.spef $(CLOCK_PIN_FAULT)

plant-gray_bit: $(SPEF_FILES)
	python3 tests/cases/spef_resistor.py $(PARASITICS_DIR)/ss.spef $(PARASITICS_DIR)/ss.spef $(GRAY_BIT_FAULT)

# Fault: lane 0's root clock buffer taken down to clkbuf_1 in a copy of the final database, and the check must fail
# behind that buffer. The parasitics of the layout serve, since no wire moves.
check-clock-slew-fault: $(SPEF_FILES) | $(SRAM_LIB_RUN)
	@mkdir -p $(LAYOUT_FAULT_DIR)/clock_slew
	@$(call plant_fault,clock_slew_weak_driver,$(LAYOUT_DB),$(LAYOUT_FAULT_DIR)/clock_slew/$(FLOW_TOP).odb) \
	    > $(LAYOUT_FAULT_DIR)/clock_slew/plant.log 2>&1 \
	    || { tail -n 5 $(LAYOUT_FAULT_DIR)/clock_slew/plant.log; echo "fault clock_slew_weak_driver: could not be planted"; exit 1; }
	@if $(LAYOUT_ENV) CHECK_DB=$(LAYOUT_FAULT_DIR)/clock_slew/$(FLOW_TOP).odb CHECK_MODE=func CHECK_CORNER=ss \
	    CHECK_OUT=$(LAYOUT_FAULT_DIR)/clock_slew/func_ss.txt $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/check_clock_slew.tcl \
	    > $(LAYOUT_FAULT_DIR)/clock_slew.txt 2>&1; then \
	    echo "fault clock_slew_weak_driver: the check passed on the faulty database"; exit 1; \
	fi
	@grep -E '^FAIL clock slew func ss: .* driven by clock_rx0_root$$' $(LAYOUT_FAULT_DIR)/clock_slew.txt \
	    || { grep -v '^over' $(LAYOUT_FAULT_DIR)/clock_slew.txt | tail -n 8; \
	         echo "fault clock_slew_weak_driver: the check failed, but not behind clock_rx0_root"; exit 1; }
	@echo "fault clock_slew_weak_driver: caught"
	@rm -f $(LAYOUT_FAULT_DIR)/clock_slew/$(FLOW_TOP).odb

# The sign-off's fault entry plants it into the final database itself and keeps the layout's parasitics. A new
# extraction would not do: the routed wires end at the larger cell's pins, so the resized buffer's nets come out
# unannotated and the check stops before reading a slew.
plant-clock_slew_weak_driver: $(SPEF_FILES)
	$(call plant_fault,clock_slew_weak_driver,$(LAYOUT_DB),$(LAYOUT_DB))
	touch $(SPEF_FILES)

# Idle power: the testbench's idle and workload runs on the final netlist under Verilator, each dumped over a window
# of its steady part by a harness outside the testbench, and the power of each window at ss with its parasitics.
# Both windows leave out the bring-up, which ends before 4 us. The idle window spans two lane marker periods and the
# workload window sits in the middle of the run's 990 us of overlapped traffic.
POWER_DIR := $(LAYOUT_CHECK_DIR)/idle_power
POWER_SCRIPTS := $(LAYOUT_SCRIPTS)/idle_power
POWER_WINDOW_idle ?= 20000 100000
POWER_WINDOW_workload ?= 400000 450000
POWER_SIM := $(POWER_DIR)/sim/gate_sim
POWER_SOURCES := $(POWER_DIR)/netlist.v $(POWER_DIR)/sram.v model/coltsfoot_model.sv tb/coltsfoot_cmp_tb.sv \
    $(POWER_DIR)/power_dump.sv
POWER_ENV = POWER_NETLIST=$(POWER_DIR)/netlist.v LIB_SLOW=$(LIB_SLOW) SRAM_LIB=$(SRAM_LIB_RUN) \
    POWER_SDC=constraints/func.sdc POWER_SPEF=$(PARASITICS_DIR)/ss.spef POWER_SCOPE=coltsfoot_cmp_tb/dut

IDLE_POWER_JUDGE = python3 $(POWER_SCRIPTS)/judge.py $(POWER_DIR)/idle.json $(POWER_DIR)/workload.json \
    '$(POWER_WINDOW_idle),$(POWER_WINDOW_workload)' $(LAYOUT_CHECK_DIR)/idle_power.txt

check-idle-power: $(POWER_DIR)/idle.json $(POWER_DIR)/workload.json
	@$(IDLE_POWER_JUDGE)

# The judgement alone, on the power figures as they stand. The sign-off's fault copy runs this, since it holds the
# figures but not the simulations behind them.
idle-power-judge:
	@$(IDLE_POWER_JUDGE)

$(POWER_DIR)/netlist.v: $(LAYOUT_NETLIST) $(LAYOUT_SCRIPTS)/rename_nets.py
	@mkdir -p $(@D)
	python3 $(LAYOUT_SCRIPTS)/rename_nets.py $< $@

# The SRAM model's memory is declared ahead of its first use, and its read messages are off
$(POWER_DIR)/sram.v: $(KIT)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
	@mkdir -p $(@D)
	sed -E -e 's/(parameter VERBOSE = )1/\10/' -e '/^reg \[DATA_WIDTH-1:0\] +mem /d' \
	    -e '/parameter VERBOSE/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' $< > $@

# The harness follows every driver pin of the netlist and writes the VCD itself, since Verilator fails on the
# testbench with --trace (V3Localize internal error)
$(POWER_DIR)/power_dump.sv: $(POWER_DIR)/netlist.v $(POWER_SCRIPTS)/dump_harness.py | $(SRAM_LIB_RUN)
	@python3 $(POWER_SCRIPTS)/dump_harness.py $(POWER_DIR)/header.vcd $< $(LIB_SLOW) $(SRAM_LIB_RUN) > $@ \
	    || { rm -f $@; exit 1; }

# Flops get 1 ns (UNIT_DELAY), so that data never races the clock through the tree's buffers and gates
$(POWER_SIM): $(POWER_SOURCES)
	@mkdir -p $(@D)
	@echo "idle power: building the netlist simulation"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -DFUNCTIONAL -DUNIT_DELAY=#1 \
	    -j 4 --Mdir $(@D) -o $(@F) $(KIT)/sky130_fd_sc_hd/verilog/primitives.v \
	    $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v $(POWER_SOURCES) > $(POWER_DIR)/verilator.log 2>&1 \
	    || { grep -m 5 '%Error' $(POWER_DIR)/verilator.log; echo "FAIL idle power: the netlist simulation did not build"; exit 1; }

# scan_en is tied low in the testbench, and test_mode stays low in both runs. The harness follows every net from
# the start, which makes the run about 40 times slower than the testbench alone.
.PRECIOUS: $(POWER_DIR)/%.vcd
$(POWER_DIR)/%.vcd: $(POWER_SIM)
	@window=($(POWER_WINDOW_$*)); \
	$(POWER_SIM) +test=$* +dump_file=$@ +dump_header=$(POWER_DIR)/header.vcd \
	    +dump_from_ns=$${window[0]} +dump_to_ns=$${window[1]} \
	    > $(POWER_DIR)/$*.log 2>&1 || true
	@grep -E '^FAIL|BENCH FAIL|%Error|Assertion failed' $(POWER_DIR)/$*.log && { rm -f $@; echo "FAIL idle power: the $* run failed"; exit 1; } || true
	@grep -q '^power dump: to' $(POWER_DIR)/$*.log \
	    || { rm -f $@; tail -n 5 $(POWER_DIR)/$*.log; echo "FAIL idle power: the $* run ended before its window"; exit 1; }

$(POWER_DIR)/%.json: $(POWER_DIR)/%.vcd $(PARASITICS_DIR)/ss.spef $(POWER_SCRIPTS)/power.tcl | $(SRAM_LIB_RUN)
	@$(POWER_ENV) POWER_VCD=$< POWER_JSON=$@ sta -no_splash -exit $(POWER_SCRIPTS)/power.tcl > $(POWER_DIR)/$*_power.log 2>&1 \
	    || { rm -f $@; grep -h '^FAIL' $(POWER_DIR)/$*_power.log; tail -n 5 $(POWER_DIR)/$*_power.log; \
	         echo "FAIL idle power: no power for the $* run"; exit 1; }
	@grep '^activity' $(POWER_DIR)/$*_power.log

# Fault: the idle run's activity taken from the workload window, and the check must fail on the ratio
check-idle-power-fault: $(POWER_DIR)/workload.vcd $(POWER_DIR)/workload.json $(PARASITICS_DIR)/ss.spef | $(SRAM_LIB_RUN)
	@mkdir -p $(LAYOUT_FAULT_DIR)/busy_idle
	@$(POWER_ENV) POWER_VCD=$(POWER_DIR)/workload.vcd POWER_JSON=$(LAYOUT_FAULT_DIR)/busy_idle/idle.json \
	    sta -no_splash -exit $(POWER_SCRIPTS)/power.tcl > $(LAYOUT_FAULT_DIR)/busy_idle/power.log 2>&1 \
	    || { tail -n 5 $(LAYOUT_FAULT_DIR)/busy_idle/power.log; echo "fault busy_idle: could not be planted"; exit 1; }
	@if python3 $(POWER_SCRIPTS)/judge.py $(LAYOUT_FAULT_DIR)/busy_idle/idle.json $(POWER_DIR)/workload.json \
	    '$(POWER_WINDOW_workload),$(POWER_WINDOW_workload)' $(LAYOUT_FAULT_DIR)/busy_idle/idle_power.txt \
	    > $(LAYOUT_FAULT_DIR)/busy_idle.txt 2>&1; then \
	    cat $(LAYOUT_FAULT_DIR)/busy_idle.txt; echo "fault busy_idle: the check passed on the busy activity"; exit 1; \
	fi
	@grep -F 'FAIL idle power: idle at 100.0% of the workload' $(LAYOUT_FAULT_DIR)/busy_idle.txt \
	    || { cat $(LAYOUT_FAULT_DIR)/busy_idle.txt; echo "fault busy_idle: the check failed, but not on the ratio"; exit 1; }
	@echo "fault busy_idle: caught"

# SRAM address, data and mask pins against the specification's transition limit, which the flow's SRAM view holds
SRAM_PIN_DIR := $(LAYOUT_CHECK_DIR)/sram_pins

.PHONY: check-sram-pins check-sram-pins-fault plant-sram_pin
check-sram-pins: $(SPEF_FILES) | $(SRAM_LIB_RUN)
	@mkdir -p $(SRAM_PIN_DIR)
	@rm -f $(SRAM_PIN_DIR)/*.txt
	@status=0; \
	for corner in ss ff; do \
	    $(LAYOUT_ENV) CHECK_CORNER=$$corner CHECK_OUT=$(SRAM_PIN_DIR)/$$corner.txt \
	        $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/check_sram_pins.tcl > $(SRAM_PIN_DIR)/$$corner.log 2>&1 || status=1; \
	    grep -h '^FAIL' $(SRAM_PIN_DIR)/$$corner.log || true; \
	    [ -s $(SRAM_PIN_DIR)/$$corner.txt ] || { echo "FAIL sram pins $$corner: no figures, see $(SRAM_PIN_DIR)/$$corner.log"; status=1; }; \
	done; \
	cat $(SRAM_PIN_DIR)/ss.txt $(SRAM_PIN_DIR)/ff.txt 2>/dev/null > $(LAYOUT_CHECK_DIR)/sram_pins.txt || true; \
	cat $(LAYOUT_CHECK_DIR)/sram_pins.txt; \
	exit $$status

# Fault: the resistor into one address pin raised in the slow corner's SPEF
SRAM_PIN_FAULT := 'u_tile_store.bank[0].ram.macro' 'addr0[3]' 2e4

check-sram-pins-fault: $(SPEF_FILES) | $(SRAM_LIB_RUN)
	@mkdir -p $(LAYOUT_FAULT_DIR)/sram_pin
	@python3 tests/cases/spef_resistor.py $(PARASITICS_DIR)/ss.spef $(LAYOUT_FAULT_DIR)/sram_pin/ss.spef \
	    $(SRAM_PIN_FAULT) || { echo "fault sram_pin: could not be planted"; exit 1; }
	@if $(LAYOUT_ENV) CHECK_SPEF_DIR=$(LAYOUT_FAULT_DIR)/sram_pin CHECK_CORNER=ss \
	    CHECK_OUT=$(LAYOUT_FAULT_DIR)/sram_pin/sram_pins.txt $(LAYOUT_OPENROAD) $(LAYOUT_SCRIPTS)/check_sram_pins.tcl \
	    > $(LAYOUT_FAULT_DIR)/sram_pin.txt 2>&1; then \
	    echo "fault sram_pin: the check passed on the faulty parasitics"; exit 1; \
	fi
	@grep -F 'over u_tile_store.bank[0].ram.macro/addr0[3]' $(LAYOUT_FAULT_DIR)/sram_pin.txt \
	    || { tail -n 8 $(LAYOUT_FAULT_DIR)/sram_pin.txt; echo "fault sram_pin: the check failed, but not at the planted pin"; exit 1; }
	@echo "fault sram_pin: caught"
	@rm -f $(LAYOUT_FAULT_DIR)/sram_pin/ss.spef

plant-sram_pin: $(SPEF_FILES)
	python3 tests/cases/spef_resistor.py $(PARASITICS_DIR)/ss.spef $(PARASITICS_DIR)/ss.spef $(SRAM_PIN_FAULT)

# Antenna ratios on the final GDS, macros and cells included, each net named from the final DEF
ANTENNA_DIR := $(LAYOUT_CHECK_DIR)/antenna
ANTENNA_GDS ?= $(LAYOUT_DIR)/$(FLOW_TOP).gds
ANTENNA_DEF ?= $(LAYOUT_DIR)/$(FLOW_TOP).def
ANTENNA_THREADS ?= 8
ANTENNA_LEFS = $(abspath $(TECH_LEF)),$(abspath $(CELL_LEF_RUN)),$(abspath $(SRAM_LEF_RUN))

.PHONY: check-antenna check-antenna-fault

check-antenna: $(abspath $(ANTENNA_GDS)) | $(CELL_LEF_RUN) $(SRAM_LEF_RUN)
	@mkdir -p $(ANTENNA_DIR)
	@klayout -b -r $(LAYOUT_SCRIPTS)/check_antenna_gds.py -rd gds=$(ANTENNA_GDS) -rd tech_lef=$(TECH_LEF) \
	    -rd def=$(ANTENNA_DEF) -rd tech_file=$(KLAYOUT_TECH) -rd lef_files=$(ANTENNA_LEFS) \
	    -rd threads=$(ANTENNA_THREADS) -rd out=$(LAYOUT_CHECK_DIR)/antenna.txt > $(ANTENNA_DIR)/check.log 2>&1; \
	    status=$$?; head -n 21 $(LAYOUT_CHECK_DIR)/antenna.txt 2>/dev/null; tail -n 1 $(LAYOUT_CHECK_DIR)/antenna.txt 2>/dev/null; \
	    grep -q '^PASS antenna' $(LAYOUT_CHECK_DIR)/antenna.txt 2>/dev/null && [ $$status = 0 ] \
	    || { tail -n 5 $(ANTENNA_DIR)/check.log; echo "FAIL antenna: see $(LAYOUT_CHECK_DIR)/antenna.txt"; exit 1; }

# Fault: a small layout of the kit's cells (scripts/layout_checks/antenna_fault_gds.py) with two inputs over and
# two within the limit, one of them behind a driver joined on the same metal; the check must find exactly the two
check-antenna-fault:
	@mkdir -p $(ANTENNA_DIR)/fault
	@klayout -b -r $(LAYOUT_SCRIPTS)/antenna_fault_gds.py -rd cell_gds=$(CELL_GDS) \
	    -rd out=$(ANTENNA_DIR)/fault/antenna_fault.gds > $(ANTENNA_DIR)/fault/plant.log 2>&1 \
	    || { tail -n 5 $(ANTENNA_DIR)/fault/plant.log; echo "fault antenna: could not be planted"; exit 1; }
	@if klayout -b -r $(LAYOUT_SCRIPTS)/check_antenna_gds.py -rd gds=$(ANTENNA_DIR)/fault/antenna_fault.gds \
	    -rd tech_lef=$(TECH_LEF) -rd out=$(ANTENNA_DIR)/fault/antenna.txt > $(ANTENNA_DIR)/fault/check.log 2>&1; then \
	    cat $(ANTENNA_DIR)/fault/antenna.txt; echo "fault antenna: the check passed on the faulty layout"; exit 1; \
	fi
	@grep -F 'FAIL antenna: 2 nets over on the GDS (2 layer checks)' $(ANTENNA_DIR)/fault/antenna.txt \
	    && grep -Eq '^met3 +3[0-9]{3} +400 .* at 250\.[0-9]+,41\.20' $(ANTENNA_DIR)/fault/antenna.txt \
	    && grep -Eq '^met3 +19[0-9]{2} +400 .* at 150\.[0-9]+,121\.20' $(ANTENNA_DIR)/fault/antenna.txt \
	    || { cat $(ANTENNA_DIR)/fault/antenna.txt; echo "fault antenna: the check failed, but not on the long and late inputs alone"; exit 1; }
	@echo "fault antenna: caught"
