// Coltsfoot-CMP top-level testbench: render target, both peer dies, link layer and fabric around one die

// Enabled SRAM ports, counted at each macro's own clock edges by the monitors of the SRAM port check. The sign-off
// bench binds no monitor, so its counts stay at zero.
package sram_activity;
    localparam int MAX_MACROS = 16;

    int     macros = 0;
    string  names[MAX_MACROS];
    longint reads[MAX_MACROS];
    longint writes[MAX_MACROS];

    function automatic int attach(input string name);
        int index;
        if (name.len() > 13 && name.substr(name.len() - 13, name.len() - 1) == ".port_monitor") begin
            name = name.substr(0, name.len() - 14);
        end
        index = macros;
        macros++;
        if (index >= MAX_MACROS) return -1;
        names[index] = name;
        reads[index] = 0;
        writes[index] = 0;
        return index;
    endfunction
endpackage

module coltsfoot_cmp_tb;
    import coltsfoot_model::*;

    // Fate of a peer tile, as far as the bench knows it
    typedef enum int {FATE_UNSENT, FATE_GOOD, FATE_FAILED, FATE_LOST, FATE_UNSURE} fate_t;

    // Faults a peer can put on one of its packets
    typedef enum int {FAULT_NONE, FAULT_CRC, FAULT_HEADER, FAULT_DROP, FAULT_ALIGN, FAULT_KIND, FAULT_FLAG, FAULT_LATE,
                      FAULT_OVER} fault_t;

    typedef struct {
        bit     north_started;
        bit     north_done;
        longint north_cycle;
        longint north_first_cycle;
        bit     optional;
        fate_t  fate1;
        fate_t  fate2;
        longint trailer1_cycle;
        longint trailer2_cycle;
        bit     output_done;
        bit     flag1;
        bit     flag2;
    } tile_record_t;

    typedef struct {
        logic [12:0] id;
        bit          frame;
        fault_t      fault;
    } queued_tile_t;

    // An init answer carries the serial of the request it answers (the count of our requests to that partner),
    // every other word 0
    typedef struct {
        logic [31:0] word;
        longint      not_before;
        bit          bad_check;
        bit          lost;
        int          damage;
        int          answers;
    } control_item_t;

    typedef struct {
        logic [1:0] number;
        int         serial;
    } held_request_t;

    typedef struct {
        longint cycle;
        int     peer;
        int     epoch;
    } timed_event_t;

    // A credit port word on its way to a partner far away on the link
    typedef struct {
        longint     due;
        int         peer;
        bit         init;
        bit         credit;
        logic [1:0] number;
        int         serial;
    } link_word_t;

    localparam int    SLOTS              = 1024;
    localparam real   DRIVE_DELAY_NS     = 1.0;
    localparam real   RESET_MIN_NS       = 200.0;
    localparam real   LANE_FAST_NS       = 15.995;
    localparam real   LANE_SLOW_NS       = 16.0048;
    localparam int    FAIL_CREDIT_CYCLES = 40;
    localparam int    ANSWER_CYCLES      = 400;
    localparam int    AHB_TIMEOUT        = 200;
    localparam real   LANE_SLOT_CYCLES   = 16.0 / 12.345;

    // ------------------------------------------------------------------
    // Run settings
    string  test_name;
    int     seed;
    real    core_period_ns;
    real    functional_core_period_ns;
    real    fab_period_ns;
    real    lane_period_ns;
    real    lane_phase_ns[4];
    real    lane_shift_ns[4];
    bit     core_clock_enable;
    longint core_cycle;
    int     failures;
    string  case_name;
    real    watchdog_ns;
    bit     verbose;
    bit     skew_ten_words;

    // Configuration the bench has programmed
    int     die;
    int     share_r1;
    int     share_r2;
    bit     frame_bit;

    // ------------------------------------------------------------------
    // Clocks, resets and ports
    logic        clk_core;
    logic        clk_fab;
    logic [3:0]  rxclk;
    logic        rst_core_n;
    logic        rst_fab_n;
    logic [3:0]  rst_rx_n;

    logic [31:0] rx_data[4];
    logic [3:0]  rx_ctrl[4];
    logic        rx_valid[4];

    logic [127:0] lt_data;
    logic [31:0]  lt_header;
    logic         lt_first;
    logic         lt_valid;
    logic         lt_ready;
    logic [127:0] tx_data;
    logic [31:0]  tx_header;
    logic         tx_first;
    logic         tx_valid;
    logic         tx_ready;
    logic         tx_credit;
    logic         tx_credit_init;
    logic [1:0]   tx_credit_peer;
    logic [1:0]   tx_credit_restart;

    logic         ahb_hsel;
    logic         ahb_hwrite;
    logic         ahb_hready;
    logic [11:0]  ahb_haddr;
    logic [1:0]   ahb_htrans;
    logic [2:0]   ahb_hsize;
    logic [31:0]  ahb_hwdata;
    logic         ahb_hreadyout;
    logic         ahb_hresp;
    logic         ahb_irq;
    logic [31:0]  ahb_hrdata;
    logic [15:0]  scan_out;

    // Clock pins. In test mode the bench clocks go to the scan clock pins, all three from the core clock so that
    // they are in phase, and the functional clock pins are held low, so a root that misses its test clock stops.
    logic        test_mode;
    logic        clk_core_pin;
    logic        clk_fab_pin;
    logic [3:0]  rxclk_pin;
    logic        scan_clock;

    assign clk_core_pin = test_mode ? 1'b0 : clk_core;
    assign clk_fab_pin  = test_mode ? 1'b0 : clk_fab;
    assign rxclk_pin    = test_mode ? 4'b0000 : rxclk;
    assign scan_clock   = test_mode ? clk_core : 1'b0;

    coltsfoot_cmp dut (
        .clk_core      (clk_core_pin),
        .scan_clk_core (scan_clock),
        .rst_core_n    (rst_core_n),
        .rxclk0        (rxclk_pin[0]),
        .rxclk1        (rxclk_pin[1]),
        .rxclk2        (rxclk_pin[2]),
        .rxclk3        (rxclk_pin[3]),
        .scan_clk_rx   (scan_clock),
        .rst_rx0_n     (rst_rx_n[0]),
        .rst_rx1_n     (rst_rx_n[1]),
        .rst_rx2_n     (rst_rx_n[2]),
        .rst_rx3_n     (rst_rx_n[3]),
        .rx0_data      (rx_data[0]),
        .rx0_ctrl      (rx_ctrl[0]),
        .rx0_valid     (rx_valid[0]),
        .rx1_data      (rx_data[1]),
        .rx1_ctrl      (rx_ctrl[1]),
        .rx1_valid     (rx_valid[1]),
        .rx2_data      (rx_data[2]),
        .rx2_ctrl      (rx_ctrl[2]),
        .rx2_valid     (rx_valid[2]),
        .rx3_data      (rx_data[3]),
        .rx3_ctrl      (rx_ctrl[3]),
        .rx3_valid     (rx_valid[3]),
        .lt_data       (lt_data),
        .lt_header     (lt_header),
        .lt_first      (lt_first),
        .lt_valid      (lt_valid),
        .lt_ready      (lt_ready),
        .tx_data       (tx_data),
        .tx_header     (tx_header),
        .tx_first      (tx_first),
        .tx_valid      (tx_valid),
        .tx_ready      (tx_ready),
        .tx_credit     (tx_credit),
        .tx_credit_init(tx_credit_init),
        .tx_credit_peer(tx_credit_peer),
        .tx_credit_restart(tx_credit_restart),
        .clk_fab       (clk_fab_pin),
        .scan_clk_fab  (scan_clock),
        .rst_fab_n     (rst_fab_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hready    (ahb_hready),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_irq       (ahb_irq),
        .ahb_hrdata    (ahb_hrdata),
        .scan_en       (1'b0),
        .test_mode     (test_mode),
        .scan_in       (16'h0000),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------
    // Reporting
    function automatic void fail(input string reason);
        failures++;
        $display("BENCH FAIL [%s] %s (t=%0.3f ns, core cycle %0d)", case_name, reason, $realtime, core_cycle);
        if (failures >= 20) begin
            $display("BENCH FAIL too many failures, stopping");
            $finish;
        end
    endfunction

    function automatic void start_case(input string name);
        case_name = name;
        $display("CASE %s (t=%0.3f ns, core cycle %0d)", name, $realtime, core_cycle);
    endfunction

    // Deterministic random numbers (xorshift64*)
    logic [63:0] random_state;

    function automatic int unsigned random_next();
        random_state = random_state ^ (random_state >> 12);
        random_state = random_state ^ (random_state << 25);
        random_state = random_state ^ (random_state >> 27);
        return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function automatic int random_range(input int low, input int high);
        return low + int'(random_next() % (high - low + 1));
    endfunction

    // Roles
    function automatic int p1();
        return die ^ 1;
    endfunction

    function automatic int p2();
        return die ^ 2;
    endfunction

    // Shares as the core uses them: a sum above 4 falls back to 2 and 2
    function automatic int effective_share(input int peer);
        int r1;
        int r2;
        r1 = share_r1;
        r2 = share_r2;
        if (r1 + r2 > 4) begin
            r1 = 2;
            r2 = 2;
        end
        if (peer == p1()) begin
            return r1;
        end
        return r2;
    endfunction

    function automatic int tile_key(input bit frame, input logic [12:0] id);
        return {frame, id};
    endfunction

    // ------------------------------------------------------------------
    // Clocks
    task automatic run_core_clock();
        forever begin
            #(core_period_ns / 2.0);
            if (core_clock_enable || clk_core) begin
                clk_core = ~clk_core;
            end
        end
    endtask

    task automatic run_fab_clock();
        forever begin
            #(fab_period_ns / 2.0);
            clk_fab = ~clk_fab;
        end
    endtask

    task automatic run_lane_clock(input int lane);
        #(lane_phase_ns[lane]);
        forever begin
            #(lane_period_ns / 2.0);
            if (!rxclk[lane]) begin
                lane_edges[lane]++;
                lane_edge_time[lane] = $realtime;
            end
            rxclk[lane] = ~rxclk[lane];
            if (lane_shift_ns[lane] != 0.0 && rxclk[lane]) begin
                #(lane_shift_ns[lane]);
                lane_shift_ns[lane] = 0.0;
            end
        end
    endtask

    // HREADY of a bus with this one slave follows its HREADYOUT
    always begin
        @(ahb_hreadyout or posedge clk_fab);
        #(0.5);
        ahb_hready = ahb_hreadyout;
    end

    // Every output comes from a flop, so it changes only at a rising edge of its own clock root or while its reset
    // is asserted. In test mode the roots follow the scan clock.
    realtime core_edge_time;
    realtime fab_edge_time;

    always @(posedge clk_core_pin or posedge scan_clock) core_edge_time = $realtime;
    always @(posedge clk_fab_pin or posedge scan_clock) fab_edge_time = $realtime;

    always @(ahb_hreadyout or ahb_hresp or ahb_hrdata or ahb_irq) begin
        if (rst_fab_n && $realtime != fab_edge_time) begin
            fail($sformatf("AHB outputs change %0.3f ns after the last rising edge of the fabric clock",
                           $realtime - fab_edge_time));
        end
    end

    always @(lt_ready or tx_data or tx_header or tx_first or tx_valid or tx_credit or tx_credit_init
             or tx_credit_peer or tx_credit_restart) begin
        if (rst_core_n && $realtime != core_edge_time) begin
            fail($sformatf("north or east outputs change %0.3f ns after the last rising edge of the core clock",
                           $realtime - core_edge_time));
        end
    end

    // ------------------------------------------------------------------
    // Tile bookkeeping
    tile_record_t tiles[int];
    longint       interval_start[$];
    longint       interval_end[$];
    int           merges_seen;
    int           east_tiles_seen;
    int           east_flagged_seen;
    int           east_kind_seen[4];
    int           last_index_to[4];
    bit           last_frame_to[4];
    bit           order_valid_to[4];

    function automatic void add_tile(input bit frame, input logic [12:0] id);
        tile_record_t record;
        record.north_started = 0;
        record.north_done = 0;
        record.north_cycle = 0;
        record.north_first_cycle = 0;
        record.optional = 0;
        record.fate1 = kept_round1(id, die[1:0]) ? FATE_UNSENT : FATE_GOOD;
        record.fate2 = kept_round2(id, die[1:0]) ? FATE_UNSENT : FATE_GOOD;
        record.trailer1_cycle = 0;
        record.trailer2_cycle = 0;
        record.output_done = 0;
        record.flag1 = 0;
        record.flag2 = 0;
        tiles[tile_key(frame, id)] = record;
    endfunction

    // ------------------------------------------------------------------
    // Peer dies (indexed by die ID)
    queued_tile_t peer_queue[4][$];
    int     peer_credit[4];
    bit     peer_alive[4];
    bit     peer_wait_answer[4];
    bit     peer_flag_next[4];
    int     peer_count[4];
    int     peer_held[4];
    int     peer_epoch[4];
    bit     peer_starved[4];
    int     peer_withheld[4];
    int     peer_ignore_requests[4];
    bit     peer_drop_until_flag[4];
    bit     peer_hold_traffic[4];
    logic [12:0] peer_last_id[4];
    bit     peer_last_frame[4];
    bit     peer_status_pending[4];
    bit     peer_status_hold[4];
    int     peer_init_queued[4];
    int     peer_dropped_since_status[4];
    logic [1:0] peer_restart_number[4];
    int     peer_answers_sent[4];
    // Link delay: a partner's answers come back this many cycles after our request, and a partner may take its
    // next few requests at once and hold the later ones (-1: takes every request at once)
    int     peer_round_trip[4];
    int     peer_take_next[4];
    held_request_t peer_held_requests[4][$];
    // A partner far away on the link gets our credit port words this many cycles after they leave, in order, and
    // its own words come back at once (0: it gets them at once)
    int     peer_link_delay[4];
    link_word_t link_words[$];
    // A partner whose link layer holds its next tile with tx_ready low. The tile has started on the partner's side,
    // so its link-control words wait behind it until the hold ends.
    bit           peer_stalled[4];
    bit           peer_stall_pending[4];
    queued_tile_t peer_stall_tile[4];
    bit           peer_stall_flag[4];
    int           peer_stall_epoch[4];
    int     release_min_cycles;
    int     release_max_cycles;
    timed_event_t peer_releases[$];

    // What the bench expects of the DUT's restarts
    bit     dut_waiting[4];
    bit     flag_allowed[4];
    bit     flag_required[4];
    int     dut_requests[4];
    longint dut_request_cycle[4];
    longint dut_request_gap[4];
    int     answer_due[4];
    longint answer_deadline[4];
    int     dut_answers[4];
    longint dut_answer_cycle[4];
    bit         dut_request_seen[4];
    logic [1:0] dut_request_number[4];
    string      dut_request_numbers[4];
    logic [1:0] dut_answer_number[4];
    // Our requests up to this count were forgotten by an assertion of all six resets, so no answer to one of them
    // ends a later wait. Each partner's last answer returned the request of this count and number.
    int     answer_floor[4];
    int     peer_answer_serial[4];
    logic [1:0] peer_answer_number[4];

    // Init words on the credit port against the first beats of flagged tiles
    bit     init_word_seen[4];
    longint init_word_cycle[4];
    bit     flagged_beat_seen[4];
    longint flagged_beat_cycle[4];

    // Decode latency of a link-control word, from its lane slot to the init answer on the credit port less the
    // two cycles that an empty credit queue takes
    int     control_latency = 12;
    longint request_produced;

    // Lane slots as produced and the time of the current core edge, to aim a link-control word at one core cycle.
    // A word is decoded at the first core edge at or after its slot's production time plus a lag that the aimed
    // case narrows down from its tries.
    int      last_slot_index;
    realtime last_slot_time;
    int      packet_start_slot;
    realtime request_produced_time[4];
    realtime control_produced_time;
    realtime core_cycle_time;
    real     decode_lag_low;
    real     decode_lag_high;
    real     restart_lag_low;
    real     restart_lag_high;
    longint  reference_cycle;
    realtime reference_time;

    // Credit return as far as the bench can see the releases
    int     credits_received[4];
    int     credits_required[4];
    int     credit_words_to[4];
    int     east_restart_flags[4];
    timed_event_t credit_deadlines[$];
    int     credit_words_total;

    // Lane transmitter
    logic [35:0] slot_word[SLOTS][4];
    int          slot_trailer[SLOTS];
    int          produced_slots;
    int          last_marker_slot;
    int          marker_interval;
    int          marker_spacing_low;
    int          marker_spacing_high;
    int          marker_cycle[$];
    int          marker_cycle_index;
    bit          marker_request;
    int          lane_position[4];
    int          lane_skew[4];
    int          lane_edges[4];
    realtime     lane_edge_time[4];
    int          lane_offset[4];
    int          lane_stall[4];
    int          marker_slot_seen[4];
    realtime     marker_time_seen[4];
    int          lane_rotation[4];
    logic [35:0] lane_previous[4];
    int          lane_gap_percent;
    bit          lane_gapped[4];
    bit          link_ready;
    control_item_t control_queue[$];

    bit          packet_active;
    int          packet_peer;
    logic [31:0] packet_header;
    logic [12:0] packet_id;
    bit          packet_frame;
    fault_t      packet_fault;
    int          packet_flit;
    logic [31:0] packet_crc;
    int          packet_serial;
    int          serial_key[int];
    int          serial_peer[int];
    int          serial_lanes[int];
    int          packets_sent;
    int          unsure_until_slot;
    bit          markers_held;
    bit          peer_order_first_p2;

    // North render target
    queued_tile_t north_queue[$];
    bit          north_active;
    logic [12:0] north_id;
    bit          north_frame;
    int          north_beat;
    bit          north_resume;
    int          north_resume_beat;
    int          north_gap_cycles;
    int          north_bubble_percent;
    bit          north_gate_on_peers;
    bit          north_paused;
    longint      north_next_cycle;
    int          north_tiles_done;

    // East side
    int          tx_ready_percent;
    bit          tx_ready_hold;
    bit          east_active;
    int          east_beat;
    logic [31:0] east_header;
    int          east_key;
    bit          east_alive[4];
    // operands of each result that merged with the transparent tile, by tile key; -1 where the data fits more than one
    int          east_lost_operands[int];
    bit          east_r1_lost[4];
    bit          east_r2_lost[4];
    bit          east_to_peer_counted;
    int          east_epoch1;
    int          east_epoch2;
    longint      east_start_cycle;
    longint      east_offer_cycle;
    bit          east_beat_held;

    // SRAM ports, with the monitors of the SRAM port check (+sram_ports). A read may be enabled only while some kept
    // local tile has arrived whole on the north port and its merge result has not left the east port in full. A
    // write may also be enabled while a kept local tile comes in on the north port or a peer packet is on the lanes,
    // each with the latency of the path into the macro.
    localparam int SRAM_MACROS        = 8;
    bit          sram_ports;
    localparam int NORTH_WRITE_CYCLES = 8;
    localparam int LANE_WRITE_CYCLES  = 32;
    bit          stored_tiles[int];
    longint      north_kept_cycle;
    longint      lane_packet_cycle;
    bit          slot_packet[SLOTS];
    longint      sram_reads_sample[SRAM_MACROS];
    longint      sram_writes_sample[SRAM_MACROS];
    longint      sram_reads_seen[SRAM_MACROS];
    longint      sram_writes_seen[SRAM_MACROS];
    longint      sram_reads_total;
    longint      sram_writes_total;

    // ------------------------------------------------------------------
    // Lane words
    function automatic void queue_control(input int sender, input logic [3:0] kind, input logic [23:0] payload,
                                          input longint not_before);
        control_item_t item;
        item.word = control_word(kind, sender[1:0], die[1:0], payload);
        item.not_before = not_before;
        item.bad_check = 0;
        item.lost = 0;
        item.answers = 0;
        control_queue.push_back(item);
        if (kind == LINK_INIT_REQUEST || kind == LINK_INIT_ANSWER) peer_init_queued[sender]++;
    endfunction

    function automatic void put_coded(input int slot, input logic [95:0] payload, input logic [7:0] code);
        for (int k = 0; k < 4; k++) begin
            slot_word[slot][k] = coded_lane_word(payload, code, k);
        end
    endfunction

    function automatic void put_all(input int slot, input logic [35:0] word);
        for (int k = 0; k < 4; k++) begin
            slot_word[slot][k] = word;
        end
    endfunction

    function automatic logic [127:0] peer_pixel_pair(input int peer, input bit frame, input logic [12:0] id,
                                                     input int pair);
        if (peer == p2()) begin
            return round1_pair(seed, peer[1:0], frame, id, pair, 1'b0);
        end
        return local_pair(seed, peer[1:0], frame, id, pair);
    endfunction

    // Choose the next packet: lowest tile index first, p2 ahead of p1 on equal IDs
    function automatic int choose_peer();
        int best;
        int best_index;
        best = -1;
        best_index = 0;
        foreach (peer_queue[q]) begin
            int index;
            if (q != p1() && q != p2()) continue;
            if (!peer_alive[q] || peer_hold_traffic[q] || peer_queue[q].size() == 0) continue;
            if (peer_stall_pending[q]) continue;
            if (peer_wait_answer[q]) continue;
            // the flagged packet must follow the init word, or the block drops it
            if (peer_init_queued[q] > 0) continue;
            // a packet over the share goes exactly when the pool is empty, so the block holds the whole share
            if (peer_queue[q][0].fault == FAULT_OVER ? peer_credit[q] != 0 : peer_credit[q] <= 0) continue;
            index = tile_index(peer_queue[q][0].id) * 2 + ((q == p2()) ? 0 : 1);
            if (peer_queue[q][0].frame != frame_bit) index += 100000;
            if (best < 0 || index < best_index) begin
                best = q;
                best_index = index;
            end
        end
        return best;
    endfunction

    function automatic void start_packet(input int peer);
        queued_tile_t entry;
        bit           restart_flag;
        entry = peer_queue[peer].pop_front();
        if (entry.fault != FAULT_OVER) peer_credit[peer]--;
        peer_count[peer]++;
        restart_flag = peer_flag_next[peer];
        peer_flag_next[peer] = 0;
        start_entry(peer, entry, restart_flag, 0);
    endfunction

    // The partner's link layer takes its next tile and holds it: credit and restart flag are taken now
    function automatic void peer_stall_next(input int peer);
        peer_stall_tile[peer] = peer_queue[peer].pop_front();
        peer_stall_flag[peer] = peer_flag_next[peer];
        peer_stall_epoch[peer] = peer_epoch[peer];
        peer_flag_next[peer] = 0;
        peer_credit[peer]--;
        peer_count[peer]++;
        peer_stalled[peer] = 1;
        peer_stall_pending[peer] = 1;
    endfunction

    // A held tile that leaves after the partner took a restart is dropped or kept as the block's own restart goes
    function automatic void start_entry(input int peer, input queued_tile_t entry, input bit restart_flag,
                                        input bit stale);
        logic [1:0]   kind;
        int           key;
        kind = (peer == p2()) ? KIND_ROUND1 : KIND_LOCAL;
        if (entry.fault == FAULT_KIND) begin
            kind = (peer == p2()) ? KIND_LOCAL : KIND_ROUND1;
        end
        packet_header = tile_header(entry.id, entry.frame, kind, peer[1:0], die[1:0], entry.fault == FAULT_FLAG,
                                    restart_flag);
        peer_last_id[peer] = entry.id;
        peer_last_frame[peer] = entry.frame;
        packet_peer = peer;
        packet_id = entry.id;
        packet_frame = entry.frame;
        packet_fault = entry.fault;
        packet_flit = 0;
        packet_crc = CRC32_INIT;
        packet_serial++;
        packet_start_slot = last_slot_index;
        packets_sent++;
        key = tile_key(entry.frame, entry.id);
        serial_key[packet_serial] = key;
        serial_peer[packet_serial] = peer;
        serial_lanes[packet_serial] = 0;
        if (tiles.exists(key)) begin
            fate_t fate;
            case (entry.fault)
                FAULT_NONE, FAULT_FLAG:              fate = (produced_slots < unsure_until_slot) ? FATE_UNSURE : FATE_GOOD;
                FAULT_CRC, FAULT_ALIGN:              fate = FATE_FAILED;
                default:                             fate = FATE_LOST;
            endcase
            if (stale && fate == FATE_GOOD) fate = FATE_UNSURE;
            if (peer == p2()) begin
                tiles[key].fate2 = fate;
                tiles[key].flag2 = (entry.fault == FAULT_FLAG);
            end else begin
                tiles[key].fate1 = fate;
                tiles[key].flag1 = (entry.fault == FAULT_FLAG);
            end
        end
        if (entry.fault == FAULT_HEADER || entry.fault == FAULT_DROP) begin
            peer_dropped_since_status[peer]++;
        end
        if (entry.fault == FAULT_CRC || entry.fault == FAULT_KIND || entry.fault == FAULT_LATE) begin
            timed_event_t deadline;
            deadline.cycle = core_cycle + 130 * 2 + FAIL_CREDIT_CYCLES;
            deadline.peer = peer;
            deadline.epoch = peer_epoch[peer];
            credit_deadlines.push_back(deadline);
        end
        packet_active = (entry.fault != FAULT_DROP);
        if (verbose) $display("bench: packet %h from die %0d at cycle %0d, fault %0d, credit left %0d", packet_header,
                              peer, core_cycle, entry.fault, peer_credit[peer]);
        if (entry.fault == FAULT_DROP && tiles.exists(key)) begin
            if (peer == p2()) tiles[key].trailer2_cycle = core_cycle;
            else tiles[key].trailer1_cycle = core_cycle;
        end
        if (peer_queue[peer].size() == 0) begin
            peer_status_pending[peer] = 1;
        end
    endfunction

    function automatic void emit_packet_flit(input int slot);
        if (packet_flit == 0) begin
            logic [95:0] payload;
            payload = header_payload(packet_header);
            if (packet_fault == FAULT_HEADER) begin
                payload[3] = ~payload[3];
            end
            put_coded(slot, payload, CODE_START);
        end else if (packet_flit <= PAIRS) begin
            logic [127:0] flit;
            flit = peer_pixel_pair(packet_peer, packet_frame, packet_id, packet_flit - 1);
            packet_crc = crc32_update(packet_crc, flit);
            if (packet_fault == FAULT_CRC && packet_flit == 18) begin
                flit[77] = ~flit[77];
            end
            for (int k = 0; k < 4; k++) begin
                slot_word[slot][k] = data_lane_word(flit, k);
            end
            if (packet_fault == FAULT_ALIGN && packet_flit == 61) begin
                slot_word[slot][1][35:32] = 4'b0100;
            end
        end else begin
            put_coded(slot, trailer_payload(~packet_crc), CODE_TRAILER);
            slot_trailer[slot] = packet_serial;
            packet_active = 0;
        end
        packet_flit++;
    endfunction

    // The next link-control word to send, passing the words of a partner whose held tile goes first
    function automatic int next_control();
        foreach (control_queue[i]) begin
            if (peer_stall_pending[control_queue[i].word[5:4]]) continue;
            return (control_queue[i].not_before <= core_cycle) ? i : -1;
        end
        return -1;
    endfunction

    function automatic void produce_slot(input int n);
        int slot;
        int peer;
        int control_index;
        last_slot_index = n;
        last_slot_time = $realtime;
        slot = n % SLOTS;
        slot_trailer[slot] = -1;
        slot_packet[slot] = 0;
        if (marker_request || (!markers_held && n - last_marker_slot >= marker_interval)) begin
            put_all(slot, {4'b0001, WORD_MARKER});
            last_marker_slot = n;
            marker_request = 0;
            // spacing to the next marker drawn from a range, or taken in turn from a list
            if (marker_cycle.size() > 0) begin
                marker_interval = marker_cycle[marker_cycle_index % marker_cycle.size()];
                marker_cycle_index++;
            end else if (marker_spacing_high > 0) begin
                marker_interval = random_range(marker_spacing_low, marker_spacing_high);
            end
            return;
        end
        if (packet_active) begin
            slot_packet[slot] = 1;
            emit_packet_flit(slot);
            return;
        end
        if (link_ready) begin
            for (int q = 0; q < 4; q++) begin
                if (peer_stall_pending[q] && !peer_stalled[q]) begin
                    peer_stall_pending[q] = 0;
                    start_entry(q, peer_stall_tile[q], peer_stall_flag[q], peer_epoch[q] != peer_stall_epoch[q]);
                    if (packet_active) begin
                        slot_packet[slot] = 1;
                        emit_packet_flit(slot);
                        return;
                    end
                end
            end
        end
        control_index = next_control();
        if (link_ready && control_index >= 0) begin
            control_item_t item;
            logic [95:0]   payload;
            item = control_queue[control_index];
            control_queue.delete(control_index);
            if (item.word[3:0] == LINK_INIT_REQUEST || item.word[3:0] == LINK_INIT_ANSWER) begin
                peer_init_queued[item.word[5:4]]--;
            end
            payload = control_payload(item.word);
            if (item.bad_check) payload[33] = ~payload[33];
            if (item.lost) begin
                put_all(slot, {4'b1111, WORD_IDLE});
            end else begin
                control_produced_time = $realtime;
                put_coded(slot, payload, CODE_CONTROL);
                // one lane's word damaged on the link: its flag lost, or another code in byte 0
                case (item.damage)
                    1:       slot_word[slot][2][32] = 1'b0;
                    2:       slot_word[slot][2][7:0] = CODE_START;
                    3:       slot_word[slot][2][7:0] = CODE_TRAILER;
                    default: ;
                endcase
                note_control_sent(item.word, item.answers);
            end
            return;
        end
        if (link_ready) begin
            peer = choose_peer();
            while (peer >= 0) begin
                start_packet(peer);
                if (packet_active) begin
                    slot_packet[slot] = 1;
                    emit_packet_flit(slot);
                    return;
                end
                peer = choose_peer();
            end
        end
        put_all(slot, {4'b1111, WORD_IDLE});
    endfunction

    function automatic void produce_until(input int index);
        while (produced_slots <= index) begin
            produce_slot(produced_slots);
            produced_slots++;
        end
    endfunction

    // A control word leaves on the lanes. Only the answer to our latest request ends our wait: restart numbers
    // repeat, so the bench goes by the request that the partner answers.
    function automatic void note_control_sent(input logic [31:0] word, input int answers);
        int sender;
        sender = word[5:4];
        if (verbose) $display("bench: link-control %h from die %0d at cycle %0d", word, sender, core_cycle);
        if (word[3:0] == LINK_INIT_ANSWER) begin
            peer_answers_sent[sender]++;
            peer_answer_serial[sender] = answers;
            peer_answer_number[sender] = word[9:8];
        end
        if (word[3:0] == LINK_INIT_ANSWER && dut_waiting[sender] && answers == dut_requests[sender]
                && answers > answer_floor[sender]) begin
            dut_waiting[sender] = 0;
            flag_required[sender] = flag_allowed[sender];
        end
        if (word[3:0] == LINK_INIT_REQUEST) begin
            request_produced = core_cycle;
            request_produced_time[sender] = $realtime;
            dut_waiting[sender] = 0;
            answer_due[sender]++;
            answer_deadline[sender] = core_cycle + ANSWER_CYCLES;
        end
        if (word[3:0] == LINK_STATUS && peer_dropped_since_status[sender] > 0) begin
            for (int i = 0; i < peer_dropped_since_status[sender]; i++) begin
                timed_event_t deadline;
                deadline.cycle = core_cycle + FAIL_CREDIT_CYCLES;
                deadline.peer = sender;
                deadline.epoch = peer_epoch[sender];
                credit_deadlines.push_back(deadline);
            end
            peer_dropped_since_status[sender] = 0;
        end
    endfunction

    function automatic void note_trailer(input int serial);
        int key;
        serial_lanes[serial]++;
        if (serial_lanes[serial] != 4) return;
        key = serial_key[serial];
        if (tiles.exists(key)) begin
            if (serial_peer[serial] == p2()) begin
                tiles[key].trailer2_cycle = core_cycle;
            end else begin
                tiles[key].trailer1_cycle = core_cycle;
            end
        end
    endfunction

    task automatic run_lane(input int lane);
        forever begin
            int          index;
            logic [35:0] word;
            logic [71:0] pair;
            int          r;
            int          edge_count;
            realtime     edge_time;
            @(posedge rxclk[lane]);
            edge_count = lane_edges[lane];
            edge_time = lane_edge_time[lane];
            #(DRIVE_DELAY_NS);

            // a stalled lane sends nothing and falls one more word behind the others
            if (lane_stall[lane] > 0) begin
                lane_stall[lane]--;
                lane_offset[lane]++;
                rx_valid[lane] = 1'b0;
                rx_data[lane] = mix32(edge_count);
                rx_ctrl[lane] = 4'b0001;
                continue;
            end

            // a word slot without valid on every lane at the same stream position keeps the skew as it is
            if (lane_gap_percent > 0 && !lane_gapped[lane]
                    && mix32(lane_position[lane]) % 100 < lane_gap_percent) begin
                lane_gapped[lane] = 1;
                rx_valid[lane] = 1'b0;
                rx_data[lane] = mix32(lane_position[lane] + 7);
                rx_ctrl[lane] = 4'b0100;
                lane_offset[lane]++;
                continue;
            end
            lane_gapped[lane] = 0;
            index = edge_count - lane_offset[lane] - lane_skew[lane];
            lane_position[lane]++;
            if (index < 0) begin
                word = {4'b1111, WORD_IDLE};
            end else begin
                produce_until(index);
                word = slot_word[index % SLOTS][lane];
                if (slot_packet[index % SLOTS]) lane_packet_cycle = core_cycle;
                if (word[31:0] == WORD_MARKER) begin
                    marker_slot_seen[lane] = index;
                    marker_time_seen[lane] = edge_time;
                end
                if (verbose && word[31:0] == WORD_MARKER) begin
                    $display("bench: lane %0d marker slot %0d at %0.1f ns, rst_rx_n %b", lane, index, $realtime, rst_rx_n[lane]);
                end
                if (slot_trailer[index % SLOTS] >= 0) begin
                    note_trailer(slot_trailer[index % SLOTS]);
                end
            end
            r = lane_rotation[lane];
            if (r == 0) begin
                rx_data[lane] = word[31:0];
                rx_ctrl[lane] = word[35:32];
            end else begin
                pair = {word[31:0], lane_previous[lane][31:0]} >> (8 * (4 - r));
                rx_data[lane] = pair[31:0];
                rx_ctrl[lane] = 4'(({word[35:32], lane_previous[lane][35:32]}) >> (4 - r));
            end
            rx_valid[lane] = 1'b1;
            lane_previous[lane] = word;
        end
    endtask

    // ------------------------------------------------------------------
    // Restart handling of the peers
    function automatic void mark_unsure(input int peer);
        foreach (tiles[key]) begin
            if (tiles[key].output_done) continue;
            if (peer == p2() && tiles[key].fate2 == FATE_GOOD && kept_round2(key[12:0], die[1:0])) begin
                tiles[key].fate2 = FATE_UNSURE;
            end
            if (peer == p1() && tiles[key].fate1 == FATE_GOOD && kept_round1(key[12:0], die[1:0])) begin
                tiles[key].fate1 = FATE_UNSURE;
            end
        end
    endfunction

    function automatic void forget_credits(input int peer);
        timed_event_t kept[$];
        credits_received[peer] = 0;
        credits_required[peer] = 0;
        foreach (credit_deadlines[i]) begin
            if (credit_deadlines[i].peer != peer) kept.push_back(credit_deadlines[i]);
        end
        credit_deadlines = kept;
        peer_dropped_since_status[peer] = 0;
    endfunction

    // The peer takes our latest init request
    function automatic void peer_take_request(input int peer);
        peer_take_numbered(peer, dut_request_number[peer], dut_requests[peer]);
    endfunction

    // The peer takes one of our init requests, given by its number and serial
    function automatic void peer_take_numbered(input int peer, input logic [1:0] number, input int serial);
        // a request ends the peer's own wait for an answer, as the answer would
        peer_wait_answer[peer] = 0;
        order_valid_to[peer] = 0;
        mark_unsure(peer);
        forget_credits(peer);
        peer_held[peer] = 0;
        peer_withheld[peer] = 0;
        peer_epoch[peer]++;
        peer_drop_until_flag[peer] = 1;
        peer_credit[peer] = effective_share(peer);
        peer_flag_next[peer] = 1;
        peer_count[peer] = 0;
        dut_waiting[peer] = 1;
        flag_allowed[peer] = 1;
        flag_required[peer] = 0;
        queue_control(peer, LINK_INIT_ANSWER, {22'd0, number},
                      core_cycle + random_range(4, 40) + peer_round_trip[peer]);
        control_queue[control_queue.size() - 1].answers = serial;
    endfunction

    // The peer takes the requests that it held, in order
    function automatic void peer_take_held(input int peer);
        peer_take_next[peer] = -1;
        while (peer_held_requests[peer].size() > 0) begin
            held_request_t request;
            request = peer_held_requests[peer].pop_front();
            peer_take_numbered(peer, request.number, request.serial);
        end
    endfunction

    // The peer starts its own restart
    function automatic void peer_send_request(input int peer);
        order_valid_to[peer] = 0;
        mark_unsure(peer);
        forget_credits(peer);
        peer_wait_answer[peer] = 1;
        peer_credit[peer] = 0;
        peer_held[peer] = 0;
        peer_withheld[peer] = 0;
        peer_epoch[peer]++;
        peer_drop_until_flag[peer] = 1;
        flag_allowed[peer] = 1;
        flag_required[peer] = 0;
        peer_restart_number[peer]++;
        queue_control(peer, LINK_INIT_REQUEST, {22'd0, peer_restart_number[peer]}, core_cycle);
    endfunction

    // The peer takes our init answer only with the number of its latest request
    function automatic void peer_take_answer(input int peer, input logic [1:0] number);
        if (peer_wait_answer[peer] && number == peer_restart_number[peer]) begin
            peer_wait_answer[peer] = 0;
            peer_credit[peer] = effective_share(peer);
            peer_flag_next[peer] = 1;
            peer_count[peer] = 0;
        end
    endfunction

    function automatic void peer_send_status(input int peer);
        queue_control(peer, LINK_STATUS,
                      status_payload(peer_last_id[peer], peer_last_frame[peer], 3'(peer_count[peer])), core_cycle);
    endfunction

    // One word on the credit return port
    function automatic void credit_port_word(input bit init, input bit credit, input int peer, input logic [1:0] number);
        credit_words_total++;
        if (verbose) $display("bench: credit port %b%b to die %0d at cycle %0d", init, credit, peer, core_cycle);
        if (peer != p1() && peer != p2()) begin
            fail($sformatf("credit port word %b%b for die %0d, which is no partner of die %0d", init, credit, peer, die));
            return;
        end
        if (init) begin
            // a request that leaves just after a flagged tile's first beat was queued before that tile started
            if (!credit && flagged_beat_seen[peer] && core_cycle - flagged_beat_cycle[peer] <= 4) begin
                fail($sformatf("init request to die %0d on the credit port %0d cycles after the first beat of its flagged tile",
                               peer, core_cycle - flagged_beat_cycle[peer]));
            end
            init_word_seen[peer] = 1;
            init_word_cycle[peer] = core_cycle;
        end
        if (!init && credit) begin
            if (number != 0) fail($sformatf("credit word to die %0d with restart number %0d", peer, number));
            credit_words_to[peer]++;
            if (peer_wait_answer[peer] || !peer_alive[peer]) return;
            credits_received[peer]++;
            if (peer_link_delay[peer] > 0) begin
                link_send(peer, init, credit, number, 0);
                return;
            end
            peer_take_credit(peer);
        end else if (init && !credit) begin
            // packets on the lanes until the deskew can have locked again may be lost
            if (last_marker_slot + marker_interval + 64 > unsure_until_slot) begin
                unsure_until_slot = last_marker_slot + marker_interval + 64;
            end
            if (hold_judged && core_cycle < hold_end - HOLD_SLACK) begin
                fail($sformatf("init request to die %0d %0d cycles after power-up or a core reset in the hold, which holds requests for %0d cycles",
                               peer, core_cycle - (hold_end - INIT_RETRY), INIT_RETRY));
            end
            dut_requests[peer]++;
            // every request, a repeat included, takes the next number after the request before it
            if (dut_request_seen[peer] && number == dut_request_number[peer]) begin
                fail($sformatf("init request to die %0d %0d cycles after the last one carries the same restart number %0d",
                               peer, core_cycle - dut_request_cycle[peer], number));
            end
            dut_request_seen[peer] = 1;
            dut_request_number[peer] = number;
            dut_request_numbers[peer] = $sformatf("%s %0d", dut_request_numbers[peer], number);
            if (dut_request_cycle[peer] > 0) begin
                dut_request_gap[peer] = core_cycle - dut_request_cycle[peer];
            end
            dut_request_cycle[peer] = core_cycle;
            if (!peer_alive[peer]) return;
            if (peer_link_delay[peer] > 0) begin
                // the block has released the partner's slots and waits, while the request is still on its way
                mark_unsure(peer);
                dut_waiting[peer] = 1;
                link_send(peer, init, credit, number, dut_requests[peer]);
                return;
            end
            peer_gets_request(peer, number, dut_requests[peer]);
        end else begin
            dut_answers[peer]++;
            dut_answer_cycle[peer] = core_cycle;
            dut_answer_number[peer] = number;
            if (answer_due[peer] == 0) begin
                fail($sformatf("init answer to die %0d, which sent no request", peer));
                return;
            end
            answer_due[peer]--;
            flag_required[peer] = flag_allowed[peer];
            if (peer_link_delay[peer] > 0) begin
                link_send(peer, init, credit, number, 0);
                return;
            end
            peer_take_answer(peer, number);
        end
    endfunction

    function automatic void peer_take_credit(input int peer);
        if (peer_wait_answer[peer] || !peer_alive[peer]) return;
        peer_credit[peer]++;
        if (peer_credit[peer] > effective_share(peer)) begin
            fail($sformatf("credit to die %0d takes its pool to %0d, above its share %0d", peer, peer_credit[peer],
                           effective_share(peer)));
        end
    endfunction

    // The partner gets one of our init requests, given by its number and serial
    function automatic void peer_gets_request(input int peer, input logic [1:0] number, input int serial);
        if (peer_ignore_requests[peer] > 0) begin
            peer_ignore_requests[peer]--;
            return;
        end
        if (peer_take_next[peer] == 0) begin
            held_request_t request;
            request.number = number;
            request.serial = serial;
            peer_held_requests[peer].push_back(request);
            dut_waiting[peer] = 1;
            return;
        end
        if (peer_take_next[peer] > 0) peer_take_next[peer]--;
        peer_take_numbered(peer, number, serial);
    endfunction

    // Words to a partner far away keep their order on the link
    function automatic void link_send(input int peer, input bit init, input bit credit, input logic [1:0] number,
                                      input int serial);
        link_word_t item;
        item.due = core_cycle + peer_link_delay[peer];
        item.peer = peer;
        item.init = init;
        item.credit = credit;
        item.number = number;
        item.serial = serial;
        link_words.push_back(item);
    endfunction

    function automatic void link_deliver();
        link_word_t pending[$];
        foreach (link_words[i]) begin
            link_word_t item;
            item = link_words[i];
            if (item.due > core_cycle) begin
                pending.push_back(item);
            end else if (!item.init) begin
                peer_take_credit(item.peer);
            end else if (!item.credit) begin
                if (peer_alive[item.peer]) peer_gets_request(item.peer, item.number, item.serial);
            end else begin
                peer_take_answer(item.peer, item.number);
            end
        end
        link_words = pending;
    endfunction

    // A new delay for the link to a partner. Words already on their way arrive no later than the new delay, so
    // their order stays.
    function automatic void link_set_delay(input int peer, input int cycles);
        foreach (link_words[i]) begin
            if (link_words[i].peer == peer && link_words[i].due > core_cycle + cycles) begin
                link_words[i].due = core_cycle + cycles;
            end
        end
        peer_link_delay[peer] = cycles;
    endfunction

    // ------------------------------------------------------------------
    // East tiles
    function automatic logic [127:0] expected_pair(input int candidate, input int pair);
        logic [12:0] id;
        bit          frame;
        id = east_header[12:0];
        frame = east_header[13];
        case (east_header[15:14])
            KIND_LOCAL:  return local_pair(seed, die[1:0], frame, id, pair);
            KIND_ROUND1: return round1_pair(seed, die[1:0], frame, id, pair, east_r1_lost[candidate]);
            default:     return final_pair(seed, die[1:0], frame, id, pair, east_r1_lost[candidate],
                                           east_r2_lost[candidate]);
        endcase
    endfunction

    function automatic void lost_choices(input fate_t fate, output bit can_keep, output bit can_lose);
        can_keep = (fate == FATE_GOOD || fate == FATE_UNSURE);
        can_lose = (fate == FATE_FAILED || fate == FATE_LOST || fate == FATE_UNSURE);
    endfunction

    function automatic void east_first_beat();
        logic [12:0] id;
        bit          frame;
        logic [1:0]  kind;
        int          source;
        int          destination;
        bit          error;
        bit          restart;
        int          key;
        bit          keep1;
        bit          lose1;
        bit          keep2;
        bit          lose2;
        bit          flagged;
        int          count;

        east_header = tx_header_sample;
        if (verbose) $display("bench: east tile %h at cycle %0d", east_header, core_cycle);
        id = east_header[12:0];
        frame = east_header[13];
        kind = east_header[15:14];
        source = east_header[17:16];
        destination = east_header[19:18];
        error = east_header[20];
        restart = east_header[21];
        key = tile_key(frame, id);
        east_key = key;
        east_active = 1;
        east_beat = 0;
        east_to_peer_counted = 0;
        east_epoch1 = peer_epoch[p1()];
        east_epoch2 = peer_epoch[p2()];
        east_start_cycle = core_cycle;
        east_tiles_seen++;
        east_kind_seen[kind]++;
        if (error) east_flagged_seen++;
        foreach (east_alive[c]) east_alive[c] = 0;

        if (east_header[31:22] != 0) fail($sformatf("east header %h has reserved bits set", east_header));
        if (source != die) fail($sformatf("east tile %0d carries source die %0d, expected %0d", id, source, die));
        if (!tiles.exists(key)) begin
            fail($sformatf("east tile %0d frame %0d kind %0d was never sent on north", id, frame, kind));
            east_active = 0;
            return;
        end
        if (tiles[key].output_done) fail($sformatf("east tile %0d frame %0d sent twice", id, frame));
        tiles[key].output_done = 1;

        case (kind)
            KIND_LOCAL: begin
                if (kept_round1(id, die[1:0])) fail($sformatf("tile %0d forwarded but die %0d keeps it", id, die));
                if (destination != p1()) fail($sformatf("forwarded tile %0d to die %0d, expected %0d", id, destination, p1()));
                if (!tiles[key].north_started) fail($sformatf("tile %0d forwarded before its first north beat", id));
                if (error) fail($sformatf("forwarded tile %0d carries the error flag", id));
                east_alive[0] = 1;
                east_r1_lost[0] = 0;
                east_r2_lost[0] = 0;
            end
            KIND_ROUND1, KIND_FINAL: begin
                if (kind == KIND_ROUND1 && !(kept_round1(id, die[1:0]) && !kept_round2(id, die[1:0]))) begin
                    fail($sformatf("round-1 result for tile %0d, which die %0d does not send to its round-2 partner", id, die));
                end
                if (kind == KIND_FINAL && !kept_round2(id, die[1:0])) begin
                    fail($sformatf("final tile %0d on die %0d, which does not own it", id, die));
                end
                if (kind == KIND_ROUND1 && destination != p2()) begin
                    fail($sformatf("round-1 result %0d to die %0d, expected %0d", id, destination, p2()));
                end
                if (kind == KIND_FINAL && destination != die) begin
                    fail($sformatf("final tile %0d marked for die %0d, expected %0d (display)", id, destination, die));
                end
                if (!tiles[key].north_done) fail($sformatf("merge result %0d before its local tile was complete", id));
                if (tiles[key].fate1 == FATE_UNSENT) fail($sformatf("merge result %0d before its round-1 peer tile was sent", id));
                if (kind == KIND_FINAL && tiles[key].fate2 == FATE_UNSENT) begin
                    fail($sformatf("final %0d before its round-2 peer tile was sent", id));
                end
                lost_choices(tiles[key].fate1, keep1, lose1);
                if (kind == KIND_FINAL) begin
                    lost_choices(tiles[key].fate2, keep2, lose2);
                end else begin
                    keep2 = 1;
                    lose2 = 0;
                end
                // an operand that already carries the error flag passes it on
                flagged = tiles[key].flag1 || (kind == KIND_FINAL && tiles[key].flag2);
                count = 0;
                for (int c = 0; c < 4; c++) begin
                    bit r1;
                    bit r2;
                    r1 = c[0];
                    r2 = c[1];
                    if ((r1 && !lose1) || (!r1 && !keep1) || (r2 && !lose2) || (!r2 && !keep2)) continue;
                    if (error != (r1 || r2 || flagged)) continue;
                    east_alive[c] = 1;
                    east_r1_lost[c] = r1;
                    east_r2_lost[c] = r2;
                    count++;
                end
                if (count == 0) begin
                    fail($sformatf("tile %0d kind %0d error flag %0d does not fit its peer tiles (fates %0d %0d)",
                                   id, kind, error, tiles[key].fate1, tiles[key].fate2));
                end
            end
            default: fail($sformatf("east tile %0d of reserved kind 3", id));
        endcase

        // order, credit and restart flag towards a peer
        if (kind != KIND_FINAL) begin
            if (order_valid_to[destination] && last_frame_to[destination] == frame
                    && tile_index(id) <= last_index_to[destination]) begin
                fail($sformatf("tile %0d to die %0d after tile index %0d: not ascending", id, destination,
                               last_index_to[destination]));
            end
            order_valid_to[destination] = 1;
            last_index_to[destination] = tile_index(id);
            last_frame_to[destination] = frame;
            if (dut_waiting[destination]) begin
                fail($sformatf("tile %0d to die %0d started while the DUT waits for its init answer", id, destination));
            end
            if (restart) begin
                // The partner drops a flagged tile that reaches it ahead of our init word. The tile may start only
                // once the word is on the credit port, and its first beat reaches tx_valid three or more cycles
                // after it starts.
                if (!init_word_seen[destination]) begin
                    fail($sformatf("tile %0d to die %0d has the restart flag, but no init word for die %0d came before its first beat",
                                   id, destination, destination));
                end else if (east_offer_cycle - init_word_cycle[destination] < 3) begin
                    fail($sformatf("tile %0d to die %0d has the restart flag, and its first beat is on tx_valid %0d cycles after the last init word for die %0d, so the tile started while that word was queued",
                                   id, destination, east_offer_cycle - init_word_cycle[destination], destination));
                end
                init_word_seen[destination] = 0;
                flagged_beat_seen[destination] = 1;
                flagged_beat_cycle[destination] = core_cycle;
                east_restart_flags[destination]++;
                if (!flag_allowed[destination]) fail($sformatf("tile %0d to die %0d has the restart flag without a restart", id, destination));
                // a partner that waits for our answer to its own request drops even a flagged tile
                if (!peer_wait_answer[destination]) begin
                    flag_allowed[destination] = 0;
                    flag_required[destination] = 0;
                    peer_drop_until_flag[destination] = 0;
                end
            end else if (flag_required[destination]) begin
                fail($sformatf("first tile %0d to die %0d after its restart lacks the restart flag", id, destination));
                flag_required[destination] = 0;
                flag_allowed[destination] = 0;
                peer_drop_until_flag[destination] = 0;
            end
            if (!peer_drop_until_flag[destination] && peer_alive[destination]) begin
                if (peer_held[destination] >= effective_share(destination)) begin
                    fail($sformatf("tile %0d to die %0d started without credit (%0d held of %0d)", id, destination,
                                   peer_held[destination], effective_share(destination)));
                end
                peer_held[destination]++;
                east_to_peer_counted = 1;
            end
        end else if (restart) begin
            fail($sformatf("final tile %0d carries the restart flag", id));
        end
    endfunction

    function automatic void east_last_beat();
        int key;
        key = east_key;
        east_active = 0;
        if (east_header[15:14] != KIND_LOCAL) stored_tiles.delete(key);
        if (east_header[15:14] != KIND_LOCAL) begin
            int alive;
            alive = 0;
            for (int c = 0; c < 4; c++) begin
                if (east_alive[c]) begin
                    alive++;
                    east_lost_operands[key] = int'(east_r1_lost[c]) + int'(east_r2_lost[c]);
                end
            end
            if (alive != 1) east_lost_operands[key] = -1;
        end

        // merge activity and credit return for the merged slots
        if (east_header[15:14] != KIND_LOCAL) begin
            longint start;
            start = tiles[key].north_cycle;
            if (tiles[key].trailer1_cycle > start) start = tiles[key].trailer1_cycle;
            // the last pair read of a merge is at least 8 cycles before its last beat on east: SRAM read 3,
            // merge pipeline 4, output flop 1
            interval_start.push_back(start);
            interval_end.push_back(core_cycle - (3 + MERGE_LATENCY + 1));
            merges_seen += (east_header[15:14] == KIND_FINAL) ? 2 : 1;
            // a restart during the output releases the slot as failed, without a credit
            if (tiles[key].fate1 == FATE_GOOD && east_epoch1 == peer_epoch[p1()]) begin
                credits_required[p1()]++;
                if (credits_received[p1()] < credits_required[p1()]) begin
                    fail($sformatf("no credit to die %0d for the slot of tile %0d by the last beat of its result",
                                   p1(), east_header[12:0]));
                    credits_required[p1()] = credits_received[p1()];
                end
            end
            if (east_header[15:14] == KIND_FINAL && tiles[key].fate2 == FATE_GOOD && east_epoch2 == peer_epoch[p2()]) begin
                credits_required[p2()]++;
                if (credits_received[p2()] < credits_required[p2()]) begin
                    fail($sformatf("no credit to die %0d for the slot of tile %0d by the last beat of its final",
                                   p2(), east_header[12:0]));
                    credits_required[p2()] = credits_received[p2()];
                end
            end
        end

        // the peer frees its slot later
        if (east_to_peer_counted) begin
            timed_event_t freed;
            freed.peer = east_header[19:18];
            freed.epoch = peer_epoch[freed.peer];
            freed.cycle = core_cycle + random_range(release_min_cycles, release_max_cycles);
            if (peer_starved[freed.peer]) begin
                peer_withheld[freed.peer]++;
            end else begin
                peer_releases.push_back(freed);
            end
        end
    endfunction

    function automatic void east_beat_taken();
        if (tx_first_sample) begin
            if (east_active) fail($sformatf("tx_first at beat %0d of tile %0d", east_beat, east_header[12:0]));
            east_first_beat();
            if (!east_active) return;
        end else if (!east_active) begin
            fail("east beat without tx_first outside a tile");
            return;
        end
        for (int c = 0; c < 4; c++) begin
            if (east_alive[c] && tx_data_sample != expected_pair(c, east_beat)) begin
                east_alive[c] = 0;
                if (east_alive[0] + east_alive[1] + east_alive[2] + east_alive[3] == 0) begin
                    fail($sformatf("tile %0d kind %0d beat %0d: data %h, expected %h", east_header[12:0],
                                   east_header[15:14], east_beat, tx_data_sample, expected_pair(c, east_beat)));
                end
            end
        end
        east_beat++;
        if (east_beat == PAIRS) east_last_beat();
    endfunction

    // ------------------------------------------------------------------
    // North render target
    function automatic bit north_may_start(input queued_tile_t entry);
        int key;
        key = tile_key(entry.frame, entry.id);
        if (core_cycle < north_next_cycle || north_paused) return 0;
        if (!north_gate_on_peers || !tiles.exists(key)) return 1;
        if (kept_round1(entry.id, die[1:0]) && tiles[key].fate1 == FATE_UNSENT) return 0;
        if (kept_round2(entry.id, die[1:0]) && tiles[key].fate2 == FATE_UNSENT) return 0;
        if (kept_round1(entry.id, die[1:0]) && tiles[key].trailer1_cycle == 0) return 0;
        if (kept_round2(entry.id, die[1:0]) && tiles[key].trailer2_cycle == 0) return 0;
        return 1;
    endfunction

    function automatic void north_drive();
        lt_valid = 0;
        lt_first = 0;
        lt_header = random_next();
        lt_data = {random_next(), random_next(), random_next(), random_next()};
        if (!north_active && north_queue.size() > 0 && north_may_start(north_queue[0])) begin
            queued_tile_t entry;
            entry = north_queue.pop_front();
            north_active = 1;
            north_id = entry.id;
            north_frame = entry.frame;
            north_beat = 0;
        end
        if (!north_active) return;
        if (north_bubble_percent > 0 && random_range(1, 100) <= north_bubble_percent) return;
        lt_valid = 1;
        if (north_resume) begin
            lt_first = 0;
            lt_data = local_pair(seed, die[1:0], north_frame, north_id, north_resume_beat);
        end else begin
            lt_first = (north_beat == 0);
            lt_data = local_pair(seed, die[1:0], north_frame, north_id, north_beat);
            if (north_beat == 0) begin
                lt_header = {random_next() & 32'hFFFF_C000} | {18'd0, north_frame, north_id};
            end
        end
    endfunction

    function automatic void north_beat_taken();
        int key;
        key = tile_key(north_frame, north_id);
        if (north_resume) begin
            north_resume_beat++;
            if (north_resume_beat == PAIRS) north_resume = 0;
            return;
        end
        if (north_beat == 0 && tiles.exists(key)) begin
            tiles[key].north_started = 1;
            tiles[key].north_first_cycle = core_cycle;
        end
        if (kept_round1(north_id, die[1:0])) north_kept_cycle = core_cycle;
        north_beat++;
        if (north_beat == PAIRS) begin
            if (kept_round1(north_id, die[1:0])) stored_tiles[key] = 1;
            if (tiles.exists(key)) begin
                tiles[key].north_done = 1;
                tiles[key].north_cycle = core_cycle;
            end
            north_active = 0;
            north_tiles_done++;
            if (verbose) $display("bench: north tile %0d complete at cycle %0d", north_id, core_cycle);
            north_next_cycle = core_cycle + north_gap_cycles;
        end
    endfunction

    // A core reset cuts everything in flight inside the block
    function automatic void core_reset_seen();
        east_beat_held = 0;
        stored_tiles.delete();
        for (int q = 0; q < 4; q++) begin
            init_word_seen[q] = 0;
            flagged_beat_seen[q] = 0;
        end
        foreach (tiles[key]) begin
            if (tiles[key].north_started && !tiles[key].output_done) tiles[key].optional = 1;
        end
        if (north_active && north_beat > 0) begin
            // the render target sends the rest of the cut tile, which the block drops, then the whole tile again
            north_resume = 1;
            north_resume_beat = north_beat;
            north_beat = 0;
            tiles[tile_key(north_frame, north_id)].north_started = 0;
        end
        if (east_active) begin
            // a cut tile may leave again whole if the render target sends it again
            east_active = 0;
            if (tiles.exists(east_key)) begin
                tiles[east_key].output_done = 0;
                tiles[east_key].optional = 1;
            end
            if (east_to_peer_counted) peer_held[east_header[19:18]]--;
        end
    endfunction

    // ------------------------------------------------------------------
    // Core-side loop: samples in mid-cycle, takes transfers at the edge, drives just after it
    logic [127:0] tx_data_sample;
    logic [31:0]  tx_header_sample;
    logic         tx_first_sample;
    logic         tx_valid_sample;
    logic         tx_ready_sample;
    logic         lt_valid_sample;
    logic         lt_ready_sample;
    logic         credit_sample;
    logic         credit_init_sample;
    logic [1:0]   credit_peer_sample;
    logic [1:0]   credit_restart_sample;
    bit           core_in_reset;

    task automatic run_core_side();
        forever begin
            @(negedge clk_core);
            tx_data_sample = tx_data;
            tx_header_sample = tx_header;
            tx_first_sample = tx_first;
            tx_valid_sample = tx_valid;
            tx_ready_sample = tx_ready;
            lt_valid_sample = lt_valid;
            lt_ready_sample = lt_ready;
            credit_sample = tx_credit;
            credit_init_sample = tx_credit_init;
            credit_peer_sample = tx_credit_peer;
            credit_restart_sample = tx_credit_restart;
            for (int i = 0; i < SRAM_MACROS; i++) begin
                sram_reads_sample[i] = sram_activity::reads[i];
                sram_writes_sample[i] = sram_activity::writes[i];
            end
            @(posedge clk_core);
            core_cycle++;
            core_cycle_time = $realtime;
            check_sram_ports(rst_core_n && !core_in_reset);
            if (rst_core_n && !core_in_reset) begin
                if (credit_sample || credit_init_sample) begin
                    credit_port_word(credit_init_sample, credit_sample, credit_peer_sample, credit_restart_sample);
                end
                if (tx_valid_sample && !east_beat_held) east_offer_cycle = core_cycle;
                east_beat_held = tx_valid_sample && !tx_ready_sample;
                if (tx_valid_sample && tx_ready_sample) east_beat_taken();
                if (lt_valid_sample && lt_ready_sample) north_beat_taken();
            end
            core_housekeeping();
            #(DRIVE_DELAY_NS);
            north_drive();
            tx_ready = tx_ready_hold ? 1'b0 : (random_range(1, 100) <= tx_ready_percent);
        end
    endtask

    function automatic void check_sram_ports(input bit judge);
        bit    read_allowed;
        bit    write_allowed;
        int    reads;
        int    writes;
        string read_port;
        string write_port;
        read_allowed = stored_tiles.size() > 0;
        write_allowed = read_allowed || core_cycle <= north_kept_cycle + NORTH_WRITE_CYCLES
                        || core_cycle <= lane_packet_cycle + LANE_WRITE_CYCLES;
        reads = 0;
        writes = 0;
        for (int i = 0; i < SRAM_MACROS; i++) begin
            if (sram_reads_sample[i] != sram_reads_seen[i]) begin
                reads++;
                read_port = sram_activity::names[i];
            end
            if (sram_writes_sample[i] != sram_writes_seen[i]) begin
                writes++;
                write_port = sram_activity::names[i];
            end
            sram_reads_seen[i] = sram_reads_sample[i];
            sram_writes_seen[i] = sram_writes_sample[i];
        end
        if (!judge) return;
        sram_reads_total += reads;
        sram_writes_total += writes;
        if (reads > 0 && !read_allowed) begin
            fail($sformatf("read port of %s enabled (%0d read ports in this cycle) while no stored local tile awaits its merge result",
                           read_port, reads));
        end else if (writes > 0 && !write_allowed) begin
            fail($sformatf("write port of %s enabled (%0d write ports in this cycle) while no stored local tile awaits its merge result, no kept local tile came in on the north port in %0d cycles and no packet word was on the lanes in %0d cycles",
                           write_port, writes, NORTH_WRITE_CYCLES, LANE_WRITE_CYCLES));
        end
    endfunction

    function automatic void core_housekeeping();
        timed_event_t pending[$];

        link_deliver();

        // peers free the DUT's tiles they hold
        foreach (peer_releases[i]) begin
            timed_event_t freed;
            freed = peer_releases[i];
            if (freed.cycle > core_cycle) begin
                pending.push_back(freed);
            end else if (freed.epoch == peer_epoch[freed.peer]) begin
                if (peer_starved[freed.peer]) begin
                    peer_withheld[freed.peer]++;
                end else begin
                    peer_held[freed.peer]--;
                    queue_control(freed.peer, LINK_CREDIT, 24'd0, core_cycle);
                end
            end
        end
        peer_releases = pending;

        // credits that failed packets and status words must bring back
        pending.delete();
        foreach (credit_deadlines[i]) begin
            timed_event_t deadline;
            deadline = credit_deadlines[i];
            if (deadline.cycle > core_cycle) begin
                pending.push_back(deadline);
            end else if (deadline.epoch == peer_epoch[deadline.peer]) begin
                credits_required[deadline.peer]++;
                if (credits_received[deadline.peer] < credits_required[deadline.peer]) begin
                    fail($sformatf("credit to die %0d for a failed or dropped packet is late", deadline.peer));
                    credits_required[deadline.peer] = credits_received[deadline.peer];
                end
            end
        end
        credit_deadlines = pending;

        // answers to the peers' own init requests. An answer may wait for the merge's read of a slot that the
        // restart released, and that read stalls while tx_ready holds its streaming result, so each cycle of
        // tx_ready low moves the deadline on by one.
        for (int q = 0; q < 4; q++) begin
            if (answer_due[q] != 0 && !tx_ready_sample) answer_deadline[q]++;
            if (answer_due[q] != 0 && core_cycle > answer_deadline[q] && !core_in_reset && rst_core_n) begin
                fail($sformatf("no init answer to die %0d", q));
                answer_due[q] = 0;
            end
            // a peer whose pool ran dry on packets that the block never took reports its count while it waits
            if (peer_credit[q] <= 0 && peer_queue[q].size() > 0 && peer_dropped_since_status[q] > 0) begin
                peer_status_pending[q] = 1;
            end
            if (peer_status_pending[q] && !peer_status_hold[q] && !(packet_active && packet_peer == q) && link_ready) begin
                peer_status_pending[q] = 0;
                peer_send_status(q);
            end
        end
    endfunction

    always @(negedge rst_core_n) begin
        core_in_reset = 1;
        core_reset_seen();
    end

    always @(posedge rst_core_n) begin
        core_in_reset = 0;
    end

    // ------------------------------------------------------------------
    // AHB-Lite master
    bit          ahb_error;
    logic [31:0] ahb_data;
    int          ahb_cycles;
    bit          ahb_aborted;

    task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input logic [2:0] size);
        bit ready;
        bit response;
        bit previous_ready;
        bit previous_response;
        ahb_error = 0;
        ahb_data = 'x;
        ahb_cycles = 0;
        ahb_aborted = 0;

        // address phase, held until HREADY is seen high at an edge
        @(posedge clk_fab);
        #(DRIVE_DELAY_NS);
        ahb_hsel = 1;
        ahb_htrans = 2'b10;
        ahb_haddr = address;
        ahb_hwrite = write;
        ahb_hsize = size;
        do begin
            @(negedge clk_fab);
            ready = ahb_hreadyout && rst_fab_n;
            @(posedge clk_fab);
            ahb_cycles++;
        end while (!ready && ahb_cycles < AHB_TIMEOUT);
        #(DRIVE_DELAY_NS);
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        ahb_hwdata = write_data;
        if (!ready) begin
            fail($sformatf("AHB address phase to %h never accepted", address));
            return;
        end

        // data phase
        ahb_cycles = 0;
        previous_ready = 1;
        previous_response = 0;
        do begin
            @(negedge clk_fab);
            ready = ahb_hreadyout;
            response = ahb_hresp;
            ahb_data = ahb_hrdata;
            @(posedge clk_fab);
            ahb_cycles++;
            if (!rst_fab_n) begin
                ahb_aborted = 1;
                return;
            end
            if (!ready && response) begin
                previous_ready = 0;
                previous_response = 1;
            end else if (!ready) begin
                if (previous_response) fail($sformatf("AHB %h: HRESP fell before the end of the ERROR response", address));
                previous_response = 0;
            end
        end while (!ready && ahb_cycles < AHB_TIMEOUT);
        if (!ready) begin
            fail($sformatf("AHB access to %h stalls for %0d cycles", address, AHB_TIMEOUT));
            return;
        end
        ahb_error = response;
        if (response && !previous_response) fail($sformatf("AHB %h: ERROR response not two cycles long", address));
        if (!response && previous_response) fail($sformatf("AHB %h: HRESP high in a wait state of an OKAY response", address));
    endtask

    task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
        ahb_access(0, address, 32'h0, 3'd2);
        if (ahb_error && !ahb_aborted) fail($sformatf("read of register %h gets ERROR", address));
        value = ahb_data;
    endtask

    task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
        ahb_access(1, address, value, 3'd2);
        if (ahb_error && !ahb_aborted) fail($sformatf("write of register %h gets ERROR", address));
    endtask

    task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
        logic [31:0] value;
        reg_read(address, value);
        if ((value & mask) !== (expected & mask)) begin
            fail($sformatf("register %h reads %h, expected %h (mask %h)", address, value, expected, mask));
        end
    endtask

    task automatic reg_expect_error(input bit write, input logic [11:0] address, input logic [2:0] size);
        ahb_access(write, address, 32'hA5A5_5A5A, size);
        if (!ahb_error) fail($sformatf("%s of %h size %0d should get ERROR", write ? "write" : "read", address, size));
    endtask

    // ------------------------------------------------------------------
    // Resets
    always @(rst_rx_n or rst_core_n or rst_fab_n) begin
        if (verbose) $display("bench: resets core %b fab %b lanes %b at %0.1f ns", rst_core_n, rst_fab_n, rst_rx_n, $realtime);
    end

    task automatic pulse_resets(input bit core, input bit fab, input bit [3:0] lanes, input real length_ns);
        if (core) rst_core_n = 0;
        if (fab) rst_fab_n = 0;
        for (int k = 0; k < 4; k++) begin
            if (lanes[k]) rst_rx_n[k] = 0;
        end
        #(length_ns);
        if (core) rst_core_n = 1;
        if (fab) rst_fab_n = 1;
        for (int k = 0; k < 4; k++) begin
            if (lanes[k]) rst_rx_n[k] = 1;
        end
    endtask

    // Markers right after the lanes leave reset, then control and packets once the deskew can have locked
    // One marker once every lane is out of reset, and no periodic marker close to it: the deskew pairs the first
    // marker at each lane's head, so two markers a few words apart could pair a stale one with a fresh one.
    task automatic relink_lanes();
        link_ready = 0;
        markers_held = 1;
        #(lane_period_ns * 10);
        marker_request = 1;
        markers_held = 0;
        #(lane_period_ns * 40);
        link_ready = 1;
    endtask

    // No periodic marker while a lane or the core is in reset, so that every lane finds the same first marker
    always @(negedge rst_core_n or negedge rst_rx_n[0] or negedge rst_rx_n[1] or negedge rst_rx_n[2]
             or negedge rst_rx_n[3]) begin
        markers_held = 1;
    end

    task automatic wait_cycles(input int cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    // Power-up hold at the reset pins. All six resets asserted together are a power-up, and a core reset asserted
    // in the hold starts it again. The count starts a few cycles after rst_core_n rises, behind its synchronizer, so
    // a request is judged early only HOLD_SLACK cycles short of the end. A core reset asserted within HOLD_SLACK of
    // the end may fall either side, so the next hold is waited for but not judged.
    localparam int HOLD_SLACK = 8;

    longint hold_end;
    bit     hold_judged;
    bit     power_up_seen;
    bit     core_reset_in_hold;
    bit     core_reset_near_end;

    always @(rst_core_n or rst_fab_n or rst_rx_n) begin
        if (!rst_core_n && !rst_fab_n && rst_rx_n == 4'b0000) power_up_seen = 1;
    end

    always @(negedge rst_core_n) begin
        core_reset_in_hold = core_cycle < hold_end - HOLD_SLACK;
        core_reset_near_end = !core_reset_in_hold && core_cycle < hold_end + HOLD_SLACK;
    end

    always @(posedge rst_core_n) begin
        if (power_up_seen || core_reset_in_hold || core_reset_near_end) begin
            hold_end = core_cycle + INIT_RETRY;
            hold_judged = power_up_seen || core_reset_in_hold;
        end
        power_up_seen = 0;
        core_reset_in_hold = 0;
        core_reset_near_end = 0;
    end

    task automatic wait_hold_over();
        while (core_cycle < hold_end + HOLD_SLACK) wait_cycles(16);
    endtask

    // The request of a restart that waits through the hold leaves when the hold ends
    task automatic expect_request_at_hold_end(input int peer, input int earlier);
        longint end_cycle;
        end_cycle = hold_end;
        wait_request(peer, earlier, int'(end_cycle + 400 - core_cycle));
        if (dut_requests[peer] != earlier && hold_judged && dut_request_cycle[peer] > end_cycle + 64) begin
            fail($sformatf("init request to die %0d %0d cycles after the power-up hold ended, expected when it ends",
                           peer, dut_request_cycle[peer] - end_cycle));
        end
    endtask

    // ------------------------------------------------------------------
    // Segments of traffic
    function automatic void reset_peers();
        for (int q = 0; q < 4; q++) begin
            peer_queue[q].delete();
            peer_credit[q] = 0;
            peer_alive[q] = (q == p1() || q == p2());
            peer_wait_answer[q] = 0;
            peer_flag_next[q] = 0;
            peer_count[q] = 0;
            peer_held[q] = 0;
            peer_epoch[q]++;
            peer_starved[q] = 0;
            peer_withheld[q] = 0;
            peer_ignore_requests[q] = 0;
            peer_drop_until_flag[q] = 0;
            peer_hold_traffic[q] = 0;
            peer_status_pending[q] = 0;
            peer_status_hold[q] = 0;
            peer_init_queued[q] = 0;
            peer_dropped_since_status[q] = 0;
            peer_stalled[q] = 0;
            peer_stall_pending[q] = 0;
            peer_round_trip[q] = 0;
            peer_take_next[q] = -1;
            peer_held_requests[q].delete();
            peer_link_delay[q] = 0;
            answer_floor[q] = 0;
            peer_answer_serial[q] = 0;
            dut_waiting[q] = 0;
            flag_allowed[q] = 0;
            flag_required[q] = 0;
            dut_requests[q] = 0;
            dut_request_cycle[q] = 0;
            dut_request_gap[q] = 0;
            answer_due[q] = 0;
            dut_answers[q] = 0;
            dut_answer_cycle[q] = 0;
            dut_request_seen[q] = 0;
            dut_request_numbers[q] = "";
            init_word_seen[q] = 0;
            flagged_beat_seen[q] = 0;
            credits_received[q] = 0;
            credits_required[q] = 0;
            order_valid_to[q] = 0;
        end
        peer_releases.delete();
        credit_deadlines.delete();
        control_queue.delete();
        link_words.delete();
    endfunction

    function automatic void queue_tiles(input int row, input int column, input int count, input bit frame,
                                        input bit to_north);
        logic [12:0] id;
        id = make_tile_id(row, column);
        for (int i = 0; i < count; i++) begin
            queued_tile_t entry;
            entry.id = id;
            entry.frame = frame;
            entry.fault = FAULT_NONE;
            add_tile(frame, id);
            if (to_north) north_queue.push_back(entry);
            if (kept_round1(id, die[1:0])) peer_queue[p1()].push_back(entry);
            if (kept_round2(id, die[1:0])) peer_queue[p2()].push_back(entry);
            if (tile_index(id) == ROWS * COLUMNS - 1) begin
                id = 0;
                frame = !frame;
            end else begin
                id = next_tile_id(id);
            end
        end
    endfunction

    function automatic void set_fault(input int peer, input logic [12:0] id, input fault_t fault);
        foreach (peer_queue[peer][i]) begin
            if (peer_queue[peer][i].id == id) begin
                peer_queue[peer][i].fault = fault;
                return;
            end
        end
        fail($sformatf("bench: no queued tile %0d for die %0d to put a fault on", id, peer));
    endfunction

    // The peer sends tile id after its next tile, which the block then takes as late
    function automatic void make_late(input int peer, input logic [12:0] id);
        foreach (peer_queue[peer][i]) begin
            if (peer_queue[peer][i].id == id && i + 1 < peer_queue[peer].size()) begin
                queued_tile_t entry;
                entry = peer_queue[peer][i];
                entry.fault = FAULT_LATE;
                peer_queue[peer].delete(i);
                peer_queue[peer].insert(i + 1, entry);
                return;
            end
        end
        fail($sformatf("bench: no queued tile %0d with a successor for die %0d to send late", id, peer));
    endfunction

    function automatic bit traffic_done();
        if (north_queue.size() > 0 || north_active) return 0;
        foreach (tiles[key]) begin
            if (tiles[key].north_done && !tiles[key].output_done && !tiles[key].optional) return 0;
        end
        return 1;
    endfunction

    function automatic string missing_tiles();
        string text;
        int    count;
        text = "";
        count = 0;
        foreach (tiles[key]) begin
            if (tiles[key].north_done && !tiles[key].output_done && !tiles[key].optional && count < 8) begin
                text = {text, $sformatf(" %0d(fates %0d/%0d)", key[12:0], tiles[key].fate1, tiles[key].fate2)};
                count++;
            end
        end
        return text;
    endfunction

    // Wait for every expected east tile, then for the peers' pools to fill again
    task automatic drain(input int timeout_cycles, input bit check_credits);
        longint limit;
        limit = core_cycle + timeout_cycles;
        while (!traffic_done() && core_cycle < limit) begin
            wait_cycles(16);
        end
        if (!traffic_done()) begin
            fail($sformatf("traffic does not drain: north queue %0d, missing%s", north_queue.size(), missing_tiles()));
            return;
        end
        for (int q = 0; q < 4; q++) begin
            if (peer_queue[q].size() > 0 && peer_alive[q] && !peer_hold_traffic[q]) begin
                fail($sformatf("die %0d still has %0d packets to send", q, peer_queue[q].size()));
            end
        end
        if (!check_credits) return;
        wait_cycles(release_max_cycles + 600);
        for (int q = 0; q < 4; q++) begin
            if ((q == p1() || q == p2()) && peer_alive[q] && !peer_wait_answer[q]
                    && peer_credit[q] != effective_share(q)) begin
                fail($sformatf("die %0d holds %0d credits after the drain, its share is %0d", q, peer_credit[q],
                               effective_share(q)));
            end
        end
    endtask

    task automatic wait_tiles_out(input int count, input int timeout_cycles);
        int     target;
        longint limit;
        target = east_tiles_seen + count;
        limit = core_cycle + timeout_cycles;
        while (east_tiles_seen < target && core_cycle < limit) wait_cycles(16);
        if (east_tiles_seen < target) fail($sformatf("only %0d of %0d east tiles within %0d cycles",
                                                     east_tiles_seen - target + count, count, timeout_cycles));
    endtask

    // Both partners restart the link with the DUT
    task automatic wait_link_up(input int timeout_cycles);
        longint limit;
        limit = core_cycle + timeout_cycles;
        while (core_cycle < limit) begin
            if (link_ready && !dut_waiting[p1()] && !dut_waiting[p2()] && !peer_wait_answer[p1()]
                    && !peer_wait_answer[p2()] && answer_due[p1()] == 0 && answer_due[p2()] == 0) return;
            wait_cycles(16);
        end
        fail($sformatf("link does not come up: credits %0d/%0d, DUT waiting %0d/%0d", peer_credit[p1()],
                       peer_credit[p2()], dut_waiting[p1()], dut_waiting[p2()]));
    endtask

    // Power-up or reconfiguration: everything in reset, program, freed, link up
    task automatic bring_up(input int die_id, input int share1, input int share2, input bit peers_request);
        rst_core_n = 0;
        rst_fab_n = 0;
        rst_rx_n = 4'b0000;
        link_ready = 0;
        die = die_id;
        share_r1 = share1;
        share_r2 = share2;
        reset_peers();
        tiles.delete();
        #(RESET_MIN_NS);
        rst_fab_n = 1;
        repeat (3) @(posedge clk_fab);
        reg_write(REG_CONFIG, {21'd0, 3'(share2), 1'b0, 3'(share1), 2'd0, 2'(die_id)});
        reg_write(REG_IRQ_ENABLE, 32'h3F);
        rst_rx_n = 4'b1111;
        rst_core_n = 1;
        relink_lanes();
        if (peers_request) begin
            peer_send_request(p1());
            peer_send_request(p2());
        end
        wait_link_up(3000);
    endtask

    // Reprogram with the core held in reset, as the specification asks for a change of die or shares
    task automatic reconfigure(input int die_id, input int share1, input int share2);
        rst_core_n = 0;
        rst_rx_n = 4'b0000;
        link_ready = 0;
        die = die_id;
        share_r1 = share1;
        share_r2 = share2;
        reset_peers();
        tiles.delete();
        reg_write(REG_CONFIG, {21'd0, 3'(share2), 1'b0, 3'(share1), 2'd0, 2'(die_id)});
        #(RESET_MIN_NS);
        rst_rx_n = 4'b1111;
        rst_core_n = 1;
        relink_lanes();
        peer_send_request(p1());
        peer_send_request(p2());
        wait_link_up(3000);
    endtask

    task automatic counters_expect(input int crc, input int header, input int lost, input int protocol);
        reg_expect(REG_CRC_ERRORS, crc, 32'hFFFF_FFFF);
        reg_expect(REG_HEADER_ERRORS, header, 32'hFFFF_FFFF);
        reg_expect(REG_LOST_TILES, lost, 32'hFFFF_FFFF);
        reg_expect(REG_PROTOCOL_ERRORS, protocol, 32'hFFFF_FFFF);
    endtask

    task automatic dump_registers();
        logic [31:0] value[11];
        reg_read(REG_STATUS, value[0]);
        reg_read(REG_IRQ_STATUS, value[1]);
        for (int i = 0; i < 9; i++) reg_read(REG_TILES_IN + 4 * i, value[2 + i]);
        $display("bench: STATUS %h IRQ %h in %0d merged %0d out %0d crc %0d header %0d lost %0d align %0d protocol %0d restarts %0d",
                 value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8], value[9],
                 value[10]);
    endtask

    task automatic read_counter(input logic [11:0] address, output int value);
        logic [31:0] word;
        reg_read(address, word);
        value = word;
    endtask

    // ------------------------------------------------------------------
    // Merge activity figure
    longint busy_cycles;

    function automatic void compute_busy();
        longint starts[$];
        longint ends[$];
        longint current_start;
        longint current_end;
        int     order[$];
        busy_cycles = 0;
        if (interval_start.size() == 0) return;
        for (int i = 0; i < interval_start.size(); i++) order.push_back(i);
        order.sort() with (interval_start[item]);
        current_start = interval_start[order[0]];
        current_end = interval_end[order[0]];
        foreach (order[i]) begin
            if (interval_start[order[i]] > current_end) begin
                busy_cycles += current_end - current_start;
                current_start = interval_start[order[i]];
                current_end = interval_end[order[i]];
            end else if (interval_end[order[i]] > current_end) begin
                current_end = interval_end[order[i]];
            end
        end
        busy_cycles += current_end - current_start;
    endfunction

    // ------------------------------------------------------------------
    // Tests
    task automatic test_workload();
        int     tiles_total;
        longint first_cycle;
        real    figure;
        int     merge_busy;
        start_case("workload: overlapped round-1 and round-2 traffic, die 1");
        bring_up(1, 2, 2, 1);
        marker_interval = 2040;
        north_gate_on_peers = 1;
        tiles_total = 480;
        queue_tiles(10, 0, tiles_total, 0, 1);
        interval_start.delete();
        interval_end.delete();
        merges_seen = 0;
        first_cycle = core_cycle;
        drain(tiles_total * 400, 1);
        compute_busy();
        figure = (merges_seen > 0) ? real'(busy_cycles) / real'(merges_seen) : 0.0;
        $display("workload: %0d tiles in %0d core cycles, %0d merges, %0d cycles with merge work, %0.2f cycles per merge",
                 tiles_total, core_cycle - first_cycle, merges_seen, busy_cycles, figure);
        if (merges_seen == 0) begin
            fail("no merge seen in the workload");
        end
        counters_expect(0, 0, 0, 0);
        reg_expect(REG_TILES_OUT, east_tiles_seen, 32'hFFFF_FFFF);
        reg_expect(REG_TILES_MERGED, merges_seen, 32'hFFFF_FFFF);

        // The figure is the block's own occupancy count, which sees the cycle in which both operands are stored.
        // From outside it is bounded below by the merges' own 128 cycles and above by the intervals measured here,
        // which also hold the SRAM, pipeline and port latency of every merge that follows an idle spell.
        read_counter(REG_MERGE_BUSY, merge_busy);
        $display("workload: MERGE_BUSY %0d, %0.2f cycles per merge by the block's own count", merge_busy,
                 real'(merge_busy) / real'(merges_seen));
        if (merge_busy > busy_cycles) fail($sformatf("MERGE_BUSY %0d above the outside bound %0d", merge_busy, busy_cycles));
        if (merge_busy < 128 * merges_seen) fail($sformatf("MERGE_BUSY %0d below 128 cycles for each of %0d merges", merge_busy, merges_seen));
        $display("FIGURE tile_cycles %0d", (merge_busy + merges_seen - 1) / merges_seen);

        final_merge_during_forward();
    endtask

    // The round-2 peer tile arrives while a slow forwarded tile holds the east port: the final merge must run at
    // once and write back, so the block's busy count grows by no more than 128 cycles a merge.
    task automatic final_merge_during_forward();
        int     busy_before;
        int     merged_before;
        int     busy_after;
        int     merged_after;
        longint limit;
        start_case("workload: final merge while a forwarded tile holds the east port");
        read_counter(REG_MERGE_BUSY, busy_before);
        read_counter(REG_TILES_MERGED, merged_before);
        north_gate_on_peers = 0;
        north_bubble_percent = 85;
        peer_hold_traffic[p2()] = 1;
        queue_tiles(40, 0, 4, 0, 1);
        limit = core_cycle + 20000;
        while (core_cycle < limit && !(east_active && east_header[15:14] == KIND_LOCAL
                                       && east_header[12:0] == make_tile_id(40, 2) && east_beat >= 8)) begin
            @(posedge clk_core);
        end
        if (core_cycle >= limit) fail("forwarded tile 40/2 never on the east port");
        peer_hold_traffic[p2()] = 0;
        drain(20000, 1);
        north_bubble_percent = 0;
        north_gate_on_peers = 1;
        read_counter(REG_MERGE_BUSY, busy_after);
        read_counter(REG_TILES_MERGED, merged_after);
        $display("workload: %0d merges, %0d busy cycles while the east port was held", merged_after - merged_before,
                 busy_after - busy_before);
        if (merged_after - merged_before != 3) fail($sformatf("%0d merges, expected 3", merged_after - merged_before));
        if (busy_after - busy_before > 128 * (merged_after - merged_before)) begin
            fail($sformatf("merge busy %0d cycles for %0d merges while the east port was held: it waited for the port",
                           busy_after - busy_before, merged_after - merged_before));
        end

        // the final above left the store, and a new local tile fills a slot while no merge reads the store
        start_case("workload: a local tile fills a slot after a stored final left it, with no merge running");
        peer_hold_traffic[p1()] = 1;
        peer_hold_traffic[p2()] = 1;
        north_gate_on_peers = 0;
        queue_tiles(40, 5, 1, 0, 1);
        limit = core_cycle + 4000;
        while (!tiles[tile_key(0, make_tile_id(40, 5))].north_done && core_cycle < limit) wait_cycles(8);
        wait_cycles(20);
        peer_hold_traffic[p1()] = 0;
        peer_hold_traffic[p2()] = 0;
        north_gate_on_peers = 1;
        drain(6000, 1);
    endtask

    task automatic test_idle();
        int words;
        start_case("idle: lanes carry idles and markers only");
        bring_up(0, 2, 2, 1);
        marker_interval = 2040;
        wait_cycles(200);
        words = credit_words_total;
        wait_cycles(8000);
        if (east_tiles_seen != 0) fail($sformatf("%0d east tiles while idle", east_tiles_seen));
        if (credit_words_total != words) fail($sformatf("%0d credit port words while idle", credit_words_total - words));
        reg_expect(REG_STATUS, 32'h1F, 32'h7F);
        counters_expect(0, 0, 0, 0);
        reg_expect(REG_TILES_IN, 0, 32'hFFFF_FFFF);
        reg_expect(REG_TILES_OUT, 0, 32'hFFFF_FFFF);
        reg_expect(REG_ALIGN_LOSSES, 0, 32'hFFFF_FFFF);
    endtask

    logic [12:0] next_reset_tile;

    function automatic void refill_traffic(input int count);
        queue_tiles(tile_row(next_reset_tile), tile_column(next_reset_tile), count, 0, 1);
        for (int i = 0; i < count; i++) next_reset_tile = next_tile_id(next_reset_tile);
    endfunction

    // One reset event in mid-packet, then the link restart and traffic after it
    task automatic reset_event(input string name, input bit core, input bit fab, input bit [3:0] lanes,
                               input real offset_ns, input int reference_lane);
        int requests1;
        int requests2;
        start_case(name);
        requests1 = dut_requests[p1()];
        requests2 = dut_requests[p2()];
        if (core && !fab && lanes == 0) reg_write(REG_IRQ_STATUS, 32'h3F);
        if (next_reset_tile != 0) refill_traffic(8);
        while (!packet_active) wait_cycles(1);
        if (reference_lane >= 0) begin
            @(posedge rxclk[reference_lane]);
        end else begin
            @(posedge clk_core);
        end
        #(offset_ns);
        if (lanes != 0 || core) link_ready = 0;
        pulse_resets(core, fab, lanes, RESET_MIN_NS);
        if (core && fab && lanes == 4'b1111) begin
            power_up_hold(requests1, requests2);
            wait_tiles_out(3, 4000);
            return;
        end
        if (core && !fab && lanes == 0) expect_counters_cleared();
        if (fab) begin
            // an access in the first fabric cycle after the reset
            logic [31:0] value;
            reg_read(REG_ID, value);
            if (value !== ID_VALUE) fail($sformatf("ID reads %h in the first access after the fabric reset", value));
            reg_write(REG_IRQ_ENABLE, 32'h3F);
        end
        if (lanes != 0 || core) begin
            relink_lanes();
            wait_link_up(6000);
            if (dut_requests[p1()] == requests1 || dut_requests[p2()] == requests2) begin
                fail("no init request to both partners after the reset");
            end
        end else if (dut_requests[p1()] != requests1 || dut_requests[p2()] != requests2) begin
            fail("a fabric reset alone restarts the link");
        end
        wait_tiles_out(3, 4000);
    endtask

    // Power-up from a running link. In the hold partner 1 sends stale init answers, one with each restart number,
    // and partner 2 restarts its side. Partner 2's request ends the wait for it at once, the answers end nothing,
    // and our one request, to partner 1, leaves when the hold ends. The partners send no packet until they have
    // our word, so the bench need not guess which of them the block drops.
    task automatic power_up_hold(input int requests1, input int requests2);
        int          answers;
        longint      limit;
        logic [31:0] status;
        peer_hold_traffic[p1()] = 1;
        peer_hold_traffic[p2()] = 1;
        relink_lanes();
        wait_cycles(300);
        for (int number = 0; number < 4; number++) begin
            queue_control(p1(), LINK_INIT_ANSWER, {22'd0, 2'(number)}, core_cycle);
        end
        answers = dut_answers[p2()];
        peer_send_request(p2());
        limit = core_cycle + ANSWER_CYCLES;
        while (dut_answers[p2()] == answers && core_cycle < limit) wait_cycles(4);
        if (dut_answers[p2()] == answers) fail("no init answer to partner 2's init request in the power-up hold");
        wait_cycles(100);
        reg_read(REG_STATUS, status);
        if (status[6:4] != 3'b011) begin
            fail($sformatf("STATUS %h in the power-up hold after partner 1's stale init answers and partner 2's init request: expected aligned, waiting for partner 1 alone",
                           status));
        end
        peer_hold_traffic[p2()] = 0;

        expect_request_at_hold_end(p1(), requests1);
        if (dut_requests[p2()] != requests2) begin
            fail($sformatf("%0d init requests to partner 2 after the power-up, whose own request in the hold ended the wait",
                           dut_requests[p2()] - requests2));
        end
        peer_hold_traffic[p1()] = 0;
        wait_link_up(2000);
    endtask

    string counter_names[10] = '{"TILES_IN", "TILES_MERGED", "TILES_OUT", "CRC_ERRORS", "HEADER_ERRORS", "LOST_TILES",
                                 "ALIGN_LOSSES", "PROTOCOL_ERRORS", "LINK_RESTARTS", "MERGE_BUSY"};

    // After a core reset alone every counter reads 0 until the lanes carry a marker again, since no packet, merge,
    // east tile or restart can come before deskew aligns. The caller clears IRQ_STATUS ahead of the reset. Its lost
    // tile bit is not judged, because operands that the previous core reset cleared can still merge with the
    // transparent tile in between.
    task automatic expect_counters_cleared();
        logic [31:0] value;
        repeat (5) @(posedge clk_fab);
        for (int i = 0; i < 10; i++) begin
            reg_read(REG_TILES_IN + 12'(4 * i), value);
            if (value !== 0) fail($sformatf("%s reads %0d after the core reset", counter_names[i], value));
        end
        reg_read(REG_IRQ_STATUS, value);
        if ((value & 32'h3B) != 0) fail($sformatf("IRQ_STATUS reads %h after the core reset", value));
    endtask

    int beat_positions[3] = '{1, 60, 127};

    // Core reset in the cycle that a given north or east beat is taken
    task automatic core_reset_at_beat(input string name, input bit north, input int beat);
        int     requests;
        longint limit;
        start_case(name);
        reg_write(REG_IRQ_STATUS, 32'h3F);
        refill_traffic(8);
        requests = dut_requests[p1()];
        limit = core_cycle + 8000;
        while (core_cycle < limit && !(north ? (north_active && north_beat == beat && !north_resume)
                                             : (east_active && east_beat == beat))) begin
            @(posedge clk_core);
        end
        if (core_cycle >= limit) begin
            fail($sformatf("no %s beat %0d to reset at", north ? "north" : "east", beat));
            return;
        end
        #(DRIVE_DELAY_NS + 1.0);
        link_ready = 0;
        pulse_resets(1, 0, 4'b0000, RESET_MIN_NS);
        expect_counters_cleared();
        relink_lanes();
        wait_link_up(6000);
        if (dut_requests[p1()] == requests) fail("no init request after the core reset");
        wait_tiles_out(3, 6000);
    endtask

    // Core reset in mid-cycle, a given number of cycles after the first beat of an east tile. The count of that
    // beat takes a few cycles to reach TILES_OUT, so the resets fall before, during and after it.
    task automatic core_reset_after_east_start(input int delay);
        int     requests;
        longint limit;
        start_case($sformatf("resets: rst_core_n at cycle %0d of an east tile", delay));
        reg_write(REG_IRQ_STATUS, 32'h3F);
        refill_traffic(8);
        requests = dut_requests[p1()];
        limit = core_cycle + 8000;
        do begin
            @(negedge clk_core);
        end while (core_cycle < limit && !(east_active && core_cycle == east_start_cycle));
        if (core_cycle >= limit) begin
            fail("no east tile to reset at");
            return;
        end
        repeat (delay) @(negedge clk_core);
        #(DRIVE_DELAY_NS);
        link_ready = 0;
        pulse_resets(1, 0, 4'b0000, RESET_MIN_NS);
        expect_counters_cleared();
        relink_lanes();
        wait_link_up(6000);
        if (dut_requests[p1()] == requests) fail("no init request after the core reset");
        wait_tiles_out(3, 6000);
    endtask

    task automatic test_resets();
        start_case("resets: bring-up, die 0");
        bring_up(0, 2, 2, 1);
        marker_interval = 256;
        north_gate_on_peers = 1;
        next_reset_tile = make_tile_id(0, 0);
        refill_traffic(24);
        wait_tiles_out(4, 4000);
        wait_hold_over();
        for (int k = 0; k < 4; k++) begin
            reset_event($sformatf("resets: rst_rx%0d_n alone, 200 ns, mid-packet", k), 0, 0, 4'(1 << k), 0.0, k);
        end
        reset_event("resets: rst_core_n alone, 200 ns, mid-packet", 1, 0, 4'b0000, 3.0, -1);
        reset_event("resets: rst_fab_n alone, 200 ns, mid-traffic", 0, 1, 4'b0000, 3.0, -1);
        reset_event("resets: all resets together from a random point", 1, 1, 4'b1111,
                    real'(random_range(0, 1000)) / 100.0, random_range(0, 3));
        for (int step = 0; step < 8; step++) begin
            reset_event($sformatf("resets: rst_rx2_n at %0d/4 of a lane word into a pointer transfer", step),
                        0, 0, 4'b0100, step * lane_period_ns / 4.0, 2);
        end
        for (int step = 0; step < 8; step++) begin
            reset_event($sformatf("resets: rst_core_n at %0d/4 of a core cycle after a lane 1 write", step),
                        1, 0, 4'b0000, step * core_period_ns / 4.0, 1);
        end
        foreach (beat_positions[i]) begin
            core_reset_at_beat($sformatf("resets: rst_core_n at north beat %0d of a tile", beat_positions[i]), 1,
                               beat_positions[i]);
            core_reset_at_beat($sformatf("resets: rst_core_n at east beat %0d of a tile", beat_positions[i]), 0,
                               beat_positions[i]);
        end
        for (int delay = 0; delay < 4; delay++) core_reset_after_east_start(delay);
        start_case("resets: drain after the resets");
        drain(60000, 1);
    endtask

    // Lane k's rising edge a fraction of a word after lane 0's
    task automatic set_lane_phases(input real fraction[4]);
        @(posedge rxclk[0]);
        for (int k = 1; k < 4; k++) begin
            real phase;
            real shift;
            phase = lane_edge_time[k] + lane_period_ns - $realtime;
            if (phase >= lane_period_ns - 0.01) phase -= lane_period_ns;
            shift = fraction[k] * lane_period_ns - phase;
            if (shift < 0.0) shift += lane_period_ns;
            if (shift > 0.01 && shift < lane_period_ns - 0.01) lane_shift_ns[k] = shift;
        end
        #(lane_period_ns * 3);
    endtask

    // Word positions from lane 0's next edge: lane k carries the same slot at its first edge at or after that one,
    // then falls whole_words behind, so its lag is its whole words plus its phase
    task automatic set_lane_skews(input int whole_words[4]);
        int start;
        @(posedge rxclk[0]);
        start = lane_edges[0] - lane_offset[0];
        lane_skew[0] = whole_words[0];
        for (int k = 1; k < 4; k++) begin
            real phase;
            int  next_edge;
            phase = lane_edge_time[k] + lane_period_ns - $realtime;
            next_edge = lane_edges[k] + 1;
            if (phase >= lane_period_ns - 0.01) next_edge--;
            lane_offset[k] = next_edge - start;
            lane_skew[k] = whole_words[k];
        end
        for (int k = 0; k < 4; k++) lane_stall[k] = 0;
    endtask

    // Offsets of the next marker on the four lanes, in lane words after the earliest, as sent on the ports
    task automatic measure_skew(input real expected_words, output real spread);
        int     slot;
        longint limit;
        bit     same;
        realtime first;
        realtime last;
        string  text;
        slot = marker_slot_seen[0];
        for (int k = 1; k < 4; k++) if (marker_slot_seen[k] > slot) slot = marker_slot_seen[k];
        limit = core_cycle + 4000;
        do begin
            wait_cycles(4);
            same = 1;
            for (int k = 0; k < 4; k++) if (marker_slot_seen[k] <= slot || marker_slot_seen[k] != marker_slot_seen[0]) same = 0;
        end while (!same && core_cycle < limit);
        if (!same) begin
            fail("bench: no marker common to the four lanes to measure the skew on");
            spread = -1.0;
            return;
        end
        first = marker_time_seen[0];
        last = marker_time_seen[0];
        for (int k = 1; k < 4; k++) begin
            if (marker_time_seen[k] < first) first = marker_time_seen[k];
            if (marker_time_seen[k] > last) last = marker_time_seen[k];
        end
        spread = (last - first) / lane_period_ns;
        text = "";
        for (int k = 0; k < 4; k++) text = {text, $sformatf(" %0.3f", (marker_time_seen[k] - first) / lane_period_ns)};
        $display("skew: marker slot %0d at lane offsets%s words, skew %0.3f words at %0.4f ns", marker_slot_seen[0], text,
                 spread, lane_period_ns);
        if (spread < expected_words - 0.02 || spread > expected_words + 0.02) begin
            fail($sformatf("bench: skew applied %0.3f words, %0.1f intended", spread, expected_words));
        end
    endtask

    // Lanes that stall a number of words while the others run on, in mid-traffic
    task automatic skew_step(input int words[4]);
        for (int k = 0; k < 4; k++) lane_stall[k] += words[k];
        while (lane_stall[0] + lane_stall[1] + lane_stall[2] + lane_stall[3] > 0) @(posedge rxclk[0]);
    endtask

    // Deskew locked and both partners answered, as the block itself reports it
    task automatic wait_status_linked(input int timeout_cycles);
        longint      limit;
        logic [31:0] status;
        limit = core_cycle + timeout_cycles;
        do begin
            wait_cycles(100);
            reg_read(REG_STATUS, status);
        end while (status[6:4] != 3'b001 && core_cycle < limit);
        if (status[6:4] != 3'b001) fail($sformatf("STATUS %h: deskew not locked or an init answer awaited", status));
    endtask

    // Counters that a skew the block absorbs must leave alone
    typedef struct {
        int crc;
        int lost;
        int align;
        int requests;
    } skew_snapshot_t;

    task automatic skew_snapshot(output skew_snapshot_t snapshot);
        read_counter(REG_CRC_ERRORS, snapshot.crc);
        read_counter(REG_LOST_TILES, snapshot.lost);
        read_counter(REG_ALIGN_LOSSES, snapshot.align);
        snapshot.requests = dut_requests[p1()] + dut_requests[p2()];
    endtask

    task automatic skew_expect_clean(input skew_snapshot_t earlier, input string what);
        skew_snapshot_t later;
        skew_snapshot(later);
        if (later.align != earlier.align) fail($sformatf("%s: %0d alignment losses", what, later.align - earlier.align));
        if (later.crc != earlier.crc) fail($sformatf("%s: %0d CRC errors", what, later.crc - earlier.crc));
        if (later.lost != earlier.lost) fail($sformatf("%s: %0d lost tiles", what, later.lost - earlier.lost));
        if (later.requests != earlier.requests) fail($sformatf("%s: the link restarted", what));
    endtask

    // Reset the lanes and lock again with lane 2 the given number of words behind lane 0
    task automatic realign(input int skew_words, input real period_ns, output int align_delta);
        int          losses_before;
        int          losses_after;
        int          requests;
        real         spread;
        logic [31:0] status;
        read_counter(REG_ALIGN_LOSSES, losses_before);
        requests = dut_requests[p1()];
        link_ready = 0;
        while (packet_active) @(posedge rxclk[0]);
        #(lane_period_ns * 16);
        rst_rx_n = 4'b0000;
        #(RESET_MIN_NS);
        lane_period_ns = period_ns;
        for (int k = 0; k < 4; k++) lane_rotation[k] = k;
        set_lane_phases('{0.0, 0.3, 0.0, 0.5});
        set_lane_skews('{0, skew_words / 2, skew_words, (skew_words > 0) ? 1 : 0});
        rst_rx_n = 4'b1111;
        #(lane_period_ns * 6);
        marker_request = 1;
        markers_held = 0;
        link_ready = 1;
        measure_skew((skew_words > 0) ? real'(skew_words) : 0.5, spread);
        if (dut_requests[p1()] != requests) begin
            fail($sformatf("init request sent before deskew aligned again with %0d words of skew", skew_words));
        end

        // the deskew locks on this marker with the packets right behind it, the restart's one request follows the
        // alignment, and the answers get through
        wait_cycles(300);
        reg_read(REG_STATUS, status);
        if (status[6:0] != 7'h1F) begin
            fail($sformatf("STATUS %h 300 cycles after the marker with %0d words of skew: deskew not locked or an init answer lost",
                           status, skew_words));
        end
        wait_link_up(12000);
        if (dut_requests[p1()] != requests + 1) begin
            fail($sformatf("%0d init requests for one alignment loss with %0d words of skew, expected 1",
                           dut_requests[p1()] - requests, skew_words));
        end
        wait_tiles_out(4, 6000);
        read_counter(REG_ALIGN_LOSSES, losses_after);
        align_delta = losses_after - losses_before;
        $display("skew: %0d words at %0.4f ns, alignment losses %0d -> %0d, %0d init requests so far", skew_words,
                 period_ns, losses_before, losses_after, dut_requests[p1()]);
    endtask

    // A restart releases the partners' stored tiles as failed, and their local operands merge with the transparent
    // tile and count in LOST_TILES when their merges come, which may be well after the link is up again
    task automatic wait_restart_losses(input int timeout_cycles);
        longint limit;
        bit     waiting;
        limit = core_cycle + timeout_cycles;
        do begin
            waiting = 0;
            foreach (tiles[key]) begin
                if (!tiles[key].output_done && (tiles[key].fate1 == FATE_UNSURE || tiles[key].fate2 == FATE_UNSURE)) begin
                    waiting = 1;
                end
            end
            if (waiting) wait_cycles(16);
        end while (waiting && core_cycle < limit);
        if (waiting) fail("bench: tiles whose peer tiles the restart may have released are still not out");
        wait_cycles(8);
    endtask

    // 8 words locked, held in traffic, then one more word on lane 2 while aligned: the specification allows either
    // outcome, so the outcome is reported and only the handling of each is checked
    task automatic skew_at_limit(input real period_ns, input int baseline);
        int             delta;
        real            spread;
        skew_snapshot_t earlier;
        skew_snapshot_t later;
        logic [31:0]    status;
        string          period_text;
        period_text = $sformatf("%0.4f ns", period_ns);
        start_case({"skew: 8 words at ", period_text, ", locked and held in traffic"});
        realign(8, period_ns, delta);
        if (delta != baseline) fail($sformatf("8 words of skew at %s: %0d alignment losses, baseline %0d", period_text,
                                              delta, baseline));
        wait_restart_losses(6000);
        skew_snapshot(earlier);
        wait_tiles_out(6, 6000);
        measure_skew(8.0, spread);
        skew_expect_clean(earlier, {"8 words of skew at ", period_text});

        start_case({"skew: 9 words at ", period_text, ", lane 2 one more word behind while aligned"});
        skew_snapshot(earlier);
        skew_step('{0, 0, 1, 0});
        measure_skew(9.0, spread);
        wait_cycles(1500);
        skew_snapshot(later);
        if (later.align == earlier.align) begin
            $display("skew: 9 words at %s absorbed, no alignment error", period_text);
            wait_tiles_out(4, 6000);
            skew_expect_clean(earlier, {"9 words of skew absorbed at ", period_text});
        end else begin
            $display("skew: 9 words at %s raised %0d alignment errors", period_text, later.align - earlier.align);
        end
        skew_step('{1, 1, 0, 1});
        measure_skew(8.0, spread);
        wait_status_linked(12000);
        wait_link_up(6000);
        wait_tiles_out(4, 6000);
    endtask

    task automatic test_skew();
        int          baseline;
        int          delta;
        real         spread;
        logic [31:0] status;
        skew_snapshot_t earlier;
        skew_snapshot_t later;
        int          restarts_before;
        int          restarts_after;
        start_case("skew: bring-up at 15.995 ns lanes");
        lane_period_ns = LANE_FAST_NS;
        bring_up(2, 2, 2, 1);
        marker_interval = 512;
        north_gate_on_peers = 1;
        queue_tiles(20, 0, 400, 1, 1);
        wait_tiles_out(4, 4000);
        wait_hold_over();
        start_case("skew: realign with phases only at 15.995 ns (baseline)");
        realign(0, LANE_FAST_NS, baseline);
        if (baseline != 1) fail($sformatf("a lane reset gives %0d alignment losses, expected 1", baseline));

        skew_at_limit(LANE_FAST_NS, baseline);
        skew_at_limit(LANE_SLOW_NS, baseline);

        // On a quiet link (markers and idle words, which deskew does not write) the lanes can align at 10 words and
        // lose the alignment once words follow a marker, so these two cases are a listed miss (test skew_ten_words)
        if (skew_ten_words) begin
            start_case("skew: 10 words at 16.0048 ns, lane 2 two more words behind while aligned");
            reg_write(REG_IRQ_STATUS, 32'h3F);
            skew_snapshot(earlier);
            read_counter(REG_LINK_RESTARTS, restarts_before);
            skew_step('{0, 0, 2, 0});
            measure_skew(10.0, spread);
            wait_cycles(200);
            skew_snapshot(later);
            if (later.align == earlier.align) fail("10 words of skew while aligned: no alignment loss counted");
            reg_read(REG_IRQ_STATUS, status);
            if (!status[IRQ_ALIGN]) fail("IRQ_STATUS alignment bit clear after 10 words of skew");
            if (!ahb_irq) fail("ahb_irq low after an alignment error with the interrupt enabled");
            // the restart waits for the alignment, which 10 words of skew never reach
            if (later.requests != earlier.requests) fail("10 words of skew: init request sent while deskew is not aligned");

            start_case("skew: back to 8 words at 16.0048 ns, the link realigns and restarts and tiles flow");
            skew_step('{2, 2, 0, 2});
            measure_skew(8.0, spread);
            wait_status_linked(12000);
            skew_snapshot(later);
            if (later.requests != earlier.requests + 2) begin
                fail($sformatf("10 words of skew: %0d init requests once deskew aligned again, expected 1 to each partner",
                               later.requests - earlier.requests));
            end
            read_counter(REG_LINK_RESTARTS, restarts_after);
            if (restarts_after != restarts_before + 1) begin
                fail($sformatf("10 words of skew: LINK_RESTARTS grew by %0d, expected 1", restarts_after - restarts_before));
            end
            wait_link_up(6000);
            wait_tiles_out(6, 8000);
        end

        start_case("skew: back to phases only, drain");
        realign(0, LANE_FAST_NS, delta);
        drain(400 * 500, 1);
    endtask

    task automatic test_errors();
        logic [31:0] status;
        int          crc_errors;
        int          counts[4];
        int          flagged;
        int          align_losses;
        longint      limit;
        start_case("errors: bring-up, die 2");
        bring_up(2, 2, 2, 1);
        marker_interval = 1024;
        north_gate_on_peers = 1;
        queue_tiles(30, 0, 48, 0, 1);
        start_case("errors: CRC error on a round-1 and a round-2 peer tile, header error, dropped packet, wrong kind");
        set_fault(p1(), make_tile_id(30, 2), FAULT_CRC);
        set_fault(p2(), make_tile_id(30, 6), FAULT_CRC);
        set_fault(p1(), make_tile_id(30, 10), FAULT_HEADER);
        set_fault(p2(), make_tile_id(30, 14), FAULT_DROP);
        set_fault(p1(), make_tile_id(30, 20), FAULT_KIND);
        drain(48 * 600, 1);
        counters_expect(2, 1, 3, 1);

        start_case("errors: header error on the last tile before a pause, recovered by the status word");
        queue_tiles(30, 48, 12, 0, 1);
        set_fault(p1(), make_tile_id(30, 58), FAULT_HEADER);
        set_fault(p2(), make_tile_id(30, 58), FAULT_DROP);
        drain(12 * 800 + 4000, 1);
        counters_expect(2, 2, 5, 1);

        start_case("errors: alignment lost mid-packet");
        reg_write(REG_IRQ_STATUS, 32'h3F);
        read_counter(REG_CRC_ERRORS, crc_errors);
        queue_tiles(31, 0, 24, 0, 1);
        set_fault(p1(), make_tile_id(31, 4), FAULT_ALIGN);
        drain(24 * 800 + 8000, 1);
        reg_read(REG_IRQ_STATUS, status);
        if (!status[IRQ_ALIGN]) fail("IRQ_STATUS alignment bit clear after alignment loss");
        if (!status[IRQ_RESTART]) fail("IRQ_STATUS restart bit clear after alignment loss");
        reg_expect(REG_ALIGN_LOSSES, 1, 32'hFFFF_FFFF);
        if (!ahb_irq) fail("ahb_irq low with causes pending and enabled");
        reg_write(REG_IRQ_STATUS, 32'h3F);
        reg_expect(REG_IRQ_STATUS, 0, 32'h3F);
        wait_cycles(10);
        if (ahb_irq) fail("ahb_irq high after the causes were cleared");

        start_case("errors: error flag from partner 2 into a final tile and from partner 3 into a round-1 result");
        error_counts(counts);
        flagged = east_flagged_seen;
        queue_tiles(32, 0, 16, 0, 1);
        set_fault(p2(), make_tile_id(32, 10), FAULT_FLAG);
        set_fault(p1(), make_tile_id(32, 4), FAULT_FLAG);
        drain(16 * 800, 1);
        error_counts_expect(counts, 0, 0, 0, 0);
        if (east_flagged_seen - flagged != 2) fail($sformatf("%0d east tiles with the error flag, expected 2",
                                                             east_flagged_seen - flagged));

        start_case("errors: late tile from partner 3, sent after its successor");
        error_counts(counts);
        queue_tiles(32, 16, 16, 0, 1);
        make_late(p1(), make_tile_id(32, 18));
        drain(16 * 800 + 4000, 1);
        error_counts_expect(counts, 0, 0, 1, 0);

        start_case("errors: packet over its source's share, dropped without a credit");
        error_counts(counts);
        north_paused = 1;
        peer_hold_traffic[p2()] = 1;
        queue_tiles(32, 32, 16, 0, 1);
        set_fault(p1(), make_tile_id(32, 36), FAULT_OVER);
        limit = core_cycle + 4000;
        while (tiles[tile_key(0, make_tile_id(32, 36))].trailer1_cycle == 0 && core_cycle < limit) wait_cycles(8);
        if (core_cycle >= limit) fail("bench: the packet over the share was never sent");
        wait_cycles(40);
        north_paused = 0;
        peer_hold_traffic[p2()] = 0;
        drain(16 * 800 + 4000, 1);
        error_counts_expect(counts, 0, 0, 1, 1);

        start_case("errors: status word three packets ahead of the block's count");
        error_counts(counts);
        queue_tiles(32, 48, 12, 0, 1);
        set_fault(p1(), make_tile_id(32, 54), FAULT_HEADER);
        set_fault(p1(), make_tile_id(32, 56), FAULT_DROP);
        set_fault(p1(), make_tile_id(32, 58), FAULT_DROP);
        drain(12 * 800 + 4000, 1);
        error_counts_expect(counts, 0, 1, 3, 0);

        // Without status words only the change of frame bit can free the operand that waits for the skipped tile.
        // The next frame is queued once that operand is stored, so that it waits when the frame bit changes.
        start_case("errors: frame change loses the last tile of a frame that partner 3 skipped");
        error_counts(counts);
        peer_status_hold[p1()] = 1;
        queue_tiles(ROWS - 1, 72, 8, 0, 1);
        set_fault(p1(), make_tile_id(ROWS - 1, 78), FAULT_DROP);
        limit = core_cycle + 12000;
        while (!tiles[tile_key(0, make_tile_id(ROWS - 1, 78))].north_done && core_cycle < limit) wait_cycles(16);
        wait_cycles(50);
        if (tiles[tile_key(0, make_tile_id(ROWS - 1, 78))].output_done) fail("tile 63/78 left before partner 3 moved on");
        queue_tiles(0, 0, 8, 1, 1);
        limit = core_cycle + 12000;
        while (!tiles[tile_key(0, make_tile_id(ROWS - 1, 78))].output_done && core_cycle < limit) wait_cycles(16);
        if (!tiles[tile_key(0, make_tile_id(ROWS - 1, 78))].output_done) begin
            fail("tile 63/78 still waits for partner 3 after its frame bit changed");
        end
        peer_status_hold[p1()] = 0;
        drain(16 * 800 + 4000, 1);
        error_counts_expect(counts, 0, 0, 1, 0);

        start_case("errors: no marker for more than 4096 words, every lane drops its lock");
        read_counter(REG_ALIGN_LOSSES, align_losses);
        markers_held = 1;
        #(lane_period_ns * (MARKER_TIMEOUT + 100));
        reg_read(REG_STATUS, status);
        if (status[4:0] != 5'h00) fail($sformatf("STATUS %h after %0d words without a marker", status, MARKER_TIMEOUT + 100));
        reg_expect(REG_ALIGN_LOSSES, align_losses + 1, 32'hFFFF_FFFF);
        markers_held = 0;
        marker_request = 1;
        wait_status_linked(12000);
        wait_link_up(6000);
        queue_tiles(1, 0, 8, 1, 1);
        drain(8 * 800, 1);
    endtask

    task automatic error_counts(output int counts[4]);
        read_counter(REG_CRC_ERRORS, counts[0]);
        read_counter(REG_HEADER_ERRORS, counts[1]);
        read_counter(REG_LOST_TILES, counts[2]);
        read_counter(REG_PROTOCOL_ERRORS, counts[3]);
    endtask

    task automatic error_counts_expect(input int earlier[4], input int crc, input int header, input int lost,
                                       input int protocol);
        int later[4];
        error_counts(later);
        if (later[0] - earlier[0] != crc || later[1] - earlier[1] != header || later[2] - earlier[2] != lost
                || later[3] - earlier[3] != protocol) begin
            fail($sformatf("counters grew by CRC %0d header %0d lost %0d protocol %0d, expected %0d %0d %0d %0d",
                           later[0] - earlier[0], later[1] - earlier[1], later[2] - earlier[2], later[3] - earlier[3],
                           crc, header, lost, protocol));
        end
    endtask

    task automatic unstarve(input int peer, input int spacing);
        peer_starved[peer] = 0;
        for (int i = 0; i < peer_withheld[peer]; i++) begin
            timed_event_t freed;
            freed.peer = peer;
            freed.epoch = peer_epoch[peer];
            freed.cycle = core_cycle + spacing * (i + 1);
            peer_releases.push_back(freed);
        end
        peer_withheld[peer] = 0;
    endtask

    // Die 3 keeps the odd columns, and column 1 mod 4 gives a result for partner 1. With partner 1 out of credit,
    // local tiles 42/13 and 42/17 take slots 0 and 1 in that order and both results are written back, so the
    // older one waits in slot 0 when the credits come back.
    task automatic results_in_slots_0_and_1();
        longint limit;
        start_case("credit: two results for partner 1 wait in slots 0 and 1 and leave oldest first");
        peer_starved[p2()] = 1;
        queue_tiles(42, 0, 8, 0, 1);
        limit = core_cycle + 8000;
        while (!traffic_done() && core_cycle < limit) wait_cycles(16);
        // the last final may still be leaving the store, and its slot must be free before 42/13 comes
        wait_cycles(300);
        if (peer_held[p2()] != effective_share(p2())) begin
            fail($sformatf("partner %0d holds %0d tiles, expected its whole share", p2(), peer_held[p2()]));
        end

        peer_hold_traffic[p1()] = 1;
        north_gate_on_peers = 0;
        queue_tiles(42, 13, 1, 0, 1);
        queue_tiles(42, 17, 1, 0, 1);
        limit = core_cycle + 6000;
        while (!tiles[tile_key(0, make_tile_id(42, 17))].north_done && core_cycle < limit) wait_cycles(16);
        if (core_cycle >= limit) fail("bench: local tile 42/17 not taken");

        peer_hold_traffic[p1()] = 0;
        limit = core_cycle + 6000;
        while (tiles[tile_key(0, make_tile_id(42, 17))].trailer1_cycle == 0 && core_cycle < limit) wait_cycles(16);
        wait_cycles(400);
        if (tiles[tile_key(0, make_tile_id(42, 13))].output_done) fail("result 42/13 left without credit");
        unstarve(p2(), 200);
        north_gate_on_peers = 1;
        drain(4000, 1);
    endtask

    // Die 3 keeps column 3 for both rounds and forwards columns 4 and 6. With both peer tiles of column 3 stored,
    // its round-1 merge writes back and the final becomes ready on the idle engine a fixed number of cycles after
    // the local tile's last north beat. Column 4 follows on north after a gap, and one gap of the sweep (6 with the
    // present pipeline) starts the final in the cycle of column 4's last beat, which the output stream could count
    // as one reservation for two beats. The sweep runs 6 cycles either side, so it still hits when a latency moves.
    // Column 6 goes in only once the port is empty, so a lost reservation shows as a forwarded tile that never starts.
    task automatic final_at_last_forwarded_beat(input int first_gap, input int last_gap);
        longint limit;
        start_case($sformatf("credit: final ready in the cycle of a forwarded tile's last beat, gaps %0d to %0d",
                             first_gap, last_gap));
        north_gate_on_peers = 1;
        for (int gap = first_gap; gap <= last_gap; gap++) begin
            int          row;
            logic [12:0] probe;
            row = 43 + gap - first_gap;
            probe = make_tile_id(row, 6);
            north_gap_cycles = gap;
            queue_tiles(row, 3, 2, 0, 1);
            limit = core_cycle + 2000;
            while ((!traffic_done() || east_active) && core_cycle < limit) wait_cycles(1);
            north_gap_cycles = 0;
            if (core_cycle >= limit) begin
                fail($sformatf("gap %0d: tiles %0d/3 and %0d/4 do not leave:%s", gap, row, row, missing_tiles()));
                return;
            end

            wait_cycles(20);
            queue_tiles(row, 6, 1, 0, 1);
            limit = core_cycle + 1000;
            while (!tiles[tile_key(0, probe)].output_done && core_cycle < limit) wait_cycles(4);
            if (!tiles[tile_key(0, probe)].output_done) begin
                fail($sformatf("gap %0d: forwarded tile %0d/6 never starts on the empty east port (lt_ready %b)", gap,
                               row, lt_ready));
                return;
            end
        end
        drain(4000, 1);
    endtask

    // Die 3 keeps the columns 1 mod 4 for round 1 and sends their results to partner 1. The first three tiles take
    // slots 0 to 2, the first two merge and leave, and the last two take slots 0 and 1. The merge of the third
    // streams to the east port and stalls there while the peer tiles of the last two arrive, so both are ready when
    // it ends, and the older, in slot 0, must go first. The merge picks its next tile in a single cycle, so the case
    // runs twice with tx_ready released one cycle apart.
    task automatic older_of_two_after_stall(input int row, input int parity);
        int          base;
        logic [12:0] id[5];
        longint      limit;
        start_case($sformatf("credit: two merges ready behind a stalled streaming merge, the older first (parity %0d)",
                             parity));
        base = (die[1] ? 0 : 2) + die[0];
        for (int i = 0; i < 5; i++) id[i] = make_tile_id(row, base + 4 * i);
        north_gate_on_peers = 0;
        peer_hold_traffic[p1()] = 1;
        for (int i = 0; i < 3; i++) queue_tiles(row, base + 4 * i, 1, 0, 1);
        wait_north_done(id[2], 3000);

        peer_hold_traffic[p1()] = 0;
        wait_peer_started(p1(), id[1], 3000);
        peer_hold_traffic[p1()] = 1;
        limit = core_cycle + 3000;
        while (!tiles[tile_key(0, id[1])].output_done && core_cycle < limit) wait_cycles(8);
        if (!tiles[tile_key(0, id[1])].output_done) fail($sformatf("bench: result %s never left", tile_name(id[1])));
        // the slots are free and partner 1's credits are back, so the third result can stream
        wait_cycles(PAIRS + release_max_cycles + 100);

        for (int i = 3; i < 5; i++) queue_tiles(row, base + 4 * i, 1, 0, 1);
        wait_north_done(id[4], 3000);
        tx_ready_hold = 1;
        peer_hold_traffic[p1()] = 0;
        wait_trailer(id[4], 3000);
        wait_cycles(60);
        while ((core_cycle - tiles[tile_key(0, id[4])].north_first_cycle) % 2 != parity) wait_cycles(1);
        tx_ready_hold = 0;
        drain(4000, 1);
        north_gate_on_peers = 1;
    endtask

    task automatic test_credit();
        int sent;
        start_case("credit: die 3, partner 1 (round 2) starved while the others flow");
        bring_up(3, 2, 2, 1);
        marker_interval = 1024;
        north_gate_on_peers = 1;
        peer_starved[p2()] = 1;
        queue_tiles(40, 0, 64, 0, 1);
        wait_cycles(12000);
        if (peer_held[p2()] > effective_share(p2())) fail("more tiles to the starved partner than its share");
        $display("credit: with die %0d starved, %0d forwarded, %0d results, %0d finals", p2(), east_kind_seen[0],
                 east_kind_seen[1], east_kind_seen[2]);
        start_case("credit: stored round-1 results leave in order as credits come back one at a time");
        unstarve(p2(), 90);
        drain(64 * 700, 1);

        start_case("credit: shares 1 and 3, partner 2 (round 1) starved");
        reconfigure(3, 1, 3);
        north_gate_on_peers = 1;
        peer_starved[p1()] = 1;
        sent = east_kind_seen[0];
        queue_tiles(41, 0, 40, 0, 1);
        wait_cycles(8000);
        sent = east_kind_seen[0] - sent;
        if (sent != 1) fail($sformatf("%0d forwarded tiles to the starved partner with a share of 1", sent));
        unstarve(p1(), 150);
        drain(40 * 800, 1);

        reconfigure(3, 2, 2);
        results_in_slots_0_and_1();
        final_at_last_forwarded_beat(0, 12);

        // partner 2 holds three slots, for the stalled merge and the two behind it
        reconfigure(3, 3, 1);
        older_of_two_after_stall(56, 0);
        older_of_two_after_stall(57, 1);
    endtask

    task automatic test_dies();
        for (int d = 0; d < 4; d++) begin
            int finals;
            int outputs;
            start_case($sformatf("dies: die ID %0d, finals marked for the display, row wrap", d));
            if (d == 0) begin
                bring_up(d, 2, 2, 1);
            end else begin
                reconfigure(d, 2, 2);
            end
            north_gate_on_peers = (d != 2);
            frame_bit = d[0];
            finals = east_kind_seen[2];
            outputs = east_tiles_seen;
            tx_ready_percent = 60 + 10 * d;
            north_bubble_percent = 10 * d;
            lane_gap_percent = 2 * d;
            if (d == 3) begin
                start_case("dies: die ID 3 across the end of a frame, east back-pressure, gaps on the lanes");
                queue_tiles(ROWS - 1, 68, 24, frame_bit, 1);
            end else begin
                queue_tiles(5 + d, 68, 24, frame_bit, 1);
            end
            drain(24 * 700, 1);
            if (east_kind_seen[2] - finals != 6) fail($sformatf("%0d finals on die %0d, expected 6", east_kind_seen[2] - finals, d));
            reg_expect(REG_TILES_OUT, east_tiles_seen - outputs, 32'hFFFF_FFFF);
            reg_expect(REG_TILES_MERGED, 18, 32'hFFFF_FFFF);
            reg_expect(REG_TILES_IN, 18, 32'hFFFF_FFFF);
            counters_expect(0, 0, 0, 0);
        end
        tx_ready_percent = 100;
        north_bubble_percent = 0;
        lane_gap_percent = 0;
        frame_bit = 0;
    endtask

    task automatic test_ahb();
        logic [31:0] value;
        int          forwarded;
        start_case("ahb: reset values and every register");
        rst_core_n = 0;
        rst_fab_n = 0;
        rst_rx_n = 0;
        die = 0;
        share_r1 = 2;
        share_r2 = 2;
        reset_peers();
        #(RESET_MIN_NS);
        rst_fab_n = 1;
        repeat (3) @(posedge clk_fab);
        reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
        reg_expect(REG_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF);
        reg_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF);
        reg_expect(REG_IRQ_ENABLE, 0, 32'hFFFF_FFFF);
        reg_expect_error(0, REG_TILES_IN, 3'd2);
        reg_write(REG_CONFIG, 32'hFFFF_FFFF);
        reg_expect(REG_CONFIG, 32'h0000_0773, 32'hFFFF_FFFF);
        reg_write(REG_CONFIG, 32'h0000_0312);
        reg_expect(REG_CONFIG, 32'h0000_0312, 32'hFFFF_FFFF);
        reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
        reg_expect(REG_IRQ_ENABLE, 32'h3F, 32'hFFFF_FFFF);
        reg_write(REG_IRQ_ENABLE, 32'h15);
        reg_expect(REG_IRQ_ENABLE, 32'h15, 32'hFFFF_FFFF);

        start_case("ahb: ERROR for read-only, unmapped, unaligned and narrow accesses");
        reg_expect_error(1, REG_ID, 3'd2);
        reg_expect_error(1, REG_STATUS, 3'd2);
        for (logic [11:0] a = REG_TILES_IN; a <= REG_LINK_RESTARTS; a += 4) reg_expect_error(1, a, 3'd2);
        reg_expect_error(0, 12'h014, 3'd2);
        reg_expect_error(1, 12'h01C, 3'd2);
        reg_expect_error(0, 12'h048, 3'd2);
        reg_expect_error(1, REG_MERGE_BUSY, 3'd2);
        reg_expect_error(0, 12'hFFC, 3'd2);
        reg_expect_error(0, 12'h006, 3'd2);
        reg_expect_error(0, REG_CONFIG, 3'd0);
        reg_expect_error(1, REG_CONFIG, 3'd1);
        reg_expect_error(1, REG_IRQ_ENABLE, 3'd3);
        reg_expect(REG_CONFIG, 32'h0000_0312, 32'hFFFF_FFFF);

        start_case("ahb: core registers through the crossing");
        bring_up(0, 2, 2, 1);
        for (logic [11:0] a = REG_TILES_IN; a <= REG_LINK_RESTARTS; a += 4) begin
            reg_read(a, value);
            if (value[31:16] != 0) fail($sformatf("counter %h reads %h, above 16 bits", a, value));
        end
        reg_expect(REG_STATUS, 32'h1F, 32'hFFFF_FFFF);
        reg_expect(REG_TILES_IN, 0, 32'hFFFF_FFFF);

        start_case("ahb: core-register read during a core reset with the core clock stopped");
        rst_core_n = 0;
        #(RESET_MIN_NS);
        core_clock_enable = 0;
        #(RESET_MIN_NS);
        ahb_access(0, REG_TILES_MERGED, 0, 3'd2);
        if (!ahb_error) fail("core-register read during a core reset does not get ERROR");
        // one wait state, since every response comes from a flop, then the two ERROR cycles
        if (ahb_cycles > 3) fail($sformatf("core-register read during a core reset takes %0d data cycles", ahb_cycles));
        reg_expect(REG_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF);
        core_clock_enable = 1;
        #(RESET_MIN_NS);
        rst_core_n = 1;
        relink_lanes();
        wait_link_up(3000);

        start_case("ahb: core reset while a core-register read crosses");
        fork
            ahb_access(0, REG_TILES_OUT, 0, 3'd2);
            begin
                repeat (2) @(posedge clk_fab);
                pulse_resets(1, 0, 4'b0000, RESET_MIN_NS);
            end
        join
        relink_lanes();
        wait_link_up(3000);
        reg_expect(REG_TILES_OUT, 0, 32'hFFFF_FFFF);

        start_case("ahb: fabric reset in the middle of a CONFIG write");
        // A transfer offered while the slave is in reset waits, so the write may land before or after the reset:
        // CONFIG holds the old value, the new one or the reset value, each whole
        for (int step = 0; step < 8; step++) begin
            reg_write(REG_CONFIG, CONFIG_RESET);
            fork
                ahb_access(1, REG_CONFIG, 32'h0000_0113, 3'd2);
                begin
                    @(posedge clk_fab);
                    #(fab_period_ns * step + 3.0);
                    pulse_resets(0, 1, 4'b0000, RESET_MIN_NS);
                end
            join
            repeat (3) @(posedge clk_fab);
            reg_read(REG_CONFIG, value);
            $display("ahb: fabric reset %0d fabric cycles into a CONFIG write: CONFIG %h", step, value);
            if (value !== CONFIG_RESET && value !== 32'h0000_0113) begin
                fail($sformatf("CONFIG reads %h after a fabric reset during a write of 00000113 over %h", value,
                               CONFIG_RESET));
            end
        end
        reg_write(REG_IRQ_ENABLE, 32'h3F);
        wait_cycles(200);
        if (dut_requests[p1()] > 1 || dut_requests[p2()] > 1) begin
            $display("ahb: the core restarted the link during the fabric resets (%0d, %0d requests)",
                     dut_requests[p1()], dut_requests[p2()]);
        end

        // the last write may have left die 3 in the core, so the core is reprogrammed in reset
        reconfigure(0, 2, 2);
        queue_tiles(3, 0, 16, 0, 1);
        north_gate_on_peers = 1;
        drain(16 * 700, 1);

        start_case("ahb: a share sum above 4 is written but the core takes 2 and 2");
        reconfigure(0, 3, 3);
        reg_expect(REG_CONFIG, 32'h0000_0330, 32'hFFFF_FFFF);
        peer_starved[p1()] = 1;
        forwarded = east_kind_seen[0];
        queue_tiles(4, 0, 24, 0, 1);
        wait_cycles(6000);
        if (east_kind_seen[0] - forwarded != 2) begin
            fail($sformatf("%0d forwarded tiles on a pool of 2", east_kind_seen[0] - forwarded));
        end
        unstarve(p1(), 100);
        drain(24 * 700, 1);

        start_case("ahb: interrupt from a bad link-control check, masking, write-one-to-clear");
        reg_write(REG_IRQ_STATUS, 32'h3F);
        reg_write(REG_IRQ_ENABLE, 32'h10);
        begin
            control_item_t item;
            item.word = control_word(LINK_CREDIT, p1(), die[1:0], 24'd0);
            item.not_before = core_cycle;
            item.bad_check = 1;
            item.lost = 0;
            control_queue.push_back(item);
        end
        wait_link_up(6000);
        wait_cycles(100);
        reg_read(REG_IRQ_STATUS, value);
        if (!value[IRQ_PROTOCOL] || !value[IRQ_RESTART]) fail($sformatf("IRQ_STATUS %h after a bad link-control word", value));
        if (!ahb_irq) fail("ahb_irq low with the protocol cause enabled");
        reg_write(REG_IRQ_ENABLE, 32'h20);
        wait_cycles(10);
        if (!ahb_irq) fail("ahb_irq low with the restart cause enabled");
        reg_write(REG_IRQ_ENABLE, 32'h0F);
        wait_cycles(10);
        if (ahb_irq) fail("ahb_irq high with its causes masked");
        reg_write(REG_IRQ_STATUS, 32'h10);
        reg_expect(REG_IRQ_STATUS, 32'h20, 32'h30);
        reg_expect(REG_PROTOCOL_ERRORS, 1, 32'hFFFF_FFFF);
    endtask

    // ------------------------------------------------------------------
    // Restart rules from the protocol models
    function automatic string tile_name(input logic [12:0] id);
        return $sformatf("%0d/%0d", tile_row(id), tile_column(id));
    endfunction

    // The peer takes a queued tile back, as though it had been sent before a restart and lost
    function automatic void withdraw(input int peer, input logic [12:0] id);
        foreach (peer_queue[peer][i]) begin
            if (peer_queue[peer][i].id == id) begin
                peer_queue[peer].delete(i);
                return;
            end
        end
        fail($sformatf("bench: no queued tile %s for die %0d to withdraw", tile_name(id), peer));
    endfunction

    task automatic wait_north_done(input logic [12:0] id, input int timeout_cycles);
        longint limit;
        limit = core_cycle + timeout_cycles;
        while (!tiles[tile_key(0, id)].north_done && core_cycle < limit) wait_cycles(4);
        if (!tiles[tile_key(0, id)].north_done) fail($sformatf("bench: local tile %s not taken", tile_name(id)));
    endtask

    task automatic wait_peer_started(input int peer, input logic [12:0] id, input int timeout_cycles);
        longint limit;
        limit = core_cycle + timeout_cycles;
        while (tiles[tile_key(0, id)].fate1 == FATE_UNSENT && core_cycle < limit) wait_cycles(1);
        if (tiles[tile_key(0, id)].fate1 == FATE_UNSENT) begin
            fail($sformatf("bench: die %0d never sent tile %s", peer, tile_name(id)));
        end
    endtask

    task automatic wait_trailer(input logic [12:0] id, input int timeout_cycles);
        longint limit;
        limit = core_cycle + timeout_cycles;
        while (tiles[tile_key(0, id)].trailer1_cycle == 0 && core_cycle < limit) wait_cycles(4);
        if (tiles[tile_key(0, id)].trailer1_cycle == 0) fail($sformatf("bench: no trailer of tile %s", tile_name(id)));
    endtask

    task automatic wait_request(input int peer, input int earlier, input int timeout_cycles);
        longint limit;
        limit = core_cycle + timeout_cycles;
        while (dut_requests[peer] == earlier && core_cycle < limit) wait_cycles(4);
        if (dut_requests[peer] == earlier) begin
            fail($sformatf("no init request to die %0d within %0d cycles", peer, timeout_cycles));
        end
    endtask

    // A bad link-control word restarts the link with both partners, and the given partner misses the init request,
    // so the block goes on waiting for its answer
    task automatic restart_missed_by(input int peer, output longint request_cycle);
        control_item_t item;
        int            requests;
        requests = dut_requests[peer];
        peer_ignore_requests[peer] = 1;
        item.word = control_word(LINK_CREDIT, peer[1:0], die[1:0], 24'd0);
        item.not_before = core_cycle;
        item.bad_check = 1;
        item.lost = 0;
        control_queue.push_back(item);
        wait_request(peer, requests, 1000);
        request_cycle = dut_request_cycle[peer];
        dut_waiting[peer] = 1;
    endtask

    // Partner 1 sent 56/2 before the restart and it was lost. Its status word, with a count from before the
    // restart, reaches the block while the block still waits for partner 1's answer.
    task automatic status_word_while_dropping();
        logic [12:0] id;
        int          key;
        int          counts[4];
        int          credits;
        int          requests;
        int          expected;
        longint      request_cycle;
        longint      limit;
        logic [2:0]  stale_count;
        start_case("restart: while partner 1's packets are dropped, its status word's last ID counts and its count is ignored");
        id = make_tile_id(56, 2);
        key = tile_key(0, id);
        peer_hold_traffic[p1()] = 1;
        peer_status_hold[p1()] = 1;
        north_gate_on_peers = 0;
        queue_tiles(56, 2, 1, 0, 1);
        withdraw(p1(), id);
        tiles[key].fate1 = FATE_LOST;
        peer_last_id[p1()] = id;
        peer_last_frame[p1()] = 0;
        wait_north_done(id, 3000);
        wait_cycles(20);
        error_counts(counts);
        restart_missed_by(p1(), request_cycle);
        requests = dut_requests[p1()];

        stale_count = 3'd5;
        credits = credit_words_to[p1()];
        queue_control(p1(), LINK_STATUS, status_payload(id, 1'b0, stale_count), core_cycle);
        limit = core_cycle + 600;
        while (core_cycle < limit) wait_cycles(4);
        if (!tiles[key].output_done) begin
            fail($sformatf("local tile %s still waits for partner 1 600 cycles after its status word gave %s as the last ID",
                           tile_name(id), tile_name(id)));
        end
        expected = status_credits(1'b1, stale_count, 3'd0);
        if (credit_words_to[p1()] - credits != expected) begin
            fail($sformatf("status word with count %0d during the restart returned %0d credits to partner 1, expected %0d",
                           stale_count, credit_words_to[p1()] - credits, expected));
        end

        // the repeated request is answered, and the next packet is above 56/2
        wait_request(p1(), requests, INIT_RETRY + 400);
        wait_link_up(2000);
        queue_tiles(56, 6, 1, 0, 1);
        peer_hold_traffic[p1()] = 0;
        peer_status_hold[p1()] = 0;
        drain(4000, 1);
        north_gate_on_peers = 1;
        error_counts_expect(counts, 0, 0, 1, 1);
    endtask

    // Partner 1 still flags its next packet after an earlier restart, and that packet crosses the block's own
    // init request on the link
    task automatic flagged_packet_before_answer();
        logic [12:0] stale;
        logic [12:0] fresh;
        int          counts[4];
        int          taken;
        int          later;
        int          requests;
        longint      request_cycle;
        start_case("restart: after our restart, partner 1's flagged packet before its init answer is dropped, and the first flagged one after the answer is taken");
        stale = make_tile_id(57, 2);
        fresh = make_tile_id(57, 6);
        peer_hold_traffic[p1()] = 1;
        peer_status_hold[p1()] = 1;
        north_gate_on_peers = 0;
        queue_tiles(57, 2, 1, 0, 1);
        queue_tiles(57, 6, 1, 0, 1);
        wait_north_done(fresh, 3000);
        wait_cycles(20);
        error_counts(counts);
        read_counter(REG_TILES_IN, taken);
        restart_missed_by(p1(), request_cycle);
        requests = dut_requests[p1()];

        peer_flag_next[p1()] = 1;
        peer_hold_traffic[p1()] = 0;
        wait_peer_started(p1(), stale, 2000);
        peer_hold_traffic[p1()] = 1;
        tiles[tile_key(0, stale)].fate1 = FATE_LOST;
        wait_trailer(stale, 2000);
        wait_cycles(40);
        read_counter(REG_TILES_IN, later);
        if (later - taken != int'(restart_drop_ends(1'b0, 1'b1))) begin
            fail($sformatf("flagged packet %s from partner 1 ahead of its init answer was taken (TILES_IN grew by %0d, expected 0)",
                           tile_name(stale), later - taken));
        end

        wait_request(p1(), requests, INIT_RETRY + 400);
        wait_link_up(2000);
        read_counter(REG_TILES_IN, taken);
        peer_hold_traffic[p1()] = 0;
        wait_trailer(fresh, 3000);
        wait_cycles(40);
        read_counter(REG_TILES_IN, later);
        if (later - taken != int'(restart_drop_ends(1'b1, 1'b1))) begin
            fail($sformatf("flagged packet %s from partner 1 after its init answer: TILES_IN grew by %0d, expected 1",
                           tile_name(fresh), later - taken));
        end
        peer_status_hold[p1()] = 0;
        drain(4000, 1);
        north_gate_on_peers = 1;
        error_counts_expect(counts, 0, 0, 1, 1);
    endtask

    // Status words around a restart that partner 1 starts. Before it, partner 1's count must not be a multiple of 8,
    // or a count carried across the restart would match by chance.
    task automatic count_restarts_at_flag();
        logic [12:0] first;
        logic [12:0] dropped;
        int          counts[4];
        int          credits;
        int          expected;
        int          column;
        int          carried;
        logic [2:0]  block_count;
        start_case("restart: partner 1's packet count restarts at 1 on its flagged packet, checked by status words with the right and a wrong count");
        north_gate_on_peers = 1;
        column = 2;
        while (peer_count[p1()] % 8 == 0 && column < 14) begin
            queue_tiles(59, column, 1, 0, 1);
            drain(3000, 0);
            column += 4;
        end
        first = make_tile_id(59, 14);
        dropped = make_tile_id(59, 18);
        peer_status_hold[p1()] = 1;
        carried = peer_count[p1()];
        peer_send_request(p1());
        wait_link_up(3000);
        error_counts(counts);

        // the local tiles wait, so no merge returns a credit meanwhile
        north_paused = 1;
        queue_tiles(59, 14, 1, 0, 1);
        wait_trailer(first, 3000);
        wait_cycles(40);
        block_count = packet_count_after(3'(carried), 1'b1);
        credits = credit_words_to[p1()];
        peer_send_status(p1());
        wait_cycles(300);
        expected = status_credits(1'b0, 3'(peer_count[p1()]), block_count);
        if (credit_words_to[p1()] - credits != expected) begin
            fail($sformatf("status word with count %0d after the flagged packet returned %0d credits, expected %0d",
                           peer_count[p1()], credit_words_to[p1()] - credits, expected));
        end

        queue_tiles(59, 18, 1, 0, 1);
        set_fault(p1(), dropped, FAULT_DROP);
        wait_peer_started(p1(), dropped, 2000);
        credits = credit_words_to[p1()];
        peer_send_status(p1());
        wait_cycles(300);
        expected = status_credits(1'b0, 3'(peer_count[p1()]), block_count);
        if (credit_words_to[p1()] - credits != expected) begin
            fail($sformatf("status word with count %0d after one packet dropped whole returned %0d credits, expected %0d",
                           peer_count[p1()], credit_words_to[p1()] - credits, expected));
        end
        north_paused = 0;
        peer_status_hold[p1()] = 0;
        drain(4000, 1);
        error_counts_expect(counts, 0, 0, 1, 0);
    endtask

    // Partner 1 misses our request and then restarts its own side. With partner 1 starved, the block's transmit
    // credit shows as the number of forwarded tiles that start.
    task automatic request_as_answer();
        int          counts[4];
        int          requests;
        int          answers;
        int          forwarded;
        int          flagged;
        longint      request_cycle;
        start_case("restart: an init request from partner 1 while we wait for its answer counts as the answer");
        north_gate_on_peers = 1;
        error_counts(counts);
        restart_missed_by(p1(), request_cycle);
        requests = dut_requests[p1()];
        answers = dut_answers[p1()];
        forwarded = east_kind_seen[KIND_LOCAL];
        flagged = east_restart_flags[p1()];
        peer_starved[p1()] = 1;
        queue_tiles(60, 1, 1, 0, 1);
        queue_tiles(60, 3, 1, 0, 1);
        queue_tiles(60, 5, 1, 0, 1);
        wait_cycles(100);
        peer_send_request(p1());
        while (core_cycle < request_cycle + INIT_RETRY + 300) wait_cycles(16);
        if (dut_answers[p1()] - answers != 1) begin
            fail($sformatf("%0d init answers to partner 1's request, expected 1", dut_answers[p1()] - answers));
        end
        if (dut_requests[p1()] != requests) begin
            fail($sformatf("%0d more init requests to partner 1 after its own request ended the wait",
                           dut_requests[p1()] - requests));
        end
        if (east_kind_seen[KIND_LOCAL] - forwarded != effective_share(p1())) begin
            fail($sformatf("%0d forwarded tiles to partner 1 on the credit of its request, expected its share %0d",
                           east_kind_seen[KIND_LOCAL] - forwarded, effective_share(p1())));
        end
        if (east_restart_flags[p1()] - flagged != 1) begin
            fail($sformatf("%0d tiles to partner 1 with the restart flag, expected 1", east_restart_flags[p1()] - flagged));
        end
        reg_expect(REG_STATUS, 32'h0, 32'h60);
        unstarve(p1(), 100);
        drain(4000, 1);
        error_counts_expect(counts, 0, 0, 0, 1);
    endtask

    // A tile for p2 or p1 has left the peer's queue
    task automatic wait_sent(input int peer, input logic [12:0] id, input int timeout_cycles);
        longint limit;
        int     key;
        key = tile_key(0, id);
        limit = core_cycle + timeout_cycles;
        while ((peer == p2() ? tiles[key].fate2 : tiles[key].fate1) == FATE_UNSENT && core_cycle < limit) begin
            wait_cycles(1);
        end
        if ((peer == p2() ? tiles[key].fate2 : tiles[key].fate1) == FATE_UNSENT) begin
            fail($sformatf("bench: die %0d never sent tile %s", peer, tile_name(id)));
        end
    endtask

    // One try of the race between partner 1's init request and the forwarded tile that waits for its credit.
    // Partner 1 is starved with a share of 1, so local tile 5 of the row waits on north. Local tile 4 merges in
    // both rounds and releases partner 2's slot about when partner 2's CRC-failed packet ends, partner 1's request
    // follows that packet after some idle words, and partner 2's packet of the wrong kind releases its slot at the
    // header right behind the request. These releases go ahead of the answer in the credit queue.
    task automatic init_word_race(input int row, input int idle_words, input int delay);
        logic [12:0] held;
        logic [12:0] kept;
        logic [12:0] forwarded;
        logic [12:0] failed;
        logic [12:0] wrong;
        int          answers;
        int          flagged;
        longint      start;
        longint      limit;
        held = make_tile_id(row, 1);
        kept = make_tile_id(row, 4);
        forwarded = make_tile_id(row, 5);
        failed = make_tile_id(row, 8);
        wrong = make_tile_id(row, 12);
        north_gate_on_peers = 0;
        peer_starved[p1()] = 1;
        peer_hold_traffic[p2()] = 1;
        queue_tiles(row, 1, 1, 0, 1);
        wait_north_done(held, 2000);
        north_paused = 1;
        queue_tiles(row, 4, 2, 0, 1);
        queue_tiles(row, 8, 1, 0, 1);
        queue_tiles(row, 12, 1, 0, 1);
        set_fault(p2(), failed, FAULT_CRC);
        set_fault(p2(), wrong, FAULT_KIND);

        // partner 1's tile, then partner 2's, are stored before the local tile comes
        wait_sent(p1(), kept, 2000);
        peer_hold_traffic[p1()] = 1;
        peer_hold_traffic[p2()] = 0;
        wait_sent(p2(), kept, 2000);
        peer_hold_traffic[p2()] = 1;
        wait_cycles(400);
        north_paused = 0;
        while (!tiles[tile_key(0, kept)].north_started) wait_cycles(1);
        start = tiles[tile_key(0, kept)].north_first_cycle;
        while (core_cycle < start + delay) wait_cycles(1);
        peer_hold_traffic[p2()] = 0;
        wait_sent(p2(), failed, 400);
        for (int i = 0; i < idle_words; i++) begin
            control_item_t item;
            item.word = control_word(LINK_STATUS, p1(), die[1:0], 24'd0);
            item.not_before = core_cycle;
            item.bad_check = 0;
            item.lost = 1;
            control_queue.push_back(item);
        end
        answers = dut_answers[p1()];
        flagged = east_restart_flags[p1()];
        peer_send_request(p1());
        limit = core_cycle + 1000;
        while (east_restart_flags[p1()] == flagged && core_cycle < limit) wait_cycles(1);
        if (dut_answers[p1()] == answers || east_restart_flags[p1()] == flagged) begin
            fail($sformatf("no init answer or no flagged tile to partner 1 after its request (%0d idle words)", idle_words));
        end else begin
            if (idle_words == 10) control_latency = int'(dut_answer_cycle[p1()] - request_produced) - 2;
            $display("bench: %0d idle words: init answer to die %0d at cycle %0d, first beat of flagged tile %s at cycle %0d (%0d later)",
                     idle_words, p1(), dut_answer_cycle[p1()], tile_name(forwarded), flagged_beat_cycle[p1()],
                     flagged_beat_cycle[p1()] - dut_answer_cycle[p1()]);
        end
        unstarve(p1(), 50);
        peer_hold_traffic[p1()] = 0;
        drain(6000, 1);
        north_gate_on_peers = 1;
    endtask

    task automatic init_word_before_flagged_tile();
        int delay;
        start_case("restart: partner 1's init request among slot releases for partner 2, with a forwarded tile waiting for credit; the answer leaves before the flagged tile's first beat");
        if (!$value$plusargs("race_delay=%d", delay)) delay = 215;
        reconfigure(0, 1, 3);
        for (int words = 0; words <= 10; words++) begin
            init_word_race(10 + words, words, delay);
        end
    endtask

    // Partner 1 misses our request and answers it only when the repeat is due, with partner 2's releases around it.
    // An answer that comes first ends the wait. Once the repeat has taken the next restart number, the answer to the
    // first request must not end the wait: no flagged tile follows it, and partner 1, which then takes the repeat as
    // a new restart and answers it, gets the flagged tile after that answer, with the repeat before its first beat.
    task automatic repeated_request_before_flagged_tile();
        logic [12:0] forwarded;
        logic [12:0] failed;
        logic [12:0] wrong;
        longint      request_cycle;
        longint      target;
        int          requests;
        int          flagged;
        int          idle_words;
        longint      limit;
        logic [1:0]  first_number;
        start_case("restart: partner 1's answer arrives as our repeated request is queued, among slot releases for partner 2; the repeat leaves before the flagged tile's first beat");
        failed = make_tile_id(30, 4);
        wrong = make_tile_id(30, 8);
        forwarded = make_tile_id(30, 9);
        north_gate_on_peers = 0;
        peer_hold_traffic[p1()] = 1;
        peer_hold_traffic[p2()] = 1;
        queue_tiles(30, 4, 1, 0, 1);
        queue_tiles(30, 8, 1, 0, 1);
        wait_north_done(wrong, 2000);
        set_fault(p2(), failed, FAULT_CRC);
        set_fault(p2(), wrong, FAULT_KIND);
        restart_missed_by(p1(), request_cycle);
        peer_ignore_requests[p1()] = 1;
        requests = dut_requests[p1()];
        flagged = east_restart_flags[p1()];
        queue_tiles(30, 9, 1, 0, 1);

        // the repeat is queued INIT_RETRY - 2 cycles after the first request is on the port
        // and the answer is aimed one cycle later. An answer that comes first ends the wait without a repeat.
        target = request_cycle + INIT_RETRY - 2;
        while (core_cycle < target - control_latency - 200) wait_cycles(1);
        peer_hold_traffic[p2()] = 0;
        wait_sent(p2(), failed, 400);
        idle_words = int'(real'(target + 1 - control_latency - core_cycle) / LANE_SLOT_CYCLES) - 130;
        for (int i = 0; i < idle_words; i++) begin
            control_item_t item;
            item.word = control_word(LINK_STATUS, p1(), die[1:0], 24'd0);
            item.not_before = core_cycle;
            item.bad_check = 0;
            item.lost = 1;
            control_queue.push_back(item);
        end
        peer_take_request(p1());
        peer_ignore_requests[p1()] = 1;
        control_queue[control_queue.size() - 1].not_before = core_cycle;
        first_number = dut_request_number[p1()];
        limit = core_cycle + 1000;
        while (east_restart_flags[p1()] == flagged && core_cycle < limit) wait_cycles(1);
        if (dut_requests[p1()] == requests) begin
            if (east_restart_flags[p1()] == flagged) begin
                fail($sformatf("no flagged tile to partner 1 after its answer"));
            end else begin
                $display("bench: the answer from die %0d came before the repeat was due, first beat of flagged tile %s at cycle %0d",
                         p1(), tile_name(forwarded), flagged_beat_cycle[p1()]);
            end
        end else if (east_restart_flags[p1()] != flagged) begin
            fail($sformatf("flagged tile %s to partner 1 at cycle %0d after the answer to the request before the repeat at cycle %0d",
                           tile_name(forwarded), flagged_beat_cycle[p1()], dut_request_cycle[p1()]));
        end else begin
            $display("bench: repeated request to die %0d at cycle %0d (%0d after the first) with restart number %0d, the answer with %0d ignored",
                     p1(), dut_request_cycle[p1()], dut_request_cycle[p1()] - request_cycle, dut_request_number[p1()],
                     first_number);
            if (dut_request_number[p1()] == first_number) begin
                fail($sformatf("repeated request to die %0d carries the first request's restart number %0d", p1(), first_number));
            end
            peer_ignore_requests[p1()] = 0;
            peer_take_request(p1());
            limit = core_cycle + 1000;
            while (east_restart_flags[p1()] == flagged && core_cycle < limit) wait_cycles(1);
            if (east_restart_flags[p1()] == flagged) begin
                fail($sformatf("no flagged tile to partner 1 after its answer to the repeat"));
            end else begin
                $display("bench: first beat of flagged tile %s at cycle %0d", tile_name(forwarded), flagged_beat_cycle[p1()]);
                if (dut_request_cycle[p1()] >= flagged_beat_cycle[p1()]) begin
                    fail($sformatf("repeated request to die %0d at cycle %0d, not before the first beat of flagged tile %s at cycle %0d",
                                   p1(), dut_request_cycle[p1()], tile_name(forwarded), flagged_beat_cycle[p1()]));
                end
            end
        end
        peer_ignore_requests[p1()] = 0;
        peer_hold_traffic[p1()] = 0;
        drain(6000, 1);
        north_gate_on_peers = 1;
    endtask

    // The half period is rounded to the time precision, so the period is measured from a reference edge
    function automatic realtime core_edge_at(input longint cycle);
        return core_cycle_time + real'(cycle - core_cycle) * (core_cycle_time - reference_time)
                                 / real'(core_cycle - reference_cycle);
    endfunction

    function automatic realtime slot_time(input int n);
        return last_slot_time + real'(n - last_slot_index) * lane_period_ns;
    endfunction

    function automatic bit marker_slot(input int n);
        int first;
        first = last_marker_slot + marker_interval;
        return n >= first && (n - first) % marker_interval == 0;
    endfunction

    function automatic int next_free_slot(input int n);
        while (marker_slot(n)) n++;
        return n;
    endfunction

    // Core cycle in which a link-control word from lane slot n is decoded, for the middle of the given lags. A bad
    // word, which restarts the link, has a lag of its own.
    function automatic longint decode_cycle(input int n, input real low, input real high);
        real cycles;
        cycles = (slot_time(n) + (low + high) / 2.0 - core_cycle_time) * real'(core_cycle - reference_cycle)
                 / (core_cycle_time - reference_time);
        return core_cycle + longint'($ceil(cycles));
    endfunction

    // Margin, in ns of lag, by which the decode of slot n stays in its predicted cycle
    function automatic real decode_margin(input int n, input real low, input real high);
        real arrival;
        longint cycle;
        arrival = slot_time(n) + (low + high) / 2.0;
        cycle = decode_cycle(n, low, high);
        return (arrival - core_edge_at(cycle - 1) < core_edge_at(cycle) - arrival)
               ? arrival - core_edge_at(cycle - 1) : core_edge_at(cycle) - arrival;
    endfunction

    // Lane slot whose word is decoded in the given cycle, with the next free slot decoded one cycle later, or -1
    function automatic int slot_for_cycle(input longint cycle);
        int middle;
        middle = last_slot_index + int'((core_edge_at(cycle) - (decode_lag_low + decode_lag_high) / 2.0 - last_slot_time)
                                        / lane_period_ns);
        for (int n = middle - 3; n <= middle + 3; n++) begin
            if (!marker_slot(n) && decode_cycle(n, decode_lag_low, decode_lag_high) == cycle
                    && decode_cycle(next_free_slot(n + 1), decode_lag_low, decode_lag_high) == cycle + 1) begin
                return n;
            end
        end
        return -1;
    endfunction

    function automatic void narrow_lag(input longint decoded, input realtime produced, inout real lag_low,
                                       inout real lag_high);
        real low;
        real high;
        low = core_edge_at(decoded - 1) - produced;
        high = core_edge_at(decoded) - produced;
        if (low > lag_low) lag_low = low;
        if (high < lag_high) lag_high = high;
        if (lag_low >= lag_high) begin
            lag_low = low;
            lag_high = high;
        end
    endfunction

    // Partner 1 missed our request and sends its own just as our repeat is due, and partner 2's request follows in
    // the next lane word. A request of ours that is still in the credit queue when partner 1's request ends the wait
    // must be dropped. Had it left after our answer, partner 1 would take it as a new restart and set its count for
    // us back to the full share while its flagged packet holds one of our slots. So no request to partner 1 may
    // follow our answer, partner 1's held tile goes with the restart flag right after the answer and must be taken,
    // the next request to partner 1 carries the number after the last one that left, and PROTOCOL_ERRORS counts
    // only the bad word. Each word is decoded at the first core edge after its lane slot plus a lag, which every
    // decoded word narrows down. The bad word that starts the restart goes in the slot that leaves both requests the
    // widest margin. The try has landed when partner 1's request was decoded no earlier than the cycle in which the
    // repeat falls due and no repeat left.
    task automatic request_meets_repeat(input int row, output bit landed);
        logic [12:0] failed;
        logic [12:0] forwarded;
        control_item_t item;
        longint      request_cycle;
        longint      target;
        longint      answer_cycle;
        int          requests;
        int          answers;
        int          flagged;
        int          counts[4];
        bit          number_known;
        logic [1:0]  last_number;
        int          bad_slot;
        int          aim_slot;
        int          idle_words;
        int          best_words;
        real         best_margin;
        longint      decoded;
        longint      limit;
        failed = make_tile_id(row, 4);
        forwarded = make_tile_id(row, 9);
        north_gate_on_peers = 0;
        peer_hold_traffic[p1()] = 1;
        peer_hold_traffic[p2()] = 1;
        queue_tiles(row, 4, 1, 0, 1);
        wait_north_done(failed, 2000);
        set_fault(p2(), failed, FAULT_CRC);
        error_counts(counts);
        limit = core_cycle + 2000;
        while ((control_queue.size() > 0 || packet_active) && core_cycle < limit) wait_cycles(1);

        // the bad word, after the idle words that give the best margin
        best_words = 0;
        best_margin = -1.0;
        bad_slot = last_slot_index + 1;
        for (int words = 0; words < 4; words++) begin
            bad_slot = next_free_slot(bad_slot);
            aim_slot = slot_for_cycle(decode_cycle(bad_slot, restart_lag_low, restart_lag_high) + INIT_RETRY);
            if (aim_slot >= 0) begin
                real margin;
                real other;
                margin = decode_margin(bad_slot, restart_lag_low, restart_lag_high);
                other = decode_margin(aim_slot, decode_lag_low, decode_lag_high);
                if (other < margin) margin = other;
                other = decode_margin(next_free_slot(aim_slot + 1), decode_lag_low, decode_lag_high);
                if (other < margin) margin = other;
                if (margin > best_margin) begin
                    best_margin = margin;
                    best_words = words;
                end
            end
            bad_slot++;
        end
        for (int i = 0; i < best_words; i++) begin
            item.word = control_word(LINK_STATUS, p1(), die[1:0], 24'd0);
            item.not_before = core_cycle;
            item.bad_check = 0;
            item.lost = 1;
            control_queue.push_back(item);
        end
        number_known = dut_request_seen[p1()];
        last_number = dut_request_number[p1()];
        requests = dut_requests[p1()];
        peer_ignore_requests[p1()] = 1;
        item.word = control_word(LINK_CREDIT, p1(), die[1:0], 24'd0);
        item.not_before = core_cycle;
        item.bad_check = 1;
        item.lost = 0;
        control_queue.push_back(item);
        wait_request(p1(), requests, 1000);
        request_cycle = dut_request_cycle[p1()];
        if (number_known && dut_request_number[p1()] != last_number + 2'd1) begin
            fail($sformatf("init request to die %0d carries restart number %0d after %0d, the last that left: a dropped request must leave no gap",
                           p1(), dut_request_number[p1()], last_number));
        end
        dut_waiting[p1()] = 1;
        narrow_lag(request_cycle - 2, control_produced_time, restart_lag_low, restart_lag_high);
        peer_ignore_requests[p1()] = 1;
        requests = dut_requests[p1()];
        answers = dut_answers[p1()];
        flagged = east_restart_flags[p1()];
        queue_tiles(row, 9, 1, 0, 1);

        // partner 2's failed packet, idle words, then both requests; the repeat is queued INIT_RETRY - 2 cycles after
        // the first request is on the port
        target = request_cycle + INIT_RETRY - 2;
        while (core_cycle < target - control_latency - 240) wait_cycles(1);
        peer_hold_traffic[p2()] = 0;
        wait_sent(p2(), failed, 400);
        peer_hold_traffic[p2()] = 1;
        aim_slot = slot_for_cycle(target);
        if (aim_slot < 0) begin
            aim_slot = last_slot_index + int'((core_edge_at(target) - (decode_lag_low + decode_lag_high) / 2.0
                                               - last_slot_time) / lane_period_ns);
        end
        idle_words = -130 - control_queue.size();
        for (int n = packet_start_slot; n < aim_slot; n++) begin
            if (!marker_slot(n)) idle_words++;
        end
        for (int i = 0; i < idle_words; i++) begin
            item.word = control_word(LINK_STATUS, p1(), die[1:0], 24'd0);
            item.not_before = core_cycle;
            item.bad_check = 0;
            item.lost = 1;
            control_queue.push_back(item);
        end
        peer_send_request(p1());
        peer_send_request(p2());
        control_queue[control_queue.size() - 2].not_before = core_cycle;
        control_queue[control_queue.size() - 1].not_before = core_cycle;
        peer_hold_traffic[p1()] = 0;

        // With an empty queue the answer is on the port 2 cycles after the request is decoded. From the answer on,
        // partner 1 takes every request of ours, as a partner that has left its own wait does.
        limit = core_cycle + 1000;
        while (dut_answers[p1()] == answers && core_cycle < limit) wait_cycles(1);
        peer_ignore_requests[p1()] = 0;
        while (east_restart_flags[p1()] == flagged && core_cycle < limit) wait_cycles(1);
        landed = 0;
        answer_cycle = dut_answer_cycle[p1()];
        if (east_restart_flags[p1()] == flagged || dut_answers[p1()] == answers) begin
            fail($sformatf("no init answer or no flagged tile to partner 1 after its request"));
        end else begin
            decoded = answer_cycle - 2;
            narrow_lag(decoded, request_produced_time[p1()], decode_lag_low, decode_lag_high);
            if (dut_requests[p1()] == requests) begin
                landed = decoded >= target;
                if (landed) begin
                    $display("bench: partner 1's request %0d cycles after the repeat fell due, answer at cycle %0d, repeat dropped, first beat of flagged tile %s at cycle %0d",
                             decoded - target, answer_cycle, tile_name(forwarded), flagged_beat_cycle[p1()]);
                end else begin
                    $display("bench: partner 1's request %0d cycles before the repeat fell due, answer at cycle %0d, no repeat, first beat of flagged tile %s at cycle %0d",
                             target - decoded, answer_cycle, tile_name(forwarded), flagged_beat_cycle[p1()]);
                end
            end else if (dut_request_cycle[p1()] < answer_cycle) begin
                $display("bench: partner 1's request %0d cycles late, repeated request at cycle %0d, answer at cycle %0d, first beat of flagged tile %s at cycle %0d",
                         decoded - target, dut_request_cycle[p1()], answer_cycle, tile_name(forwarded),
                         flagged_beat_cycle[p1()]);
            end
        end
        peer_hold_traffic[p2()] = 0;
        drain(6000, 1);
        if (dut_requests[p1()] != requests && dut_request_cycle[p1()] > answer_cycle) begin
            fail($sformatf("init request to die %0d at cycle %0d, after our answer to its request at cycle %0d (decoded about cycle %0d, the repeat due at %0d): a request still queued when the partner's request ends the wait must be dropped",
                           p1(), dut_request_cycle[p1()], answer_cycle, answer_cycle - 2, target));
        end
        error_counts_expect(counts, 1, 0, 0, 1);
        north_gate_on_peers = 1;
    endtask

    task automatic request_before_flagged_tile();
        bit          landed;
        int          requests;
        logic [1:0]  last_number;
        control_item_t item;
        start_case("restart: partner 1's init request arrives as our repeated request to it is queued, with partner 2's request right behind; the queued request is dropped and partner 1's flagged packet is taken");
        reference_cycle = core_cycle;
        reference_time = core_cycle_time;
        wait_cycles(200);
        decode_lag_low = real'(control_latency - 2) * core_period_ns;
        decode_lag_high = real'(control_latency + 1) * core_period_ns;
        restart_lag_low = decode_lag_low;
        restart_lag_high = decode_lag_high;
        landed = 0;
        for (int attempt = 0; attempt < 8 && !landed; attempt++) begin
            request_meets_repeat(31 + attempt, landed);
        end
        if (!landed) fail("in 8 tries partner 1's request never arrived while our repeated request to it was queued");

        // the next restart's request follows the last one that left
        requests = dut_requests[p1()];
        last_number = dut_request_number[p1()];
        item.word = control_word(LINK_CREDIT, p1(), die[1:0], 24'd0);
        item.not_before = core_cycle;
        item.bad_check = 1;
        item.lost = 0;
        control_queue.push_back(item);
        wait_request(p1(), requests, 1000);
        if (dut_request_number[p1()] != last_number + 2'd1) begin
            fail($sformatf("init request to die %0d carries restart number %0d after %0d, the last that left: the dropped repeat must leave no gap",
                           p1(), dut_request_number[p1()], last_number));
        end
        wait_link_up(3000);
    endtask

    // Partner 1 sends a second init request one idle word after its first, as it does when our request crossed its
    // first and it restarted again, while a forward for it waits for credit. The first request frees the forward,
    // and the answer to the second must wait behind that tile's first beat. On the RTL from before the init-word
    // interlock the tile starts with the first request and its first beat lands within 3 cycles of the second answer.
    task automatic second_request_before_flagged_tile();
        logic [12:0]   waiting;
        control_item_t item;
        int            forwards;
        int            flagged;
        longint        limit;
        start_case("restart: partner 1's second init request follows its first after one idle word while a forward for it waits for credit; the flagged tile's first beat and the second answer keep their order");
        forwards = effective_share(p1()) + 1;
        waiting = make_tile_id(42, 2 * forwards - 1);
        north_gate_on_peers = 0;
        peer_starved[p1()] = 1;
        for (int i = 0; i < forwards; i++) queue_tiles(42, 2 * i + 1, 1, 0, 1);
        limit = core_cycle + 4000;
        while (peer_held[p1()] < effective_share(p1()) && core_cycle < limit) wait_cycles(1);
        wait_cycles(300);
        if (tiles[tile_key(0, waiting)].output_done) begin
            fail($sformatf("bench: forward %s left although partner 1 holds all its credits", tile_name(waiting)));
        end
        flagged = east_restart_flags[p1()];
        peer_send_request(p1());
        item.word = control_word(LINK_STATUS, p1(), die[1:0], 24'd0);
        item.not_before = core_cycle;
        item.bad_check = 0;
        item.lost = 1;
        item.damage = 0;
        item.answers = 0;
        control_queue.push_back(item);
        peer_send_request(p1());
        limit = core_cycle + 2000;
        while (east_restart_flags[p1()] == flagged && core_cycle < limit) wait_cycles(1);
        if (east_restart_flags[p1()] == flagged) fail("no flagged tile to partner 1 after its two requests");
        unstarve(p1(), 50);
        wait_link_up(3000);
        drain(6000, 1);
        north_gate_on_peers = 1;
    endtask

    // As in the case above, but the status word carries the other frame bit and a last ID below the waiting tile,
    // so only the frame change can lose it
    task automatic status_frame_while_dropping();
        logic [12:0] id;
        int          key;
        int          counts[4];
        int          requests;
        longint      request_cycle;
        longint      limit;
        start_case("restart: while partner 1's packets are dropped, its status word with the other frame bit loses the waiting local tile");
        id = make_tile_id(40, 2);
        key = tile_key(0, id);
        peer_hold_traffic[p1()] = 1;
        peer_status_hold[p1()] = 1;
        north_gate_on_peers = 0;
        queue_tiles(40, 2, 1, 0, 1);
        withdraw(p1(), id);
        tiles[key].fate1 = FATE_LOST;
        wait_north_done(id, 3000);
        wait_cycles(20);
        error_counts(counts);
        restart_missed_by(p1(), request_cycle);
        requests = dut_requests[p1()];
        queue_control(p1(), LINK_STATUS, status_payload(13'd0, 1'b1, 3'd5), core_cycle);
        limit = core_cycle + 600;
        while (core_cycle < limit) wait_cycles(4);
        if (!tiles[key].output_done) begin
            fail($sformatf("local tile %s still waits for partner 1 600 cycles after its status word changed the frame bit",
                           tile_name(id)));
        end
        wait_request(p1(), requests, INIT_RETRY + 400);
        wait_link_up(2000);
        peer_hold_traffic[p1()] = 0;
        peer_status_hold[p1()] = 0;
        drain(4000, 1);
        north_gate_on_peers = 1;
        error_counts_expect(counts, 0, 0, 1, 1);
    endtask

    task automatic test_restart();
        int    requests;
        logic [31:0] status;
        int          counts[4];
        longint      limit;
        // triage aid: only the cases of the init word order and the frame bit
        if ($test$plusargs("init_order_only")) begin
            bring_up(0, 2, 2, 1);
            second_request_before_flagged_tile();
            init_word_before_flagged_tile();
            repeated_request_before_flagged_tile();
            request_before_flagged_tile();
            status_frame_while_dropping();
            return;
        end
        start_case("restart: power-up with die 2 (round-2 partner) late");
        rst_core_n = 0;
        rst_fab_n = 0;
        rst_rx_n = 0;
        link_ready = 0;
        die = 0;
        share_r1 = 2;
        share_r2 = 2;
        reset_peers();
        tiles.delete();
        peer_alive[p2()] = 0;
        #(RESET_MIN_NS);
        rst_fab_n = 1;
        repeat (3) @(posedge clk_fab);
        reg_write(REG_IRQ_ENABLE, 32'h3F);
        rst_rx_n = 4'b1111;
        rst_core_n = 1;
        relink_lanes();
        peer_send_request(p1());
        north_gate_on_peers = 0;
        queue_tiles(50, 0, 32, 0, 1);
        wait_cycles(9000);
        if (dut_requests[p1()] != 0) begin
            fail($sformatf("%0d init requests to partner 1, whose own request ended the wait in the power-up hold",
                           dut_requests[p1()]));
        end
        // the first request when the hold ends, the repeat INIT_RETRY cycles later
        if (dut_requests[p2()] != 2) begin
            fail($sformatf("%0d init requests to the late partner in 9000 cycles after power-up, expected 2",
                           dut_requests[p2()]));
        end else if (dut_request_cycle[p2()] - dut_request_gap[p2()] > hold_end + 64) begin
            fail($sformatf("first init request to the late partner %0d cycles after the power-up hold ended",
                           dut_request_cycle[p2()] - dut_request_gap[p2()] - hold_end));
        end
        if (dut_request_gap[p2()] < INIT_RETRY - 8 || dut_request_gap[p2()] > INIT_RETRY + 64) begin
            fail($sformatf("init requests repeat after %0d cycles, expected %0d", dut_request_gap[p2()], INIT_RETRY));
        end
        reg_read(REG_STATUS, status);
        if (!status[6] || status[5]) fail($sformatf("STATUS %h while waiting for the late partner only", status));
        start_case("restart: the late partner comes up and restarts its side");
        peer_alive[p2()] = 1;
        peer_send_request(p2());
        wait_link_up(2 * INIT_RETRY + 2000);
        drain(32 * 800, 1);
        reg_expect(REG_STATUS, 32'h1F, 32'h7F);

        start_case("restart: answer lost, request repeated");
        north_gate_on_peers = 1;
        queue_tiles(50, 40, 16, 0, 1);
        pulse_resets(1, 0, 4'b0000, RESET_MIN_NS);
        relink_lanes();
        while (!dut_waiting[p1()]) wait_cycles(1);
        // drop the answer that the peer has queued
        foreach (control_queue[i]) begin
            if (control_queue[i].word[3:0] == LINK_INIT_ANSWER && control_queue[i].word[5:4] == p1()) begin
                control_queue[i].lost = 1;
                break;
            end
        end
        requests = dut_requests[p1()];
        wait_cycles(INIT_RETRY + 200);
        if (dut_requests[p1()] != requests + 1) fail($sformatf("%0d repeated requests after a lost answer", dut_requests[p1()] - requests));
        wait_link_up(2000);
        queue_tiles(51, 0, 16, 0, 1);
        drain(16 * 800, 1);

        start_case("restart: partner 1 restarts its side mid-traffic");
        queue_tiles(52, 0, 32, 0, 1);
        wait_tiles_out(6, 6000);
        while (!packet_active) wait_cycles(1);
        peer_send_request(p1());
        wait_link_up(3000);
        drain(32 * 800, 1);

        start_case("restart: core reset while partner 1 holds our credits, both directions resume");
        peer_starved[p1()] = 1;
        queue_tiles(53, 0, 32, 0, 1);
        while (peer_held[p1()] < effective_share(p1())) wait_cycles(1);
        wait_cycles(50);
        pulse_resets(1, 0, 4'b0000, RESET_MIN_NS);
        relink_lanes();
        wait_link_up(3000);
        peer_starved[p1()] = 0;
        peer_withheld[p1()] = 0;
        requests = east_kind_seen[0];
        wait_tiles_out(6, 8000);
        if (east_kind_seen[0] == requests) fail("no forwarded tile to partner 1 after the two-way restart");
        drain(32 * 800, 1);

        start_case("restart: bad link-control check, wrong receiver, unknown type");
        for (int variant = 0; variant < 3; variant++) begin
            control_item_t item;
            requests = dut_requests[p2()];
            item.word = control_word(LINK_CREDIT, p1(), die[1:0], 24'd0);
            if (variant == 1) item.word[7:6] = die ^ 3;
            if (variant == 2) item.word[3:0] = 4'd9;
            item.not_before = core_cycle;
            item.bad_check = (variant == 0);
            item.lost = 0;
            control_queue.push_back(item);
            wait_cycles(600);
            if (dut_requests[p2()] == requests) fail($sformatf("bad link-control word %0d starts no restart", variant));
            wait_link_up(3000);
        end
        read_counter(REG_PROTOCOL_ERRORS, requests);
        if (requests != 3) fail($sformatf("PROTOCOL_ERRORS %0d after three bad link-control words", requests));

        start_case("restart: an init answer that nobody waits for is ignored");
        requests = dut_requests[p1()] + dut_requests[p2()];
        queue_control(p2(), LINK_INIT_ANSWER, 24'd0, core_cycle);
        wait_cycles(600);
        if (dut_requests[p1()] + dut_requests[p2()] != requests) fail("an unexpected init answer restarts the link");
        queue_tiles(54, 0, 16, 0, 1);
        drain(16 * 800, 1);

        // the local tiles are stored and then cleared by a core reset, and the north port goes on past them
        start_case("restart: peer tiles whose local tiles a core reset cleared are released as orphans");
        peer_hold_traffic[p1()] = 1;
        peer_hold_traffic[p2()] = 1;
        north_gate_on_peers = 0;
        queue_tiles(55, 0, 8, 0, 1);
        limit = core_cycle + 6000;
        while ((north_queue.size() > 0 || north_active) && core_cycle < limit) wait_cycles(16);
        if (north_queue.size() > 0 || north_active) fail("bench: north tiles 55/0 to 55/7 not taken");
        wait_cycles(20);
        link_ready = 0;
        pulse_resets(1, 0, 4'b0000, RESET_MIN_NS);
        relink_lanes();
        wait_link_up(6000);
        error_counts(counts);
        peer_hold_traffic[p1()] = 0;
        peer_hold_traffic[p2()] = 0;
        limit = core_cycle + 6000;
        while ((tiles[tile_key(0, make_tile_id(55, 2))].trailer1_cycle == 0
                || tiles[tile_key(0, make_tile_id(55, 4))].trailer2_cycle == 0) && core_cycle < limit) wait_cycles(16);
        wait_cycles(50);
        queue_tiles(55, 8, 8, 0, 1);
        drain(16 * 800, 1);
        north_gate_on_peers = 1;
        error_counts_expect(counts, 0, 0, 6, 0);

        status_word_while_dropping();
        flagged_packet_before_answer();
        count_restarts_at_flag();
        request_as_answer();
        init_word_before_flagged_tile();
        repeated_request_before_flagged_tile();
        request_before_flagged_tile();
        second_request_before_flagged_tile();
        status_frame_while_dropping();
    endtask

    // Two restarts of partner 1 in quick succession, after the double-restart trace of the message model. The block
    // is die 1 and the bench plays die 0, whose two core resets reach the block only as two init requests. Our
    // answer to the first request reaches die 0 after its second request, and carries the first request's restart
    // number, so die 0 ignores it and drops our flagged tile, which comes while it waits. It frees no slot for that
    // tile, and our count for it must stay within its share.
    task automatic test_restart_twice();
        logic [12:0] forwarded;
        logic [12:0] peer_tile;
        int          counts[4];
        int          answers;
        int          taken;
        int          later;
        int          sent;
        int          flagged;
        logic [1:0]  first_answer;
        longint      limit;
        start_case("restart_twice: partner 1 restarts twice, ignores our answer to its first request, and gets no tile over its share");
        bring_up(1, 1, 1, 1);
        north_gate_on_peers = 0;
        peer_starved[p1()] = 1;
        peer_hold_traffic[p1()] = 1;
        peer_status_hold[p1()] = 1;
        forwarded = make_tile_id(20, 0);
        peer_tile = make_tile_id(20, 1);
        queue_tiles(20, 1, 1, 0, 0);
        withdraw(p2(), peer_tile);
        error_counts(counts);
        read_counter(REG_TILES_IN, taken);

        // first restart of die 0
        answers = dut_answers[p1()];
        peer_send_request(p1());
        limit = core_cycle + 1000;
        while (dut_answers[p1()] == answers && core_cycle < limit) wait_cycles(1);
        if (dut_answers[p1()] == answers) fail("no init answer to partner 1's first request");

        // our flagged tile to die 0
        flagged = east_restart_flags[p1()];
        queue_tiles(20, 0, 1, 0, 1);
        wait_tiles_out(1, 2000);
        while (east_active) wait_cycles(1);
        if (east_restart_flags[p1()] == flagged) begin
            fail($sformatf("tile %s to partner 1 lacks the restart flag", tile_name(forwarded)));
        end

        // Second restart of die 0, and our first answer, still on its way, reaches it with the old number
        first_answer = dut_answer_number[p1()];
        peer_send_request(p1());
        peer_take_answer(p1(), first_answer);
        if (!peer_wait_answer[p1()]) fail("bench: partner 1 took our answer to its first request as the answer to its second");

        // die 0's flagged tile after our answer to its second request
        peer_hold_traffic[p1()] = 0;
        wait_sent(p1(), peer_tile, 2000);
        peer_hold_traffic[p1()] = 1;
        wait_trailer(peer_tile, 2000);
        wait_cycles(60);
        read_counter(REG_TILES_IN, later);
        if (later - taken != 1) begin
            fail($sformatf("flagged tile %s from partner 1 after its second request: TILES_IN grew by %0d, expected 1",
                           tile_name(peer_tile), later - taken));
        end

        // Die 0 holds none of our tiles and frees none, so at most its share may start
        sent = east_kind_seen[KIND_LOCAL];
        queue_tiles(20, 2, 1, 0, 1);
        queue_tiles(20, 4, 1, 0, 1);
        limit = core_cycle + 2000;
        while (east_kind_seen[KIND_LOCAL] - sent < 2 && core_cycle < limit) wait_cycles(4);
        sent = east_kind_seen[KIND_LOCAL] - sent;
        if (sent > effective_share(p1())) begin
            fail($sformatf("%0d forwarded tiles to partner 1 with none of its slots freed after its last credit, above its share %0d",
                           sent, effective_share(p1())));
        end

        unstarve(p1(), 100);
        peer_hold_traffic[p1()] = 0;
        peer_status_hold[p1()] = 0;
        drain(4000, 1);
        north_gate_on_peers = 1;
        error_counts_expect(counts, 0, 0, 1, 0);
    endtask

    // ------------------------------------------------------------------
    // Link cases: restarts that meet merges and started tiles, damaged link-control flits, deskew after resets

    // Ports watched for the whole links run. A tile to a partner whose first beat follows an init word for that
    // partner must carry the restart flag, or the partner drops it and restarts once more.
    bit links_init_pending[4];
    bit links_check_results;

    task automatic watch_link_ports();
        forever begin
            @(negedge clk_core);
            if (!rst_core_n || core_in_reset) begin
                for (int q = 0; q < 4; q++) links_init_pending[q] = 0;
                continue;
            end
            if (tx_credit_init) links_init_pending[tx_credit_peer] = 1;
            if (tx_valid && tx_ready && tx_first) begin
                int destination;
                int key;
                destination = tx_header[19:18];
                key = tile_key(tx_header[13], tx_header[12:0]);
                if (tx_header[15:14] != KIND_FINAL) begin
                    if (links_init_pending[destination] && !tx_header[21]) begin
                        fail($sformatf("tile %s kind %0d to die %0d has its first beat after an init word for die %0d and lacks the restart flag, so the partner drops it",
                                       tile_name(tx_header[12:0]), tx_header[15:14], destination, destination));
                    end
                    links_init_pending[destination] = 0;
                end
                if (links_check_results && tx_header[15:14] == KIND_ROUND1 && tx_header[20] && tiles.exists(key)
                        && tiles[key].fate1 == FATE_GOOD && !tiles[key].flag1) begin
                    fail($sformatf("round-1 result %s carries the error flag although partner 1's packet came whole after its restart: its slot was freed while an earlier merge still read it",
                                   tile_name(tx_header[12:0])));
                end
            end
        end
    endtask

    // Fresh start for each case, so that a case also runs alone. A packet on the lanes ends first, and a tile on
    // the north port is abandoned, since the core reset of the bring-up cuts it.
    task automatic links_bring_up(input int die_id, input int share1, input int share2);
        longint limit;
        for (int q = 0; q < 4; q++) peer_hold_traffic[q] = 1;
        limit = core_cycle + 400;
        while (packet_active && core_cycle < limit) wait_cycles(1);
        north_queue.delete();
        north_active = 0;
        north_resume = 0;
        north_paused = 0;
        north_gate_on_peers = 1;
        tx_ready_hold = 0;
        links_check_results = 0;
        marker_interval = 256;
        marker_spacing_high = 0;
        bring_up(die_id, share1, share2, 1);
    endtask

    // Words that the partners' link layer sends as idles, to place the next link-control word
    function automatic void queue_idle_words(input int count);
        for (int i = 0; i < count; i++) begin
            control_item_t item;
            item.word = control_word(LINK_STATUS, p1(), die[1:0], 24'd0);
            item.not_before = core_cycle;
            item.bad_check = 0;
            item.lost = 1;
            item.damage = 0;
            control_queue.push_back(item);
        end
    endfunction

    // The partner frees one of our tiles that it holds while starved
    function automatic void free_one_held(input int peer);
        peer_withheld[peer]--;
        peer_held[peer]--;
        queue_control(peer, LINK_CREDIT, 24'd0, core_cycle);
    endfunction

    task automatic wait_output_done(input logic [12:0] id, input int timeout_cycles);
        longint limit;
        limit = core_cycle + timeout_cycles;
        while (!tiles[tile_key(0, id)].output_done && core_cycle < limit) wait_cycles(4);
        if (!tiles[tile_key(0, id)].output_done) begin
            fail($sformatf("bench: tile %s never left on the east port", tile_name(id)));
        end
    endtask

    // Next marker on every lane in lanes after slot after, as sent on the ports
    task automatic wait_marker_on(input bit [3:0] lanes, input int after, output int slot);
        longint limit;
        bit     seen;
        limit = core_cycle + 6000;
        do begin
            @(posedge rxclk[0]);
            seen = 1;
            for (int k = 0; k < 4; k++) begin
                if (lanes[k] && marker_slot_seen[k] <= after) seen = 0;
            end
        end while (!seen && core_cycle < limit);
        slot = after;
        for (int k = 0; k < 4; k++) begin
            if (lanes[k] && marker_slot_seen[k] > slot) slot = marker_slot_seen[k];
        end
        if (!seen) fail($sformatf("bench: no marker after slot %0d on lanes %b", after, lanes));
    endtask

    // Die 0 keeps the columns 2 mod 4 in round 1 and streams their results to partner 2. Partner 1's packet is the
    // last operand of each, and its init request follows that packet after 0 or 1 idle words, which decodes it one
    // to three cycles after the packet's trailer, about when the merge of the packet's slot starts. The lane and
    // core clocks drift from try to try, so some try lands in that very cycle. Partner 1's next packet, flagged
    // after our answer, must then take another slot.
    localparam int MERGE_START_TRIES = 8;

    task automatic restart_at_merge_start();
        logic [12:0] id;
        int          answers;
        int          failures_before;
        longint      limit;
        start_case("links: partner 1's init request decoded as the merge of its last packet starts; that slot stays in use until the merge has read it");
        links_bring_up(0, 2, 2);
        north_gate_on_peers = 0;
        peer_status_hold[p1()] = 1;
        peer_status_hold[p2()] = 1;
        peer_hold_traffic[p1()] = 1;
        links_check_results = 1;
        for (int i = 0; i < MERGE_START_TRIES + 2; i++) queue_tiles(24, 2 + 4 * i, 1, 0, 1);
        failures_before = failures;
        for (int attempt = 0; attempt < MERGE_START_TRIES && failures == failures_before; attempt++) begin
            id = make_tile_id(24, 2 + 4 * attempt);
            wait_north_done(id, 3000);
            peer_hold_traffic[p1()] = 0;
            wait_sent(p1(), id, 2000);
            peer_hold_traffic[p1()] = 1;
            queue_idle_words(attempt % 2);
            answers = dut_answers[p1()];
            peer_send_request(p1());
            limit = core_cycle + 1000;
            while (dut_answers[p1()] == answers && core_cycle < limit) wait_cycles(1);
            if (dut_answers[p1()] == answers) fail("no init answer to partner 1's request");
        end
        peer_hold_traffic[p1()] = 0;
        peer_status_hold[p1()] = 0;
        peer_status_hold[p2()] = 0;
        drain(4000, 0);
        links_check_results = 0;
    endtask

    // Die 0 forwards the odd columns to partner 1, which has a share of 1 and holds each tile until the bench
    // frees it. Its credit for the last forward reaches our lanes with lane 2 damaged.
    task automatic damaged_credit_flit();
        logic [12:0]   id;
        control_item_t item;
        int            requests;
        longint        limit;
        string         damage_name[4] = '{"", "its flag bit 0 lost", "0xFB in place of 0x7C", "0xFD in place of 0x7C"};
        start_case("links: a credit flit from partner 1 with different codes on its lanes restarts the link, so its credit is not lost");
        links_bring_up(0, 1, 3);
        wait_hold_over();
        north_gate_on_peers = 0;
        peer_starved[p1()] = 1;
        for (int damage = 1; damage <= 3; damage++) begin
            id = make_tile_id(25, 2 * damage - 1);
            queue_tiles(25, 2 * damage - 1, 1, 0, 1);
            wait_output_done(id, 2000);
            limit = core_cycle + 1000;
            while (peer_withheld[p1()] == 0 && core_cycle < limit) wait_cycles(1);
            requests = dut_requests[p1()];
            peer_withheld[p1()]--;
            peer_held[p1()]--;
            item.word = control_word(LINK_CREDIT, p1(), die[1:0], 24'd0);
            item.not_before = core_cycle;
            item.bad_check = 0;
            item.lost = 0;
            item.damage = damage;
            control_queue.push_back(item);
            limit = core_cycle + 400;
            while (dut_requests[p1()] == requests && core_cycle < limit) wait_cycles(4);
            if (dut_requests[p1()] == requests) begin
                fail($sformatf("credit flit from partner 1 with lane 2's word damaged (%s) was dropped without a link restart, so its credit is lost",
                               damage_name[damage]));
                return;
            end
            wait_link_up(2000);
        end
        queue_tiles(25, 7, 1, 0, 1);
        queue_tiles(25, 9, 1, 0, 1);
        unstarve(p1(), 50);
        drain(3000, 0);
    endtask

    // An idle link, markers every 150 words. The lanes in early come out of reset between two markers, those in
    // late only after the next marker has passed the others, so the first marker common to the four lanes is the
    // one after that. The block must align on it, and the partners' init answers must get through.
    task automatic lane_resets_across_marker(input string name, input bit [3:0] early, input bit [3:0] late);
        int          losses_before;
        int          restarts_before;
        int          losses;
        int          restarts;
        int          marker;
        longint      limit;
        longint      ready_cycle;
        logic [31:0] status;
        start_case(name);
        links_bring_up(1, 2, 2);
        wait_hold_over();
        marker_interval = 150;
        wait_cycles(100);
        read_counter(REG_ALIGN_LOSSES, losses_before);
        read_counter(REG_LINK_RESTARTS, restarts_before);
        wait_marker_on(4'b1111, marker_slot_seen[3], marker);
        #(lane_period_ns * 4);
        link_ready = 0;
        for (int k = 0; k < 4; k++) begin
            if (early[k] || late[k]) rst_rx_n[k] = 0;
        end
        #(RESET_MIN_NS);
        markers_held = 0;
        for (int k = 0; k < 4; k++) begin
            if (early[k]) rst_rx_n[k] = 1;
        end
        wait_marker_on(~late, marker, marker);
        #(lane_period_ns * 8);
        for (int k = 0; k < 4; k++) begin
            if (late[k]) rst_rx_n[k] = 1;
        end
        wait_marker_on(4'b1111, marker, marker);
        limit = core_cycle + longint'(real'(marker_interval) * LANE_SLOT_CYCLES) - 40;
        #(lane_period_ns * 8);
        link_ready = 1;
        ready_cycle = core_cycle;

        // on an idle link the markers that the lane in reset missed time out, so deskew locks before the next marker
        status = 0;
        while (!status[4] && core_cycle < limit) reg_read(REG_STATUS, status);
        if (!status[4]) begin
            fail($sformatf("STATUS %h: deskew not aligned on the first marker common to the four lanes before the next one",
                           status));
        end
        if (core_cycle < ready_cycle + 300) wait_cycles(int'(ready_cycle + 300 - core_cycle));
        reg_read(REG_STATUS, status);
        read_counter(REG_ALIGN_LOSSES, losses);
        read_counter(REG_LINK_RESTARTS, restarts);
        if (status[6:0] != 7'h1F) begin
            fail($sformatf("STATUS %h 300 cycles after the first marker common to the four lanes: not aligned on it, or the partners' init answers lost",
                           status));
        end
        if (losses - losses_before != 1 || restarts - restarts_before != 1) begin
            fail($sformatf("ALIGN_LOSSES +%0d and LINK_RESTARTS +%0d for one lane reset, expected +1 and +1",
                           losses - losses_before, restarts - restarts_before));
        end
    endtask

    bit links_status_words;

    // Lanes running with their skews, markers every 8 to 80 words and status words from both partners, and
    // rst_core_n alone for 200 to 260 ns
    task automatic core_reset_fast_markers();
        string       spacings[3] = '{"8 to 80 words at random", "8 words with 32 after every sixth marker",
                                     "8 to 80 words at random"};
        int          losses;
        int          restarts;
        int          requests1;
        int          requests2;
        real         length;
        longint      limit;
        start_case("links: rst_core_n alone with markers every 8 to 80 words and status words on the lanes; after it ALIGN_LOSSES 0 and LINK_RESTARTS 1");
        links_bring_up(2, 2, 2);
        links_status_words = 1;
        fork
            while (links_status_words) begin
                wait_cycles(40);
                if (link_ready) begin
                    peer_send_status(p1());
                    peer_send_status(p2());
                end
            end
        join_none
        // deskew aligns only on a marker followed by a gap of 32 words or more, which the spacing must leave
        foreach (spacings[i]) begin
            marker_cycle.delete();
            marker_spacing_low = 8;
            marker_spacing_high = 0;
            if (i == 1) begin
                marker_cycle = '{8, 8, 8, 8, 8, 32};
            end else begin
                marker_spacing_high = 80;
            end
            wait_cycles(100);
            length = RESET_MIN_NS + real'(random_range(0, 60));
            requests1 = dut_requests[p1()];
            requests2 = dut_requests[p2()];
            rst_core_n = 0;
            #(1.0);
            markers_held = 0;
            #(length - 1.0);
            rst_core_n = 1;
            limit = core_cycle + 1500;
            while (core_cycle < limit && (dut_requests[p1()] == requests1 || dut_requests[p2()] == requests2
                                          || dut_waiting[p1()] || dut_waiting[p2()])) begin
                wait_cycles(16);
            end
            wait_cycles(200);
            read_counter(REG_ALIGN_LOSSES, losses);
            read_counter(REG_LINK_RESTARTS, restarts);
            if (losses != 0 || restarts != 1) begin
                fail($sformatf("ALIGN_LOSSES %0d and LINK_RESTARTS %0d after a core reset of %0.0f ns with markers every %s, expected 0 and 1",
                               losses, restarts, length, spacings[i]));
                break;
            end
        end
        links_status_words = 0;
        marker_cycle.delete();
        marker_spacing_high = 0;
        marker_interval = 256;
    endtask

    // Markers in pairs, the second 10 words after the first and the next pair 2,000 words later, with the lanes
    // skewed, and rst_core_n alone. The second marker of a pair ends the first one's trial and must be paired next.
    task automatic core_reset_marker_pairs();
        int     losses;
        int     restarts;
        int     requests1;
        int     requests2;
        real    length;
        longint limit;
        start_case("links: rst_core_n alone with markers in pairs 10 words apart and 2,000 words between pairs, lanes skewed; deskew aligns on the second marker of a pair, ALIGN_LOSSES 0 and LINK_RESTARTS 1");
        links_bring_up(2, 2, 2);
        set_lane_skews('{0, 1, 3, 2});
        marker_cycle.delete();
        marker_cycle = '{10, 2000};
        for (int trial = 0; trial < 3; trial++) begin
            wait_cycles(random_range(100, 2600));
            length = RESET_MIN_NS + real'(random_range(0, 60));
            requests1 = dut_requests[p1()];
            requests2 = dut_requests[p2()];
            rst_core_n = 0;
            #(1.0);
            markers_held = 0;
            #(length - 1.0);
            rst_core_n = 1;
            limit = core_cycle + 8000;
            while (core_cycle < limit && (dut_requests[p1()] == requests1 || dut_requests[p2()] == requests2
                                          || dut_waiting[p1()] || dut_waiting[p2()])) begin
                wait_cycles(16);
            end
            if (dut_requests[p1()] == requests1 || dut_requests[p2()] == requests2) begin
                fail($sformatf("no init request within 8000 cycles of a core reset with markers in pairs (trial %0d)", trial));
                break;
            end
            wait_cycles(200);
            read_counter(REG_ALIGN_LOSSES, losses);
            read_counter(REG_LINK_RESTARTS, restarts);
            if (losses != 0 || restarts != 1) begin
                fail($sformatf("ALIGN_LOSSES %0d and LINK_RESTARTS %0d after a core reset with markers in pairs (trial %0d), expected 0 and 1",
                               losses, restarts, trial));
                break;
            end
        end
        marker_cycle.delete();
        set_lane_skews('{0, 0, 0, 0});
        marker_interval = 256;
    endtask

    // tx_ready is low while a forward to partner 1 has started, and a bad link-control flit restarts the link.
    // Then partner 1 starts a restart of its own just after the next forward, flagged, has started, and tx_ready
    // stays low until our answer has left. Partner 1 holds every tile it gets.
    task automatic started_forward_tx_ready_low();
        logic [12:0]   opening;
        logic [12:0]   first;
        logic [12:0]   second;
        logic [12:0]   last;
        control_item_t item;
        int            requests;
        int            answers;
        int            failures_before;
        longint        limit;
        start_case("links: forwards to partner 1 start while tx_ready is low and restarts follow; none reaches partner 1 unflagged after an init word, none over its share");
        links_bring_up(0, 2, 2);
        wait_hold_over();
        north_gate_on_peers = 0;
        peer_starved[p1()] = 1;
        failures_before = failures;
        opening = make_tile_id(26, 1);
        first = make_tile_id(26, 3);
        second = make_tile_id(26, 5);
        last = make_tile_id(26, 9);

        // the opening forward carries the flag of the bring-up's restart
        queue_tiles(26, 1, 1, 0, 1);
        wait_output_done(opening, 1000);
        tx_ready_hold = 1;
        queue_tiles(26, 3, 1, 0, 1);
        limit = core_cycle + 1000;
        while (!tiles[tile_key(0, first)].north_started && core_cycle < limit) wait_cycles(1);
        wait_cycles(4);
        requests = dut_requests[p1()];
        item.word = control_word(LINK_CREDIT, p1(), die[1:0], 24'd0);
        item.not_before = core_cycle;
        item.bad_check = 1;
        item.lost = 0;
        item.damage = 0;
        control_queue.push_back(item);
        limit = core_cycle + 200;
        while (dut_requests[p1()] == requests && core_cycle < limit) wait_cycles(1);
        tx_ready_hold = 0;
        wait_output_done(first, 1000);
        wait_link_up(2000);
        if (failures != failures_before) return;

        // partner 1's own restart just after the flagged forward has started
        queue_tiles(26, 5, 1, 0, 1);
        limit = core_cycle + 1000;
        while (!tiles[tile_key(0, second)].north_started && core_cycle < limit) wait_cycles(1);
        tx_ready_hold = 1;
        answers = dut_answers[p1()];
        peer_send_request(p1());
        limit = core_cycle + 200;
        while (dut_answers[p1()] == answers && core_cycle < limit) wait_cycles(1);
        tx_ready_hold = 0;
        wait_output_done(second, 1000);
        if (failures != failures_before) return;
        queue_tiles(26, 7, 1, 0, 1);
        queue_tiles(26, 9, 1, 0, 1);
        wait_output_done(last, 1500);
        if (failures != failures_before) return;
        unstarve(p1(), 50);
        drain(3000, 0);
    endtask

    // Partner 1 has a share of 1 and holds our forward, and the next forward waits on the north port. Partner 1
    // frees its slot and starts a restart right behind the credit, after 0 to 3 idle words, so that the waiting
    // forward starts in the cycles before the request is decoded.
    task automatic forward_starts_before_request();
        logic [12:0] held;
        logic [12:0] waiting;
        int          failures_before;
        longint      limit;
        start_case("links: a forward starts just before partner 1's init request is decoded; it never reaches partner 1 unflagged after our answer");
        links_bring_up(0, 1, 3);
        north_gate_on_peers = 0;
        peer_starved[p1()] = 1;
        failures_before = failures;
        for (int words = 0; words < 4 && failures == failures_before; words++) begin
            held = make_tile_id(27, 1 + 8 * words);
            waiting = make_tile_id(27, 5 + 8 * words);
            if (peer_withheld[p1()] == 0) begin
                queue_tiles(27, 1 + 8 * words, 1, 0, 1);
                wait_output_done(held, 2000);
                limit = core_cycle + 1000;
                while (peer_withheld[p1()] == 0 && core_cycle < limit) wait_cycles(1);
            end
            queue_tiles(27, 5 + 8 * words, 1, 0, 1);
            wait_cycles(30);
            free_one_held(p1());
            queue_idle_words(words);
            peer_send_request(p1());
            wait_output_done(waiting, 1500);
            wait_link_up(2000);
        end
        if (failures != failures_before) return;
        unstarve(p1(), 50);
        drain(3000, 0);
    endtask

    // Die 0 keeps the columns 2 mod 4 in round 1 and sends their results to partner 2, which has a share of 2 and
    // holds them. The third result is written back to the store. Partner 2 frees a slot while the merge of the
    // fourth reads the store, and starts a restart right behind that credit, so the stored result has started
    // and waits for the read port while our answer to partner 2 leaves.
    task automatic stored_result_behind_merge();
        logic [12:0] stored;
        logic [12:0] merging;
        int          failures_before;
        start_case("links: a stored round-1 result for partner 2 starts and waits behind a merge while our init answer to partner 2 leaves; it never reaches partner 2 unflagged after the answer");
        links_bring_up(0, 2, 2);
        north_gate_on_peers = 0;
        peer_starved[p2()] = 1;
        peer_hold_traffic[p1()] = 1;
        peer_status_hold[p1()] = 1;
        peer_status_hold[p2()] = 1;
        stored = make_tile_id(28, 10);
        merging = make_tile_id(28, 14);
        for (int i = 0; i < 4; i++) queue_tiles(28, 2 + 4 * i, 1, 0, 1);
        wait_north_done(merging, 3000);
        peer_hold_traffic[p1()] = 0;
        wait_sent(p1(), stored, 2000);
        peer_hold_traffic[p1()] = 1;
        wait_trailer(stored, 2000);
        wait_cycles(300);
        peer_hold_traffic[p1()] = 0;
        wait_sent(p1(), merging, 2000);
        peer_hold_traffic[p1()] = 1;
        queue_idle_words(12);
        free_one_held(p2());
        queue_idle_words(2);
        failures_before = failures;
        peer_send_request(p2());
        wait_output_done(stored, 1500);
        wait_link_up(2000);
        if (failures != failures_before) return;
        unstarve(p2(), 50);
        peer_hold_traffic[p1()] = 0;
        peer_status_hold[p1()] = 0;
        peer_status_hold[p2()] = 0;
        drain(3000, 0);
    endtask

    // Shares 1 and 3, the link just restarted by bring-up, and partner 1's first packet, which carries the restart
    // flag, fails its header check. Partner 1 then has no credit, and its link layer sends status words.
    task automatic flagged_packet_header_error();
        logic [12:0] failed;
        logic [12:0] next;
        longint      status_cycle;
        longint      limit;
        start_case("links: partner 1's flagged first packet after a restart fails its header check with a share of 1; the link with partner 1 recovers and later tiles merge");
        links_bring_up(0, 1, 3);
        failed = make_tile_id(29, 2);
        next = make_tile_id(29, 6);
        peer_status_hold[p1()] = 1;
        for (int i = 0; i < 4; i++) queue_tiles(29, 2 + 4 * i, 1, 0, 1);
        set_fault(p1(), failed, FAULT_HEADER);
        wait_sent(p1(), failed, 2000);
        peer_dropped_since_status[p1()] = 0;
        status_cycle = core_cycle + 200;
        // the restart on the header error sends its request only when the power-up hold ends
        limit = ((hold_end > core_cycle) ? hold_end : core_cycle) + 3000;
        while (!tiles[tile_key(0, next)].output_done && core_cycle < limit) begin
            wait_cycles(4);
            if (core_cycle >= status_cycle && !packet_active) begin
                peer_send_status(p1());
                status_cycle = core_cycle + 600;
            end
        end
        if (!tiles[tile_key(0, next)].output_done) begin
            fail($sformatf("partner 1 spent its one credit on its flagged first packet, which failed its header check, and its link does not recover: tile %s still waits 3000 cycles after the power-up hold",
                           tile_name(next)));
            return;
        end
        peer_status_hold[p1()] = 0;
        drain(3000, 0);
    endtask

    // A clean link with markers 600 words apart. rst_core_n is asserted alone for 200 to 260 ns just after a
    // marker, and each partner sends tile 30/0, which die 0 keeps in both rounds, once it has our init request.
    task automatic core_reset_clean_link();
        logic [12:0]  id;
        int           key;
        int           marker;
        int           requests[4];
        int           counts[4];
        int           taken;
        int           losses;
        int           restarts;
        real          length;
        longint       limit;
        logic [31:0]  status;
        queued_tile_t entry;
        int           failures_before;
        start_case("links: rst_core_n alone on a clean link with markers 600 words apart; every answer and packet that the partners send after our init requests reaches the block");
        links_bring_up(0, 2, 2);
        wait_hold_over();
        north_gate_on_peers = 0;
        id = make_tile_id(30, 0);
        key = tile_key(0, id);
        peer_hold_traffic[p1()] = 1;
        peer_hold_traffic[p2()] = 1;
        failures_before = failures;
        queue_tiles(30, 0, 1, 0, 0);
        wait_marker_on(4'b0001, marker_slot_seen[0], marker);
        marker_interval = 600;
        #(lane_period_ns * 10);
        requests[p1()] = dut_requests[p1()];
        requests[p2()] = dut_requests[p2()];
        length = RESET_MIN_NS + real'(random_range(0, 60));
        rst_core_n = 0;
        #(1.0);
        markers_held = 0;
        #(length - 1.0);
        rst_core_n = 1;
        entry.id = id;
        entry.frame = 0;
        entry.fault = FAULT_NONE;
        north_queue.push_back(entry);

        // each partner sends the tile once it has our request
        limit = core_cycle + 2000;
        while ((peer_hold_traffic[p1()] || peer_hold_traffic[p2()]) && core_cycle < limit) begin
            wait_cycles(1);
            if (dut_requests[p1()] != requests[p1()]) peer_hold_traffic[p1()] = 0;
            if (dut_requests[p2()] != requests[p2()]) peer_hold_traffic[p2()] = 0;
        end
        if (core_cycle >= limit) fail("no init request to both partners within 2000 cycles of the core reset");
        limit = core_cycle + 1500;
        while ((tiles[key].trailer1_cycle == 0 || tiles[key].trailer2_cycle == 0) && core_cycle < limit) wait_cycles(4);
        wait_cycles(60);
        read_counter(REG_TILES_IN, taken);
        error_counts(counts);
        reg_read(REG_STATUS, status);
        read_counter(REG_ALIGN_LOSSES, losses);
        read_counter(REG_LINK_RESTARTS, restarts);
        if (taken + counts[0] + counts[1] + counts[3] < 2) begin
            fail($sformatf("2 packets sent by the partners after our init requests, but TILES_IN %0d, CRC_ERRORS %0d, HEADER_ERRORS %0d, PROTOCOL_ERRORS %0d: packets lost without a trace",
                           taken, counts[0], counts[1], counts[3]));
        end
        if (status[6:5] != 2'b00) begin
            fail($sformatf("STATUS %h after the partners answered our init requests: an answer was lost", status));
        end
        if (losses != 0 || restarts != 1) begin
            fail($sformatf("ALIGN_LOSSES %0d and LINK_RESTARTS %0d after the core reset, expected 0 and 1", losses, restarts));
        end
        if (failures != failures_before) return;
        drain(2000, 0);
        marker_interval = 256;
    endtask

    // Bad link-control flits from partner 2 in consecutive lane words
    function automatic void queue_bad_flits(input int count);
        for (int i = 0; i < count; i++) begin
            control_item_t item;
            item.word = control_word(LINK_CREDIT, p2(), die[1:0], 24'd0);
            item.not_before = core_cycle;
            item.bad_check = 1;
            item.lost = 0;
            item.damage = 0;
            item.answers = 0;
            control_queue.push_back(item);
        end
    endfunction

    // Two bad link-control flits a few words apart restart the link twice. The second comes once our init request
    // to partner 1 has left and before its answer, which partner 1 holds back, so it sends no new request, and the
    // answer to the request that stands ends the wait. Until then the forward on the north port must not leave.
    task automatic second_restart_keeps_request();
        logic [12:0]   forwarded;
        control_item_t item;
        int            requests;
        logic [31:0]   status;
        start_case("links: a second bad link-control flit while our init request to partner 1 is unanswered sends partner 1 no new request, and its answer to the request that stands ends the wait");
        links_bring_up(0, 2, 2);
        wait_hold_over();
        north_gate_on_peers = 0;
        forwarded = make_tile_id(31, 1);
        requests = dut_requests[p1()];
        dut_request_numbers[p1()] = "";
        peer_round_trip[p1()] = 400;
        for (int i = 0; i < 2; i++) begin
            if (i == 1) queue_idle_words(4);
            item.word = control_word(LINK_CREDIT, p1(), die[1:0], 24'd0);
            item.not_before = core_cycle;
            item.bad_check = 1;
            item.lost = 0;
            item.damage = 0;
            item.answers = 0;
            control_queue.push_back(item);
        end
        wait_request(p1(), requests, 400);
        queue_tiles(31, 1, 1, 0, 1);
        wait_cycles(250);
        if (dut_requests[p1()] - requests != 1) begin
            fail($sformatf("%0d init requests to partner 1 (numbers%s) for two bad link-control flits, the second while our first request was unanswered: expected 1, since the request that stands is still answered",
                           dut_requests[p1()] - requests, dut_request_numbers[p1()]));
        end
        reg_read(REG_STATUS, status);
        if (!status[5]) fail($sformatf("STATUS %h: the wait for partner 1's answer ended before partner 1 answered", status));
        if (tiles[tile_key(0, forwarded)].output_done) begin
            fail($sformatf("forward %s to partner 1 left before partner 1 answered our init request", tile_name(forwarded)));
        end
        wait_link_up(1000);
        drain(2000, 0);
    endtask

    // A noisy stretch of link: bad link-control flits from partner 2 in consecutive lane words, each of which starts
    // a link restart with both partners, and a round trip of 300 cycles, 150 each way. Each partner takes our first
    // request of the burst and holds any later one. Only the answer to our latest request to a partner may end the
    // wait for it, so STATUS must show the wait for each partner that still holds a request once both have answered
    // the first.
    localparam int BURST_ROUND_TRIP = 300;

    task automatic restart_burst_status(input int flits, input bit gap_after_first, output bit answered);
        int          requests[4];
        int          answers[4];
        longint      limit;
        logic [31:0] status;
        for (int q = 0; q < 4; q++) begin
            requests[q] = dut_requests[q];
            answers[q] = peer_answers_sent[q];
            dut_request_numbers[q] = "";
            peer_round_trip[q] = BURST_ROUND_TRIP;
            peer_take_next[q] = 1;
        end
        if (gap_after_first) begin
            queue_bad_flits(1);
            queue_idle_words(1);
            queue_bad_flits(flits - 1);
        end else begin
            queue_bad_flits(flits);
        end
        limit = core_cycle + BURST_ROUND_TRIP + 600;
        while ((peer_answers_sent[p1()] == answers[p1()] || peer_answers_sent[p2()] == answers[p2()])
               && core_cycle < limit) begin
            wait_cycles(1);
        end
        $display("bench: %0d bad link-control flits: init requests to die %0d numbered%s, to die %0d numbered%s", flits,
                 p1(), dut_request_numbers[p1()], p2(), dut_request_numbers[p2()]);
        answered = core_cycle < limit;
        if (!answered) begin
            fail("bench: no init answer from both partners after the burst of restarts");
            return;
        end
        wait_cycles(40);
        reg_read(REG_STATUS, status);
        if (dut_waiting[p1()] != status[5] || dut_waiting[p2()] != status[6]) begin
            fail($sformatf("STATUS %h after each partner answered the first of our init requests (%0d to partner 1, numbered%s, %0d to partner 2, numbered%s): bits 5 and 6 must show the wait for the answer to the latest request to each, %0d and %0d",
                           status, dut_requests[p1()] - requests[p1()], dut_request_numbers[p1()],
                           dut_requests[p2()] - requests[p2()], dut_request_numbers[p2()], dut_waiting[p1()],
                           dut_waiting[p2()]));
        end
    endtask

    // The partners take the requests that they held and answer them
    task automatic restart_burst_end();
        for (int q = 0; q < 4; q++) peer_round_trip[q] = 0;
        peer_take_held(p1());
        peer_take_held(p2());
        wait_link_up(2000);
    endtask

    // Five flits amid traffic from both partners. Each partner's flagged packet after its first answer, sent alone,
    // must be dropped while we still wait for that partner, and no count may go over its share.
    task automatic restart_burst_traffic();
        int     taken;
        int     later;
        int     expected;
        longint limit;
        string  wait_text;
        bit     answered;
        int     failures_before;
        start_case("links: five bad link-control flits from partner 2 in a row with 150 cycles of link each way; no answer to an earlier init request ends the wait for a later one, and no partner is sent or holds more than its share");
        links_bring_up(0, 2, 2);
        north_gate_on_peers = 0;
        failures_before = failures;
        queue_tiles(32, 0, 16, 0, 1);
        wait_tiles_out(4, 4000);
        wait_hold_over();
        queue_tiles(32, 16, 8, 0, 1);
        peer_hold_traffic[p1()] = 1;
        peer_hold_traffic[p2()] = 1;
        restart_burst_status(5, 0, answered);
        if (!answered) return;

        foreach (peer_hold_traffic[q]) begin
            if (q != p1() && q != p2()) continue;
            read_counter(REG_TILES_IN, taken);
            peer_hold_traffic[q] = 0;
            limit = core_cycle + 600;
            while (!(packet_active && packet_peer == q) && core_cycle < limit) wait_cycles(1);
            peer_hold_traffic[q] = 1;
            if (!(packet_active && packet_peer == q)) begin
                fail($sformatf("bench: partner %0d sent no packet after its answer", q));
                continue;
            end
            while (packet_active) wait_cycles(1);
            wait_cycles(60);
            read_counter(REG_TILES_IN, later);
            expected = dut_waiting[q] ? 0 : 1;
            if (dut_waiting[q]) wait_text = "still wait";
            else wait_text = "no longer wait";
            if (later - taken != expected) begin
                fail($sformatf("flagged packet from die %0d after its answer to our first init request of the burst: TILES_IN grew by %0d, expected %0d, as we %s for the answer to our latest request to it",
                               q, later - taken, expected, wait_text));
            end
        end

        restart_burst_end();
        peer_hold_traffic[p1()] = 0;
        peer_hold_traffic[p2()] = 0;
        if (failures != failures_before) return;
        drain(6000, 1);
    endtask

    // On an idle link, one bad flit, an idle word and four more in a row. The idle word lets partner 2's request of
    // the first restart reach the port, and its next one waits behind partner 1's requests while the next four
    // restarts take numbers, so the last that reaches the port comes four restarts after the first.
    task automatic restart_burst_queued();
        bit answered;
        start_case("links: bad link-control flits from partner 2, one, an idle word and four more; partner 2's init requests wait behind partner 1's while the restarts go on, and no answer to an earlier request ends the wait for a later one");
        links_bring_up(0, 2, 2);
        wait_hold_over();
        restart_burst_status(5, 1, answered);
        if (!answered) return;
        restart_burst_end();
    endtask

    // Restarts bring our last request to partner 1 to number 0, so the next one carries 1, and one more restart
    // sends it. Partner 1 takes it and holds its answer behind a tile of its own, 20 to 200 cycles later all six
    // resets are asserted together for 250 ns, lanes and fabric released first and rst_core_n 150 ns later, and
    // partner 1 holds our first request after the resets while its tile and the old answer go. The CONFIG reset
    // values are die 0 and shares 2 and 2, as programmed here. The old answer must neither end the wait nor let
    // partner 1's flagged packet through.
    task automatic restart_after_die_reset();
        logic [12:0]   flagged;
        int            requests;
        int            answers;
        int            taken;
        int            later;
        int            protocol;
        logic [1:0]    before_number;
        logic [31:0]   status;
        longint        limit;
        start_case("links: all six resets together while partner 1's answer to our init request is on its way; that answer must not end the wait for our first request after the resets, and nothing arrives over a share");
        links_bring_up(0, 2, 2);
        wait_hold_over();
        north_gate_on_peers = 0;
        for (int i = 0; i < 8 && dut_request_number[p1()] != 2'd0; i++) begin
            requests = dut_requests[p1()];
            queue_bad_flits(1);
            wait_request(p1(), requests, 1000);
            wait_link_up(2000);
        end

        flagged = make_tile_id(33, 6);
        queue_tiles(33, 2, 1, 0, 0);
        peer_stall_next(p1());
        peer_take_next[p1()] = 1;
        requests = dut_requests[p1()];
        queue_bad_flits(1);
        wait_request(p1(), requests, 1000);
        before_number = dut_request_number[p1()];
        wait_cycles(random_range(20, 200));

        link_ready = 0;
        requests = dut_requests[p1()];
        rst_rx_n = 4'b0000;
        rst_fab_n = 0;
        rst_core_n = 0;
        #(250.0);
        rst_rx_n = 4'b1111;
        rst_fab_n = 1;
        #(150.0);
        rst_core_n = 1;
        relink_lanes();
        expect_request_at_hold_end(p1(), requests);
        $display("bench: init request to die %0d numbered %0d before all six resets and %0d after them", p1(),
                 before_number, dut_request_number[p1()]);

        // partner 1's held tile and its old answer go, then its flagged packet
        peer_hold_traffic[p2()] = 1;
        wait_cycles(100);
        read_counter(REG_TILES_IN, taken);
        answers = peer_answers_sent[p1()];
        queue_tiles(33, 6, 1, 0, 1);
        peer_stalled[p1()] = 0;
        limit = core_cycle + 1000;
        while (peer_answers_sent[p1()] == answers && core_cycle < limit) wait_cycles(1);
        wait_cycles(40);
        reg_read(REG_STATUS, status);
        if (!status[5]) begin
            fail($sformatf("STATUS %h: partner 1's answer to our init request from before all six resets (number %0d) ended the wait for our request after them (number %0d)",
                           status, before_number, dut_request_number[p1()]));
        end
        wait_sent(p1(), flagged, 1000);
        wait_trailer(flagged, 1000);
        wait_cycles(40);
        read_counter(REG_TILES_IN, later);
        if (later != taken) begin
            fail($sformatf("flagged packet %s from partner 1 after its answer to our request from before the resets was taken (TILES_IN grew by %0d, expected 0) while we wait for the answer to our request after them",
                           tile_name(flagged), later - taken));
        end

        // partner 1 takes our request after the resets
        peer_take_held(p1());
        peer_hold_traffic[p2()] = 0;
        wait_link_up(2000);
        queue_tiles(33, 10, 1, 0, 1);
        drain(6000, 1);
        read_counter(REG_PROTOCOL_ERRORS, protocol);
        if (protocol != 0) begin
            fail($sformatf("PROTOCOL_ERRORS %0d after the reset of all six inputs: partner 1's packets over its share",
                           protocol));
        end
    endtask

    // Die 3 with shares 1 and 3 (or 3 and 1) lends every slot. One partner's only slot holds a tile whose merge has
    // started, and the other partner's slots hold tiles that wait for later operands. A restart with the first
    // partner releases its slot while the merge still reads it, and the tile that the partner sends on the share
    // of the init word that follows must still find a slot, so PROTOCOL_ERRORS stays 0 and the tile merges without
    // the error flag.
    task automatic wait_trailer_of(input int peer, input logic [12:0] id, input int timeout_cycles);
        longint limit;
        int     key;
        key = tile_key(0, id);
        limit = core_cycle + timeout_cycles;
        while ((peer == p2() ? tiles[key].trailer2_cycle : tiles[key].trailer1_cycle) == 0 && core_cycle < limit) begin
            wait_cycles(1);
        end
        if ((peer == p2() ? tiles[key].trailer2_cycle : tiles[key].trailer1_cycle) == 0) begin
            fail($sformatf("bench: no trailer of die %0d's tile %s", peer, tile_name(id)));
        end
    endtask

    task automatic read_slot_protocol(input int peer, input logic [12:0] flagged, input string restart);
        int protocol;
        east_lost_operands.delete(tile_key(0, flagged));
        wait_trailer_of(peer, flagged, 400);
        wait_cycles(40);
        read_counter(REG_PROTOCOL_ERRORS, protocol);
        if (protocol != 0) begin
            fail($sformatf("PROTOCOL_ERRORS %0d after %s: die %0d's flagged tile %s, sent on the share that our init word gave it, found no free slot while the merge still read the slot that the restart released",
                           protocol, restart, peer, tile_name(flagged)));
        end
    endtask

    task automatic read_slot_merged(input int peer, input logic [12:0] flagged, input string restart);
        int key;
        key = tile_key(0, flagged);
        wait_output_done(flagged, 3000);
        while (east_active) wait_cycles(1);
        if (east_lost_operands.exists(key) && east_lost_operands[key] != 0) begin
            fail($sformatf("final tile %s merged with the transparent tile after %s, although die %0d's flagged tile for it came whole",
                           tile_name(flagged), restart, peer));
        end
    endtask

    // Partner 2 holds its three slots with its tiles for the finals 48/3, 48/7 and 48/11, and partner 1 its one
    // slot with T (48/1, whose result goes to partner 2). Partner 1 restarts 0, 30 and 60 cycles after T's trailer,
    // and its flagged tile for the next final follows our answer. Each try moves four columns on, with partner 2
    // topping up its slots.
    task automatic restart_on_read_slot();
        int          delays[3] = '{0, 30, 60};
        int          columns[8] = '{1, 3, 5, 7, 9, 11, 15, 19};
        logic [12:0] merged;
        logic [12:0] flagged;
        string       restart;
        int          failures_before;
        start_case("links: shares 1 and 3 with every slot lent, partner 1 restarts 0 to 60 cycles after its tile T, whose merge reads its only slot; partner 1's flagged tile after our answer is stored and merges without the error flag");
        links_bring_up(3, 1, 3);
        north_gate_on_peers = 0;
        peer_hold_traffic[p1()] = 1;
        failures_before = failures;
        foreach (columns[i]) queue_tiles(48, columns[i], 1, 0, 1);
        foreach (delays[attempt]) begin
            merged = make_tile_id(48, 4 * attempt + 1);
            flagged = make_tile_id(48, 4 * attempt + 3);
            wait_trailer_of(p2(), make_tile_id(48, 4 * attempt + 11), 3000);
            peer_hold_traffic[p1()] = 0;
            wait_sent(p1(), merged, 2000);
            peer_hold_traffic[p1()] = 1;
            wait_trailer_of(p1(), merged, 400);
            wait_cycles(delays[attempt]);
            peer_send_request(p1());
            peer_hold_traffic[p1()] = 0;
            wait_sent(p1(), flagged, 1000);
            peer_hold_traffic[p1()] = 1;
            restart = $sformatf("partner 1's restart %0d cycles after its tile %s", delays[attempt], tile_name(merged));
            read_slot_protocol(p1(), flagged, restart);
            if (failures != failures_before) return;
            read_slot_merged(p1(), flagged, restart);
        end
        peer_hold_traffic[p1()] = 0;
        drain(4000, 1);
    endtask

    // As above with 49/1 as T, but partner 1's flagged tile after our answer (49/3) fails its header check, so the
    // block restarts with partner 1 alone. The link layer holds tx_ready low from T's header to 400 cycles after its
    // trailer, so that the merge of T, streaming to partner 2, stalls and still reads T's slot when that restart
    // comes.
    localparam int READ_SLOT_STALL_CYCLES = 400;

    task automatic restart_alone_on_read_slot();
        int          columns[4] = '{1, 3, 7, 11};
        logic [12:0] merged;
        logic [12:0] damaged;
        logic [12:0] flagged;
        int          requests;
        int          counts[4];
        longint      stall_end;
        int          failures_before;
        start_case("links: shares 1 and 3 with every slot lent, partner 1's flagged tile after its restart fails its header check, and the block restarts with partner 1 alone while the stalled merge of T still reads its only slot; partner 1's flagged tile after that is stored and merges without the error flag");
        links_bring_up(3, 1, 3);
        wait_hold_over();
        north_gate_on_peers = 0;
        peer_hold_traffic[p1()] = 1;
        failures_before = failures;
        error_counts(counts);
        merged = make_tile_id(49, 1);
        damaged = make_tile_id(49, 3);
        flagged = make_tile_id(49, 7);
        foreach (columns[i]) queue_tiles(49, columns[i], 1, 0, 1);
        set_fault(p1(), damaged, FAULT_HEADER);
        wait_trailer_of(p2(), make_tile_id(49, 11), 3000);
        peer_hold_traffic[p1()] = 0;
        wait_sent(p1(), merged, 2000);
        peer_hold_traffic[p1()] = 1;
        tx_ready_hold = 1;
        wait_trailer_of(p1(), merged, 400);
        stall_end = core_cycle + READ_SLOT_STALL_CYCLES;
        requests = dut_requests[p1()];
        peer_send_request(p1());
        peer_hold_traffic[p1()] = 0;
        while (core_cycle < stall_end) wait_cycles(1);
        tx_ready_hold = 0;
        wait_sent(p1(), flagged, 2000);
        peer_hold_traffic[p1()] = 1;
        if (dut_requests[p1()] == requests) begin
            fail($sformatf("no init request to partner 1 after its flagged tile %s failed its header check",
                           tile_name(damaged)));
        end
        read_slot_protocol(p1(), flagged, "the block's restart with partner 1 alone");
        if (failures != failures_before) return;
        read_slot_merged(p1(), flagged, "the block's restart with partner 1 alone");
        peer_hold_traffic[p1()] = 0;
        drain(4000, 1);
        error_counts_expect(counts, 0, 1, 1, 0);
    endtask

    // Shares 3 and 1. Partner 1 holds its three slots with 50/5, 50/7 and 50/9, whose local tiles come later, and
    // partner 2 its one slot with its tile for the final 50/3, whose round-2 merge starts at once. Partner 2 restarts
    // 20 cycles after that tile's trailer, and its flagged tile for the final 50/7 follows our answer.
    task automatic restart_on_read_slot_partner2();
        logic [12:0] merged;
        logic [12:0] flagged;
        int          failures_before;
        start_case("links: shares 3 and 1 with every slot lent, partner 2 restarts just after its tile for a final tile, whose round-2 merge reads its only slot; partner 2's flagged tile after our answer is stored and merges without the error flag");
        links_bring_up(3, 3, 1);
        north_gate_on_peers = 0;
        peer_hold_traffic[p2()] = 1;
        failures_before = failures;
        merged = make_tile_id(50, 3);
        flagged = make_tile_id(50, 7);
        queue_tiles(50, 3, 1, 0, 1);
        for (int column = 5; column <= 9; column += 2) queue_tiles(50, column, 1, 0, 0);
        wait_trailer_of(p1(), make_tile_id(50, 9), 3000);
        peer_hold_traffic[p2()] = 0;
        wait_sent(p2(), merged, 2000);
        peer_hold_traffic[p2()] = 1;
        wait_trailer_of(p2(), merged, 400);
        wait_cycles(20);
        peer_send_request(p2());
        peer_hold_traffic[p2()] = 0;
        wait_sent(p2(), flagged, 1000);
        read_slot_protocol(p2(), flagged, "partner 2's restart 20 cycles after its tile for 50/3");
        if (failures != failures_before) return;
        for (int column = 5; column <= 9; column += 2) frames_north(50, column, 1, 0);
        read_slot_merged(p2(), flagged, "partner 2's restart 20 cycles after its tile for 50/3");
        drain(4000, 1);
    endtask

    // Die 0 at the CONFIG reset values, partner 2 far away on the link: our credit port words reach it 3,400 cycles
    // after they leave, and its words come back at once, a round trip below INIT_RETRY. After traffic from both
    // partners, a bad link-control flit from partner 1 restarts the link. As soon as our request to partner 2 has
    // left, all six resets are asserted together for 250 ns, the lanes and the fabric released first and rst_core_n
    // 150 ns later. Three more follow, each as soon as the request of the restart after the one before has left, or
    // 150 cycles after the lanes are back when none leaves. Partner 2's answers to the requests from before the last
    // reset then come back one by one. None of them may end the wait: STATUS bit 6 stays set, and none of partner 2's
    // packets is taken, until partner 2 has answered our latest request. Partner 1 holds its traffic meanwhile, so
    // TILES_IN counts partner 2's packets alone.
    localparam int FAR_LINK_CYCLES = 3400;
    localparam int DIE_RESETS      = 4;

    task automatic die_reset();
        link_ready = 0;
        rst_rx_n = 4'b0000;
        rst_fab_n = 0;
        rst_core_n = 0;
        #(250.0);
        rst_rx_n = 4'b1111;
        rst_fab_n = 1;
        #(150.0);
        rst_core_n = 1;
        for (int q = 0; q < 4; q++) answer_floor[q] = dut_requests[q];
        relink_lanes();
    endtask

    // The wait for the far partner may end only once it has answered our latest request after the last reset
    function automatic bit far_answered(input int far, input int requests);
        return requests > answer_floor[far] && peer_answer_serial[far] >= requests;
    endfunction

    task automatic far_partner_poll(input int far, output bit ended);
        int          requests;
        logic [31:0] status;
        int          taken;
        requests = dut_requests[far];
        ended = 0;
        ahb_access(0, REG_STATUS, 0, 3'd2);
        if (ahb_error || ahb_aborted) return;
        status = ahb_data;
        ahb_access(0, REG_TILES_IN, 0, 3'd2);
        if (ahb_error || ahb_aborted) return;
        taken = ahb_data;
        if (far_answered(far, requests)) begin
            ended = 1;
            return;
        end
        if (status[4:0] == 5'h1F && !status[6]) begin
            fail($sformatf("STATUS %h: the wait for partner 2 has ended %0d cycles after our latest init request to it (number %0d) left, which takes %0d cycles to reach it; partner 2's last answer returns number %0d, that of an earlier request (requests numbered%s)",
                           status, core_cycle - dut_request_cycle[far], dut_request_number[far], FAR_LINK_CYCLES,
                           peer_answer_number[far], dut_request_numbers[far]));
        end else if (taken != 0) begin
            fail($sformatf("TILES_IN %0d after the last of %0d resets of all six inputs: partner 2's packets were taken %0d cycles after our latest init request to it (number %0d) left, which takes %0d cycles to reach it",
                           taken, DIE_RESETS, core_cycle - dut_request_cycle[far], dut_request_number[far],
                           FAR_LINK_CYCLES));
        end
    endtask

    task automatic die_resets_within_round_trip();
        int     far;
        int     near;
        int     requests;
        int     far_epoch;
        int     protocol;
        bit     ended;
        longint limit;
        control_item_t item;
        int     failures_before;
        start_case("links: four resets of all six inputs within one round trip to partner 2, 3,400 cycles out; no answer to an earlier init request ends the wait for our latest, no packet of partner 2 is taken before that answer, and no share is exceeded");
        links_bring_up(0, 2, 2);
        far = p2();
        near = p1();
        marker_spacing_low = 40;
        marker_spacing_high = 60;
        failures_before = failures;
        queue_tiles(36, 0, 8, 0, 1);
        drain(4000, 0);
        if (failures != failures_before) return;
        wait_hold_over();

        // final tiles whose local tiles come once the link is up again
        peer_hold_traffic[near] = 1;
        peer_hold_traffic[far] = 1;
        limit = core_cycle + 400;
        while (packet_active && core_cycle < limit) wait_cycles(1);
        for (int column = 0; column < 24; column += 4) queue_tiles(37, column, 1, 0, 0);
        far_epoch = peer_epoch[far];
        link_set_delay(far, FAR_LINK_CYCLES);

        // restart, then the resets
        requests = dut_requests[far];
        dut_request_numbers[far] = "";
        item.word = control_word(LINK_CREDIT, near[1:0], die[1:0], 24'd0);
        item.not_before = core_cycle;
        item.bad_check = 1;
        item.lost = 0;
        item.damage = 0;
        item.answers = 0;
        control_queue.push_back(item);
        wait_request(far, requests, 400);
        for (int reset = 0; reset < DIE_RESETS; reset++) begin
            requests = dut_requests[far];
            die_reset();
            if (reset == DIE_RESETS - 1) break;
            limit = core_cycle + 150;
            while (dut_requests[far] == requests && core_cycle < limit) wait_cycles(1);
        end
        $display("bench: init requests to die %0d numbered%s, the last at cycle %0d", far, dut_request_numbers[far],
                 dut_request_cycle[far]);

        // Partner 2 sends once it has taken our first request, and the block must drop what comes before the answer
        // to our latest. Once partner 2 has answered every request from before the last reset, no old answer is left
        // on the link, and it gets our words at once from then on.
        limit = core_cycle + FAR_LINK_CYCLES + 2 * INIT_RETRY;
        ended = 0;
        while (!ended && core_cycle < limit && failures == failures_before) begin
            if (peer_epoch[far] != far_epoch) peer_hold_traffic[far] = 0;
            if (peer_link_delay[far] > 0 && peer_answer_serial[far] >= answer_floor[far]) link_set_delay(far, 0);
            far_partner_poll(far, ended);
        end
        if (failures != failures_before) return;
        if (!ended) begin
            fail($sformatf("partner 2 has not answered our latest init request %0d cycles after the last reset of all six inputs",
                           FAR_LINK_CYCLES + 2 * INIT_RETRY));
            return;
        end
        link_set_delay(far, 0);

        wait_link_up(2000);
        peer_hold_traffic[near] = 0;
        peer_hold_traffic[far] = 0;
        for (int column = 0; column < 24; column += 4) frames_north(37, column, 1, 0);
        drain(6000, 1);
        read_counter(REG_PROTOCOL_ERRORS, protocol);
        if (protocol != 0) begin
            fail($sformatf("PROTOCOL_ERRORS %0d after four resets of all six inputs within one round trip: packets over a partner's share",
                           protocol));
        end
    endtask

    // The merge-start case goes last, because the RTL's assertion on the reorder buffer's read port ends the run
    // where that case fails
    task automatic test_links();
        int only;
        if (!$value$plusargs("links_case=%d", only)) only = 0;
        fork
            watch_link_ports();
        join_none
        if (only == 0 || only == 1) damaged_credit_flit();
        if (only == 0 || only == 2) begin
            lane_resets_across_marker("links: four lane resets, three released between two markers and the fourth after the next; one alignment on the first common marker",
                                      4'b0111, 4'b1000);
        end
        if (only == 0 || only == 3) begin
            lane_resets_across_marker("links: one lane reset held across a marker while the other lanes run; one alignment on the first common marker",
                                      4'b0000, 4'b0100);
        end
        if (only == 0 || only == 4) core_reset_fast_markers();
        if (only == 0 || only == 5) started_forward_tx_ready_low();
        if (only == 0 || only == 6) forward_starts_before_request();
        if (only == 0 || only == 7) stored_result_behind_merge();
        if (only == 0 || only == 8) flagged_packet_header_error();
        if (only == 0 || only == 9) core_reset_clean_link();
        if (only == 0 || only == 10) test_restart_twice();
        if (only == 0 || only == 11) second_restart_keeps_request();
        if (only == 0 || only == 12) restart_at_merge_start();
        if (only == 0 || only == 13) restart_after_both_resets();
        if (only == 0 || only == 14) restart_repeat_number();
        if (only == 0 || only == 15) status_wait_bits();
        if (only == 0 || only == 16) core_reset_marker_pairs();
        if (only == 0 || only == 17) restart_burst_traffic();
        if (only == 0 || only == 18) restart_burst_queued();
        if (only == 0 || only == 19) restart_after_die_reset();
        if (only == 0 || only == 20) begin
            restart_on_read_slot();
            restart_alone_on_read_slot();
            restart_on_read_slot_partner2();
        end
        if (only == 0 || only == 21) die_resets_within_round_trip();
    endtask

    // Capture mode: the bench clocks reach every root through the scan clock pins at 40 ns, in phase, with scan_en
    // low, and every reset acts on its flops directly
    task automatic test_capture();
        start_case("capture: test mode from power-up, die 1, resets through the bypass");
        rst_core_n = 0;
        rst_fab_n = 0;
        rst_rx_n = 4'b0000;
        link_ready = 0;
        die = 1;
        share_r1 = 2;
        share_r2 = 2;
        reset_peers();
        tiles.delete();
        #(RESET_MIN_NS);

        // With the synchronizers bypassed a reset ends at the flops themselves, so it is released half a cycle
        // away from the rising edges
        @(negedge clk_core);
        rst_fab_n = 1;
        reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
        reg_expect(REG_CONFIG, CONFIG_RESET, 32'hFFFF_FFFF);
        reg_expect_error(0, REG_STATUS, 3'd2);
        reg_write(REG_CONFIG, 32'h0000_0221);
        reg_expect(REG_CONFIG, 32'h0000_0221, 32'hFFFF_FFFF);
        reg_write(REG_IRQ_ENABLE, 32'h3F);
        @(negedge clk_core);
        rst_rx_n = 4'b1111;
        rst_core_n = 1;
        relink_lanes();
        peer_send_request(p1());
        peer_send_request(p2());
        wait_link_up(3000);
        reg_expect(REG_STATUS, 32'h1F, 32'h7F);

        start_case("capture: tiles in test mode");
        north_gate_on_peers = 1;
        queue_tiles(12, 0, 8, 0, 1);
        drain(8 * 800, 1);
        reg_expect(REG_TILES_OUT, 8, 32'hFFFF_FFFF);
        reg_expect(REG_TILES_MERGED, 6, 32'hFFFF_FFFF);
        counters_expect(0, 0, 0, 0);

        start_case("capture: back to functional mode, resets held across the change and 200 ns after it");
        @(negedge clk_core);
        rst_core_n = 0;
        rst_fab_n = 0;
        rst_rx_n = 4'b0000;
        link_ready = 0;
        #(RESET_MIN_NS);
        test_mode = 0;
        core_period_ns = functional_core_period_ns;
        fab_period_ns = 20.0;
        lane_period_ns = 16.0;
        bring_up(0, 2, 2, 1);
        reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF);
        queue_tiles(13, 0, 8, 0, 1);
        drain(8 * 700, 1);
        reg_expect(REG_TILES_OUT, 8, 32'hFFFF_FFFF);
        counters_expect(0, 0, 0, 0);
    endtask

    // ------------------------------------------------------------------
    // Frame bit: operands whose peer tile was lost or failed in a frame that its source has left, and peer tiles
    // whose local operand a core reset cleared. Frames 0 and 2 share tile IDs and the frame bit, and so do their
    // records here, so a tile of frame 2 is queued only once the tile of frame 0 with that ID has left. A frame
    // before another with the same IDs carries a tile each way with each partner, or the frame change between them
    // would pass unseen.

    // Round-1 results due to partner 2, by frame number
    bit frames_due[int];
    int frames_due_count[8];

    function automatic int frames_due_key(input int number, input logic [12:0] id);
        return number * 8192 + int'(id);
    endfunction

    function automatic string frames_first_due(input int number);
        foreach (frames_due[key]) begin
            if (key / 8192 == number) return tile_name(13'(key % 8192));
        end
        return "none";
    endfunction

    // Tiles of one frame, given by its number, on north and to the peers or to the peers alone
    function automatic void frames_queue(input int row, input int column, input int count, input int number,
                                         input bit to_north);
        logic [12:0] id;
        queue_tiles(row, column, count, number[0], to_north);
        id = make_tile_id(row, column);
        for (int i = 0; i < count; i++) begin
            if (kept_round1(id, die[1:0]) && !kept_round2(id, die[1:0])) begin
                frames_due[frames_due_key(number, id)] = 1;
                frames_due_count[number]++;
            end
            id = next_tile_id(id);
        end
    endfunction

    function automatic void frames_north(input int row, input int column, input int count, input bit frame);
        logic [12:0] id;
        id = make_tile_id(row, column);
        for (int i = 0; i < count; i++) begin
            queued_tile_t entry;
            entry.id = id;
            entry.frame = frame;
            entry.fault = FAULT_NONE;
            north_queue.push_back(entry);
            id = next_tile_id(id);
        end
    endfunction

    // Partner 2 takes round-1 results frame by frame, so every result of a frame must leave before any of the next
    task automatic frames_watch_order();
        forever begin
            logic [12:0] id;
            int          number;
            @(east_tiles_seen);
            if (east_header[15:14] != KIND_ROUND1) continue;
            id = east_header[12:0];
            number = -1;
            for (int f = 0; f < 8; f++) begin
                if (f % 2 == int'(east_header[13]) && frames_due.exists(frames_due_key(f, id))) begin
                    number = f;
                    break;
                end
            end
            if (number < 0) continue;
            frames_due.delete(frames_due_key(number, id));
            frames_due_count[number]--;
            for (int f = 0; f < number; f++) begin
                if (frames_due_count[f] > 0) begin
                    fail($sformatf("round-1 result %s of frame %0d leaves for die %0d before result %s of frame %0d, so die %0d sees its tile IDs out of frame order",
                                   tile_name(id), number, p2(), frames_first_due(f), f, p2()));
                    break;
                end
            end
        end
    endtask

    task automatic frames_bring_up(input int die_id, input int share1, input int share2);
        longint limit;
        north_queue.delete();
        north_active = 0;
        north_resume = 0;
        north_paused = 0;
        north_gate_on_peers = 0;
        limit = core_cycle + 400;
        while (packet_active && core_cycle < limit) wait_cycles(1);
        bring_up(die_id, share1, share2, 1);
        frames_due.delete();
        foreach (frames_due_count[f]) frames_due_count[f] = 0;
    endtask

    task automatic frames_wait_trailer(input int peer, input bit frame, input logic [12:0] id, input int timeout_cycles);
        longint limit;
        int     key;
        key = tile_key(frame, id);
        limit = core_cycle + timeout_cycles;
        while ((peer == p2() ? tiles[key].trailer2_cycle : tiles[key].trailer1_cycle) == 0 && core_cycle < limit) begin
            wait_cycles(4);
        end
        if ((peer == p2() ? tiles[key].trailer2_cycle : tiles[key].trailer1_cycle) == 0) begin
            fail($sformatf("bench: die %0d never sent tile %s of frame bit %0d", peer, tile_name(id), frame));
        end
        wait_cycles(40);
    endtask

    // Wait until every tile of the range has left on east, and name those that have not
    task automatic frames_wait_out(input int row, input int column, input int count, input bit frame,
                                   input int timeout_cycles, output string missing);
        longint limit;
        limit = core_cycle + timeout_cycles;
        forever begin
            logic [12:0] id;
            missing = "";
            id = make_tile_id(row, column);
            for (int i = 0; i < count; i++) begin
                int key;
                key = tile_key(frame, id);
                if (tiles.exists(key) && !tiles[key].output_done && !tiles[key].optional) begin
                    missing = {missing, " ", tile_name(id)};
                end
                id = next_tile_id(id);
            end
            if (missing == "" || core_cycle >= limit) return;
            wait_cycles(8);
        end
    endtask

    task automatic frames_core_reset();
        wait_hold_over();
        link_ready = 0;
        pulse_resets(1, 0, 4'b0000, RESET_MIN_NS + 30.0);
        relink_lanes();
        wait_link_up(6000);
    endtask

    task automatic frames_expect_lost(input int expected, input string reason);
        int value;
        read_counter(REG_LOST_TILES, value);
        if (value != expected) fail($sformatf("LOST_TILES %0d, expected %0d: %s", value, expected, reason));
    endtask

    // Die 0 keeps 30/0 and 30/4 in both rounds. Partner 1 holds its tiles back, so their local tiles wait for round 1
    // while partner 2's frame-0 tiles for them fail, by a restart of partner 2 or by their CRC-32, and partner 2
    // goes on to frame 1. Both round-1 results must then merge with the transparent tile.
    task automatic frames_round2_failed(input bit by_restart);
        logic [12:0] first;
        logic [12:0] second;
        int          counts[4];
        int          earlier_failures;
        string       missing;
        if (by_restart) begin
            start_case("frames: partner 2's frame-0 tiles released as failed by its restart while their local tiles wait for round 1, and partner 2 moves on to frame 1");
        end else begin
            start_case("frames: partner 2's frame-0 tiles fail their CRC-32 while their local tiles wait for round 1, and partner 2 moves on to frame 1");
        end
        frames_bring_up(0, 2, 2);
        earlier_failures = failures;
        error_counts(counts);
        first = make_tile_id(30, 0);
        second = make_tile_id(30, 4);
        peer_hold_traffic[p1()] = 1;
        frames_queue(30, 0, 5, 0, 1);
        frames_queue(30, 0, 1, 1, 1);
        if (!by_restart) begin
            set_fault(p2(), first, FAULT_CRC);
            set_fault(p2(), second, FAULT_CRC);
        end
        frames_wait_trailer(p2(), 0, second, 2000);
        if (by_restart) begin
            peer_send_request(p2());
            tiles[tile_key(0, first)].fate2 = FATE_FAILED;
            tiles[tile_key(0, second)].fate2 = FATE_FAILED;
            wait_link_up(2000);
        end
        frames_wait_trailer(p2(), 1, first, 2000);
        if (failures > earlier_failures) return;

        peer_hold_traffic[p1()] = 0;
        frames_wait_out(30, 0, 5, 0, 2500, missing);
        if (missing != "") begin
            fail($sformatf("tiles%s of frame 0 still wait 2500 cycles after partner 1 resumed: their partner 2 tiles failed and partner 2 has moved on to frame 1, so they merge with the transparent tile",
                           missing));
            return;
        end
        drain(2000, 0);
        if (!by_restart) error_counts_expect(counts, 2, 0, 0, 0);
    endtask

    // Shares 1 and 3, partner 1 holds its tiles and our forward. Local tile 30/4 waits on north behind forward 30/3
    // while partner 2's frame-0 tile 30/4 fails its CRC-32 and partner 2 sends its first tile of frame 1.
    task automatic frames_failed_before_north();
        logic [12:0] middle;
        int          counts[4];
        int          earlier_failures;
        string       missing;
        start_case("frames: partner 2's middle frame-0 tile fails its CRC-32, and partner 2 moves on to frame 1 before the local tile comes in on north");
        frames_bring_up(0, 1, 3);
        earlier_failures = failures;
        error_counts(counts);
        middle = make_tile_id(30, 4);
        peer_hold_traffic[p1()] = 1;
        peer_starved[p1()] = 1;
        frames_queue(30, 0, 9, 0, 1);
        frames_queue(30, 0, 1, 1, 1);
        set_fault(p2(), middle, FAULT_CRC);
        frames_wait_trailer(p2(), 1, make_tile_id(30, 0), 3000);
        if (tiles[tile_key(0, middle)].north_started) begin
            fail($sformatf("bench: local tile %s came in before partner 2 moved on to frame 1", tile_name(middle)));
        end
        if (failures > earlier_failures) return;

        peer_hold_traffic[p1()] = 0;
        unstarve(p1(), 20);
        frames_wait_out(30, 0, 9, 0, 4000, missing);
        if (missing != "") begin
            fail($sformatf("tiles%s of frame 0 still wait 4000 cycles after partner 1 resumed: partner 2's tile %s failed and partner 2 had moved on to frame 1, so its local tile merges with the transparent tile",
                           missing, tile_name(middle)));
            return;
        end
        drain(2000, 0);
        error_counts_expect(counts, 1, 0, 0, 0);
    endtask

    // Partner 1 loses kept tiles at the end of frame 0 on the link and sends its frame-1 tiles before the north port
    // brings the local tiles of the lost ones. Four of them fill the local store, and one sends its result to
    // partner 2.
    task automatic frames_lost_before_north(input bit four);
        int    first;
        int    earlier_failures;
        string missing;
        if (four) begin
            start_case("frames: partner 1 loses its last four kept tiles of frame 0 on the link and moves on to frame 1 before their local tiles come in on north");
            first = 2;
        end else begin
            start_case("frames: partner 1 loses its last kept tile of frame 0 on the link and moves on to frame 1 before its local tile comes in on north");
            first = 8;
        end
        frames_bring_up(0, 2, 2);
        earlier_failures = failures;
        frames_queue(30, first, 2, 0, 1);
        frames_queue(30, first + 2, 10 - first, 0, 0);
        for (int column = first + 2; column <= 10; column += 2) begin
            withdraw(p1(), make_tile_id(30, column));
            tiles[tile_key(0, make_tile_id(30, column))].fate1 = FATE_LOST;
        end
        frames_queue(30, 0, 4, 1, 0);
        frames_wait_trailer(p1(), 1, make_tile_id(30, 2), 3000);
        if (failures > earlier_failures) return;

        frames_north(30, first + 2, 10 - first, 0);
        frames_north(30, 0, 4, 1);
        frames_wait_out(30, first, 12 - first, 0, 3000, missing);
        if (missing != "") begin
            fail($sformatf("tiles%s of frame 0 still wait 3000 cycles after their local tiles came in: partner 1 lost them and had moved on to frame 1, so they merge with the transparent tile",
                           missing));
            return;
        end
        frames_wait_out(30, 0, 4, 1, 3000, missing);
        if (missing != "") begin
            fail($sformatf("tiles%s of frame 1 still wait 3000 cycles after the lost tiles of frame 0 left", missing));
            return;
        end
        drain(2000, 0);
        frames_expect_lost(four ? 4 : 1, "each lost tile counts once");
    endtask

    // The partners send tile 30/6, the last that this die keeps in frame 0, before a core reset clears it, and its
    // local tile comes in after the reset, followed by frame 1 and frame 2 with the IDs of frame 0. Die 0 sends
    // the round-1 result of 30/6 to partner 2, and die 2 keeps it as a final tile. The frame counts survive the
    // reset, so the partners' frame-1 tiles that are stored while the north port still brings frame 0 are a frame
    // ahead and wait for their local tiles, and only 30/6 of frame 0 merges with the transparent tile.
    localparam int AHEAD_CYCLES = 100;

    task automatic frames_core_reset_before_last(input int die_id);
        logic [12:0] last;
        logic [12:0] first;
        logic [12:0] id;
        int          earlier_failures;
        int          lost;
        int          ahead;
        longint      change;
        longint      limit;
        string       missing;
        if (die_id == 0) begin
            start_case("frames: a core reset clears partner 1's tile for 30/6, the last kept tile of frame 0, before its local tile comes in, and its round-1 result goes to partner 2; the partners' frame-1 tiles wait for their local tiles");
        end else begin
            start_case("frames: a core reset clears both partners' tiles for 30/6, the last kept tile of frame 0, before its local tile comes in, and it is a final tile; the partners' frame-1 tiles wait for their local tiles");
        end
        frames_bring_up(die_id, 2, 2);
        earlier_failures = failures;
        last = make_tile_id(30, 6);
        frames_queue(30, 4, 2, 0, 1);
        frames_queue(30, 6, 2, 0, 0);
        frames_wait_trailer(p1(), 0, last, 2000);
        if (kept_round2(last, die[1:0])) frames_wait_trailer(p2(), 0, last, 2000);
        frames_wait_out(30, 4, 2, 0, 2000, missing);
        if (missing != "") fail($sformatf("bench: tiles%s of frame 0 not out before the core reset", missing));
        if (failures > earlier_failures) return;

        frames_core_reset();
        tiles[tile_key(0, last)].fate1 = FATE_LOST;
        lost = 1;
        if (kept_round2(last, die[1:0])) begin
            tiles[tile_key(0, last)].fate2 = FATE_LOST;
            lost = 2;
        end
        frames_north(30, 6, 2, 0);
        first = make_tile_id(30, 4);
        id = first;
        for (int i = 0; i < 4; i++) begin
            east_lost_operands.delete(tile_key(1, id));
            id = next_tile_id(id);
        end
        frames_queue(30, 4, 4, 1, 1);

        // partner tiles of frame 1 stored well before the north port's first beat of frame 1
        limit = core_cycle + 3000;
        while (!tiles[tile_key(1, first)].north_started && core_cycle < limit) wait_cycles(1);
        change = tiles[tile_key(1, first)].north_first_cycle;
        ahead = 0;
        id = first;
        for (int i = 0; i < 4; i++) begin
            int key;
            key = tile_key(1, id);
            if (kept_round1(id, die[1:0]) && tiles[key].trailer1_cycle != 0
                    && tiles[key].trailer1_cycle < change - AHEAD_CYCLES) ahead++;
            if (kept_round2(id, die[1:0]) && tiles[key].trailer2_cycle != 0
                    && tiles[key].trailer2_cycle < change - AHEAD_CYCLES) ahead++;
            id = next_tile_id(id);
        end
        // only the die-0 variant stores one of them ahead of the north port with this bench's timing
        if (die_id == 0 && ahead == 0) begin
            fail("bench: no partner tile of frame 1 was stored while the north port still brought frame 0");
        end
        frames_wait_out(30, 4, 4, 1, 3000, missing);
        if (missing != "") begin
            fail($sformatf("tiles%s of frame 1 still wait 3000 cycles after they came in", missing));
            return;
        end
        id = first;
        for (int i = 0; i < 4; i++) begin
            int key;
            key = tile_key(1, id);
            if (east_lost_operands.exists(key)) begin
                if (east_lost_operands[key] < 0) begin
                    fail($sformatf("bench: result %s of frame 1 fits more than one outcome", tile_name(id)));
                end else if (east_lost_operands[key] > 0) begin
                    fail($sformatf("tile %s of frame 1 merged with the transparent tile (%0d operands): the frame counts survive the core reset, so the %0d partner tiles of frame 1 stored while the north port still brought frame 0 wait for their local tiles",
                                   tile_name(id), east_lost_operands[key], ahead));
                end
            end
            id = next_tile_id(id);
        end

        // frame 2 up to 30/6, whose tile of frame 0 must have left before the one of frame 2 comes
        frames_queue(30, 4, 2, 2, 1);
        frames_wait_out(30, 4, 2, 0, 2000, missing);
        frames_wait_out(30, 6, 1, 0, 1000, missing);
        if (missing != "") begin
            fail($sformatf("tile %s of frame 0 has not left after the partners moved on to frame 1 and then frame 2: its peer tiles were cleared by the core reset, so it merges with the transparent tile before the tile of frame 2 comes",
                           tile_name(last)));
            return;
        end
        frames_queue(30, 6, 2, 2, 1);
        drain(2000, 0);
        frames_expect_lost(lost, $sformatf("tile %s merged with the transparent tile in each of its kept rounds after the core reset, and no partner tile of frame 1 was an orphan",
                                           tile_name(last)));
    endtask

    // Die 1 keeps 30/5 in both rounds. Its local tile has had its round-1 merge and waits for partner 2's tile, the
    // last of partner 2's frame 0, when a core reset clears it. Partner 2 sends the tile after the reset, and then
    // the north port brings frame 1 (and with shares 2 and 2 frame 2 with the IDs of frame 0).
    task automatic frames_orphan_after_core_reset(input int share1, input int share2);
        logic [12:0]  orphan;
        queued_tile_t entry;
        int           earlier_failures;
        int           lost;
        string        missing;
        start_case($sformatf("frames: shares %0d and %0d, partner 2's last tile of frame 0 arrives after a core reset cleared its local tile, and the north port brings frame 1",
                             share1, share2));
        frames_bring_up(1, share1, share2);
        earlier_failures = failures;
        orphan = make_tile_id(30, 5);
        frames_queue(30, 4, 2, 0, 1);
        withdraw(p2(), orphan);
        frames_wait_trailer(p1(), 0, orphan, 2000);
        frames_wait_out(30, 4, 1, 0, 2000, missing);
        if (missing != "") fail($sformatf("bench: tile%s of frame 0 not out before the core reset", missing));
        wait_north_done(orphan, 2000);
        wait_cycles(300);
        if (failures > earlier_failures) return;

        frames_core_reset();
        entry.id = orphan;
        entry.frame = 0;
        entry.fault = FAULT_NONE;
        peer_queue[p2()].push_front(entry);
        frames_wait_trailer(p2(), 0, orphan, 2000);
        if (failures > earlier_failures) return;
        frames_queue(30, 4, 2, 1, 1);
        frames_wait_out(30, 4, 2, 1, 3000, missing);
        if (missing != "") begin
            read_counter(REG_LOST_TILES, lost);
            fail($sformatf("tiles%s of frame 1 still wait 3000 cycles after they came in (LOST_TILES %0d): partner 2's tile %s of frame 0 is not released as an orphan, although the north port has moved on to frame 1, so partner 2 gets no credit for it",
                           missing, lost, tile_name(orphan)));
            return;
        end
        if (share2 > 1) begin
            // frame 2 up to the orphan's ID, whose tile of frame 0 must be gone before the local tile of frame 2 comes
            frames_queue(30, 4, 1, 2, 1);
            frames_wait_out(30, 4, 1, 0, 2000, missing);
            wait_cycles(release_max_cycles + 200);
            read_counter(REG_LOST_TILES, lost);
            if (lost != 1 || peer_credit[p2()] != effective_share(p2())) begin
                fail($sformatf("partner 2's tile %s of frame 0 is not released as an orphan by the time the north port brings frame 2 (LOST_TILES %0d, partner 2 holds %0d of its %0d credits), so it would merge with the local tile of frame 2",
                               tile_name(orphan), lost, peer_credit[p2()], effective_share(p2())));
                return;
            end
            frames_queue(30, 5, 1, 2, 1);
        end
        drain(2000, 0);
        frames_expect_lost(1, $sformatf("partner 2's tile %s released as an orphan", tile_name(orphan)));
    endtask

    // Partner 1's second tile (30/2) fails its CRC-32 in frame 0 and its header CRC-8 in frame 2, where its status
    // word then shows the tile lost
    task automatic frames_failure_comes_round();
        logic [12:0] second;
        int          counts[4];
        int          later[4];
        string       missing;
        start_case("frames: partner 1's second tile fails its CRC-32 in frame 0 and its header CRC-8 in frame 2");
        frames_bring_up(0, 2, 2);
        error_counts(counts);
        second = make_tile_id(30, 2);
        frames_queue(30, 0, 4, 0, 1);
        frames_queue(30, 0, 4, 1, 1);
        set_fault(p1(), second, FAULT_CRC);
        frames_wait_out(30, 0, 4, 0, 3000, missing);
        if (missing == "") frames_wait_out(30, 0, 4, 1, 3000, missing);
        if (missing != "") begin
            fail($sformatf("tiles%s still wait 3000 cycles", missing));
            return;
        end
        frames_queue(30, 0, 4, 2, 1);
        set_fault(p1(), second, FAULT_HEADER);
        drain(3000, 0);
        error_counts(later);
        if (later[2] - counts[2] != 1) begin
            fail($sformatf("LOST_TILES grew by %0d, expected 1: tile %s of frame 2 lost its partner 1 tile to a header error and merged with the transparent tile, whatever the same tile did in frame 0",
                           later[2] - counts[2], tile_name(second)));
        end else begin
            error_counts_expect(counts, 1, 1, 1, 0);
        end
    endtask

    // Die 0 keeps 30/4 in both rounds, forwards 30/5 and sends 30/6 to partner 2. After a core reset the north
    // port goes on with frame 2, while partner 2's first tile is its 30/4 of frame 1, which is then an orphan, so
    // partner 2 must be placed in frame 2 only by its next tile. Its count must then follow it through frames 3 to
    // 5. In each frame the partners hold their tiles until the north port has moved on to it.
    task automatic frames_partner2_after_core_reset();
        logic [12:0] kept;
        longint      limit;
        int          counts[4];
        string       missing;
        start_case("frames: after a core reset partner 2's first tile is an orphan of frame 1 while the north port brings frame 2, and partner 2 then crosses frames 2 to 5, each final tile merging with partner 2's tile of its own frame");
        frames_bring_up(0, 2, 2);
        kept = make_tile_id(30, 4);
        frames_queue(30, 4, 3, 0, 1);
        frames_wait_out(30, 4, 3, 0, 2000, missing);
        if (missing != "") begin
            fail($sformatf("bench: tiles%s of frame 0 not out before the core reset", missing));
            return;
        end
        frames_core_reset();
        error_counts(counts);

        // partner 2's 30/4 of frame 1, whose local tile never comes
        peer_hold_traffic[p1()] = 1;
        peer_hold_traffic[p2()] = 1;
        queue_tiles(30, 4, 1, 1'b1, 0);
        withdraw(p1(), kept);
        tiles[tile_key(1, kept)].optional = 1;
        for (int number = 2; number <= 5; number++) begin
            peer_hold_traffic[p1()] = 1;
            peer_hold_traffic[p2()] = 1;
            frames_queue(30, 4, 3, number, 1);
            limit = core_cycle + 2000;
            while (!tiles[tile_key(number % 2, kept)].north_started && core_cycle < limit) wait_cycles(1);
            peer_hold_traffic[p1()] = 0;
            peer_hold_traffic[p2()] = 0;
            frames_wait_out(30, 4, 3, number % 2, 2000, missing);
            if (missing != "") begin
                fail($sformatf("tiles%s of frame %0d after the core reset still wait 2000 cycles after they came in",
                               missing, number));
                return;
            end
        end
        drain(2000, 0);
        error_counts_expect(counts, 0, 0, 1, 0);
    endtask

    // Die 0, row 45 in frames 0, 1 and 2, frame 1 ending with 24 tiles that die 0 only forwards, and the north port
    // slow. The partners run ahead into frame 2, and each stops after its first tile of it (45/0). rst_core_n alone
    // clears those two, and after the restart the partners send their next frame-2 tiles while the north port,
    // held meanwhile, is still in frame 1. Like any tile of the next frame they wait for their local tiles, so only
    // the local tile 45/0 of frame 2, whose partner tiles the reset cleared, merges with the transparent tile.
    // The same in row 49 with all six resets asserted together for 250 ns, which also clear the frame counts. Die 0
    // and shares of 2 are the CONFIG reset values.
    task automatic frames_ahead_after_reset(input bit whole_die);
        int          row;
        string       reset;
        int          requests[4];
        logic [12:0] first;
        int          first_key;
        int          remaining;
        int          lost;
        longint      limit;
        string       missing;
        row = whole_die ? 49 : 45;
        reset = whole_die ? "all six resets together" : "rst_core_n alone";
        if (whole_die) begin
            start_case("frames: after all six resets together, the partners' frame-2 tiles that arrive while the north port still brings frame 1 wait for their local tiles and merge with them, and LOST_TILES counts only the operands that the reset cleared");
        end else begin
            start_case("frames: after rst_core_n alone, the partners' frame-2 tiles that arrive while the north port still brings frame 1 wait for their local tiles and are not released as orphans");
        end
        frames_bring_up(0, 2, 2);
        first = make_tile_id(row, 0);
        first_key = tile_key(0, first);
        frames_queue(row, 0, 8, 0, 1);
        frames_wait_out(row, 0, 8, 0, 3000, missing);
        if (missing != "") begin
            fail($sformatf("bench: tiles%s of frame 0 not out", missing));
            return;
        end

        north_bubble_percent = 50;
        frames_queue(row, 0, 8, 1, 1);
        for (int column = 9; column < 57; column += 2) frames_queue(row, column, 1, 1, 1);
        for (int column = 0; column < 8; column++) east_lost_operands.delete(tile_key(0, make_tile_id(row, column)));
        frames_queue(row, 0, 8, 2, 1);
        limit = core_cycle + 8000;
        while ((tiles[first_key].trailer1_cycle == 0 || tiles[first_key].trailer2_cycle == 0) && core_cycle < limit) begin
            if (tiles[first_key].fate1 != FATE_UNSENT) peer_hold_traffic[p1()] = 1;
            if (tiles[first_key].fate2 != FATE_UNSENT) peer_hold_traffic[p2()] = 1;
            wait_cycles(1);
        end
        frames_wait_out(row, 0, 8, 1, 4000, missing);
        remaining = (north_active && north_frame) ? 1 : 0;
        foreach (north_queue[i]) begin
            if (north_queue[i].frame) remaining++;
        end
        if (core_cycle >= limit || missing != "" || remaining < 3) begin
            fail($sformatf("bench: no reset with both partners' tile %0d/0 of frame 2 stored, tiles%s of frame 1 out and %0d of its tiles still to come on north",
                           row, missing, remaining));
            return;
        end

        // After all six resets the block may hold its requests for up to INIT_RETRY cycles
        north_paused = 1;
        if (!whole_die) wait_hold_over();
        link_ready = 0;
        requests[p1()] = dut_requests[p1()];
        requests[p2()] = dut_requests[p2()];
        pulse_resets(1, whole_die, whole_die ? 4'b1111 : 4'b0000, 250.0);
        relink_lanes();
        if (whole_die) begin
            wait_request(p1(), requests[p1()], INIT_RETRY + 1500);
            wait_request(p2(), requests[p2()], INIT_RETRY + 1500);
        end
        wait_link_up(6000);
        tiles[first_key].fate1 = FATE_LOST;
        tiles[first_key].fate2 = FATE_LOST;
        peer_hold_traffic[p1()] = 0;
        peer_hold_traffic[p2()] = 0;
        frames_wait_trailer(p1(), 0, make_tile_id(row, 4), 3000);
        frames_wait_trailer(p2(), 0, make_tile_id(row, 4), 3000);
        wait_cycles(60);
        read_counter(REG_LOST_TILES, lost);
        if (lost != 0) begin
            fail($sformatf("LOST_TILES %0d with the north port still in frame 1 after %s: the partners' frame-2 tiles stored since were released as orphans, although their local tiles are still to come",
                           lost, reset));
        end

        north_paused = 0;
        north_bubble_percent = 0;
        frames_wait_out(row, 0, 8, 0, 6000, missing);
        if (missing != "") begin
            fail($sformatf("tiles%s of frame 2 still wait 6000 cycles after the north port resumed", missing));
            return;
        end
        drain(2000, 0);
        for (int column = 2; column < 8; column += 2) begin
            int key;
            key = tile_key(0, make_tile_id(row, column));
            if (!east_lost_operands.exists(key)) continue;
            if (east_lost_operands[key] < 0) begin
                fail($sformatf("result of tile %s of frame 2 fits no single outcome of its operands",
                               tile_name(make_tile_id(row, column))));
            end else if (east_lost_operands[key] > 0) begin
                fail($sformatf("tile %s of frame 2 merged with the transparent tile (%0d operands), although the partners' tiles for it came whole after %s",
                               tile_name(make_tile_id(row, column)), east_lost_operands[key], reset));
            end
        end
        frames_expect_lost(2, $sformatf("only the local tile %0d/0 of frame 2 is lost, in both rounds, since %s cleared its partner tiles",
                                        row, reset));
    endtask

    // Die 0, a frame of 24 tiles in row 46, each partner sending a tile only once its local tile is stored whole, so
    // that the merge is idle when a packet ends. Partner 1's fifth packet and partner 2's fifth fail their CRC-32.
    bit frames_gate_on_north;

    task automatic frames_gate_peers_on_north();
        while (frames_gate_on_north) begin
            foreach (peer_hold_traffic[q]) begin
                if (q != p1() && q != p2()) continue;
                peer_hold_traffic[q] = peer_queue[q].size() > 0
                    && !tiles[tile_key(peer_queue[q][0].frame, peer_queue[q][0].id)].north_done;
            end
            wait_cycles(1);
        end
        peer_hold_traffic[p1()] = 0;
        peer_hold_traffic[p2()] = 0;
    endtask

    task automatic frames_failed_packet_not_lost();
        int          counts[4];
        int          later[4];
        logic [31:0] status;
        start_case("frames: partner 1's and partner 2's fifth packets fail their CRC-32 while their local tiles are stored and the merge is idle; CRC_ERRORS counts both, LOST_TILES and IRQ_STATUS bit 2 neither");
        frames_bring_up(0, 2, 2);
        reg_write(REG_IRQ_STATUS, 32'h3F);
        error_counts(counts);
        frames_queue(46, 0, 24, 0, 1);
        set_fault(p1(), make_tile_id(46, 8), FAULT_CRC);
        set_fault(p2(), make_tile_id(46, 16), FAULT_CRC);
        frames_gate_on_north = 1;
        fork
            frames_gate_peers_on_north();
        join_none
        drain(12000, 0);
        frames_gate_on_north = 0;
        wait_cycles(2);
        error_counts(later);
        reg_read(REG_IRQ_STATUS, status);
        if (later[0] - counts[0] != 2) fail($sformatf("CRC_ERRORS grew by %0d, expected 2", later[0] - counts[0]));
        if (later[2] != counts[2]) begin
            fail($sformatf("LOST_TILES grew by %0d for two packets that failed their CRC-32: CRC_ERRORS counts them, so LOST_TILES must not count their operands",
                           later[2] - counts[2]));
        end
        if (status[IRQ_LOST]) fail($sformatf("IRQ_STATUS %h has the lost-tile bit set, although only packets failed their CRC-32", status));
        if (!status[IRQ_CRC]) fail($sformatf("IRQ_STATUS %h lacks the CRC-error bit after two packets failed their CRC-32", status));
    endtask

    task automatic test_frames();
        // partners free our tiles sooner than in the other runs, to keep this one short
        release_min_cycles = 20;
        release_max_cycles = 80;
        fork
            frames_watch_order();
        join_none
        frames_round2_failed(1);
        frames_round2_failed(0);
        frames_failed_before_north();
        frames_lost_before_north(1);
        frames_lost_before_north(0);
        frames_core_reset_before_last(0);
        frames_core_reset_before_last(2);
        frames_orphan_after_core_reset(3, 1);
        frames_orphan_after_core_reset(2, 2);
        frames_failure_comes_round();
        frames_partner2_after_core_reset();
        frames_ahead_after_reset(0);
        frames_ahead_after_reset(1);
        frames_failed_packet_not_lost();
    endtask


    // ------------------------------------------------------------------
    // Restart numbers and wait bits against a partner whose answer is held behind its own tile (run links)

    // Both resets and the configuration, as software changes the die or the shares. The bench drops what it knows
    // of our earlier requests' numbers, because the partner judges the next one by what it then receives.
    task automatic core_and_fabric_reset();
        rst_core_n = 0;
        rst_fab_n = 0;
        #(1.0);
        markers_held = 0;
        #(RESET_MIN_NS - 1.0);
        rst_fab_n = 1;
        repeat (3) @(posedge clk_fab);
        reg_write(REG_CONFIG, {21'd0, 3'(share_r2), 1'b0, 3'(share_r1), 2'd0, 2'(die)});
        reg_write(REG_IRQ_ENABLE, 32'h3F);
        dut_request_seen[p1()] = 0;
        dut_request_seen[p2()] = 0;
        rst_core_n = 1;
    endtask

    // Partner 1 lets its held tile, its old answer and its flagged tile go, and takes our latest request only once
    // the flagged tile has started. Its pool is then its full share, so a credit for the flagged tile takes it over
    // the share unless the block dropped that tile.
    task automatic release_held_answer(input int row, input int column);
        logic [12:0] flagged;
        flagged = make_tile_id(row, column);
        peer_ignore_requests[p1()] = 1;
        queue_tiles(row, column, 1, 0, 1);
        peer_stalled[p1()] = 0;
        peer_hold_traffic[p1()] = 0;
        wait_peer_started(p1(), flagged, 1500);
        peer_ignore_requests[p1()] = 0;
        peer_take_request(p1());
        queue_tiles(row, column + 4, 1, 0, 1);
        drain(6000, 1);
        north_gate_on_peers = 1;
    endtask

    // Partner 1 takes our request after the first core and fabric reset, and its answer waits behind its held tile.
    // A second such reset with that request unanswered sends partner 1 no new request, so the held answer, which
    // follows the tile, ends the wait, and partner 1's flagged tile after it is taken.
    task automatic restart_after_both_resets();
        int requests;
        int failures_before;
        start_case("links: rst_core_n and rst_fab_n together, twice, while partner 1's answer to our init request waits behind its held tile; the second reset sends partner 1 no new request, and the held answer ends the wait");
        links_bring_up(0, 2, 2);
        wait_hold_over();
        north_gate_on_peers = 0;
        failures_before = failures;
        queue_tiles(34, 2, 1, 0, 0);
        peer_stall_next(p1());

        requests = dut_requests[p1()];
        core_and_fabric_reset();
        wait_request(p1(), requests, 3000);
        wait_cycles(100);

        requests = dut_requests[p1()];
        core_and_fabric_reset();
        wait_cycles(2000);
        if (dut_requests[p1()] != requests) begin
            fail($sformatf("%0d init requests to partner 1 within 2000 cycles of a core and fabric reset while our request to it was unanswered, expected none: the request that stands is still answered",
                           dut_requests[p1()] - requests));
        end

        // the held tile, the answer and then partner 1's flagged tile, which merges with its local tile
        queue_tiles(34, 6, 1, 0, 1);
        peer_stalled[p1()] = 0;
        wait_link_up(2000);
        if (failures != failures_before) return;
        queue_tiles(34, 10, 1, 0, 1);
        drain(6000, 1);
        north_gate_on_peers = 1;
    endtask

    task automatic restart_repeat_number();
        control_item_t item;
        int            requests;
        longint        first_cycle;
        start_case("links: partner 1's answer is held behind its tile until our repeated init request; the answer to the first request must not end the wait for the repeat");
        links_bring_up(0, 2, 2);
        wait_hold_over();
        north_gate_on_peers = 0;
        queue_tiles(35, 2, 1, 0, 0);
        peer_stall_next(p1());

        // a damaged link-control flit from partner 2 restarts the link with both partners
        requests = dut_requests[p1()];
        item.word = control_word(LINK_CREDIT, p2(), die[1:0], 24'd0);
        item.not_before = core_cycle;
        item.bad_check = 1;
        item.lost = 0;
        item.damage = 0;
        control_queue.push_back(item);
        wait_request(p1(), requests, 1000);
        first_cycle = dut_request_cycle[p1()];

        // the repeat INIT_RETRY cycles later meets the answer to the first request
        requests = dut_requests[p1()];
        peer_ignore_requests[p1()] = 1;
        wait_request(p1(), requests, INIT_RETRY + 500);
        $display("bench: repeated request to die %0d %0d cycles after the first, numbers %0d", p1(),
                 dut_request_cycle[p1()] - first_cycle, dut_request_number[p1()]);
        release_held_answer(35, 6);
    endtask

    // STATUS is read back to back across the alignment after each core reset. Bits 5 and 6 show the wait for
    // each partner's answer, so while a partner has sent no answer since the reset, a read with bits 4 to 0 set
    // must also show that partner's bit.
    bit status_watch;
    bit status_running;
    int status_answers_before[4];
    int status_aligned_reads;

    task automatic status_reads();
        while (status_running) begin
            if (!status_watch || !rst_core_n) begin
                @(posedge clk_fab);
                continue;
            end
            ahb_access(0, REG_STATUS, 0, 3'd2);
            if (ahb_error || ahb_aborted || ahb_data[4:0] !== 5'h1F) continue;
            if (peer_answers_sent[p1()] == status_answers_before[p1()]
                    && peer_answers_sent[p2()] == status_answers_before[p2()]) begin
                status_aligned_reads++;
            end
            if ((!ahb_data[5] && peer_answers_sent[p1()] == status_answers_before[p1()])
                    || (!ahb_data[6] && peer_answers_sent[p2()] == status_answers_before[p2()])) begin
                fail($sformatf("STATUS %h with deskew aligned after a core reset, before the init exchange has ended: bits 5 and 6 must be set while the restart is due or its answers awaited (answers sent since the reset %0d/%0d)",
                               ahb_data, peer_answers_sent[p1()] - status_answers_before[p1()],
                               peer_answers_sent[p2()] - status_answers_before[p2()]));
                status_watch = 0;
            end
        end
    endtask

    task automatic status_wait_bits();
        int failures_before;
        int requests[2];
        start_case("links: STATUS read back to back across the alignment after 40 core resets; no read shows 0x1F before the init exchange has ended");
        links_bring_up(0, 2, 2);
        wait_hold_over();
        status_running = 1;
        status_watch = 0;
        status_aligned_reads = 0;
        failures_before = failures;
        fork
            status_reads();
        join_none
        for (int trial = 0; trial < 40 && failures == failures_before; trial++) begin
            rst_core_n = 0;
            #(1.0);
            markers_held = 0;
            #(RESET_MIN_NS + real'(random_range(0, 400)) / 10.0);
            status_answers_before[p1()] = peer_answers_sent[p1()];
            status_answers_before[p2()] = peer_answers_sent[p2()];
            requests[0] = dut_requests[p1()];
            requests[1] = dut_requests[p2()];
            status_watch = 1;
            rst_core_n = 1;
            wait_request(p1(), requests[0], 3000);
            wait_request(p2(), requests[1], 3000);
            wait_link_up(3000);
            status_watch = 0;
            wait_cycles(random_range(20, 60));
        end
        status_running = 0;
        $display("bench: %0d STATUS reads with deskew aligned before the init answers", status_aligned_reads);
        wait_cycles(40);
    endtask

    // ------------------------------------------------------------------
    // Main
    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        verbose = $test$plusargs("verbose");
        sram_ports = $test$plusargs("sram_ports");
        if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 12.345;
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
        fab_period_ns = 20.0;
        lane_period_ns = 16.0;
        for (int k = 0; k < 4; k++) begin
            lane_phase_ns[k] = 1.3 + 3.7 * k;
            lane_shift_ns[k] = 0.0;
            lane_position[k] = 0;
            lane_skew[k] = 0;
            lane_edges[k] = 0;
            lane_edge_time[k] = 0.0;
            lane_offset[k] = 0;
            lane_stall[k] = 0;
            marker_slot_seen[k] = -1;
            marker_time_seen[k] = 0.0;
            lane_rotation[k] = k;
            lane_previous[k] = {4'b1111, WORD_IDLE};
            rx_data[k] = WORD_IDLE;
            rx_ctrl[k] = 4'b1111;
            rx_valid[k] = 0;
        end
        lane_skew[1] = 2;
        lane_skew[3] = 5;
        // triage aid: lanes in phase, without skew or byte rotation
        if ($test$plusargs("plain_lanes")) begin
            for (int k = 0; k < 4; k++) begin
                lane_phase_ns[k] = 1.3;
                lane_skew[k] = 0;
                lane_rotation[k] = 0;
            end
        end
        // capture runs on the 40 ns test clocks from power-up, every root in phase
        functional_core_period_ns = core_period_ns;
        test_mode = (test_name == "capture");
        if (test_mode) begin
            core_period_ns = 40.0;
            fab_period_ns = 40.0;
            lane_period_ns = 40.0;
            for (int k = 0; k < 4; k++) lane_phase_ns[k] = 0.0;
        end
        core_clock_enable = 1;
        clk_core = 0;
        clk_fab = 0;
        rxclk = 0;
        rst_core_n = 0;
        rst_fab_n = 0;
        rst_rx_n = 0;
        ahb_hsel = 0;
        ahb_hwrite = 0;
        ahb_hready = 1;
        ahb_haddr = 0;
        ahb_htrans = 0;
        ahb_hsize = 3'd2;
        ahb_hwdata = 0;
        lt_valid = 0;
        lt_first = 0;
        lt_data = 0;
        lt_header = 0;
        tx_ready = 0;
        tx_ready_percent = 100;
        tx_ready_hold = 0;
        case_name = "start";
        failures = 0;
        core_cycle = 0;
        die = 0;
        share_r1 = 2;
        share_r2 = 2;
        frame_bit = 0;
        marker_interval = 256;
        last_marker_slot = 0;
        produced_slots = 0;
        packet_active = 0;
        packet_serial = 0;
        marker_request = 0;
        next_reset_tile = 0;
        unsure_until_slot = 0;
        markers_held = 1;
        link_ready = 0;
        release_min_cycles = 60;
        release_max_cycles = 300;
        north_gap_cycles = 0;
        north_bubble_percent = 0;
        north_gate_on_peers = 1;
        north_active = 0;
        north_resume = 0;
        east_active = 0;
        east_beat_held = 0;
        east_offer_cycle = 0;
        north_kept_cycle = -1000;
        lane_packet_cycle = -1000;
        sram_reads_total = 0;
        sram_writes_total = 0;
        for (int i = 0; i < SLOTS; i++) slot_packet[i] = 0;
        for (int i = 0; i < SRAM_MACROS; i++) begin
            sram_reads_seen[i] = 0;
            sram_writes_seen[i] = 0;
            sram_reads_sample[i] = 0;
            sram_writes_sample[i] = 0;
        end
        core_cycle_time = 0.0;
        last_slot_index = 0;
        last_slot_time = 0.0;
        packet_start_slot = 0;
        east_tiles_seen = 0;
        east_flagged_seen = 0;
        north_paused = 0;
        merges_seen = 0;
        credit_words_total = 0;
        packets_sent = 0;
        north_tiles_done = 0;
        north_next_cycle = 0;
        lane_gap_percent = 0;
        for (int k = 0; k < 4; k++) begin
            east_kind_seen[k] = 0;
            credit_words_to[k] = 0;
            east_restart_flags[k] = 0;
            peer_last_id[k] = 0;
            peer_last_frame[k] = 0;
            lane_gapped[k] = 0;
        end
        core_in_reset = 1;
        for (int q = 0; q < 4; q++) begin
            peer_epoch[q] = 0;
            peer_restart_number[q] = 0;
            peer_answers_sent[q] = 0;
        end
        reset_peers();

        case (test_name)
            "workload": watchdog_ns = 3.0e6;
            "restart":  watchdog_ns = 2.0e6;
            "links":    watchdog_ns = 2.5e6;
            "frames":   watchdog_ns = 1.0e6;
            default:    watchdog_ns = 1.5e6;
        endcase

        fork
            run_core_clock();
            run_fab_clock();
            run_lane_clock(0);
            run_lane_clock(1);
            run_lane_clock(2);
            run_lane_clock(3);
            run_lane(0);
            run_lane(1);
            run_lane(2);
            run_lane(3);
            run_core_side();
            begin
                #(watchdog_ns);
                fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
                $finish;
            end
        join_none

        if ($test$plusargs("poll_status")) begin
            fork
                forever begin
                    logic [31:0] value;
                    logic [31:0] last;
                    #(500.0);
                    if (rst_fab_n && !ahb_hsel) begin
                        ahb_access(0, REG_STATUS, 0, 3'd2);
                        if (ahb_data !== last) $display("bench: STATUS %h at cycle %0d", ahb_data, core_cycle);
                        last = ahb_data;
                    end
                end
            join_none
        end

        case (test_name)
            "workload": test_workload();
            "idle":     test_idle();
            "resets":   test_resets();
            "skew":     test_skew();
            "skew_ten_words": begin
                skew_ten_words = 1;
                test_skew();
            end
            "errors":   test_errors();
            "credit":   test_credit();
            "dies":     test_dies();
            "ahb":      test_ahb();
            "restart":  test_restart();
            "capture":  test_capture();
            "restart_twice": test_restart_twice();
            "links":    test_links();
            "frames":   test_frames();
            default:    fail($sformatf("unknown test %s", test_name));
        endcase

        start_case("end");
        if (sram_ports && sram_activity::macros != SRAM_MACROS) begin
            fail($sformatf("%0d SRAM port monitors bound, expected %0d", sram_activity::macros, SRAM_MACROS));
        end
        if (sram_ports && east_kind_seen[KIND_ROUND1] + east_kind_seen[KIND_FINAL] > 0
                && (sram_reads_total == 0 || sram_writes_total == 0)) begin
            fail($sformatf("SRAM monitors saw %0d read and %0d write port enables over %0d merge results", sram_reads_total,
                           sram_writes_total, east_kind_seen[KIND_ROUND1] + east_kind_seen[KIND_FINAL]));
        end
        if (rst_fab_n && rst_core_n) dump_registers();
        $display("bench: %0d east tiles (%0d forwarded, %0d round-1 results, %0d finals), %0d credit port words, %0d packets",
                 east_tiles_seen, east_kind_seen[0], east_kind_seen[1], east_kind_seen[2], credit_words_total,
                 packets_sent);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d failures", failures);
        end
        $finish;
    end

endmodule
