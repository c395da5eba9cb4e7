// Lane word alignment on alignment markers.
// We keep the last valid word beside the current one and look at the four byte
// rotations of that pair. Unaligned, the first rotation that shows a complete
// marker is locked and the marker is passed on. Aligned, every valid word is
// checked against the lane word table: idles are dropped, other legal words go
// to the elastic buffer, and a code error or 4096 valid words without a marker
// drop the lock until the next marker.
module lane_receiver (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [31:0] rx_data,
    input  logic [3:0]  rx_ctrl,
    input  logic        rx_valid,
    output logic        word_valid,
    output logic [35:0] word,
    output logic        aligned
);

    localparam logic [35:0] MARKER = {4'b0001, 32'h4B5241BC};
    localparam logic [35:0] IDLE = {4'b1111, 32'h1C1C1C1C};
    localparam int MARKER_TIMEOUT = 4096;

    // Input register
    // It loads only a valid word that differs from the one it holds, so an
    // idle lane, which repeats one word, leaves it and the previous word
    // unclocked. in_loaded keeps the first compare after reset away from the
    // unreset data bits.
    logic        in_valid;
    logic        in_loaded;
    logic        in_changed;
    logic        in_load;
    logic [31:0] in_data;
    logic [3:0]  in_ctrl;
    logic        in_clk;

    assign in_load = rx_valid && (!in_loaded || ({rx_ctrl, rx_data} != {in_ctrl, in_data}));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_loaded <= 1'b0;
            in_changed <= 1'b0;
        end else begin
            in_valid <= rx_valid;
            in_changed <= in_load;
            if (rx_valid) begin
                in_loaded <= 1'b1;
            end
        end
    end

    clock_gate in_gate (
        .clk      (clk),
        .enable   (in_load),
        .scan_en  (scan_en),
        .clk_gated(in_clk)
    );

    always_ff @(posedge in_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_ctrl <= '0;
        end else begin
            in_ctrl <= rx_ctrl;
        end
    end

    always_ff @(posedge in_clk) begin
        in_data <= rx_data;
    end

    // Previous valid word
    // A valid input word that was not reloaded equals the previous word
    // already, so the previous word loads only after the input register did.
    logic        previous_load;
    logic [31:0] previous_data;
    logic [3:0]  previous_ctrl;
    logic        previous_clk;

    assign previous_load = in_valid && in_changed;

    clock_gate previous_gate (
        .clk      (clk),
        .enable   (previous_load),
        .scan_en  (scan_en),
        .clk_gated(previous_clk)
    );

    always_ff @(posedge previous_clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_ctrl <= '0;
        end else begin
            previous_ctrl <= in_ctrl;
        end
    end

    always_ff @(posedge previous_clk) begin
        previous_data <= in_data;
    end

    // Rotation windows
    // Rotation r starts at byte r of the previous word. Rotation 0 leaves the
    // receiver a word after its last byte came in and rotation r of 1 to 3
    // (4 - r) bytes after, so lanes of different rotations differ by up to
    // 3/4 of a word.
    logic [35:0] window [4];

    always_comb begin
        window[0] = {previous_ctrl, previous_data};
        window[1] = {in_ctrl[0], previous_ctrl[3:1], in_data[7:0], previous_data[31:8]};
        window[2] = {in_ctrl[1:0], previous_ctrl[3:2], in_data[15:0], previous_data[31:16]};
        window[3] = {in_ctrl[2:0], previous_ctrl[3], in_data[23:0], previous_data[31:24]};
    end

    // Marker search
    logic [3:0] marker_found;
    logic       search_hit;
    logic [1:0] search_rotation;

    always_comb begin
        for (int r = 0; r < 4; r++) begin
            marker_found[r] = (window[r] == MARKER);
        end
    end

    always_comb begin
        search_hit = |marker_found;
        search_rotation = 2'd0;
        for (int r = 3; r >= 0; r--) begin
            if (marker_found[r]) begin
                search_rotation = 2'(r);
            end
        end
    end

    // Locked word and its class
    logic [1:0]  rotation;
    logic [1:0]  select;
    logic [35:0] rotated;
    logic [7:0]  byte0;
    logic        is_idle;
    logic        is_marker;
    logic        is_control;
    logic        is_data;
    logic        code_error;

    assign select = aligned ? rotation : search_rotation;
    assign rotated = window[select];
    assign byte0 = rotated[7:0];

    always_comb begin
        is_idle = (rotated == IDLE);
        is_marker = (rotated == MARKER);
        is_control = (rotated[35:32] == 4'b0001) && (byte0 == 8'hFB || byte0 == 8'hFD || byte0 == 8'h7C);
        is_data = (rotated[35:32] == 4'b0000);
        code_error = !(is_idle || is_marker || is_control || is_data);
    end

    // Marker timeout
    logic [11:0] words_since_marker;
    logic        timeout;

    assign timeout = (words_since_marker == 12'(MARKER_TIMEOUT - 1)) && !is_marker;

    // Lock state and output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned <= 1'b0;
            rotation <= 2'd0;
            words_since_marker <= '0;
            word_valid <= 1'b0;
        end else begin
            word_valid <= 1'b0;
            if (in_valid) begin
                if (!aligned) begin
                    if (search_hit) begin
                        aligned <= 1'b1;
                        rotation <= search_rotation;
                        words_since_marker <= '0;
                        word_valid <= 1'b1;
                    end
                end else if (code_error || timeout) begin
                    aligned <= 1'b0;
                end else begin
                    word_valid <= !is_idle;
                    if (is_marker) begin
                        words_since_marker <= '0;
                    end else begin
                        words_since_marker <= words_since_marker + 12'd1;
                    end
                end
            end
        end
    end

    // Output word
    // Two idle words in a row give an idle window at every rotation, so the
    // output word, which is read only with word_valid, need not load then.
    logic in_idle;
    logic word_load;
    logic word_clk;

    assign in_idle = ({in_ctrl, in_data} == IDLE);
    assign word_load = in_valid && (in_changed || !in_idle);

    clock_gate word_gate (
        .clk      (clk),
        .enable   (word_load),
        .scan_en  (scan_en),
        .clk_gated(word_clk)
    );

    always_ff @(posedge word_clk) begin
        word <= rotated;
    end

endmodule
