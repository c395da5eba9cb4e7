// Peer reorder buffer: four tile slots in four 512x32 banks, lent to the two partner dies by credit.
// A good header from a partner takes the lowest free slot if the partner holds less than its share, and the
// pixel flits that follow are written into it through one register stage per bank. The slot is released when the
// merge has read its last pair or at once when its packet fails, and every release with a credit goes out on
// tx_credit through a small queue that serves releases before init words and status-word credits. While an init
// word for a partner waits in that queue the output stream holds back tiles for that partner, whose next packet
// carries the restart flag and must follow the word on the link. The word in turn waits behind a tile to that
// partner that has already started, so that the tile reaches the partner under the rules from before the word, and
// behind the merge's read of a slot that a restart with the partner released, so that the partner's fresh share
// finds its slots free.
module reorder_buffer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [1:0]   cfg_die_id,
    input  logic [2:0]   share_p1,
    input  logic [2:0]   share_p2,
    input  logic         pixel_valid,
    input  logic [6:0]   pixel_pair,
    input  logic [127:0] pixel_data,
    input  logic         header_valid,
    input  logic [31:0]  header,
    input  logic         packet_end,
    input  logic         packet_good,
    input  logic         header_error,
    input  logic         control_valid,
    input  logic [3:0]   control_type,
    input  logic [1:0]   control_sender,
    input  logic [16:0]  control_payload,
    input  logic [1:0]   peer_reset,
    input  logic [1:0]   init_wait,
    input  logic [1:0]   send_init_request,
    input  logic [1:0]   send_init_answer,
    input  logic [3:0]   restart_number,
    output logic [1:0]   request_taken,
    input  logic [1:0]   tile_pending,
    input  logic         merge_start,
    input  logic [1:0]   merge_start_slot,
    input  logic         merge_release,
    input  logic [1:0]   merge_release_slot,
    input  logic         read_enable,
    input  logic [8:0]   read_address,
    output logic [127:0] read_data,
    input  logic [3:0]   peer_orphan,
    output logic         orphan_released,
    output logic [3:0]   slot_valid,
    output logic [3:0]   slot_complete,
    output logic [3:0]   slot_merging,
    output logic [3:0]   slot_source,
    output logic [3:0]   slot_frame,
    output logic [3:0]   slot_error,
    output logic [51:0]  slot_tile,
    output logic [1:0]   source_seen,
    output logic [1:0]   source_frame,
    output logic [1:0]   source_failed,
    output logic [27:0]  source_failed_tile,
    output logic [25:0]  source_highest,
    output logic [1:0]   unflagged_drop,
    output logic         packet_accepted,
    output logic         protocol_error,
    output logic [1:0]   init_queued,
    output logic         tx_credit,
    output logic         tx_credit_init,
    output logic [1:0]   tx_credit_peer,
    output logic [1:0]   tx_credit_restart
);

    logic [1:0] partner [2];

    assign partner[0] = cfg_die_id ^ 2'b01;
    assign partner[1] = cfg_die_id ^ 2'b10;

    // Slot table
    logic [12:0] tile_id [4];
    logic [3:0]  no_credit;

    // Source state, index 0 = round-1 partner, 1 = round-2 partner
    logic [12:0] highest [2];
    logic [13:0] failed_tile [2];
    logic [2:0]  held [2];
    logic [1:0]  drop_mode;
    logic [2:0]  packet_count [2];
    logic [2:0]  release_pending [2];

    // Open packet
    logic       open_valid;
    logic [1:0] open_slot;

    // Header decode
    logic [1:0]  header_source;
    logic [12:0] header_tile;
    logic        header_frame;
    logic [1:0]  header_kind;
    logic        header_restart;
    logic        from_p1;
    logic        from_p2;
    logic        header_index;
    logic        form_ok;
    logic        late;
    logic        over_share;
    logic        free_any;
    logic [1:0]  free_slot;

    assign header_source  = header[17:16];
    assign header_tile    = header[12:0];
    assign header_frame   = header[13];
    assign header_kind    = header[15:14];
    assign header_restart = header[21];
    assign from_p1        = header_source == partner[0];
    assign from_p2        = header_source == partner[1];
    assign header_index   = from_p2;

    assign form_ok = header[31:22] == 10'd0 && header[19:18] == cfg_die_id
                     && (from_p1 ? (header_kind == 2'd0 && header_tile[0] == cfg_die_id[0])
                                 : (from_p2 && header_kind == 2'd1 && header_tile[1:0] == cfg_die_id));
    assign late = source_seen[header_index] && source_frame[header_index] == header_frame
                  && header_tile <= highest[header_index];
    assign over_share = held[header_index] >= (header_index ? share_p2 : share_p1);

    always_comb begin
        free_any  = 1'b0;
        free_slot = 2'd0;
        for (int i = 3; i >= 0; i--) begin
            if (!slot_valid[i]) begin
                free_any  = 1'b1;
                free_slot = 2'(i);
            end
        end
    end

    // Header outcome
    logic       header_live;
    logic       header_dropped;
    logic       header_track;
    logic       header_accept;
    logic       header_credit;
    logic       header_protocol;

    // A flagged packet that arrives while our own init request is unanswered was sent before p saw the request.
    // p sets its credit for us back to the full share when it does, so that packet is dropped as well.
    always_comb begin
        header_live     = header_valid && (from_p1 || from_p2) && !peer_reset[header_index];
        header_dropped  = header_live && drop_mode[header_index] && (!header_restart || init_wait[header_index]);
        header_track    = header_live && form_ok && !late;
        header_accept   = 1'b0;
        header_credit   = 1'b0;
        header_protocol = header_valid && !(from_p1 || from_p2);
        if (header_live && !header_dropped) begin
            if (!form_ok) begin
                header_protocol = 1'b1;
                header_credit   = 1'b1;
            end else if (late) begin
                header_credit = 1'b1;
            end else if (over_share) begin
                header_protocol = 1'b1;
            end else if (!free_any) begin
                // A slot still read by a merge that a link restart cut off; the packet cannot be stored
                header_protocol = 1'b1;
                header_credit   = 1'b1;
            end else begin
                header_accept = 1'b1;
            end
        end
    end

    // Packet end and merge release
    logic       end_live;
    logic       end_fail;
    logic       open_source;
    logic       release_live;
    logic       release_source;
    logic       release_credit;

    assign open_source    = slot_source[open_slot];
    assign end_live       = packet_end && open_valid && !peer_reset[open_source];
    assign end_fail       = end_live && !packet_good;
    assign release_source = slot_source[merge_release_slot];
    assign release_live   = merge_release && slot_valid[merge_release_slot];
    assign release_credit = release_live && !no_credit[merge_release_slot] && !peer_reset[release_source];

    // Orphan peer tiles go one at a time, in a cycle without another release and with the credit queue empty, so
    // that every release still reaches the port within four cycles
    logic       orphan_take;
    logic [1:0] orphan_slot;
    logic       orphan_source;
    logic [3:0] orphan_ready;

    always_comb begin
        orphan_take = 1'b0;
        orphan_slot = 2'd0;
        for (int i = 0; i < 4; i++) begin
            orphan_ready[i] = peer_orphan[i] && slot_valid[i] && slot_complete[i] && !slot_merging[i]
                              && !peer_reset[slot_source[i]];
        end
        for (int i = 3; i >= 0; i--) begin
            if (orphan_ready[i]) begin
                orphan_take = 1'b1;
                orphan_slot = 2'(i);
            end
        end
        if (merge_release || packet_end || header_valid || release_pending[0] != 3'd0 || release_pending[1] != 3'd0) begin
            orphan_take = 1'b0;
        end
    end

    assign orphan_source = slot_source[orphan_slot];

    // Slot table update
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid    <= 4'b0;
            slot_complete <= 4'b0;
            slot_merging  <= 4'b0;
            slot_source   <= 4'b0;
            slot_frame    <= 4'b0;
            slot_error    <= 4'b0;
            no_credit     <= 4'b0;
            for (int i = 0; i < 4; i++) begin
                tile_id[i] <= 13'd0;
            end
            open_valid <= 1'b0;
            open_slot  <= 2'd0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                if (peer_reset[slot_source[i]] && slot_valid[i]) begin
                    if (slot_merging[i] || (merge_start && merge_start_slot == 2'(i))) begin
                        no_credit[i]     <= 1'b1;
                        slot_complete[i] <= 1'b0;
                    end else begin
                        slot_valid[i]    <= 1'b0;
                        slot_complete[i] <= 1'b0;
                    end
                end
            end
            if (merge_start) begin
                slot_merging[merge_start_slot] <= 1'b1;
            end
            if (orphan_take) begin
                slot_valid[orphan_slot]    <= 1'b0;
                slot_complete[orphan_slot] <= 1'b0;
            end
            if (release_live) begin
                slot_valid[merge_release_slot]    <= 1'b0;
                slot_complete[merge_release_slot] <= 1'b0;
                slot_merging[merge_release_slot]  <= 1'b0;
                no_credit[merge_release_slot]     <= 1'b0;
            end
            if (end_live) begin
                open_valid <= 1'b0;
                if (packet_good) begin
                    slot_complete[open_slot] <= 1'b1;
                end else begin
                    slot_valid[open_slot] <= 1'b0;
                end
            end
            if (open_valid && peer_reset[open_source]) begin
                open_valid <= 1'b0;
            end
            if (header_accept) begin
                slot_valid[free_slot]    <= 1'b1;
                slot_complete[free_slot] <= 1'b0;
                slot_merging[free_slot]  <= 1'b0;
                no_credit[free_slot]     <= 1'b0;
                slot_source[free_slot]   <= header_index;
                slot_frame[free_slot]    <= header_frame;
                slot_error[free_slot]    <= header[20];
                tile_id[free_slot]       <= header_tile;
                open_valid               <= 1'b1;
                open_slot                <= free_slot;
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            slot_tile[13*i +: 13] = tile_id[i];
        end
        source_highest     = {highest[1], highest[0]};
        source_failed_tile = {failed_tile[1], failed_tile[0]};
    end

    // Status words
    // While a partner's packets are dropped the count may date from before the restart, so only the last ID and
    // frame bit are taken.
    logic        status_live;
    logic        status_counted;
    logic        status_index;
    logic [12:0] status_tile;
    logic        status_frame;
    logic [2:0]  status_count;

    assign status_index   = control_sender == partner[1];
    assign status_live    = control_valid && control_type == 4'd4
                            && (control_sender == partner[0] || control_sender == partner[1])
                            && !peer_reset[status_index];
    assign status_counted = status_live && !drop_mode[status_index];
    assign status_tile    = control_payload[12:0];
    assign status_frame   = control_payload[13];
    assign status_count   = control_payload[16:14];

    // Source tracking and counts
    logic [2:0] release_add [2];
    logic [3:0] status_add [2];

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            release_add[s] = 3'd0;
            if (release_credit && release_source == s[0]) begin
                release_add[s] = release_add[s] + 3'd1;
            end
            if (end_fail && open_source == s[0]) begin
                release_add[s] = release_add[s] + 3'd1;
            end
            if (header_credit && header_index == s[0]) begin
                release_add[s] = release_add[s] + 3'd1;
            end
            if (orphan_take && orphan_source == s[0]) begin
                release_add[s] = release_add[s] + 3'd1;
            end
            status_add[s] = 4'd0;
            if (status_counted && status_index == s[0]) begin
                status_add[s] = {1'b0, status_count - packet_count[s]};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            source_seen    <= 2'b0;
            source_frame   <= 2'b0;
            source_failed  <= 2'b0;
            drop_mode      <= 2'b11;
            unflagged_drop <= 2'b0;
            for (int s = 0; s < 2; s++) begin
                highest[s]      <= 13'd0;
                failed_tile[s]  <= 14'd0;
                held[s]         <= 3'd0;
                packet_count[s] <= 3'd0;
            end
        end else begin
            unflagged_drop <= 2'b0;
            for (int s = 0; s < 2; s++) begin
                if (peer_reset[s]) begin
                    drop_mode[s]    <= 1'b1;
                    held[s]         <= 3'd0;
                    packet_count[s] <= 3'd0;
                end else begin
                    held[s] <= held[s] + {2'd0, header_accept && header_index == s[0]}
                               - {2'd0, end_fail && open_source == s[0]}
                               - {2'd0, release_credit && release_source == s[0]}
                               - {2'd0, orphan_take && orphan_source == s[0]};
                    if (header_live && header_index == s[0]) begin
                        if (header_dropped) begin
                            unflagged_drop[s] <= !init_wait[s];
                        end else begin
                            drop_mode[s]    <= 1'b0;
                            packet_count[s] <= header_restart ? 3'd1 : packet_count[s] + 3'd1;
                        end
                    end
                    if (status_counted && status_index == s[0]) begin
                        packet_count[s] <= status_count;
                    end
                    // The header that failed may be p's flagged packet, and p may have no credit left to send
                    // another, so a header error while p's packets are dropped after its init word restarts the link
                    if (header_error && drop_mode[s] && !init_wait[s]) begin
                        unflagged_drop[s] <= 1'b1;
                    end
                end

                if (header_track && header_index == s[0]) begin
                    source_seen[s]  <= 1'b1;
                    source_frame[s] <= header_frame;
                    highest[s]      <= header_tile;
                end else if (status_live && status_index == s[0]) begin
                    if (!source_seen[s] || source_frame[s] != status_frame) begin
                        source_seen[s]  <= 1'b1;
                        source_frame[s] <= status_frame;
                        highest[s]      <= status_tile;
                    end else if (status_tile > highest[s]) begin
                        highest[s] <= status_tile;
                    end
                end

                // Each failed packet for one cycle, and the tile of the latest one until the next
                source_failed[s] <= end_fail && open_source == s[0];
                if (end_fail && open_source == s[0]) begin
                    failed_tile[s] <= {slot_frame[open_slot], tile_id[open_slot]};
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_accepted <= 1'b0;
            protocol_error  <= 1'b0;
            orphan_released <= 1'b0;
        end else begin
            packet_accepted <= end_live && packet_good;
            protocol_error  <= header_protocol;
            orphan_released <= orphan_take;
        end
    end

    // Credit queue
    logic [3:0] status_pending [2];
    logic [1:0] answer_pending;
    logic [1:0] request_pending;
    logic [1:0] take_release;
    logic [1:0] take_answer;
    logic [1:0] take_request;
    logic [1:0] take_status;
    logic [1:0] word;
    logic [1:0] word_peer;
    logic [1:0] word_number;
    logic [1:0] answer_number [2];
    logic [1:0] answer_ready;
    logic [1:0] request_ready;
    logic [1:0] slot_draining;

    // An init word for p waits behind a tile to p that has started and not yet sent its first beat, so that the
    // tile reaches p ahead of the word. A request still queued when p's request ends the wait is dropped: p has
    // restarted the link itself, and our answer would otherwise go ahead of the request and let p flag a packet
    // that the request then counts against p's fresh share.
    // A slot that a restart with p released while the merge reads it stays in use until the merge has read it.
    // p sets its count to the full share on our init word, so the word waits until that slot is free.
    assign slot_draining[0] = |(no_credit & slot_valid & ~slot_source);
    assign slot_draining[1] = |(no_credit & slot_valid & slot_source);
    assign answer_ready     = answer_pending & ~tile_pending & ~slot_draining;
    assign request_ready    = request_pending & ~tile_pending & ~slot_draining & init_wait;
    assign request_taken = take_request;

    always_comb begin
        take_release = 2'b0;
        take_answer  = 2'b0;
        take_request = 2'b0;
        take_status  = 2'b0;
        word         = 2'b00;
        word_peer    = 2'd0;
        word_number  = 2'd0;
        if (release_pending[0] != 3'd0) begin
            take_release[0] = 1'b1;
            word            = 2'b01;
            word_peer       = partner[0];
        end else if (release_pending[1] != 3'd0) begin
            take_release[1] = 1'b1;
            word            = 2'b01;
            word_peer       = partner[1];
        end else if (answer_ready[0]) begin
            take_answer[0] = 1'b1;
            word           = 2'b11;
            word_peer      = partner[0];
            word_number    = answer_number[0];
        end else if (answer_ready[1]) begin
            take_answer[1] = 1'b1;
            word           = 2'b11;
            word_peer      = partner[1];
            word_number    = answer_number[1];
        end else if (request_ready[0]) begin
            take_request[0] = 1'b1;
            word            = 2'b10;
            word_peer       = partner[0];
            word_number     = restart_number[1:0];
        end else if (request_ready[1]) begin
            take_request[1] = 1'b1;
            word            = 2'b10;
            word_peer       = partner[1];
            word_number     = restart_number[3:2];
        end else if (status_pending[0] != 4'd0) begin
            take_status[0] = 1'b1;
            word           = 2'b01;
            word_peer      = partner[0];
        end else if (status_pending[1] != 4'd0) begin
            take_status[1] = 1'b1;
            word           = 2'b01;
            word_peer      = partner[1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            answer_pending    <= 2'b0;
            request_pending   <= 2'b0;
            tx_credit         <= 1'b0;
            tx_credit_init    <= 1'b0;
            tx_credit_peer    <= 2'd0;
            tx_credit_restart <= 2'd0;
            for (int s = 0; s < 2; s++) begin
                release_pending[s] <= 3'd0;
                status_pending[s]  <= 4'd0;
                answer_number[s]   <= 2'd0;
            end
        end else begin
            tx_credit         <= word[0];
            tx_credit_init    <= word[1];
            tx_credit_peer    <= word_peer;
            tx_credit_restart <= word_number;
            for (int s = 0; s < 2; s++) begin
                // our answer returns the restart number of p's latest request
                if (send_init_answer[s]) begin
                    answer_number[s] <= control_payload[1:0];
                end
                release_pending[s] <= release_pending[s] + release_add[s] - {2'd0, take_release[s]};
                answer_pending[s]  <= send_init_answer[s] || (answer_pending[s] && !take_answer[s]);
                request_pending[s] <= send_init_request[s] || (request_pending[s] && !take_request[s] && init_wait[s]);
                if (peer_reset[s]) begin
                    status_pending[s] <= 4'd0;
                end else if (status_pending[s] + status_add[s] < status_pending[s]) begin
                    status_pending[s] <= 4'hF;
                end else begin
                    status_pending[s] <= status_pending[s] + status_add[s] - {3'd0, take_status[s]};
                end
            end
        end
    end

    // A word taken in this cycle is on the port in the next one, ahead of the first beat of any tile started then
    assign init_queued = answer_pending | request_pending;

    // Every release with a credit reaches the port within four cycles
    logic [7:0] released_total;
    logic [7:0] released_delay [3];
    logic [7:0] sent_total;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            released_total <= 8'd0;
            sent_total     <= 8'd0;
            for (int k = 0; k < 3; k++) begin
                released_delay[k] <= 8'd0;
            end
        end else begin
            released_total    <= released_total + {5'd0, release_add[0]} + {5'd0, release_add[1]};
            sent_total        <= sent_total + {7'd0, |take_release};
            released_delay[0] <= released_total;
            released_delay[1] <= released_delay[0];
            released_delay[2] <= released_delay[1];
            credit_bound: assert ($signed(released_delay[2] - sent_total) <= 0)
                else $error("slot release not on tx_credit within 4 cycles");
        end
    end

    // Write stage beside the banks
    logic         write_enable;
    logic [8:0]   write_address;
    logic [127:0] write_data;
    logic         write_clk;
    logic         write_next;

    assign write_next = pixel_valid && open_valid && !peer_reset[open_source];

    clock_gate write_gate (
        .clk      (clk),
        .enable   (write_next),
        .scan_en  (scan_en),
        .clk_gated(write_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= write_next;
            same_address: assert (!(write_enable && read_enable && write_address == read_address))
                else $error("reorder buffer write and read of one address in one cycle");
        end
    end

    always_ff @(posedge write_clk) begin
        write_address <= {open_slot, pixel_pair};
        write_data    <= pixel_data;
    end


    // Bank pairs, each on its own clock gate
    // The pair gates are clocked ahead of the registers they feed, so their enable comes from registers rather
    // than from the sequencer's read request. The merge reads only a slot that is complete or merging, so the
    // pairs get every edge that a request needs.
    logic       request_now;
    logic [1:0] request_history;
    logic       pair_enable;
    logic [1:0] pair_clk;

    assign request_now = write_enable || read_enable;
    assign pair_enable = write_enable || (|slot_complete) || (|slot_merging) || (|request_history);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_history <= 2'b0;
        end else begin
            request_history <= {request_history[0], request_now};
            read_of_stored: assert (!(read_enable && !(|(slot_complete | slot_merging))))
                else $error("reorder buffer read with no slot complete or merging");
        end
    end

    for (genvar p = 0; p < 2; p++) begin : pair
        clock_gate gate (
            .clk      (clk),
            .enable   (pair_enable),
            .scan_en  (scan_en),
            .clk_gated(pair_clk[p])
        );
    end

    for (genvar k = 0; k < 4; k++) begin : bank
        sram_512x32 ram (
            .clk          (pair_clk[k / 2]),
            .rst_n        (rst_n),
            .write_enable (write_enable),
            .write_address(write_address),
            .write_data   (write_data[32*k +: 32]),
            .read_enable  (read_enable),
            .read_address (read_address),
            .read_data    (read_data[32*k +: 32])
        );
    end

endmodule
