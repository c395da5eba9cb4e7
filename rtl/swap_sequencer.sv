// Swap sequencer: owns the local slot table, the merge schedule, the east port and the link restart per partner.
// Every cycle it matches the waiting local operands against the peer slots by tile ID and applies the lost-tile
// rules. An idle merge engine reads pair 0 of the oldest mergeable slot in the cycle its operands are both stored,
// and a busy one takes the next slot with its last pair, so merges run back to back while work waits. At a merge
// start it decides whether the result streams to the east port or is written back over its own local operand. It
// also grants the north port, arbitrates the east port, releases peer tiles whose local operand can no longer
// come and keeps each partner's init exchange.
module swap_sequencer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         fab_rst_n,
    input  logic [3:0]   lane_rst_n,
    input  logic [1:0]   cfg_die_id,
    input  logic [2:0]   cfg_share_r1,
    input  logic [2:0]   cfg_share_r2,
    input  logic         cfg_valid,
    output logic [2:0]   share_p1,
    output logic [2:0]   share_p2,
    // framer events
    input  logic         control_valid,
    input  logic [3:0]   control_type,
    input  logic [1:0]   control_sender,
    input  logic [1:0]   control_number,
    input  logic         control_error,
    input  logic         align_loss,
    input  logic         deskew_aligned,
    input  logic         header_error,
    input  logic         crc_error,
    // reorder buffer
    input  logic [3:0]   slot_valid,
    input  logic [3:0]   slot_complete,
    input  logic [3:0]   slot_merging,
    input  logic [3:0]   slot_source,
    input  logic [3:0]   slot_frame,
    input  logic [3:0]   slot_error,
    input  logic [51:0]  slot_tile,
    input  logic [1:0]   source_seen,
    input  logic [1:0]   source_frame,
    input  logic [1:0]   source_failed,
    input  logic [27:0]  source_failed_tile,
    input  logic [25:0]  source_highest,
    input  logic [1:0]   unflagged_drop,
    input  logic         packet_accepted,
    input  logic         protocol_error,
    output logic [1:0]   peer_reset,
    output logic [1:0]   send_init_request,
    output logic [1:0]   send_init_answer,
    output logic [3:0]   restart_number,
    input  logic [1:0]   request_taken,
    output logic         peer_merge_start,
    output logic [1:0]   peer_merge_slot,
    output logic         peer_release,
    output logic [1:0]   peer_release_slot,
    output logic         peer_read_enable,
    output logic [8:0]   peer_read_address,
    output logic [3:0]   peer_orphan,
    input  logic         orphan_released,
    // tile store
    input  logic         north_pending,
    input  logic [13:0]  north_pending_tile,
    output logic         north_grant,
    output logic         north_grant_keep,
    output logic [1:0]   north_grant_slot,
    output logic         north_sink_ready,
    input  logic         north_drain,
    input  logic         north_drain_first,
    input  logic         north_drain_last,
    output logic         writeback_capture,
    output logic [8:0]   writeback_address,
    output logic         local_read_enable,
    output logic [8:0]   local_read_address,
    // merge pipeline
    output logic         merge_in_valid,
    output logic         merge_in_round2,
    output logic [1:0]   merge_in_die,
    output logic         merge_in_peer_transparent,
    input  logic         merge_out_valid,
    // output stream
    output logic         north_beat,
    output logic         north_first,
    output logic         merge_beat,
    output logic         merge_first,
    output logic         store_issue,
    output logic         store_first,
    output logic [31:0]  tile_header,
    output logic         reserve,
    input  logic         room,
    input  logic         room_two,
    output logic [1:0]   credit_take,
    output logic [1:0]   credit_add,
    output logic [1:0]   credit_init,
    output logic [1:0]   credit_clear,
    input  logic [1:0]   credit_available,
    input  logic         tile_sent,
    // status
    output logic [1:0]   init_wait,
    output logic [1:0]   restart_wait,
    output logic [8:0]   events,
    output logic         merge_busy
);

    typedef enum logic [2:0] {
        SLOT_FREE,
        SLOT_FILL,
        SLOT_WAIT1,
        SLOT_MERGE1,
        SLOT_WAIT2,
        SLOT_MERGE2,
        SLOT_SEND
    } slot_state_t;

    typedef enum logic [1:0] {
        EAST_NONE,
        EAST_NORTH,
        EAST_MERGE,
        EAST_STORE
    } east_owner_t;

    // Issue-to-input-register latency of each east source, in cycles
    localparam logic [3:0] LATENCY_MERGE = 4'd8;
    localparam logic [3:0] LATENCY_STORE = 4'd5;
    localparam logic [3:0] LATENCY_NORTH = 4'd1;

    logic [1:0] die;
    logic [1:0] partner [2];

    assign die        = cfg_die_id;
    assign partner[0] = cfg_die_id ^ 2'b01;
    assign partner[1] = cfg_die_id ^ 2'b10;

    // Effective shares
    logic [3:0] share_sum;

    assign share_sum = {1'b0, cfg_share_r1} + {1'b0, cfg_share_r2};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            share_p1 <= 3'd2;
            share_p2 <= 3'd2;
        end else begin
            share_p1 <= share_sum > 4'd4 ? 3'd2 : cfg_share_r1;
            share_p2 <= share_sum > 4'd4 ? 3'd2 : cfg_share_r2;
        end
    end

    // First configuration copy since the core reset; later copies after a fabric reset only update the values
    logic configured;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            configured <= 1'b0;
        end else if (cfg_valid) begin
            configured <= 1'b1;
        end
    end

    // Local slot table
    slot_state_t slot_state [4];
    logic [12:0] slot_id [4];
    logic [2:0]  slot_number [4];
    logic [3:0]  local_error;
    logic [3:0]  slot_for_p2;
    logic [3:0]  slot_writeback;
    logic [1:0]  slot_failed [4];
    logic [3:0]  slot_older [4];

    logic [12:0] peer_tile [4];
    logic [12:0] highest [2];

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            peer_tile[i] = slot_tile[13*i +: 13];
        end
        highest[0] = source_highest[12:0];
        highest[1] = source_highest[25:13];
    end

    // Frame numbers. Each port's frames are counted modulo 8, one step at each change of its frame bit, so that
    // a partner is known to be behind, in or ahead of an operand's frame. Every comparison uses the north port's
    // count. After power-up a partner's count is placed against it in the first cycle in which both show the
    // same frame bit. Until then the partner is one frame behind or ahead, so its tiles match by frame bit alone
    // and an operand of the other frame bit than the partner's waits only while the north port is not held up.
    // The counts and placements are kept through a core reset, because the north port takes nothing in reset and
    // a partner can change its frame at most once unseen, and clear at power-up. The reorder buffer
    // forgets each partner in the reset, so a placement holds again once the partner has been heard from.
    // A first north tile after the reset with the kept frame bit that is tile 0 or below the last one taken starts
    // a later frame, so both placements are dropped and the partners are placed again by frame bit. An equal ID is
    // the cut tile sent again.
    // An unplaced partner's stored tile of the other frame bit is kept as a frame ahead while its ID is below the
    // north port's last one, because the ports stay within a few tiles of each other, and is an orphan otherwise.
    // A first north tile after any reset that is tile 0 or below the last one taken may leave out frames that the
    // partners still go through, so until a partner shows the north port's frame bit its tiles of the other bit are
    // orphans. That mark and the last ID have no reset, since the render target and the partners keep their place
    // through power-up.
    logic        frame_clear;
    logic        north_seen;
    logic        north_taken;
    logic [12:0] north_last;
    logic        north_moved;
    logic [2:0]  north_number;
    logic [2:0]  north_number_next;
    logic [1:0]  source_known;
    logic [1:0]  source_current;
    logic [1:0]  source_settled;
    logic [1:0]  source_placed;
    logic [1:0]  source_unsure;
    logic [2:0]  source_count [2];
    logic [2:0]  source_count_now [2];
    logic [2:0]  source_offset [2];
    logic [2:0]  source_number [2];
    logic [3:0]  peer_known;
    logic [2:0]  peer_count [4];
    logic [2:0]  peer_number [4];
    logic [3:0]  peer_placed;
    logic        north_blocked;
    logic        north_restart;
    logic [1:0]  source_trailing;

    // Frame a comes after frame b; a distance of four counts as after, so that nothing waits on it
    function automatic logic later(input logic [2:0] a, input logic [2:0] b);
        logic [2:0] distance;
        distance = a - b;
        later    = distance != 3'd0 && distance <= 3'd4;
    endfunction

    assign north_restart = north_grant && !north_taken
                           && (north_pending_tile[12:0] < north_last || north_pending_tile[12:0] == 13'd0);
    assign north_moved   = north_restart && north_seen && north_pending_tile[13] == north_number[0];

    always_comb begin
        north_number_next = north_number;
        if (north_grant && !north_seen) begin
            north_number_next = {2'b00, north_pending_tile[13]};
        end else if (north_grant && north_pending_tile[13] != north_number[0]) begin
            north_number_next = north_number + 3'd1;
        end
        for (int s = 0; s < 2; s++) begin
            if (!source_known[s]) begin
                source_count_now[s] = {2'b00, source_frame[s]};
            end else if (source_frame[s] != source_count[s][0]) begin
                source_count_now[s] = source_count[s] + 3'd1;
            end else begin
                source_count_now[s] = source_count[s];
            end
            source_number[s] = source_count_now[s] + source_offset[s];
            source_placed[s] = source_settled[s] && source_current[s];
            source_unsure[s] = north_seen && source_current[s] && !source_settled[s];
        end
        // A peer tile takes its source's count in the cycle after its header
        for (int i = 0; i < 4; i++) begin
            peer_number[i] = (peer_known[i] ? peer_count[i] : source_count_now[slot_source[i]])
                             + source_offset[slot_source[i]];
            peer_placed[i] = source_placed[slot_source[i]];
        end
    end

    // Counts and placements, without the core reset
    always_ff @(posedge clk) begin
        if (frame_clear) begin
            north_seen     <= 1'b0;
            north_number   <= 3'd0;
            source_known   <= 2'b00;
            source_settled <= 2'b00;
            for (int s = 0; s < 2; s++) begin
                source_count[s]  <= 3'd0;
                source_offset[s] <= 3'd0;
            end
        end else begin
            if (north_grant) begin
                north_seen   <= 1'b1;
                north_number <= north_number_next;
            end
            for (int s = 0; s < 2; s++) begin
                if (source_seen[s]) begin
                    source_known[s] <= 1'b1;
                    source_count[s] <= source_count_now[s];
                end
                if (north_moved) begin
                    source_settled[s] <= 1'b0;
                end else if (source_unsure[s] && north_number[0] == source_count[s][0]) begin
                    source_settled[s] <= 1'b1;
                    source_offset[s]  <= north_number - source_count[s];
                end
            end
        end
    end

    // Last north ID and trailing partners, without any reset
    always_ff @(posedge clk) begin
        if (north_grant) begin
            north_last <= north_pending_tile[12:0];
        end
        for (int s = 0; s < 2; s++) begin
            if (north_restart) begin
                source_trailing[s] <= 1'b1;
            end else if (north_seen && source_current[s] && source_frame[s] == north_number[0]) begin
                source_trailing[s] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            source_current <= 2'b00;
            peer_known     <= 4'b0;
            for (int i = 0; i < 4; i++) begin
                peer_count[i] <= 3'd0;
            end
        end else begin
            source_current <= source_seen;
            peer_known     <= slot_valid;
            for (int i = 0; i < 4; i++) begin
                if (slot_valid[i] && !peer_known[i]) begin
                    peer_count[i] <= source_count_now[slot_source[i]];
                end
            end
        end
    end

    logic [3:0] is_free;
    logic [3:0] is_wait1;
    logic [3:0] is_wait2;
    logic [3:0] is_waiting;
    logic [3:0] is_send;
    logic [3:0] is_occupied;
    logic [3:0] wants_p1;
    logic [3:0] wants_p2_later;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            is_free[j]        = slot_state[j] == SLOT_FREE;
            is_wait1[j]       = slot_state[j] == SLOT_WAIT1;
            is_wait2[j]       = slot_state[j] == SLOT_WAIT2;
            is_waiting[j]     = is_wait1[j] || is_wait2[j];
            is_send[j]        = slot_state[j] == SLOT_SEND;
            is_occupied[j]    = !is_free[j];
            wants_p1[j]       = slot_state[j] == SLOT_FILL || is_wait1[j];
            wants_p2_later[j] = wants_p1[j] || slot_state[j] == SLOT_MERGE1 || is_wait2[j];
        end
    end

    // Tile-ID compare of every local slot with every peer slot
    logic [3:0] same_tile [4];
    logic [3:0] same_tile_q [4];

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            for (int i = 0; i < 4; i++) begin
                same_tile[j][i] = peer_tile[i] == slot_id[j]
                                  && (peer_placed[i] ? peer_number[i] == slot_number[j]
                                                     : slot_frame[i] == slot_number[j][0]);
            end
        end
    end

    // Both IDs are written at least 128 cycles before either slot can be stored whole, so the registered compare
    // is already current in the cycle a merge can start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int j = 0; j < 4; j++) begin
                same_tile_q[j] <= 4'b0;
            end
        end else begin
            for (int j = 0; j < 4; j++) begin
                same_tile_q[j] <= same_tile[j];
            end
        end
    end

    // Failed packets. The latest one of each source is kept until the north port has left its frame, and marks
    // the local slot of its tile, whether that slot exists already or comes later. The reorder buffer holds its ID.
    logic [1:0]  failed_record;
    logic [12:0] failed_record_tile [2];
    logic [2:0]  failed_record_count [2];
    logic [2:0]  failed_record_number [2];
    logic [2:0]  failed_count [2];

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            if (source_failed_tile[14*s+13] == source_count_now[s][0]) begin
                failed_count[s] = source_count_now[s];
            end else begin
                failed_count[s] = source_count_now[s] - 3'd1;
            end
            failed_record_tile[s]   = source_failed_tile[14*s +: 13];
            failed_record_number[s] = failed_record_count[s] + source_offset[s];
        end
    end

    // A failed packet's slot is released a cycle before source_failed, and the lost rule sees that release at once,
    // so the local slot is marked failed from source_failed directly. Through the record alone an idle merge would
    // take the operand as lost first.
    logic [1:0] failed_now [4];

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            for (int s = 0; s < 2; s++) begin
                failed_now[j][s] = source_failed[s] && failed_record_tile[s] == slot_id[j]
                                   && (source_placed[s] ? failed_count[s] + source_offset[s] == slot_number[j]
                                                        : source_failed_tile[14*s+13] == slot_number[j][0]);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            failed_record <= 2'b00;
            for (int s = 0; s < 2; s++) begin
                failed_record_count[s] <= 3'd0;
            end
        end else begin
            for (int s = 0; s < 2; s++) begin
                if (source_failed[s]) begin
                    failed_record[s]       <= 1'b1;
                    failed_record_count[s] <= failed_count[s];
                end else if (north_seen && source_placed[s] && later(north_number, failed_record_number[s])) begin
                    failed_record[s] <= 1'b0;
                end
            end
        end
    end

    // Lost-tile rules, registered. An operand is lost once its source is in a later frame, or in the operand's
    // frame past its ID, with no matching tile stored or arriving.
    logic [3:0] lost_next;
    logic [3:0] lost;
    logic [3:0] failed_next;
    logic [3:0] failed;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            logic source;
            logic any_match;
            logic same_frame;
            logic source_ahead;
            source    = is_wait2[j];
            any_match = 1'b0;
            for (int i = 0; i < 4; i++) begin
                any_match = any_match
                            || (slot_valid[i] && !slot_merging[i] && slot_source[i] == source && same_tile[j][i]);
            end
            if (source_placed[source]) begin
                same_frame   = source_number[source] == slot_number[j];
                source_ahead = later(source_number[source], slot_number[j]);
            end else begin
                same_frame   = source_frame[source] == slot_number[j][0];
                source_ahead = !same_frame && north_blocked;
            end
            lost_next[j]   = is_waiting[j] && !any_match && (source_placed[source] || source_unsure[source])
                             && ((same_frame && highest[source] >= slot_id[j]) || source_ahead);
            failed_next[j] = is_waiting[j] && (slot_failed[j][source] || failed_now[j][source]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost   <= 4'b0;
            failed <= 4'b0;
        end else begin
            lost   <= lost_next;
            failed <= failed_next;
        end
    end

    // Stored results: oldest final first, then oldest result for the round-2 partner
    logic [3:0] sending;
    logic [3:0] send_final;
    logic [3:0] send_p2;
    logic [3:0] pending_p2;
    logic       p2_waiting;
    logic       pick_valid_next;
    logic [1:0] pick_slot_next;
    logic       pick_valid;
    logic [1:0] pick_slot;

    logic       send_active;
    logic [1:0] send_slot;
    logic [6:0] send_pair;

    always_comb begin
        pick_valid_next = 1'b0;
        pick_slot_next  = 2'd0;
        for (int j = 0; j < 4; j++) begin
            sending[j]    = send_active && send_slot == 2'(j);
            send_final[j] = is_send[j] && !slot_for_p2[j] && !sending[j];
            send_p2[j]    = is_send[j] && slot_for_p2[j] && !sending[j];
            pending_p2[j] = slot_for_p2[j] && (is_send[j] || (slot_state[j] == SLOT_MERGE1 && slot_writeback[j]));
        end
        p2_waiting = |pending_p2;
        for (int j = 0; j < 4; j++) begin
            if (send_p2[j] && !(|(send_p2 & slot_older[j]))) begin
                pick_valid_next = 1'b1;
                pick_slot_next  = 2'(j);
            end
        end
        for (int j = 0; j < 4; j++) begin
            if (send_final[j] && !(|(send_final & slot_older[j]))) begin
                pick_valid_next = 1'b1;
                pick_slot_next  = 2'(j);
            end
        end
    end

    // A result that enters the store in this cycle is not yet in the registered pick, which may then not be the
    // oldest result for the round-2 partner
    logic pick_stale;
    logic merge_done;
    logic writeback_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
            pick_slot  <= 2'd0;
            pick_stale <= 1'b0;
        end else begin
            pick_valid <= pick_valid_next;
            pick_slot  <= pick_slot_next;
            pick_stale <= writeback_done;
        end
    end

    // Oldest mergeable slot, straight from the registered state
    logic [3:0] ready_peer [4];
    logic [3:0] ready;
    logic [3:0] candidate;
    logic [3:0] oldest;
    logic [3:0] may_stream;
    logic [3:0] choice_peers;
    logic       choice_valid;
    logic [1:0] choice_local;
    logic [1:0] choice_peer;
    logic       choice_transparent;
    logic       choice_round2;
    logic       choice_lost;
    logic       choice_stream;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            for (int i = 0; i < 4; i++) begin
                ready_peer[j][i] = same_tile_q[j][i] && slot_complete[i] && !slot_merging[i]
                                   && slot_source[i] == is_wait2[j];
            end
            ready[j]      = is_waiting[j] && (|ready_peer[j]);
            candidate[j]  = ready[j] || (is_waiting[j] && (lost[j] || failed[j]));
            may_stream[j] = is_wait2[j] || (slot_id[j][1] != die[1] && credit_available[1] && !p2_waiting);
        end

        choice_peers = 4'b0;
        for (int j = 0; j < 4; j++) begin
            oldest[j]    = candidate[j] && !(|(candidate & slot_older[j]));
            choice_peers = choice_peers | (oldest[j] ? ready_peer[j] : 4'b0);
        end
        choice_valid = |candidate;
        choice_local = {oldest[3] || oldest[2], oldest[3] || oldest[1]};

        choice_peer = 2'd0;
        for (int i = 3; i >= 0; i--) begin
            if (choice_peers[i]) begin
                choice_peer = 2'(i);
            end
        end

        choice_transparent = !(|(oldest & ready));
        choice_round2      = |(oldest & is_wait2);
        choice_lost        = choice_transparent && !(|(oldest & failed));
        choice_stream      = |(oldest & may_stream);
    end

    // Merge engine. An idle engine issues pair 0 in the cycle its candidate appears, and a busy one takes the
    // next candidate with its last pair, so merges run back to back.
    logic       merge_active;
    logic [1:0] merge_local;
    logic [1:0] merge_peer;
    logic       merge_transparent;
    logic       merge_round2;
    logic       merge_stream;
    logic [6:0] merge_pair;

    logic        active_issue;
    logic        merge_issue;
    logic        merge_last;
    logic        engine_free;
    logic        load;
    logic        fresh;
    logic [12:0] load_tile;
    logic        load_keep;
    logic        load_for_p2;
    logic        load_error;
    logic        load_stream;
    logic [1:0]  issue_local;
    logic [1:0]  issue_peer;
    logic [6:0]  issue_pair;
    logic        issue_transparent;
    logic        issue_round2;
    logic        issue_stream;

    assign active_issue = merge_active && (!merge_stream || room);
    assign merge_last   = active_issue && merge_pair == 7'd127;
    assign engine_free  = !merge_active || merge_last;
    assign load         = configured && choice_valid && engine_free;
    assign fresh        = load && !merge_active;
    assign merge_issue  = active_issue || fresh;
    assign load_tile    = slot_id[choice_local];
    assign load_keep    = !choice_round2 && load_tile[1] == die[1];
    assign load_for_p2  = !choice_round2 && !load_keep;
    assign load_error   = choice_transparent || slot_error[choice_peer] || (choice_round2 && local_error[choice_local]);

    assign issue_local       = merge_active ? merge_local : choice_local;
    assign issue_peer        = merge_active ? merge_peer : choice_peer;
    assign issue_pair        = merge_active ? merge_pair : 7'd0;
    assign issue_transparent = merge_active ? merge_transparent : choice_transparent;
    assign issue_round2      = merge_active ? merge_round2 : choice_round2;
    assign issue_stream      = merge_active ? merge_stream : load_stream;

    // Work counted against the merge figure: a merge issuing or stalled, or a tile with both operands stored
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_busy <= 1'b0;
        end else begin
            merge_busy <= merge_active || fresh || (|ready);
        end
    end

    // East port
    east_owner_t east_owner;
    logic [3:0]  arrive_wait;
    logic [3:0]  arrive_base;
    logic        east_last;
    logic        east_free_next;
    logic        store_ok;
    logic        store_start;
    logic        merge_can_stream;
    logic        pending_keep;
    logic [1:0]  free_slot;
    logic        free_any;
    logic        north_forward_start;
    logic        north_keep_start;
    logic        north_keep;
    logic [1:0]  north_slot;

    // The merge has the read port, so a store beat waits in any cycle the merge issues. The east state is
    // worked out for both cases and a merge start on an idle engine selects late, to keep that path short.
    logic store_issue_running;
    logic east_free_idle;
    logic east_free_running;

    assign store_issue_running = send_active && room && !active_issue;
    assign store_issue         = store_issue_running && !fresh;
    assign store_first         = send_pair == 7'd0;

    assign east_free_idle    = east_owner == EAST_NONE || (east_owner == EAST_NORTH && north_drain && north_drain_last);
    assign east_free_running = east_free_idle || (east_owner == EAST_MERGE && merge_last)
                               || (east_owner == EAST_STORE && store_issue_running && send_pair == 7'd127);
    assign east_last         = east_owner != EAST_NONE && east_free_next;
    assign east_free_next    = fresh ? east_free_idle : east_free_running;

    assign north_beat  = north_drain && !north_keep;
    assign north_first = north_drain_first;
    assign reserve     = (merge_issue && issue_stream) || store_issue || north_beat;

    // Arrival wait after this cycle, without a merge that starts streaming in this cycle
    logic [3:0] arrive_idle;
    logic [3:0] arrive_running;

    always_comb begin
        if (north_beat) begin
            arrive_idle = LATENCY_NORTH - 4'd1;
        end else if (arrive_wait != 4'd0) begin
            arrive_idle = arrive_wait - 4'd1;
        end else begin
            arrive_idle = 4'd0;
        end
        if (active_issue && merge_stream) begin
            arrive_running = LATENCY_MERGE - 4'd1;
        end else if (store_issue_running) begin
            arrive_running = LATENCY_STORE - 4'd1;
        end else begin
            arrive_running = arrive_idle;
        end
    end

    assign arrive_base = fresh ? arrive_idle : arrive_running;

    // A new source may start only if its first beat lands after the last beat of the tile before it. A merge
    // that starts on an idle engine issues in the same cycle, one cycle ahead of the other sources.
    logic store_start_idle;
    logic store_start_running;
    logic stream_idle;
    logic stream_running;

    assign store_ok = pick_valid && slot_state[pick_slot] == SLOT_SEND && !sending[pick_slot]
                      && (!slot_for_p2[pick_slot] || (credit_available[1] && !pick_stale));
    assign store_start_idle    = store_ok && east_free_idle && arrive_idle < LATENCY_STORE;
    assign store_start_running = store_ok && east_free_running && arrive_running < LATENCY_STORE;
    assign store_start         = fresh ? store_start_idle : store_start_running;

    // A fresh merge may not stream in the cycle of north's last beat: the output stream counts one reservation a
    // cycle, and two in one cycle would leave its count short for good
    assign stream_idle      = east_free_idle && !store_start_idle && arrive_idle < LATENCY_MERGE - 4'd1 && room
                              && !north_beat;
    assign stream_running   = east_free_running && !store_start_running && arrive_running < LATENCY_MERGE;
    assign merge_can_stream = fresh ? stream_idle : stream_running;
    assign load_stream      = load && choice_stream && merge_can_stream;

    always_comb begin
        free_any  = 1'b0;
        free_slot = 2'd0;
        for (int j = 3; j >= 0; j--) begin
            if (is_free[j]) begin
                free_any  = 1'b1;
                free_slot = 2'(j);
            end
        end
    end

    assign pending_keep        = north_pending_tile[0] == die[0];
    assign north_blocked       = north_pending && pending_keep && !free_any;
    assign north_keep_start    = north_pending && cfg_valid && pending_keep && free_any;
    assign north_forward_start = north_pending && cfg_valid && !pending_keep && east_free_next
                                 && arrive_base == 4'd0 && credit_available[0] && !store_start && !load;
    assign north_grant         = north_keep_start || north_forward_start;
    assign north_grant_keep    = pending_keep;
    assign north_grant_slot    = free_slot;
    assign north_sink_ready    = (north_grant ? pending_keep : north_keep) ? !writeback_capture : room_two;

    // Headers
    logic [1:0] flag_next;

    function automatic logic [31:0] make_header(input logic [12:0] tile, input logic frame, input logic [1:0] kind,
                                                input logic [1:0] destination, input logic [1:0] source,
                                                input logic error, input logic restart);
        make_header = {10'd0, restart, error, destination, source, kind, frame, tile};
    endfunction

    always_ff @(posedge clk) begin
        if (store_start) begin
            tile_header <= make_header(slot_id[pick_slot], slot_number[pick_slot][0],
                                       slot_for_p2[pick_slot] ? 2'd1 : 2'd2,
                                       slot_for_p2[pick_slot] ? partner[1] : die, die, local_error[pick_slot],
                                       slot_for_p2[pick_slot] && flag_next[1]);
        end else if (load_stream) begin
            tile_header <= make_header(load_tile, slot_number[choice_local][0], load_for_p2 ? 2'd1 : 2'd2,
                                       load_for_p2 ? partner[1] : die, die, load_error, load_for_p2 && flag_next[1]);
        end else if (north_forward_start) begin
            tile_header <= make_header(north_pending_tile[12:0], north_pending_tile[13], 2'd0, partner[0], die,
                                       1'b0, flag_next[0]);
        end
    end

    always_comb begin
        credit_take    = 2'b00;
        credit_take[0] = north_forward_start;
        credit_take[1] = (store_start && slot_for_p2[pick_slot]) || (load_stream && load_for_p2);
    end

    // Merge engine, send engine, east owner and north mode
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_active      <= 1'b0;
            merge_local       <= 2'd0;
            merge_peer        <= 2'd0;
            merge_transparent <= 1'b0;
            merge_round2      <= 1'b0;
            merge_stream      <= 1'b0;
            merge_pair        <= 7'd0;
            send_active       <= 1'b0;
            send_slot         <= 2'd0;
            send_pair         <= 7'd0;
            east_owner        <= EAST_NONE;
            arrive_wait       <= 4'd0;
            north_keep        <= 1'b0;
            north_slot        <= 2'd0;
        end else begin
            if (load) begin
                merge_active      <= 1'b1;
                merge_local       <= choice_local;
                merge_peer        <= choice_peer;
                merge_transparent <= choice_transparent;
                merge_round2      <= choice_round2;
                merge_stream      <= load_stream;
                merge_pair        <= fresh ? 7'd1 : 7'd0;
            end else if (merge_last) begin
                merge_active <= 1'b0;
            end else if (merge_issue) begin
                merge_pair <= merge_pair + 7'd1;
            end

            if (store_start) begin
                send_active <= 1'b1;
                send_slot   <= pick_slot;
                send_pair   <= 7'd0;
            end else if (store_issue && send_pair == 7'd127) begin
                send_active <= 1'b0;
            end else if (store_issue) begin
                send_pair <= send_pair + 7'd1;
            end

            if (store_start) begin
                east_owner <= EAST_STORE;
            end else if (load_stream) begin
                east_owner <= EAST_MERGE;
            end else if (north_forward_start) begin
                east_owner <= EAST_NORTH;
            end else if (east_last) begin
                east_owner <= EAST_NONE;
            end
            arrive_wait <= fresh && load_stream ? LATENCY_MERGE - 4'd1 : arrive_base;

            if (north_grant) begin
                north_keep <= pending_keep;
                north_slot <= free_slot;
            end
        end
    end

    // Merge tokens: stage k holds the pair issued k cycles ago
    logic [7:1] token_valid;
    logic [1:0] token_local [8];
    logic [6:0] token_pair [8];
    logic [7:1] token_stream;
    logic [7:1] token_writeback;
    logic [7:1] token_round2;
    logic [3:1] token_transparent;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token_valid <= '0;
        end else begin
            token_valid <= {token_valid[6:1], merge_issue};
            merge_latency: assert (merge_out_valid == token_valid[7])
                else $error("merge output out of step with the issued pairs");
            single_reserve: assert (32'(merge_issue && issue_stream) + 32'(store_issue) + 32'(north_beat) <= 1)
                else $error("two east beats reserved in one cycle");
        end
    end

    always_ff @(posedge clk) begin
        token_stream      <= {token_stream[6:1], issue_stream};
        token_writeback   <= {token_writeback[6:1], !issue_stream};
        token_round2      <= {token_round2[6:1], issue_round2};
        token_transparent <= {token_transparent[2:1], issue_transparent};
        token_local[1]    <= issue_local;
        token_pair[1]     <= issue_pair;
        for (int k = 2; k < 8; k++) begin
            token_local[k] <= token_local[k-1];
            token_pair[k]  <= token_pair[k-1];
        end
    end

    always_comb token_local[0] = issue_local;
    always_comb token_pair[0]  = issue_pair;

    assign merge_in_valid            = token_valid[3];
    assign merge_in_round2           = token_round2[3];
    assign merge_in_die              = die;
    assign merge_in_peer_transparent = token_transparent[3];

    assign merge_beat        = token_valid[7] && token_stream[7];
    assign merge_first       = token_pair[7] == 7'd0;
    assign writeback_capture = token_valid[7] && token_writeback[7];
    assign writeback_address = {token_local[7], token_pair[7]};

    assign merge_done     = token_valid[7] && token_pair[7] == 7'd127;
    assign writeback_done = merge_done && token_writeback[7];


    // Store ports
    assign peer_read_enable   = merge_issue && !issue_transparent;
    assign peer_read_address  = {issue_peer, issue_pair};
    assign local_read_enable  = merge_issue || store_issue;
    assign local_read_address = merge_issue ? {issue_local, issue_pair} : {send_slot, send_pair};
    assign peer_merge_start   = load && !choice_transparent;
    assign peer_merge_slot    = choice_peer;
    assign peer_release       = merge_last && !merge_transparent;
    assign peer_release_slot  = merge_peer;

    // Local slot table update
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int j = 0; j < 4; j++) begin
                slot_state[j]  <= SLOT_FREE;
                slot_id[j]     <= 13'd0;
                slot_number[j] <= 3'd0;
                slot_failed[j] <= 2'b00;
                slot_older[j]  <= 4'b0;
            end
            local_error    <= 4'b0;
            slot_for_p2    <= 4'b0;
            slot_writeback <= 4'b0;
        end else begin
            for (int j = 0; j < 4; j++) begin
                for (int s = 0; s < 2; s++) begin
                    if (failed_now[j][s]
                        || (failed_record[s] && !source_failed[s] && failed_record_tile[s] == slot_id[j]
                            && (source_placed[s] ? failed_record_number[s] == slot_number[j]
                                                 : failed_record_count[s][0] == slot_number[j][0]))) begin
                        slot_failed[j][s] <= 1'b1;
                    end
                end
                if (north_keep_start && free_slot == 2'(j)) begin
                    slot_state[j]     <= SLOT_FILL;
                    slot_id[j]        <= north_pending_tile[12:0];
                    slot_number[j]    <= north_number_next;
                    slot_failed[j]    <= 2'b00;
                    local_error[j]    <= 1'b0;
                    slot_for_p2[j]    <= 1'b0;
                    slot_writeback[j] <= 1'b0;
                    slot_older[j]     <= is_occupied;
                end else if (north_keep_start) begin
                    slot_older[j][free_slot] <= 1'b0;
                end
                if (north_drain && north_drain_last && north_keep && north_slot == 2'(j)) begin
                    slot_state[j] <= SLOT_WAIT1;
                end
                if (load && choice_local == 2'(j)) begin
                    slot_state[j]     <= slot_state_t'(choice_round2 ? SLOT_MERGE2 : SLOT_MERGE1);
                    local_error[j]    <= load_error;
                    slot_for_p2[j]    <= load_for_p2;
                    slot_writeback[j] <= !load_stream;
                end
                if (merge_last && merge_stream && merge_local == 2'(j)) begin
                    slot_state[j] <= SLOT_FREE;
                end
                if (writeback_done && token_local[7] == 2'(j)) begin
                    slot_state[j] <= slot_state_t'((token_round2[7] || slot_for_p2[j]) ? SLOT_SEND : SLOT_WAIT2);
                end
                if (store_issue && send_pair == 7'd127 && send_slot == 2'(j)) begin
                    slot_state[j] <= SLOT_FREE;
                end
            end
        end
    end

    // Peer tiles whose local operand can no longer come. The north port takes tiles in ascending order within a
    // frame, so once it has passed a peer tile's ID in that frame, or is in a later frame, only a local slot that
    // already holds the ID can still take the peer tile. The render target may send a tile that a core reset cut off
    // once more, so within the north port's frame this holds only once it has taken a tile since the reset.
    logic [3:0]  wanted;
    logic [3:0]  north_same;
    logic [3:0]  north_ahead;
    logic [3:0]  orphan_next;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            wanted[i] = 1'b0;
            for (int j = 0; j < 4; j++) begin
                wanted[i] = wanted[i] || (same_tile[j][i] && (slot_source[i] ? wants_p2_later[j] : wants_p1[j]));
            end
            if (peer_placed[i]) begin
                north_same[i]  = north_number == peer_number[i];
                north_ahead[i] = later(north_number, peer_number[i]);
            end else begin
                north_same[i]  = north_number[0] == slot_frame[i];
                north_ahead[i] = !north_same[i] && (source_trailing[slot_source[i]] || north_last <= peer_tile[i]);
            end
            orphan_next[i] = slot_complete[i] && !slot_merging[i] && !wanted[i] && north_seen
                             && (north_same[i] ? north_taken && north_last >= peer_tile[i] : north_ahead[i]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            north_taken <= 1'b0;
            peer_orphan <= 4'b0;
        end else begin
            if (north_grant) begin
                north_taken <= 1'b1;
            end
            peer_orphan <= orphan_next;
        end
    end

    // Link restart and init exchange per partner
    logic [11:0] retry_timer [2];
    logic        restart_all;
    logic        restart_due;
    logic        restart_held;
    logic        control_bad;
    logic        control_from [2];
    logic [1:0]  restart;
    logic [1:0]  got_request;
    logic [1:0]  got_answer;
    logic [1:0]  got_credit;
    logic [1:0]  repeat_due;
    logic [1:0]  tile_to;
    logic [1:0]  request_out;
    logic [1:0]  restart_fresh;
    logic [1:0]  restart_resume;
    logic [1:0]  power_hold;
    logic [1:0]  holding;
    logic        power_up;
    logic [1:0]  number [2];
    logic [1:0]  sent_number [2];

    assign control_from[0] = control_sender == partner[0];
    assign control_from[1] = control_sender == partner[1];
    assign control_bad     = configured && (control_error || (control_valid && !control_from[0] && !control_from[1]));
    // The restart of a core reset or an alignment loss waits until deskew has aligned, since p answers our request
    // with its init answer and flagged packets, which unaligned lanes would lose without a trace. Meanwhile the
    // transmit counts stay at 0, so no tile for a partner starts and none is in flight when the request leaves.
    assign restart_due     = (cfg_valid && !configured) || (configured && align_loss) || restart_held;
    assign restart_all     = (restart_due && deskew_aligned) || control_bad;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_held <= 1'b0;
        end else begin
            restart_held <= restart_due && !deskew_aligned;
        end
    end

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            restart[s]     = restart_all || (configured && unflagged_drop[s]);
            got_request[s] = configured && control_valid && control_from[s] && control_type == 4'd2 && !restart[s];
            got_answer[s]  = configured && control_valid && control_from[s] && control_type == 4'd3 && !restart[s]
                             && init_wait[s] && control_number == number[s] && !power_hold[s];
            got_credit[s]  = configured && control_valid && control_from[s] && control_type == 4'd1 && !restart[s]
                             && !init_wait[s];
            repeat_due[s]  = init_wait[s] && !got_request[s] && !got_answer[s] && retry_timer[s] == 12'hFFE;
            // A restart while a request to p is queued or unanswered sends none and takes no number. After a core
            // reset a request sent before it is still awaited, with no new request.
            restart_fresh[s]  = restart[s] && !init_wait[s] && !request_out[s];
            restart_resume[s] = restart[s] && !init_wait[s] && request_out[s];
            // After power-up no request goes out and no answer counts until the repeat timer has run once, so
            // that every answer to a request from before the power-up has arrived. The request of a waiting restart
            // is queued in the hold's last cycle, as a repeat would be.
            holding[s] = power_hold[s] && retry_timer[s] != 12'hFFF;
        end
        tile_to[0] = north_forward_start;
        tile_to[1] = credit_take[1];
    end

    assign peer_reset   = restart | got_request;
    assign credit_clear = restart | {2{restart_due}};
    // STATUS shows the wait from the cycle in which the restart falls due, before its request has left
    assign restart_wait = init_wait | {2{restart_due}};
    assign credit_init  = got_request | got_answer;
    assign credit_add   = got_credit;

    // A request goes out only while deskew is aligned. A restart on a link-control flit still in the framer when the
    // alignment drops, or a repeat that falls due while unaligned, parks the timer at its last count, and the request
    // leaves in the first aligned cycle.
    always_comb begin
        for (int s = 0; s < 2; s++) begin
            send_init_request[s] = deskew_aligned && ((restart_fresh[s] && !holding[s])
                                                      || (init_wait[s] && retry_timer[s] == 12'hFFF));
            send_init_answer[s]  = got_request[s];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_wait <= 2'b00;
            flag_next <= 2'b00;
            for (int s = 0; s < 2; s++) begin
                retry_timer[s] <= 12'd0;
            end
        end else begin
            for (int s = 0; s < 2; s++) begin
                if (restart[s] && !init_wait[s]) begin
                    init_wait[s] <= 1'b1;
                    flag_next[s] <= 1'b0;
                end else if (got_request[s] || got_answer[s]) begin
                    init_wait[s] <= 1'b0;
                    flag_next[s] <= 1'b1;
                end else if (tile_to[s]) begin
                    flag_next[s] <= 1'b0;
                end

                // The timer counts the power-up hold from the first cycle after power-up, through restarts and
                // waits, and is the repeat timer after it
                if (power_up) begin
                    retry_timer[s] <= 12'd0;
                end else if (restart[s] && !init_wait[s] && !holding[s]) begin
                    retry_timer[s] <= deskew_aligned || restart_resume[s] ? 12'd0 : 12'hFFF;
                end else if (!init_wait[s] && !power_hold[s]) begin
                    retry_timer[s] <= 12'd0;
                end else if (deskew_aligned || retry_timer[s] != 12'hFFF) begin
                    retry_timer[s] <= retry_timer[s] + 12'd1;
                end
            end
        end
    end

    // Restart numbers. A request carries the number after the last one that left for p, and p's answer must return
    // it, so a request that a reset or p's own request took out of the queue leaves no gap on the link. The numbers
    // have no reset. The flag of a sent and unanswered request is kept through every reset but power-up, taken as
    // all six reset inputs asserted together, each seen through a synchronizer in clk_core. Power-up forgets that
    // flag and starts the hold, which no reset clears, since a core reset in the hold must not end it.
    logic       fab_up;
    logic [4:0] others_up;

    sync_2ff #(
        .WIDTH(1)
    ) fabric_reset_sync (
        .clk  (clk),
        .rst_n(1'b1),
        .d    (fab_rst_n),
        .q    (fab_up)
    );

    sync_2ff #(
        .WIDTH(5)
    ) power_up_sync (
        .clk  (clk),
        .rst_n(1'b1),
        .d    ({lane_rst_n, rst_n}),
        .q    (others_up)
    );

    assign power_up = !fab_up && others_up == 5'd0;

    always_ff @(posedge clk) begin
        for (int s = 0; s < 2; s++) begin
            if (restart_fresh[s] || repeat_due[s]) begin
                number[s] <= sent_number[s] + 2'd1;
            end else if (restart_resume[s]) begin
                number[s] <= sent_number[s];
            end
            if (request_taken[s]) begin
                sent_number[s] <= number[s];
            end
            if (power_up || got_request[s] || got_answer[s]) begin
                request_out[s] <= 1'b0;
            end else if (request_taken[s]) begin
                request_out[s] <= 1'b1;
            end
            if (power_up) begin
                power_hold[s] <= 1'b1;
            end else if (retry_timer[s] == 12'hFFF) begin
                power_hold[s] <= 1'b0;
            end
        end
    end

    assign restart_number = {number[1], number[0]};

    // Lost tiles: a local operand merged with the transparent tile and an orphan peer tile can meet in one
    // cycle, so the second count waits in a small backlog
    logic       lost_load;
    logic [1:0] lost_backlog;
    logic [2:0] lost_total;

    assign lost_load  = load && choice_transparent && choice_lost;
    assign lost_total = {2'd0, lost_load} + {2'd0, orphan_released} + {1'd0, lost_backlog};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_backlog <= 2'd0;
        end else if (lost_total == 3'd0) begin
            lost_backlog <= 2'd0;
        end else begin
            lost_backlog <= lost_total > 3'd3 ? 2'd3 : 2'(lost_total - 3'd1);
        end
    end

    // Event pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            events <= 9'd0;
        end else begin
            events[0] <= packet_accepted;
            events[1] <= merge_done;
            events[2] <= tile_sent;
            events[3] <= crc_error;
            events[4] <= header_error;
            events[5] <= lost_total != 3'd0;
            events[6] <= align_loss;
            events[7] <= protocol_error || control_bad;
            events[8] <= |restart;
        end
    end

    // Frame counts clear at power-up
    assign frame_clear = power_up;

endmodule
