# Murphi models of the swap protocol, checked with rumur (make model)

MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 4
RUMUR_FLAGS := --deadlock-detection stuck --threads $(MODEL_THREADS) --counterexample-trace diff
MODEL_CC := cc -O2 -mcx16

# run name, source model, constant overrides
MODEL_RUNS := swap_fault_free swap_core_reset swap_double_restart swap_packet_errors swap_framing_error \
    swap_die_reset swap_outstanding swap_power_up reorder_pipeline
# runs too long for make model, each run alone by its .pass target
MODEL_LONG_RUNS := swap_merge_read

swap_fault_free_SOURCE := swap_messages
swap_fault_free_CONSTANTS := TILES=4 SHARE_R1=1 SHARE_R2=1 CORE_RESETS=0 HEADER_ERRORS=0 CRC_ERRORS=0 \
    PEER_TILES_HOLD_EAST=0

swap_core_reset_SOURCE := swap_messages
swap_core_reset_CONSTANTS := TILES=2 SHARE_R1=1 SHARE_R2=1 CORE_RESETS=1 HEADER_ERRORS=0 CRC_ERRORS=0 \
    FAULT_DIE=0 CHECK_LIVENESS=0 PEER_TILES_HOLD_EAST=0

swap_double_restart_SOURCE := swap_messages
# The double restart was found with 2 tiles, where the model with the restart number takes about 23 minutes and
# 19 GB; 1 tile shows the same trace with the first wording (NUMBERED_ANSWERS=0)
swap_double_restart_CONSTANTS := TILES=1 SHARE_R1=1 SHARE_R2=1 CORE_RESETS=2 CONTROL_ERRORS=1 HEADER_ERRORS=0 \
    CRC_ERRORS=0 FAULT_DIE=0 CHECK_LIVENESS=0 PEER_TILES_HOLD_EAST=0

swap_packet_errors_SOURCE := swap_messages
swap_packet_errors_CONSTANTS := TILES=2 SHARE_R1=1 SHARE_R2=1 CORE_RESETS=0 HEADER_ERRORS=1 CRC_ERRORS=1 \
    FAULT_DIE=0 CHECK_LIVENESS=0 PEER_TILES_HOLD_EAST=0

# One flit between packets to die 0 with lanes that disagree, which may hit a header as well as a link-control flit
swap_framing_error_SOURCE := swap_messages
swap_framing_error_CONSTANTS := TILES=2 SHARE_R1=1 SHARE_R2=1 CORE_RESETS=0 CONTROL_ERRORS=1 HEADER_ERRORS=0 \
    CRC_ERRORS=0 FAULT_DIE=0 CHECK_LIVENESS=0 PEER_TILES_HOLD_EAST=0

# A die reset forgets the unanswered request and holds new requests until every answer from before it has arrived,
# and answers in that time are ignored
swap_die_reset_SOURCE := swap_messages
swap_die_reset_CONSTANTS := TILES=1 SHARE_R1=1 SHARE_R2=1 CORE_RESETS=1 DIE_RESETS=1 CONTROL_ERRORS=1 \
    HEADER_ERRORS=0 CRC_ERRORS=0 FAULT_DIE=0 CHECK_LIVENESS=0 PEER_TILES_HOLD_EAST=0

# The double restart with 1-bit numbers. The partners never restart here, so with the outstanding rule die 0 has one
# number in flight at a time; with OUTSTANDING_HOLDS=0 this run fails
swap_outstanding_SOURCE := swap_messages
swap_outstanding_CONSTANTS := TILES=1 SHARE_R1=1 SHARE_R2=1 CORE_RESETS=2 CONTROL_ERRORS=1 HEADER_ERRORS=0 \
    CRC_ERRORS=0 FAULT_DIE=0 CHECK_LIVENESS=0 PEER_TILES_HOLD_EAST=0 RESTART_NUMBERS=2

# Die 1 restarts while die 0's merge reads die 1's tile 0 and die 2's tile 0 holds die 0's other slot. Die 1 sends
# die 0 tiles 0 and 2, so 3 tiles; with INIT_AFTER_READ=0 die 1's flagged tile 2 finds no free slot. Too long for
# make model with the wait; run alone as make build/model/swap_merge_read.pass
swap_merge_read_SOURCE := swap_messages
swap_merge_read_CONSTANTS := TILES=3 SHARE_R1=1 SHARE_R2=1 CORE_RESETS=0 CONTROL_ERRORS=1 HEADER_ERRORS=0 \
    CRC_ERRORS=0 FAULT_DIE=1 CHECK_LIVENESS=0 PEER_TILES_HOLD_EAST=0 MERGE_READS=1 MERGE_READ_DIE=0

# Two die resets with 1-bit numbers: without the power-up hold (POWER_UP_HOLD=0) the second reset's request takes
# the number of the request from before the first, whose answer may still be on the link
swap_power_up_SOURCE := swap_messages
swap_power_up_CONSTANTS := TILES=1 SHARE_R1=1 SHARE_R2=1 CORE_RESETS=0 DIE_RESETS=2 CONTROL_ERRORS=1 \
    HEADER_ERRORS=0 CRC_ERRORS=0 FAULT_DIE=0 CHECK_LIVENESS=0 PEER_TILES_HOLD_EAST=0 RESTART_NUMBERS=2

reorder_pipeline_SOURCE := reorder_pipeline
reorder_pipeline_CONSTANTS :=

.PHONY: model
model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).pass)

define model_run
$(MODEL_BUILD)/$(1).m: model/$($(1)_SOURCE).m model/model.mk
	@mkdir -p $(MODEL_BUILD)
	cp $$< $$@
	@for setting in $($(1)_CONSTANTS); do \
	    name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	    sed -i -E "s/^(\s+$$$$name:\s*)[0-9]+;/\1$$$$value;/" $$@; \
	    grep -qE "^\s+$$$$name:\s*$$$$value;" $$@ || { echo "no constant $$$$name in $$<"; exit 1; }; \
	done

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m
	rumur $(RUMUR_FLAGS) --output $$@.c $$<
	$(MODEL_CC) -o $$@ $$@.c -lpthread

$(MODEL_BUILD)/$(1).pass: $(MODEL_BUILD)/$(1)
	@rm -f $$@
	@echo "model $(1)"
	@/usr/bin/time -f "$(1): %e s, %M KB" $$< > $$<.log 2>&1 \
	    || { grep -v "^	 thread" $$<.log | tail -60; exit 1; }
	@grep -q "No error found" $$<.log || { tail -60 $$<.log; exit 1; }
	@grep -E "states,|KB" $$<.log
	@touch $$@
endef

$(foreach run,$(MODEL_RUNS) $(MODEL_LONG_RUNS),$(eval $(call model_run,$(run))))
