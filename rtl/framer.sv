// Packet framer for the deskewed flit stream.
// Stage 1 holds the flit, classifies it by its flags and byte-0 codes, and evaluates the header CRC-8, the running
// CRC-32 and the trailer compare. Stage 2 runs the packet state machine and registers at most one event a cycle
// for the reorder buffer and the sequencer: a pixel write, a good header, a packet end or a link-control word.
// A failed packet end may come together with an alignment loss or a link-control word, never with a header.
module framer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [1:0]   cfg_die_id,
    input  logic         flit_valid,
    input  logic [127:0] flit_data,
    input  logic [15:0]  flit_ctrl,
    input  logic         deskew_aligned,
    input  logic         align_error,
    output logic         pixel_valid,
    output logic [6:0]   pixel_pair,
    output logic [127:0] pixel_data,
    output logic         header_valid,
    output logic [31:0]  header,
    output logic         packet_end,
    output logic         packet_good,
    output logic         control_valid,
    output logic [3:0]   control_type,
    output logic [1:0]   control_sender,
    output logic [16:0]  control_payload,
    output logic         control_error,
    output logic         align_loss,
    output logic         header_error,
    output logic         crc_error
);

    typedef enum logic [2:0] {
        FLIT_PIXEL,
        FLIT_HEADER,
        FLIT_TRAILER,
        FLIT_CONTROL,
        FLIT_BAD
    } flit_kind_t;

    typedef enum logic [1:0] {
        BETWEEN,
        IN_PACKET,
        DISCARD
    } packet_state_t;

    localparam logic [7:0] CODE_HEADER  = 8'hFB;
    localparam logic [7:0] CODE_TRAILER = 8'hFD;
    localparam logic [7:0] CODE_CONTROL = 8'h7C;

    // Alignment loss, in stream order with the flits
    logic link_up;
    logic aligned_previous;
    logic loss_now;

    assign loss_now = link_up && (!deskew_aligned || align_error);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_up          <= 1'b0;
            aligned_previous <= 1'b0;
        end else begin
            aligned_previous <= deskew_aligned;
            if (loss_now) begin
                link_up <= 1'b0;
            end else if (deskew_aligned && !aligned_previous) begin
                link_up <= 1'b1;
            end
        end
    end

    // Stage 1
    logic         stage1_valid;
    logic         stage1_loss;
    logic [127:0] stage1_data;
    logic [15:0]  stage1_ctrl;
    logic         stage1_clk;

    clock_gate stage1_gate (
        .clk      (clk),
        .enable   (flit_valid),
        .scan_en  (scan_en),
        .clk_gated(stage1_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_loss  <= 1'b0;
        end else begin
            stage1_valid <= flit_valid;
            stage1_loss  <= loss_now;
        end
    end

    always_ff @(posedge stage1_clk) begin
        stage1_data <= flit_data;
        stage1_ctrl <= flit_ctrl;
    end

    // Classification
    logic [95:0] stage1_payload;
    logic        codes_equal;
    flit_kind_t  stage1_kind;

    assign stage1_payload = {stage1_data[127:104], stage1_data[95:72], stage1_data[63:40], stage1_data[31:8]};
    assign codes_equal = (stage1_data[7:0] == stage1_data[39:32]) && (stage1_data[7:0] == stage1_data[71:64])
                         && (stage1_data[7:0] == stage1_data[103:96]);

    always_comb begin
        stage1_kind = FLIT_BAD;
        if (stage1_ctrl == 16'h0000) begin
            stage1_kind = FLIT_PIXEL;
        end else if (stage1_ctrl == 16'h1111 && codes_equal) begin
            case (stage1_data[7:0])
                CODE_HEADER:  stage1_kind = FLIT_HEADER;
                CODE_TRAILER: stage1_kind = FLIT_TRAILER;
                CODE_CONTROL: stage1_kind = FLIT_CONTROL;
                default:      stage1_kind = FLIT_BAD;
            endcase
        end
    end

    // Header and link-control check: CRC-8 (0x07) over payload bits 31:0, bit 31 first
    logic [7:0] check_value;

    always_comb begin
        logic [7:0] value;
        logic       feedback;
        value = 8'h00;
        for (int i = 31; i >= 0; i--) begin
            feedback = value[7] ^ stage1_payload[i];
            value = {value[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
        end
        check_value = value;
    end

    // Running CRC-32 over the pixel flits, restarted by every header flit
    logic [31:0] crc_value;
    logic [31:0] crc_next;

    crc32 packet_crc (
        .crc_in (crc_value),
        .data   (stage1_data),
        .crc_out(crc_next)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc_value <= 32'hFFFF_FFFF;
        end else if (stage1_valid && stage1_kind == FLIT_HEADER) begin
            crc_value <= 32'hFFFF_FFFF;
        end else if (stage1_valid && stage1_kind == FLIT_PIXEL) begin
            crc_value <= crc_next;
        end
    end

    // Stage 2
    logic         stage2_valid;
    logic         stage2_loss;
    flit_kind_t   stage2_kind;
    logic         stage2_check_ok;
    logic         stage2_trailer_ok;
    logic [127:0] stage2_data;
    logic [31:0]  stage2_payload;
    logic         stage2_clk;

    clock_gate stage2_gate (
        .clk      (clk),
        .enable   (stage1_valid),
        .scan_en  (scan_en),
        .clk_gated(stage2_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid      <= 1'b0;
            stage2_loss       <= 1'b0;
            stage2_kind       <= FLIT_BAD;
            stage2_check_ok   <= 1'b0;
            stage2_trailer_ok <= 1'b0;
        end else begin
            stage2_valid      <= stage1_valid;
            stage2_loss       <= stage1_loss;
            stage2_kind       <= stage1_kind;
            stage2_check_ok   <= check_value == stage1_payload[39:32];
            stage2_trailer_ok <= ~crc_value == stage1_payload[31:0];
        end
    end

    always_ff @(posedge stage2_clk) begin
        stage2_data <= stage1_data;
    end

    assign stage2_payload = {stage2_data[47:40], stage2_data[31:8]};

    // Packet state machine
    packet_state_t state;
    logic [7:0]    pixel_count;
    packet_state_t state_next;
    logic [7:0]    pixel_count_next;
    logic          pixel_next;
    logic          header_next;
    logic          end_next;
    logic          good_next;
    logic          control_next;
    logic          control_error_next;
    logic          header_error_next;
    logic          crc_error_next;
    logic          control_known;

    assign control_known = stage2_payload[3:0] >= 4'd1 && stage2_payload[3:0] <= 4'd4
                           && stage2_payload[7:6] == cfg_die_id;

    always_comb begin
        state_next         = state;
        pixel_count_next   = pixel_count;
        pixel_next         = 1'b0;
        header_next        = 1'b0;
        end_next           = 1'b0;
        good_next          = 1'b0;
        control_next       = 1'b0;
        control_error_next = 1'b0;
        header_error_next  = 1'b0;
        crc_error_next     = 1'b0;

        if (stage2_loss) begin
            if (state == IN_PACKET) begin
                end_next       = 1'b1;
                crc_error_next = 1'b1;
            end
            state_next = BETWEEN;
        end else if (stage2_valid) begin
            case (stage2_kind)
                FLIT_HEADER: begin
                    if (state == IN_PACKET) begin
                        end_next          = 1'b1;
                        crc_error_next    = 1'b1;
                        header_error_next = 1'b1;
                        state_next        = DISCARD;
                    end else if (stage2_check_ok) begin
                        header_next      = 1'b1;
                        pixel_count_next = 8'd0;
                        state_next       = IN_PACKET;
                    end else begin
                        header_error_next = 1'b1;
                        state_next        = DISCARD;
                    end
                end
                FLIT_PIXEL: begin
                    if (state == IN_PACKET) begin
                        if (pixel_count[7]) begin
                            end_next       = 1'b1;
                            crc_error_next = 1'b1;
                            state_next     = DISCARD;
                        end else begin
                            pixel_next       = 1'b1;
                            pixel_count_next = pixel_count + 8'd1;
                        end
                    end
                end
                FLIT_TRAILER: begin
                    if (state == IN_PACKET) begin
                        end_next       = 1'b1;
                        good_next      = pixel_count[7] && stage2_trailer_ok;
                        crc_error_next = !(pixel_count[7] && stage2_trailer_ok);
                    end
                    state_next = BETWEEN;
                end
                FLIT_CONTROL: begin
                    if (state == IN_PACKET) begin
                        end_next       = 1'b1;
                        crc_error_next = 1'b1;
                    end
                    if (stage2_check_ok && control_known) begin
                        control_next = 1'b1;
                    end else begin
                        control_error_next = 1'b1;
                    end
                    state_next = BETWEEN;
                end
                // Lanes that disagree. Outside an open packet the flit may be a damaged link-control flit, whose
                // credit or init word must not vanish, so it counts as a bad link-control flit and the link restarts.
                default: begin
                    if (state == IN_PACKET) begin
                        end_next       = 1'b1;
                        crc_error_next = 1'b1;
                    end else begin
                        control_error_next = 1'b1;
                    end
                    state_next = DISCARD;
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= BETWEEN;
            pixel_count <= 8'd0;
        end else begin
            state       <= state_next;
            pixel_count <= pixel_count_next;
        end
    end

    // Stage 3: registered events
    logic stage3_clk;

    clock_gate stage3_gate (
        .clk      (clk),
        .enable   (pixel_next),
        .scan_en  (scan_en),
        .clk_gated(stage3_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_valid   <= 1'b0;
            pixel_pair    <= 7'd0;
            header_valid  <= 1'b0;
            packet_end    <= 1'b0;
            packet_good   <= 1'b0;
            control_valid <= 1'b0;
            control_error <= 1'b0;
            align_loss    <= 1'b0;
            header_error  <= 1'b0;
            crc_error     <= 1'b0;
        end else begin
            pixel_valid   <= pixel_next;
            pixel_pair    <= pixel_count[6:0];
            header_valid  <= header_next;
            packet_end    <= end_next;
            packet_good   <= good_next;
            control_valid <= control_next;
            control_error <= control_error_next;
            align_loss    <= stage2_loss;
            header_error  <= header_error_next;
            crc_error     <= crc_error_next;
        end
    end

    always_ff @(posedge stage3_clk) begin
        pixel_data <= stage2_data;
    end

    always_ff @(posedge clk) begin
        if (stage2_valid) begin
            header          <= stage2_payload[31:0];
            control_type    <= stage2_payload[3:0];
            control_sender  <= stage2_payload[5:4];
            control_payload <= stage2_payload[24:8];
        end
    end

endmodule
