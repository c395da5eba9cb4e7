// Scan flush of the stitched netlist: a pattern through all sixteen chains at once in shift mode
`timescale 1ns / 1ps

module scan_flush_tb;

    localparam int CHAINS = 16;
    localparam real SCAN_PERIOD = 40.0;

    // 0011 repeated, a lone 1 that fixes the lag, and the chain's number, so that a chain that delivers another
    // chain's bits is told apart
    localparam int PATTERN_LENGTH = 77;

    function automatic logic pattern_bit(int chain, int index);
        if (index < 64) begin
            return index % 4 >= 2;
        end
        if (index == 68) begin
            return 1'b1;
        end
        if (index >= 69 && index < 73) begin
            return chain[72 - index];
        end
        return 1'b0;
    endfunction

    logic        scan_clock = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    coltsfoot_cmp dut (
        .clk_core      (1'b0),
        .scan_clk_core (scan_clock),
        .rst_core_n    (1'b1),
        .rxclk0        (1'b0),
        .rxclk1        (1'b0),
        .rxclk2        (1'b0),
        .rxclk3        (1'b0),
        .scan_clk_rx   (scan_clock),
        .rst_rx0_n     (1'b1),
        .rst_rx1_n     (1'b1),
        .rst_rx2_n     (1'b1),
        .rst_rx3_n     (1'b1),
        .rx0_data      ('0),
        .rx0_ctrl      ('0),
        .rx0_valid     (1'b0),
        .rx1_data      ('0),
        .rx1_ctrl      ('0),
        .rx1_valid     (1'b0),
        .rx2_data      ('0),
        .rx2_ctrl      ('0),
        .rx2_valid     (1'b0),
        .rx3_data      ('0),
        .rx3_ctrl      ('0),
        .rx3_valid     (1'b0),
        .lt_data       ('0),
        .lt_header     ('0),
        .lt_first      (1'b0),
        .lt_valid      (1'b0),
        .lt_ready      (),
        .tx_data       (),
        .tx_header     (),
        .tx_first      (),
        .tx_valid      (),
        .tx_ready      (1'b0),
        .tx_credit     (),
        .tx_credit_init(),
        .tx_credit_peer(),
        .tx_credit_restart(),
        .clk_fab       (1'b0),
        .scan_clk_fab  (scan_clock),
        .rst_fab_n     (1'b1),
        .ahb_hsel      (1'b0),
        .ahb_haddr     ('0),
        .ahb_htrans    ('0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     ('0),
        .ahb_hwdata    ('0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (),
        .ahb_hrdata    (),
        .ahb_hresp     (),
        .ahb_irq       (),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    always #(SCAN_PERIOD / 2) scan_clock = ~scan_clock;

    int length [CHAINS];
    bit inverted [CHAINS];
    logic [CHAINS-1:0] seen [$];

    initial begin
        int longest;
        int shifts;
        int failures;

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int value;
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
                $fatal(1, "no length for chain %0d", chain);
            end
            length[chain] = value;
            value = 0;
            void'($value$plusargs($sformatf("inverted%0d=%%d", chain), value));
            inverted[chain] = value != 0;
            longest = length[chain] > longest ? length[chain] : longest;
        end
        shifts = longest + PATTERN_LENGTH + 8;

        // Inputs change and outputs are read at the falling edge, half a period from either rising edge
        for (int shift = 0; shift <= shifts; shift++) begin
            @(negedge scan_clock);
            seen.push_back(scan_out);
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = shift < PATTERN_LENGTH ? pattern_bit(chain, shift) : 1'b0;
            end
        end

        // Each chain must give its own pattern after exactly its length
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int lag;
            int source;
            lag = -1;
            source = -1;
            for (int candidate = 0; candidate + PATTERN_LENGTH <= shifts && lag < 0; candidate++) begin
                for (int origin = 0; origin < CHAINS && lag < 0; origin++) begin
                    bit match;
                    match = 1'b1;
                    for (int index = 0; index < PATTERN_LENGTH && match; index++) begin
                        logic [CHAINS-1:0] word;
                        word = seen[candidate + index];
                        match = word[chain] === (pattern_bit(origin, index) ^ inverted[chain]);
                    end
                    if (match) begin
                        lag = candidate;
                        source = origin;
                    end
                end
            end
            if (length[chain] > 0 && lag == length[chain] && source == chain) begin
                $display("PASS scan chain %0d: pattern after %0d shifts, the traced length", chain, lag);
            end else if (lag < 0) begin
                $display("FAIL scan chain %0d: no pattern in %0d shifts, traced length %0d", chain, shifts,
                         length[chain]);
                failures++;
            end else begin
                $display("FAIL scan chain %0d: chain %0d's pattern after %0d shifts, traced length %0d", chain,
                         source, lag, length[chain]);
                failures++;
            end
        end

        if (failures > 0) begin
            $display("FAIL scan flush: %0d of %0d chains", failures, CHAINS);
            $fatal(1);
        end
        $display("PASS scan flush: %0d chains, %0d shifts", CHAINS, shifts);
        $finish;
    end

endmodule
