# Layout flow: synth, scan, floorplan, pdn, place, cts

FLOW_DIR ?= $(BUILD)/flow
FLOW_DESIGN ?= design.json
FLOW_TOP := coltsfoot_cmp
FLOW_SCRIPTS := flow/scripts
FLOW_SDC := constraints/func.sdc

# Design
EB_DEPTH ?= 16

# Kit
KIT := $(PDK_ROOT)/sky130A/libs.ref
LIB_SLOW := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
SRAM_LIB := $(KIT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LEF := $(KIT)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# Floorplan: outline in um, and the SRAMs of each store by instance name
DIE_SIZE ?= 3460 1730
SRAM_LOCAL_PATTERN ?= u_tile_store.*
SRAM_PEER_PATTERN ?= u_reorder_buffer.*

# Placement
PLACE_DENSITY ?= 0.55

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_DESIGN))
VIEWS_DIR := $(FLOW_DIR)/views
SRAM_LIB_RUN := $(VIEWS_DIR)/$(notdir $(SRAM_LIB))
SRAM_LEF_RUN := $(VIEWS_DIR)/$(notdir $(SRAM_LEF))
CELL_LEF_RUN := $(VIEWS_DIR)/$(notdir $(CELL_LEF))
FLOW_SIGNOFF_SDC := /opt/signoff/sdc.tcl

FLOW_ENV = TMPDIR=/tmp LIB_SLOW=$(LIB_SLOW) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF_RUN) SRAM_LIB=$(SRAM_LIB) \
    SRAM_LIB_RUN=$(SRAM_LIB_RUN) SRAM_LEF_RUN=$(SRAM_LEF_RUN) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
    DESIGN_JSON=$(FLOW_DESIGN) EB_DEPTH=$(EB_DEPTH) SDC_FUNC=$(FLOW_SDC) DIE_SIZE='$(DIE_SIZE)' \
    SRAM_LOCAL_PATTERN='$(SRAM_LOCAL_PATTERN)' SRAM_PEER_PATTERN='$(SRAM_PEER_PATTERN)' PLACE_DENSITY=$(PLACE_DENSITY)

.PHONY: synth scan floorplan pdn place cts FORCE
.DELETE_ON_ERROR:

synth: $(FLOW_DIR)/synth/$(FLOW_TOP).v
scan: $(FLOW_DIR)/scan/$(FLOW_TOP).odb
floorplan: $(FLOW_DIR)/floorplan/$(FLOW_TOP).odb
pdn: $(FLOW_DIR)/pdn/$(FLOW_TOP).odb
place: $(FLOW_DIR)/place/$(FLOW_TOP).odb
cts: $(FLOW_DIR)/cts/$(FLOW_TOP).odb

# Each stage keeps a stamp with a hash of its inputs (files, settings and the stamps of the stages before it), which
# is rewritten only when the hash changes, so that a stage reruns on new content and never on a new date.
# The new hash goes to a file of the shell's own, since make signoff runs several makes at once on one build folder.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum | cut -d ' ' -f 1 > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi
endef

