// Four-state start-up of the RTL: test mode, reset across the change to functional mode, release, idle lanes
`timescale 1ns / 1ps

module four_state_tb;

    localparam real CORE_PERIOD = 12.345;
    localparam real LANE_PERIOD = 16.0;
    localparam real FAB_PERIOD = 20.0;
    localparam real SCAN_PERIOD = 40.0;

    localparam real TEST_MODE_END = 503.0;
    localparam real RESET_HOLD = 200.0;
    localparam real IDLE_TIME = 5000.0;

    localparam logic [31:0] IDLE_WORD = 32'h1C1C1C1C;
    localparam logic [31:0] MARKER_WORD = 32'h4B5241BC;
    localparam int MARKER_SPACING = 64;

    // Clocks, all running from the start; the lanes start a quarter period apart
    logic       clk_core = 1'b0;
    logic       clk_fab = 1'b0;
    logic       scan_clock = 1'b0;
    logic [3:0] rxclk = 4'b0000;

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;
    always #(FAB_PERIOD / 2) clk_fab = ~clk_fab;
    always #(SCAN_PERIOD / 2) scan_clock = ~scan_clock;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
        initial begin
            #(lane * LANE_PERIOD / 4);
            forever #(LANE_PERIOD / 2) rxclk[lane] = ~rxclk[lane];
        end
    end

    // Controls. The resets start unknown and fall 1 ns in, so that every flop sees the edge.
    logic       test_mode = 1'b1;
    logic       scan_en = 1'b0;
    logic       rst_core_n;
    logic       rst_fab_n;
    logic [3:0] rst_rx_n;

    // The restart numbers are flops without reset, which power up to 0 or 1
    initial begin
        for (int partner = 0; partner < 2; partner++) begin
            dut.u_swap_sequencer.number[partner] = 2'($urandom);
            dut.u_swap_sequencer.sent_number[partner] = 2'($urandom);
        end
    end

    initial begin
        #1;
        rst_core_n = 1'b0;
        rst_fab_n = 1'b0;
        rst_rx_n = 4'b0000;
    end

    // Lanes: idle words with a marker on all four lanes every MARKER_SPACING words
    logic [31:0] rx_data [4];
    logic [3:0]  rx_ctrl [4];
    logic [3:0]  rx_valid = 4'b1111;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane_words
        int count = 0;

        initial begin
            rx_data[lane] = IDLE_WORD;
            rx_ctrl[lane] = 4'b1111;
        end

        always @(negedge rxclk[lane]) begin
            count <= count + 1;
            if (count % MARKER_SPACING == MARKER_SPACING - 1) begin
                rx_data[lane] <= MARKER_WORD;
                rx_ctrl[lane] <= 4'b0001;
            end else begin
                rx_data[lane] <= IDLE_WORD;
                rx_ctrl[lane] <= 4'b1111;
            end
        end
    end

    // Block
    logic         lt_ready;
    logic [127:0] tx_data;
    logic [31:0]  tx_header;
    logic         tx_first;
    logic         tx_valid;
    logic         tx_credit;
    logic         tx_credit_init;
    logic [1:0]   tx_credit_peer;
    logic [1:0]   tx_credit_restart;
    logic         ahb_hreadyout;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hresp;
    logic         ahb_irq;
    logic [15:0]  scan_out;

    coltsfoot_cmp dut (
        .clk_core      (clk_core),
        .scan_clk_core (scan_clock),
        .rst_core_n    (rst_core_n),
        .rxclk0        (rxclk[0]),
        .rxclk1        (rxclk[1]),
        .rxclk2        (rxclk[2]),
        .rxclk3        (rxclk[3]),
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
        .lt_data       ('0),
        .lt_header     ('0),
        .lt_first      (1'b0),
        .lt_valid      (1'b0),
        .lt_ready      (lt_ready),
        .tx_data       (tx_data),
        .tx_header     (tx_header),
        .tx_first      (tx_first),
        .tx_valid      (tx_valid),
        .tx_ready      (1'b1),
        .tx_credit     (tx_credit),
        .tx_credit_init(tx_credit_init),
        .tx_credit_peer(tx_credit_peer),
        .tx_credit_restart(tx_credit_restart),
        .clk_fab       (clk_fab),
        .scan_clk_fab  (scan_clock),
        .rst_fab_n     (rst_fab_n),
        .ahb_hsel      (1'b0),
        .ahb_haddr     ('0),
        .ahb_htrans    (2'b00),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'b010),
        .ahb_hwdata    ('0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hresp     (ahb_hresp),
        .ahb_irq       (ahb_irq),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       ('0),
        .scan_out      (scan_out)
    );

    // Control outputs, watched from the change of test_mode to the end
    localparam int OUTPUTS = 11;

    logic [OUTPUTS-1:0] unknown;
    logic               watching = 1'b0;
    real                first_unknown [OUTPUTS];

    assign unknown = {
        $isunknown(scan_out), $isunknown(ahb_irq), $isunknown(ahb_hresp), $isunknown(ahb_hreadyout),
        $isunknown(tx_credit_restart), $isunknown(tx_credit_peer), $isunknown(tx_credit_init), $isunknown(tx_credit), $isunknown(tx_first),
        $isunknown(tx_valid), $isunknown(lt_ready)
    };

    always @(unknown or watching) begin
        if (watching) begin
            for (int index = 0; index < OUTPUTS; index++) begin
                if (unknown[index] && first_unknown[index] < 0.0) begin
                    first_unknown[index] = $realtime;
                end
            end
        end
    end

    function automatic string name(int index);
        case (index)
            0: return "lt_ready";
            1: return "tx_valid";
            2: return "tx_first";
            3: return "tx_credit";
            4: return "tx_credit_init";
            5: return "tx_credit_peer";
            6: return "tx_credit_restart";
            7: return "ahb_hreadyout";
            8: return "ahb_hresp";
            9: return "ahb_irq";
            default: return "scan_out";
        endcase
    endfunction

    function automatic string final_value(int index);
        case (index)
            0: return $sformatf("%b", lt_ready);
            1: return $sformatf("%b", tx_valid);
            2: return $sformatf("%b", tx_first);
            3: return $sformatf("%b", tx_credit);
            4: return $sformatf("%b", tx_credit_init);
            5: return $sformatf("%b", tx_credit_peer);
            6: return $sformatf("%b", tx_credit_restart);
            7: return $sformatf("%b", ahb_hreadyout);
            8: return $sformatf("%b", ahb_hresp);
            9: return $sformatf("%b", ahb_irq);
            default: return $sformatf("%h", scan_out);
        endcase
    endfunction

    // Sequence
    initial begin
        int failures;

        for (int index = 0; index < OUTPUTS; index++) begin
            first_unknown[index] = -1.0;
        end

        #(TEST_MODE_END);
        test_mode = 1'b0;
        watching = 1'b1;
        $display("test_mode low at %0.1f ns with every reset asserted", $realtime);

        #(RESET_HOLD);
        rst_core_n = 1'b1;
        rst_fab_n = 1'b1;
        rst_rx_n = 4'b1111;
        $display("resets released at %0.1f ns", $realtime);

        #(IDLE_TIME);
        $display("end of idle at %0.1f ns, lanes aligned %b", $realtime,
                 {dut.g_lane[3].aligned, dut.g_lane[2].aligned, dut.g_lane[1].aligned, dut.g_lane[0].aligned});

        failures = 0;
        for (int index = 0; index < OUTPUTS; index++) begin
            if (first_unknown[index] < 0.0) begin
                $display("PASS %s: known from %0.1f ns to the end, %s at the end", name(index), TEST_MODE_END,
                         final_value(index));
            end else begin
                $display("FAIL %s: unknown at %0.1f ns, %s at the end", name(index), first_unknown[index],
                         final_value(index));
                failures++;
            end
        end
        if (failures > 0) begin
            $display("FAIL four-state: %0d of %0d control outputs unknown", failures, OUTPUTS);
            $fatal(1);
        end
        $display("PASS four-state: %0d control outputs known", OUTPUTS);
        $finish;
    end

endmodule
