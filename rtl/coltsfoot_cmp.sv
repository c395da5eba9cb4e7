// Coltsfoot-CMP depth-compositing engine, one die's copy.
// Four lanes of peer tiles come in on the west through lane receivers and elastic buffers, are deskewed and framed
// in clk_core, and wait in the reorder buffer for their local tiles from the north port. The swap sequencer merges
// matching tiles two pixels a cycle and sends forwarded tiles, round-1 results and final tiles out on the east port.
module coltsfoot_cmp #(
    parameter int EB_DEPTH = 16
) (
    // core clock and reset
    input  logic         clk_core,
    input  logic         scan_clk_core,
    input  logic         rst_core_n,

    // lanes
    input  logic         rxclk0,
    input  logic         rxclk1,
    input  logic         rxclk2,
    input  logic         rxclk3,
    input  logic         scan_clk_rx,
    input  logic         rst_rx0_n,
    input  logic         rst_rx1_n,
    input  logic         rst_rx2_n,
    input  logic         rst_rx3_n,
    input  logic [31:0]  rx0_data,
    input  logic [3:0]   rx0_ctrl,
    input  logic         rx0_valid,
    input  logic [31:0]  rx1_data,
    input  logic [3:0]   rx1_ctrl,
    input  logic         rx1_valid,
    input  logic [31:0]  rx2_data,
    input  logic [3:0]   rx2_ctrl,
    input  logic         rx2_valid,
    input  logic [31:0]  rx3_data,
    input  logic [3:0]   rx3_ctrl,
    input  logic         rx3_valid,

    // local tiles
    input  logic [127:0] lt_data,
    input  logic [31:0]  lt_header,
    input  logic         lt_first,
    input  logic         lt_valid,
    output logic         lt_ready,

    // output stream and credit return
    output logic [127:0] tx_data,
    output logic [31:0]  tx_header,
    output logic         tx_first,
    output logic         tx_valid,
    input  logic         tx_ready,
    output logic         tx_credit,
    output logic         tx_credit_init,
    output logic [1:0]   tx_credit_peer,
    output logic [1:0]   tx_credit_restart,

    // AHB-Lite
    input  logic         clk_fab,
    input  logic         scan_clk_fab,
    input  logic         rst_fab_n,
    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hresp,
    output logic         ahb_irq,

    // test
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // Clock roots
    logic       core_clk;
    logic       fab_clk;
    logic [3:0] lane_clk;
    logic [3:0] rxclk;

    assign rxclk = {rxclk3, rxclk2, rxclk1, rxclk0};

    clock_mux u_core_clock_mux (
        .clk_func (clk_core),
        .clk_test (scan_clk_core),
        .test_mode(test_mode),
        .clk_out  (core_clk)
    );

    clock_mux u_fab_clock_mux (
        .clk_func (clk_fab),
        .clk_test (scan_clk_fab),
        .test_mode(test_mode),
        .clk_out  (fab_clk)
    );

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
        clock_mux u_lane_clock_mux (
            .clk_func (rxclk[lane]),
            .clk_test (scan_clk_rx),
            .test_mode(test_mode),
            .clk_out  (lane_clk[lane])
        );
    end

    // Reset synchronizers
    logic       core_rst_n;
    logic       fab_rst_n;
    logic [3:0] lane_rst_n;
    logic [3:0] rst_rx_n;

    assign rst_rx_n = {rst_rx3_n, rst_rx2_n, rst_rx1_n, rst_rx0_n};

    reset_sync u_core_reset_sync (
        .clk      (core_clk),
        .rst_in_n (rst_core_n),
        .test_mode(test_mode),
        .rst_out_n(core_rst_n)
    );

    reset_sync u_fab_reset_sync (
        .clk      (fab_clk),
        .rst_in_n (rst_fab_n),
        .test_mode(test_mode),
        .rst_out_n(fab_rst_n)
    );

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
        reset_sync u_lane_reset_sync (
            .clk      (lane_clk[lane]),
            .rst_in_n (rst_rx_n[lane]),
            .test_mode(test_mode),
            .rst_out_n(lane_rst_n[lane])
        );
    end

    // Lanes
    logic [127:0] rx_data_all;
    logic [15:0]  rx_ctrl_all;
    logic [3:0]   rx_valid_all;
    logic [3:0]   lane_available;
    logic [143:0] lane_word;
    logic [23:0]  lane_fill;
    logic [3:0]   lane_ready;
    logic [3:0]   lane_read;

    assign rx_data_all  = {rx3_data, rx2_data, rx1_data, rx0_data};
    assign rx_ctrl_all  = {rx3_ctrl, rx2_ctrl, rx1_ctrl, rx0_ctrl};
    assign rx_valid_all = {rx3_valid, rx2_valid, rx1_valid, rx0_valid};

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic        word_valid;
        logic [35:0] word;
        logic        aligned;

        lane_receiver u_lane_receiver (
            .clk       (lane_clk[lane]),
            .scan_en   (scan_en),
            .rst_n     (lane_rst_n[lane]),
            .rx_data   (rx_data_all[32*lane +: 32]),
            .rx_ctrl   (rx_ctrl_all[4*lane +: 4]),
            .rx_valid  (rx_valid_all[lane]),
            .word_valid(word_valid),
            .word      (word),
            .aligned   (aligned)
        );

        elastic_buffer #(
            .DEPTH(EB_DEPTH)
        ) u_elastic_buffer (
            .scan_en        (scan_en),
            .test_mode      (test_mode),
            .write_clk      (lane_clk[lane]),
            .write_rst_n    (lane_rst_n[lane]),
            .write_valid    (word_valid),
            .write_word     (word),
            .lane_aligned   (aligned),
            .read_clk       (core_clk),
            .read_rst_n     (core_rst_n),
            .read_enable    (lane_read[lane]),
            .read_available (lane_available[lane]),
            .read_word      (lane_word[36*lane +: 36]),
            .read_fill      (lane_fill[6*lane +: 6]),
            .read_lane_ready(lane_ready[lane])
        );
    end

    // Deskew
    logic         flit_valid;
    logic [127:0] flit_data;
    logic [15:0]  flit_ctrl;
    logic         deskew_aligned;
    logic         align_error;

    deskew u_deskew (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .lane_available(lane_available),
        .lane_word     (lane_word),
        .lane_fill     (lane_fill),
        .lane_ready    (lane_ready),
        .lane_read     (lane_read),
        .flit_valid    (flit_valid),
        .flit_data     (flit_data),
        .flit_ctrl     (flit_ctrl),
        .deskew_aligned(deskew_aligned),
        .align_error   (align_error)
    );

    // Fabric side
    logic        reg_write;
    logic        reg_read;
    logic [11:0] reg_address;
    logic [31:0] reg_write_data;
    logic [31:0] reg_read_data;
    logic        reg_done;
    logic        reg_error;
    logic [1:0]  cfg_die_id;
    logic [2:0]  cfg_share_r1;
    logic [2:0]  cfg_share_r2;
    logic        cfg_valid;
    logic [3:0]  lane_aligned;
    logic [1:0]  init_wait;
    logic [1:0]  restart_wait;
    logic [8:0]  events;
    logic        merge_busy;

    assign lane_aligned = lane_ready;

    ahb_slave u_ahb_slave (
        .clk           (fab_clk),
        .rst_n         (fab_rst_n),
        .hsel          (ahb_hsel),
        .haddr         (ahb_haddr),
        .htrans        (ahb_htrans),
        .hwrite        (ahb_hwrite),
        .hsize         (ahb_hsize),
        .hwdata        (ahb_hwdata),
        .hready        (ahb_hready),
        .hreadyout     (ahb_hreadyout),
        .hrdata        (ahb_hrdata),
        .hresp         (ahb_hresp),
        .reg_write     (reg_write),
        .reg_read      (reg_read),
        .reg_address   (reg_address),
        .reg_write_data(reg_write_data),
        .reg_read_data (reg_read_data),
        .reg_done      (reg_done),
        .reg_error     (reg_error)
    );

    register_file u_register_file (
        .fab_clk       (fab_clk),
        .fab_rst_n     (fab_rst_n),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .reg_write     (reg_write),
        .reg_read      (reg_read),
        .reg_address   (reg_address),
        .reg_write_data(reg_write_data),
        .reg_read_data (reg_read_data),
        .reg_done      (reg_done),
        .reg_error     (reg_error),
        .irq           (ahb_irq),
        .cfg_die_id    (cfg_die_id),
        .cfg_share_r1  (cfg_share_r1),
        .cfg_share_r2  (cfg_share_r2),
        .cfg_valid     (cfg_valid),
        .lane_aligned  (lane_aligned),
        .deskew_aligned(deskew_aligned),
        .init_wait     (restart_wait),
        .events        (events),
        .merge_busy    (merge_busy)
    );

    // Framer
    logic         pixel_valid;
    logic [6:0]   pixel_pair;
    logic [127:0] pixel_data;
    logic         header_valid;
    logic [31:0]  header;
    logic         packet_end;
    logic         packet_good;
    logic         control_valid;
    logic [3:0]   control_type;
    logic [1:0]   control_sender;
    logic [16:0]  control_payload;
    logic         control_error;
    logic         align_loss;
    logic         header_error;
    logic         crc_error;

    framer u_framer (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .cfg_die_id     (cfg_die_id),
        .flit_valid     (flit_valid),
        .flit_data      (flit_data),
        .flit_ctrl      (flit_ctrl),
        .deskew_aligned (deskew_aligned),
        .align_error    (align_error),
        .pixel_valid    (pixel_valid),
        .pixel_pair     (pixel_pair),
        .pixel_data     (pixel_data),
        .header_valid   (header_valid),
        .header         (header),
        .packet_end     (packet_end),
        .packet_good    (packet_good),
        .control_valid  (control_valid),
        .control_type   (control_type),
        .control_sender (control_sender),
        .control_payload(control_payload),
        .control_error  (control_error),
        .align_loss     (align_loss),
        .header_error   (header_error),
        .crc_error      (crc_error)
    );

    // Reorder buffer
    logic [2:0]   share_p1;
    logic [2:0]   share_p2;
    logic [1:0]   peer_reset;
    logic [1:0]   send_init_request;
    logic [1:0]   send_init_answer;
    logic [3:0]   restart_number;
    logic [1:0]   request_taken;
    logic [1:0]   tile_pending;
    logic         peer_merge_start;
    logic [1:0]   peer_merge_slot;
    logic         peer_release;
    logic [1:0]   peer_release_slot;
    logic         peer_read_enable;
    logic [8:0]   peer_read_address;
    logic [127:0] peer_read_data;
    logic [3:0]   slot_valid;
    logic [3:0]   slot_complete;
    logic [3:0]   slot_merging;
    logic [3:0]   slot_source;
    logic [3:0]   slot_frame;
    logic [3:0]   slot_error;
    logic [51:0]  slot_tile;
    logic [1:0]   source_seen;
    logic [1:0]   source_frame;
    logic [1:0]   source_failed;
    logic [27:0]  source_failed_tile;
    logic [25:0]  source_highest;
    logic [1:0]   unflagged_drop;
    logic [1:0]   init_queued;
    logic         packet_accepted;
    logic         protocol_error;
    logic [3:0]   peer_orphan;
    logic         orphan_released;

    reorder_buffer u_reorder_buffer (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .cfg_die_id        (cfg_die_id),
        .share_p1          (share_p1),
        .share_p2          (share_p2),
        .pixel_valid       (pixel_valid),
        .pixel_pair        (pixel_pair),
        .pixel_data        (pixel_data),
        .header_valid      (header_valid),
        .header            (header),
        .packet_end        (packet_end),
        .packet_good       (packet_good),
        .header_error      (header_error),
        .control_valid     (control_valid),
        .control_type      (control_type),
        .control_sender    (control_sender),
        .control_payload   (control_payload),
        .peer_reset        (peer_reset),
        .init_wait         (init_wait),
        .send_init_request (send_init_request),
        .send_init_answer  (send_init_answer),
        .restart_number    (restart_number),
        .request_taken     (request_taken),
        .tile_pending      (tile_pending),
        .merge_start       (peer_merge_start),
        .merge_start_slot  (peer_merge_slot),
        .merge_release     (peer_release),
        .merge_release_slot(peer_release_slot),
        .read_enable       (peer_read_enable),
        .read_address      (peer_read_address),
        .read_data         (peer_read_data),
        .peer_orphan       (peer_orphan),
        .orphan_released   (orphan_released),
        .slot_valid        (slot_valid),
        .slot_complete     (slot_complete),
        .slot_merging      (slot_merging),
        .slot_source       (slot_source),
        .slot_frame        (slot_frame),
        .slot_error        (slot_error),
        .slot_tile         (slot_tile),
        .source_seen       (source_seen),
        .source_frame      (source_frame),
        .source_failed     (source_failed),
        .source_failed_tile(source_failed_tile),
        .source_highest    (source_highest),
        .unflagged_drop    (unflagged_drop),
        .packet_accepted   (packet_accepted),
        .protocol_error    (protocol_error),
        .init_queued       (init_queued),
        .tx_credit         (tx_credit),
        .tx_credit_init    (tx_credit_init),
        .tx_credit_peer    (tx_credit_peer),
        .tx_credit_restart (tx_credit_restart)
    );

    // Tile store
    logic         north_pending;
    logic [13:0]  north_pending_tile;
    logic         north_grant;
    logic         north_grant_keep;
    logic [1:0]   north_grant_slot;
    logic         north_sink_ready;
    logic         north_drain;
    logic         north_drain_first;
    logic         north_drain_last;
    logic [127:0] north_data;
    logic         writeback_capture;
    logic [8:0]   writeback_address;
    logic         local_read_enable;
    logic [8:0]   local_read_address;
    logic [127:0] local_read_data;
    logic         merge_out_valid;
    logic [127:0] merge_out_pair;

    tile_store u_tile_store (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .lt_data           (lt_data),
        .lt_tile           (lt_header[13:0]),
        .lt_first          (lt_first),
        .lt_valid          (lt_valid),
        .lt_ready          (lt_ready),
        .north_pending     (north_pending),
        .north_pending_tile(north_pending_tile),
        .north_grant       (north_grant),
        .north_grant_keep  (north_grant_keep),
        .north_grant_slot  (north_grant_slot),
        .north_sink_ready  (north_sink_ready),
        .north_drain       (north_drain),
        .north_drain_first (north_drain_first),
        .north_drain_last  (north_drain_last),
        .north_data        (north_data),
        .writeback_capture (writeback_capture),
        .writeback_address (writeback_address),
        .writeback_data    (merge_out_pair),
        .read_enable       (local_read_enable),
        .read_address      (local_read_address),
        .read_data         (local_read_data)
    );

    // Merge pipeline
    logic       merge_in_valid;
    logic       merge_in_round2;
    logic [1:0] merge_in_die;
    logic       merge_in_peer_transparent;

    merge_pipeline u_merge_pipeline (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .in_valid           (merge_in_valid),
        .in_round2          (merge_in_round2),
        .in_die             (merge_in_die),
        .in_peer_transparent(merge_in_peer_transparent),
        .in_local           (local_read_data),
        .in_peer            (peer_read_data),
        .out_valid          (merge_out_valid),
        .out_pair           (merge_out_pair)
    );

    // Output stream
    logic        north_beat;
    logic        north_first;
    logic        merge_beat;
    logic        merge_first;
    logic        store_issue;
    logic        store_first;
    logic        reserve;
    logic        room;
    logic        room_two;
    logic [31:0] tile_header;
    logic [1:0]  credit_take;
    logic [1:0]  credit_add;
    logic [1:0]  credit_init;
    logic [1:0]  credit_clear;
    logic [1:0]  credit_available;
    logic        tile_sent;

    output_stream u_output_stream (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .north_beat      (north_beat),
        .north_first     (north_first),
        .north_data      (north_data),
        .merge_beat      (merge_beat),
        .merge_first     (merge_first),
        .merge_data      (merge_out_pair),
        .store_issue     (store_issue),
        .store_first     (store_first),
        .store_data      (local_read_data),
        .tile_header     (tile_header),
        .reserve         (reserve),
        .room            (room),
        .room_two        (room_two),
        .credit_take     (credit_take),
        .credit_add      (credit_add),
        .credit_init     (credit_init),
        .credit_clear    (credit_clear),
        .share_p1        (share_p1),
        .share_p2        (share_p2),
        .init_queued     (init_queued),
        .credit_available(credit_available),
        .tile_pending    (tile_pending),
        .tile_sent       (tile_sent),
        .tx_data         (tx_data),
        .tx_header       (tx_header),
        .tx_first        (tx_first),
        .tx_valid        (tx_valid),
        .tx_ready        (tx_ready)
    );

    // Swap sequencer
    swap_sequencer u_swap_sequencer (
        .clk                      (core_clk),
        .rst_n                    (core_rst_n),
        .fab_rst_n                (fab_rst_n),
        .lane_rst_n               (lane_rst_n),
        .cfg_die_id               (cfg_die_id),
        .cfg_share_r1             (cfg_share_r1),
        .cfg_share_r2             (cfg_share_r2),
        .cfg_valid                (cfg_valid),
        .share_p1                 (share_p1),
        .share_p2                 (share_p2),
        .control_valid            (control_valid),
        .control_type             (control_type),
        .control_sender           (control_sender),
        .control_number           (control_payload[1:0]),
        .control_error            (control_error),
        .align_loss               (align_loss),
        .deskew_aligned           (deskew_aligned),
        .header_error             (header_error),
        .crc_error                (crc_error),
        .slot_valid               (slot_valid),
        .slot_complete            (slot_complete),
        .slot_merging             (slot_merging),
        .slot_source              (slot_source),
        .slot_frame               (slot_frame),
        .slot_error               (slot_error),
        .slot_tile                (slot_tile),
        .source_seen              (source_seen),
        .source_frame             (source_frame),
        .source_failed            (source_failed),
        .source_failed_tile       (source_failed_tile),
        .source_highest           (source_highest),
        .unflagged_drop           (unflagged_drop),
        .packet_accepted          (packet_accepted),
        .protocol_error           (protocol_error),
        .peer_reset               (peer_reset),
        .send_init_request        (send_init_request),
        .send_init_answer         (send_init_answer),
        .restart_number           (restart_number),
        .request_taken            (request_taken),
        .peer_merge_start         (peer_merge_start),
        .peer_merge_slot          (peer_merge_slot),
        .peer_release             (peer_release),
        .peer_release_slot        (peer_release_slot),
        .peer_read_enable         (peer_read_enable),
        .peer_read_address        (peer_read_address),
        .peer_orphan              (peer_orphan),
        .orphan_released          (orphan_released),
        .north_pending            (north_pending),
        .north_pending_tile       (north_pending_tile),
        .north_grant              (north_grant),
        .north_grant_keep         (north_grant_keep),
        .north_grant_slot         (north_grant_slot),
        .north_sink_ready         (north_sink_ready),
        .north_drain              (north_drain),
        .north_drain_first        (north_drain_first),
        .north_drain_last         (north_drain_last),
        .writeback_capture        (writeback_capture),
        .writeback_address        (writeback_address),
        .local_read_enable        (local_read_enable),
        .local_read_address       (local_read_address),
        .merge_in_valid           (merge_in_valid),
        .merge_in_round2          (merge_in_round2),
        .merge_in_die             (merge_in_die),
        .merge_in_peer_transparent(merge_in_peer_transparent),
        .merge_out_valid          (merge_out_valid),
        .north_beat               (north_beat),
        .north_first              (north_first),
        .merge_beat               (merge_beat),
        .merge_first              (merge_first),
        .store_issue              (store_issue),
        .store_first              (store_first),
        .tile_header              (tile_header),
        .reserve                  (reserve),
        .room                     (room),
        .room_two                 (room_two),
        .credit_take              (credit_take),
        .credit_add               (credit_add),
        .credit_init              (credit_init),
        .credit_clear             (credit_clear),
        .credit_available         (credit_available),
        .tile_sent                (tile_sent),
        .init_wait                (init_wait),
        .restart_wait             (restart_wait),
        .events                   (events),
        .merge_busy               (merge_busy)
    );

    // Scan chains are stitched in the layout flow
    assign scan_out = '0;

endmodule