# Run one stage in its folder, with its log and its run time
define run_stage
	@echo "stage $(1)"
	@start=$$(date +%s); \
	$(FLOW_ENV) STAGE_DIR=$(FLOW_DIR)/$(1) PREVIOUS_DB=$(FLOW_DIR)/$(2)/$(FLOW_TOP).odb \
	    SYNTH_NETLIST=$(FLOW_DIR)/synth/$(FLOW_TOP).v $(3) > $(FLOW_DIR)/$(1)/$(1).log 2>&1 \
	    || { tail -n 30 $(FLOW_DIR)/$(1)/$(1).log; echo "stage $(1) failed, see $(FLOW_DIR)/$(1)/$(1).log"; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(FLOW_DIR)/$(1)/runtime_s; \
	echo "stage $(1) done in $$(cat $(FLOW_DIR)/$(1)/runtime_s) s"
endef

OPENROAD := openroad -no_splash -exit

# SRAM and cell views for the flow
$(VIEWS_DIR)/stamp: FORCE
	$(call stamp,$(FLOW_SCRIPTS)/macro_views.tcl $(SRAM_LIB) $(SRAM_LEF) $(CELL_LEF),)

$(SRAM_LIB_RUN) $(SRAM_LEF_RUN) $(CELL_LEF_RUN) &: $(VIEWS_DIR)/stamp
	tclsh $(FLOW_SCRIPTS)/macro_views.tcl $(SRAM_LIB) $(SRAM_LEF) $(CELL_LEF) $(VIEWS_DIR)

# Synthesis
$(FLOW_DIR)/synth/stamp: FORCE
	$(call stamp,$(FLOW_SCRIPTS)/synth.tcl $(FLOW_DESIGN) $(RTL_FILES) $(LIB_SLOW) $(SRAM_LIB),$(EB_DEPTH) $(DONT_USE_CELLS))

$(FLOW_DIR)/synth/$(FLOW_TOP).v: $(FLOW_DIR)/synth/stamp
	$(call run_stage,synth,,yosys -q -l $(FLOW_DIR)/synth/yosys.log -c $(FLOW_SCRIPTS)/synth.tcl)
	@cat $(FLOW_DIR)/synth/cells.txt

# Scan flops
$(FLOW_DIR)/scan/stamp: $(FLOW_DIR)/synth/stamp $(VIEWS_DIR)/stamp FORCE
	$(call stamp,$(FLOW_SCRIPTS)/scan.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_SDC) $(FLOW_SIGNOFF_SDC) $(filter %stamp,$^),)

$(FLOW_DIR)/scan/$(FLOW_TOP).odb: $(FLOW_DIR)/scan/stamp | $(FLOW_DIR)/synth/$(FLOW_TOP).v $(SRAM_LIB_RUN) $(SRAM_LEF_RUN) $(CELL_LEF_RUN)
	$(call run_stage,scan,,$(OPENROAD) $(FLOW_SCRIPTS)/scan.tcl)

# Floorplan
$(FLOW_DIR)/floorplan/stamp: $(FLOW_DIR)/scan/stamp FORCE
	$(call stamp,$(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/load.tcl $(filter %stamp,$^),$(DIE_SIZE) $(SRAM_LOCAL_PATTERN) $(SRAM_PEER_PATTERN))

$(FLOW_DIR)/floorplan/$(FLOW_TOP).odb: $(FLOW_DIR)/floorplan/stamp | $(FLOW_DIR)/scan/$(FLOW_TOP).odb
	$(call run_stage,floorplan,scan,$(OPENROAD) $(FLOW_SCRIPTS)/floorplan.tcl)

# Power grid
$(FLOW_DIR)/pdn/stamp: $(FLOW_DIR)/floorplan/stamp FORCE
	$(call stamp,$(FLOW_SCRIPTS)/pdn.tcl $(FLOW_SCRIPTS)/load.tcl $(filter %stamp,$^),)

$(FLOW_DIR)/pdn/$(FLOW_TOP).odb: $(FLOW_DIR)/pdn/stamp | $(FLOW_DIR)/floorplan/$(FLOW_TOP).odb
	$(call run_stage,pdn,floorplan,$(OPENROAD) $(FLOW_SCRIPTS)/pdn.tcl)

# Placement
$(FLOW_DIR)/place/stamp: $(FLOW_DIR)/pdn/stamp FORCE
	$(call stamp,$(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_SDC) $(FLOW_SIGNOFF_SDC) $(filter %stamp,$^),$(PLACE_DENSITY))

$(FLOW_DIR)/place/$(FLOW_TOP).odb: $(FLOW_DIR)/place/stamp | $(FLOW_DIR)/pdn/$(FLOW_TOP).odb
	$(call run_stage,place,pdn,$(OPENROAD) $(FLOW_SCRIPTS)/place.tcl)
	@cat $(FLOW_DIR)/place/slack.txt

# Clock tree on the stitched database, repaired for setup at ss and for hold at ff
LIB_FAST := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
HOLD_MARGIN ?= 0.05
CTS_ENV = LIB_FAST=$(LIB_FAST) HOLD_MARGIN=$(HOLD_MARGIN)

$(FLOW_DIR)/cts/stamp: $(FLOW_DIR)/stitch/stamp FORCE
	$(call stamp,$(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_SDC) $(FLOW_SIGNOFF_SDC) $(LIB_FAST) $(filter %stamp,$^),$(HOLD_MARGIN))

$(FLOW_DIR)/cts/$(FLOW_TOP).odb: $(FLOW_DIR)/cts/stamp | $(FLOW_DIR)/stitch/$(FLOW_TOP).odb
	$(call run_stage,cts,stitch,$(CTS_ENV) $(OPENROAD) $(FLOW_SCRIPTS)/cts.tcl)
	@cat $(FLOW_DIR)/cts/insertion.txt $(FLOW_DIR)/cts/slack.txt

# Scan chains, stitched by location after placement
SCAN_CHAINS ?= 16

.PHONY: stitch
stitch: $(FLOW_DIR)/stitch/$(FLOW_TOP).odb

$(FLOW_DIR)/stitch/stamp: $(FLOW_DIR)/place/stamp FORCE
	$(call stamp,$(FLOW_SCRIPTS)/stitch.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_SDC) $(FLOW_SIGNOFF_SDC) $(filter %stamp,$^),$(SCAN_CHAINS))

