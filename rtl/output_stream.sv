// East output stream: one tile at a time from the north register, the merge output or the local store.
// Every beat is counted against the skid buffer when it is issued, so a source issues only when the buffer has room
// for it, and the beats in flight when tx_ready falls always fit. The stream also keeps the transmit credit
// count for each partner die, and withholds a partner's credit while an init word for it waits for the credit port.
// A tile that has started for a partner holds that partner's init words until its first beat has left.
module output_stream #(
    parameter int DEPTH = 12
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         north_beat,
    input  logic         north_first,
    input  logic [127:0] north_data,
    input  logic         merge_beat,
    input  logic         merge_first,
    input  logic [127:0] merge_data,
    input  logic         store_issue,
    input  logic         store_first,
    input  logic [127:0] store_data,
    input  logic [31:0]  tile_header,
    input  logic         reserve,
    output logic         room,
    output logic         room_two,
    input  logic [1:0]   credit_take,
    input  logic [1:0]   credit_add,
    input  logic [1:0]   credit_init,
    input  logic [1:0]   credit_clear,
    input  logic [2:0]   share_p1,
    input  logic [2:0]   share_p2,
    input  logic [1:0]   init_queued,
    output logic [1:0]   credit_available,
    output logic [1:0]   tile_pending,
    output logic         tile_sent,
    output logic [127:0] tx_data,
    output logic [31:0]  tx_header,
    output logic         tx_first,
    output logic         tx_valid,
    input  logic         tx_ready
);

    localparam int POINTER_BITS = $clog2(DEPTH);
    localparam int COUNT_BITS   = $clog2(DEPTH + 2);

    // Store read data: valid three cycles after the request, then registered beside the mux
    logic [2:0]   store_delay;
    logic [2:0]   store_delay_first;
    logic         store_valid;
    logic         store_valid_first;
    logic [127:0] store_beat;
    logic         store_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_delay       <= 3'b0;
            store_delay_first <= 3'b0;
            store_valid       <= 1'b0;
            store_valid_first <= 1'b0;
        end else begin
            store_delay       <= {store_delay[1:0], store_issue};
            store_delay_first <= {store_delay_first[1:0], store_first};
            store_valid       <= store_delay[2];
            store_valid_first <= store_delay_first[2];
        end
    end

    clock_gate store_gate (
        .clk      (clk),
        .enable   (store_delay[2]),
        .scan_en  (scan_en),
        .clk_gated(store_clk)
    );

    always_ff @(posedge store_clk) begin
        store_beat <= store_data;
    end

    // Input register
    logic         in_valid;
    logic         in_first;
    logic [127:0] in_data;
    logic         in_next;
    logic         in_clk;
    logic [31:0]  pending_header;

    assign in_next = north_beat || merge_beat || store_valid;

    clock_gate in_gate (
        .clk      (clk),
        .enable   (in_next),
        .scan_en  (scan_en),
        .clk_gated(in_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_first <= 1'b0;
        end else begin
            in_valid <= in_next;
            one_source: assert (!((north_beat && merge_beat) || (north_beat && store_valid) || (merge_beat && store_valid)))
                else $error("two east sources in one cycle");
            in_first <= (north_beat && north_first) || (merge_beat && merge_first)
                        || (store_valid && store_valid_first);
        end
    end

    always_ff @(posedge in_clk) begin
        if (store_valid) begin
            in_data <= store_beat;
        end else if (merge_beat) begin
            in_data <= merge_data;
        end else begin
            in_data <= north_data;
        end
    end

    // The header of a tile is taken with its first beat and moves to tx_header when that beat leaves the buffer.
    // One register is enough because a tile is far longer than the buffer.
    always_ff @(posedge clk) begin
        if (in_next && ((north_beat && north_first) || (merge_beat && merge_first)
                        || (store_valid && store_valid_first))) begin
            pending_header <= tile_header;
        end
    end

    // Skid buffer
    logic [128:0]            entry_word [DEPTH];
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [COUNT_BITS-1:0]   fill;
    logic                    take;
    logic [DEPTH-1:0]        entry_clk;

    assign take = fill != '0 && (!tx_valid || tx_ready);

    for (genvar e = 0; e < DEPTH; e++) begin : entry
        clock_gate gate (
            .clk      (clk),
            .enable   (in_valid && write_pointer == POINTER_BITS'(e)),
            .scan_en  (scan_en),
            .clk_gated(entry_clk[e])
        );

        logic [128:0] word;

        always_ff @(posedge entry_clk[e]) begin
            word <= {in_first, in_data};
        end

        assign entry_word[e] = word;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            fill          <= '0;
        end else begin
            if (in_valid) begin
                write_pointer <= write_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
            end
            if (take) begin
                read_pointer <= read_pointer == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
            end
            fill <= fill + COUNT_BITS'(in_valid) - COUNT_BITS'(take);
            no_overflow: assert (!(in_valid && !take && fill == COUNT_BITS'(DEPTH)))
                else $error("skid buffer overflow");
        end
    end

    // East output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_valid  <= 1'b0;
            tx_first  <= 1'b0;
            tile_sent <= 1'b0;
        end else begin
            tile_sent <= tx_valid && tx_ready && tx_first;
            if (take) begin
                tx_valid <= 1'b1;
                tx_first <= entry_word[read_pointer][128];
            end else if (tx_ready) begin
                tx_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            tx_data <= entry_word[read_pointer][127:0];
            if (entry_word[read_pointer][128]) begin
                tx_header <= pending_header;
            end
        end
    end

    // Room: beats issued but not yet sent, against the buffer plus the output register. The reserve comes late
    // from the merge start, so both outcomes are compared ahead of it.
    logic [COUNT_BITS-1:0] reserved;
    logic [COUNT_BITS-1:0] reserved_kept;
    logic [COUNT_BITS-1:0] reserved_added;

    assign reserved_kept  = reserved - COUNT_BITS'(tx_valid && tx_ready);
    assign reserved_added = reserved_kept + 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserved <= '0;
            room     <= 1'b0;
            room_two <= 1'b0;
        end else if (reserve) begin
            reserved <= reserved_added;
            room     <= reserved_added < COUNT_BITS'(DEPTH + 1);
            room_two <= reserved_added < COUNT_BITS'(DEPTH);
        end else begin
            reserved <= reserved_kept;
            room     <= reserved_kept < COUNT_BITS'(DEPTH + 1);
            room_two <= reserved_kept < COUNT_BITS'(DEPTH);
        end
    end

    // Tiles to each partner that have started and not yet sent their first beat. The partner's init words wait
    // for them in the credit queue. Kind 0 goes to the round-1 partner and kind 1 to the round-2 partner.
    logic [1:0] started [2];
    logic [1:0] first_sent;

    assign first_sent[0] = tx_valid && tx_ready && tx_first && tx_header[15:14] == 2'd0;
    assign first_sent[1] = tx_valid && tx_ready && tx_first && tx_header[15:14] == 2'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started[0] <= 2'd0;
            started[1] <= 2'd0;
        end else begin
            for (int s = 0; s < 2; s++) begin
                started[s] <= started[s] + {1'b0, credit_take[s]} - {1'b0, first_sent[s]};
            end
        end
    end

    assign tile_pending[0] = started[0] != 2'd0;
    assign tile_pending[1] = started[1] != 2'd0;

    // Transmit credit per partner
    logic [2:0] credit [2];
    logic [2:0] share [2];

    assign share[0] = share_p1;
    assign share[1] = share_p2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit[0] <= 3'd0;
            credit[1] <= 3'd0;
        end else begin
            credit_guard: assert (!(credit_take[0] && credit[0] == 3'd0) && !(credit_take[1] && credit[1] == 3'd0))
                else $error("tile started without credit");
            init_order: assert (!(|(credit_take & init_queued)))
                else $error("tile started ahead of a queued init word");
            for (int s = 0; s < 2; s++) begin
                if (credit_clear[s]) begin
                    credit[s] <= 3'd0;
                end else if (credit_init[s]) begin
                    credit[s] <= share[s];
                end else if (credit_add[s] && !credit_take[s] && credit[s] != 3'd7) begin
                    credit[s] <= credit[s] + 3'd1;
                end else if (credit_take[s] && !credit_add[s]) begin
                    credit[s] <= credit[s] - 3'd1;
                end
            end
        end
    end

    // A tile for a partner waits while an init request or answer for it is queued. That tile carries the restart
    // flag, and the partner drops it if it arrives before the word.
    assign credit_available[0] = credit[0] != 3'd0 && !init_queued[0];
    assign credit_available[1] = credit[1] != 3'd0 && !init_queued[1];

endmodule