$(FLOW_DIR)/stitch/$(FLOW_TOP).odb: $(FLOW_DIR)/stitch/stamp | $(FLOW_DIR)/place/$(FLOW_TOP).odb
	$(call run_stage,stitch,place,$(OPENROAD) $(FLOW_SCRIPTS)/stitch.tcl)
	@cat $(FLOW_DIR)/stitch/chains.txt

# Routing: global-route capacity adjustments by layer, and antenna repair rounds after global route
ROUTE_ADJUST ?= 0.45 0.35 0.1 0.1
# Gcells that global routing may leave over capacity for the detailed router. With a buf_8 at every SRAM address,
# data and mask pin, global routing of the trial tree of this flow stopped at 30 edges one or two tracks over
# (after 100 and after 250 iterations alike), eight of them on met2 along the pin edge of tile-store bank 1, where
# run 17 without the pin drivers had none; the stage stops on more than this many.
ROUTE_CONGESTED_GCELLS ?= 100
ANTENNA_ITERATIONS ?= 5
ANTENNA_ROUTED_ROUNDS ?= 3
ROUTE_ENV = ROUTE_ADJUST='$(ROUTE_ADJUST)' ROUTE_CONGESTED_GCELLS=$(ROUTE_CONGESTED_GCELLS) ANTENNA_ITERATIONS=$(ANTENNA_ITERATIONS) \
    ANTENNA_ROUTED_ROUNDS=$(ANTENNA_ROUTED_ROUNDS) $(CTS_ENV)

.PHONY: route
route: $(FLOW_DIR)/route/$(FLOW_TOP).odb

$(FLOW_DIR)/route/stamp: $(FLOW_DIR)/cts/stamp FORCE
	$(call stamp,$(FLOW_SCRIPTS)/route.tcl $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_SDC) $(FLOW_SIGNOFF_SDC) $(LIB_FAST) $(filter %stamp,$^),$(ROUTE_ADJUST) $(ROUTE_CONGESTED_GCELLS) $(ANTENNA_ITERATIONS) $(ANTENNA_ROUTED_ROUNDS) $(HOLD_MARGIN))

$(FLOW_DIR)/route/$(FLOW_TOP).odb: $(FLOW_DIR)/route/stamp | $(FLOW_DIR)/cts/$(FLOW_TOP).odb
	$(call run_stage,route,cts,$(ROUTE_ENV) $(OPENROAD) $(FLOW_SCRIPTS)/route.tcl)
	@cat $(FLOW_DIR)/route/summary.txt

# ECO on the routed database: timing repair at both corners on extracted parasitics and an incremental route, one
# round in func mode (setup and hold) and one in shift mode (hold)
RCX_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
# The incremental route moves neighbouring wires too, which took 0.17 ns of setup and 0.05 ns of hold from paths
# that the first routed run's repair had left at its margins
ECO_SETUP_MARGIN ?= 0.3
ECO_HOLD_MARGIN ?= 0.1
# Slew and capacitance margin (percent) of the ECO's electrical repair
ECO_SLEW_MARGIN ?= 20
# 1: each round first mends the clock tree on its extraction (clock pin slew, early leaves padded); 0: left alone
ECO_CLOCK_REPAIR ?= 1
# Electrical repairs after the last antenna diode, in the last round only. On run 17's routed layout a first pass took
# the pins over the slew limit from 216 to 88 and a second left 92, the same diodes and scan-enable pins as before.
ECO_ELECTRICAL_PASSES ?= 1
ECO_ENV = RCX_RULES_MAX=$(RCX_RULES).max.calibre RCX_RULES_MIN=$(RCX_RULES).min.calibre ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
    ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CLOCK_REPAIR=$(ECO_CLOCK_REPAIR) SDC_SHIFT=constraints/shift.sdc $(ROUTE_ENV) HOLD_MARGIN=$(ECO_HOLD_MARGIN)

.PHONY: eco eco_shift
eco: $(FLOW_DIR)/eco/$(FLOW_TOP).odb
eco_shift: $(FLOW_DIR)/eco_shift/$(FLOW_TOP).odb

$(FLOW_DIR)/eco/stamp: $(FLOW_DIR)/route/stamp FORCE
	$(call stamp,$(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_SDC) $(FLOW_SIGNOFF_SDC) $(LIB_FAST) $(RCX_RULES).max.calibre $(RCX_RULES).min.calibre $(filter %stamp,$^),$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_CLOCK_REPAIR) $(ECO_ELECTRICAL_PASSES) $(ECO_SHIFT) $(ROUTE_ADJUST))

$(FLOW_DIR)/eco/$(FLOW_TOP).odb: $(FLOW_DIR)/eco/stamp | $(FLOW_DIR)/route/$(FLOW_TOP).odb
	$(call run_stage,eco,route,ECO_MODE=func ECO_ELECTRICAL_PASSES=$(if $(filter yes,$(ECO_SHIFT)),0,$(ECO_ELECTRICAL_PASSES)) $(ECO_ENV) $(OPENROAD) $(FLOW_SCRIPTS)/eco.tcl)
	@cat $(FLOW_DIR)/eco/slack.txt

# ECO_SHIFT=no leaves the shift round out. Its detailed route stopped on connectivity breaks (DRT-0206) while the
# clock trunks were routed at double width, and ran clean once they were not.
ECO_SHIFT ?= yes
ECO_LAST := $(if $(filter yes,$(ECO_SHIFT)),eco_shift,eco)

$(FLOW_DIR)/eco_shift/stamp: $(FLOW_DIR)/eco/stamp FORCE
	$(call stamp,$(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/load.tcl constraints/shift.sdc $(FLOW_SIGNOFF_SDC) $(LIB_FAST) $(RCX_RULES).max.calibre $(RCX_RULES).min.calibre $(filter %stamp,$^),$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(ECO_CLOCK_REPAIR) $(ECO_ELECTRICAL_PASSES) $(ROUTE_ADJUST))

$(FLOW_DIR)/eco_shift/$(FLOW_TOP).odb: $(FLOW_DIR)/eco_shift/stamp | $(FLOW_DIR)/eco/$(FLOW_TOP).odb
	$(call run_stage,eco_shift,eco,ECO_MODE=shift ECO_ELECTRICAL_PASSES=$(ECO_ELECTRICAL_PASSES) $(ECO_ENV) $(OPENROAD) $(FLOW_SCRIPTS)/eco.tcl)
	@cat $(FLOW_DIR)/eco_shift/slack.txt

# Last electrical repair: each signal net still over the slew target on its own extraction gets a buffer half way
# between its driver and its loads, in up to ELECTRICAL_ROUNDS rounds (flow/scripts/eco_electrical.tcl). The target
# lies under the 0.75 ns limit, so that the diodes of the antenna repair after each round keep the nets within it.
# ELECTRICAL=no leaves the stage out. In run 26 three rounds (80, 18 and 9 buffers) left a scan-enable net with three
# new diodes at 0.91 ns, which the sign-off failed, so the stage takes up to five.
ELECTRICAL ?= yes
ELECTRICAL_SLEW_TARGET ?= 0.65
ELECTRICAL_ROUNDS ?= 5
ECO_FINAL := $(if $(filter yes,$(ELECTRICAL)),eco_electrical,$(ECO_LAST))

.PHONY: eco_electrical
eco_electrical: $(FLOW_DIR)/eco_electrical/$(FLOW_TOP).odb

$(FLOW_DIR)/eco_electrical/stamp: $(FLOW_DIR)/$(ECO_LAST)/stamp FORCE
	$(call stamp,$(FLOW_SCRIPTS)/eco_electrical.tcl $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_SDC) $(FLOW_SIGNOFF_SDC) $(LIB_FAST) $(RCX_RULES).max.calibre $(RCX_RULES).min.calibre $(filter %stamp,$^),$(ELECTRICAL_SLEW_TARGET) $(ELECTRICAL_ROUNDS) $(ECO_LAST) $(ROUTE_ADJUST))

$(FLOW_DIR)/eco_electrical/$(FLOW_TOP).odb: $(FLOW_DIR)/eco_electrical/stamp | $(FLOW_DIR)/$(ECO_LAST)/$(FLOW_TOP).odb
	$(call run_stage,eco_electrical,$(ECO_LAST),ELECTRICAL_SLEW_TARGET=$(ELECTRICAL_SLEW_TARGET) ELECTRICAL_ROUNDS=$(ELECTRICAL_ROUNDS) $(ECO_ENV) $(OPENROAD) $(FLOW_SCRIPTS)/eco_electrical.tcl)
	@cat $(FLOW_DIR)/eco_electrical/summary.txt

# Abutting cells whose merged npc breaks the npc spacing rule are moved apart (flow/scripts/eco_npc.tcl): the cell
# abstracts carry no npc, and run 29's sign-off DRC found one such pair (npc.2)
CELL_GDS := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds

.PHONY: eco_npc
eco_npc: $(FLOW_DIR)/eco_npc/$(FLOW_TOP).odb

$(FLOW_DIR)/eco_npc/stamp: $(FLOW_DIR)/$(ECO_FINAL)/stamp FORCE
	$(call stamp,$(FLOW_SCRIPTS)/eco_npc.tcl $(FLOW_SCRIPTS)/npc_pairs.py $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SCRIPTS)/load.tcl $(CELL_GDS) $(filter %stamp,$^),$(ECO_FINAL) $(ROUTE_ADJUST))

$(FLOW_DIR)/eco_npc/$(FLOW_TOP).odb: $(FLOW_DIR)/eco_npc/stamp | $(FLOW_DIR)/$(ECO_FINAL)/$(FLOW_TOP).odb
	$(call run_stage,eco_npc,$(ECO_FINAL),CELL_GDS=$(CELL_GDS) $(ROUTE_ENV) $(OPENROAD) $(FLOW_SCRIPTS)/eco_npc.tcl)
	@cat $(FLOW_DIR)/eco_npc/summary.txt

# Fill, final database, netlist, DEF, GDS merged with the kit's cell and SRAM layouts, and a picture
SRAM_GDS := $(KIT)/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
KLAYOUT_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
FILL_CELLS := sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
FINISH_ENV = CELL_GDS=$(CELL_GDS) SRAM_GDS=$(SRAM_GDS) KLAYOUT_TECH=$(KLAYOUT_TECH) FILL_CELLS='$(FILL_CELLS)' \
    STREAM_SCRIPT=$(FLOW_SCRIPTS)/stream.py

.PHONY: finish
finish: $(FLOW_DIR)/final/$(FLOW_TOP).odb

$(FLOW_DIR)/final/stamp: $(FLOW_DIR)/eco_npc/stamp FORCE
	$(call stamp,$(FLOW_SCRIPTS)/finish.tcl $(FLOW_SCRIPTS)/stream.py $(FLOW_SCRIPTS)/load.tcl $(CELL_GDS) $(SRAM_GDS) $(KLAYOUT_TECH) $(filter %stamp,$^),$(FILL_CELLS))

$(FLOW_DIR)/final/$(FLOW_TOP).odb $(FLOW_DIR)/final/$(FLOW_TOP).gds &: $(FLOW_DIR)/final/stamp | $(FLOW_DIR)/eco_npc/$(FLOW_TOP).odb
	$(call run_stage,final,eco_npc,$(FINISH_ENV) $(OPENROAD) $(FLOW_SCRIPTS)/finish.tcl)
	@cat $(FLOW_DIR)/final/summary.txt
