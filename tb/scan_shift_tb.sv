// ============================================================================
// scan_shift_tb.sv
// Shift test of every scan chain, netlist bench
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    localparam realtime PERIOD      = 40ns;
    localparam int      CHAINS      = 16;
    localparam int      PATTERN     = 64;
    localparam int      MAX_LENGTH  = 4096;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    logic         rx_clk = 0;
    logic         reg_clk = 0;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;

    ojai_dfe dut (
        .rx_clk     (rx_clk),
        .rx_rst_n   (1'b1),
        .eq_valid   (1'b0),
        .eq_sample  (100'd0),
        .tx_symbol  (20'd0),
        .dec_valid  (),
        .dec_symbol (),
        .sqi_mse    (),
        .reg_clk    (reg_clk),
        .reg_rst_n  (1'b1),
        .csr_req    (1'b0),
        .csr_write  (1'b0),
        .csr_addr   (8'd0),
        .csr_wdata  (16'd0),
        .csr_ack    (),
        .csr_rdata  (),
        .scan_en    (1'b1),
        .scan_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    int passed = 0;
    int failed = 0;

    task automatic result(input string name, input bit ok, input string text);
        if (ok) begin
            passed++;
        end else begin
            failed++;
        end
        $display("%s  %s  %s", ok ? "PASS" : "FAIL", name, text);
    endtask

    task automatic finish();
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $error("scan shift failed");
        end
        $finish;
    endtask

    // ------------------------------------------------------------------------
    // Chain list
    // ------------------------------------------------------------------------
    int    length [CHAINS];
    string clock_name [CHAINS];
    string list_error;

    task automatic read_chain_list(input string path);
        int    file;
        int    line_number;
        string line;
        int    chain;
        int    position;
        string clock;
        string flop;

        file = $fopen(path, "r");
        if (file == 0) begin
            list_error = $sformatf("cannot open %s", path);
            return;
        end

        line_number = 1;
        if ($fgets(line, file) == 0 || $sscanf(line, "chain %s", clock) != 1) begin
            list_error = $sformatf("%s has no header line", path);
            return;
        end

        while ($fgets(line, file) != 0) begin
            line_number++;
            if ($sscanf(line, "%d %d %s %s", chain, position, clock, flop) != 4) begin
                list_error = $sformatf("line %0d of %s is not read: %s", line_number, path, line);
                return;
            end
            if (chain < 0 || chain >= CHAINS || position != length[chain] || position >= MAX_LENGTH) begin
                list_error = $sformatf("line %0d of %s is out of order: %s", line_number, path, line);
                return;
            end
            if (position == 0) begin
                clock_name[chain] = clock;
            end else if (clock != clock_name[chain]) begin
                list_error = $sformatf("line %0d of %s changes the clock of chain %0d", line_number, path, chain);
                return;
            end
            length[chain]++;
        end
        $fclose(file);
    endtask

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    // Bit k of a chain's pattern is on scan_in at rising edge k + 1, so after
    // edge e the last flop of a chain of length L holds bit e - L.
    bit pattern [CHAINS][$];
    int matched [CHAINS];
    int first_error [CHAINS];
    int longest;

    initial begin
        string path;
        logic [15:0] lfsr [CHAINS];

        if (!$value$plusargs("chains=%s", path)) begin
            result("chain_list", 0, "no +chains=FILE given");
            finish();
        end
        read_chain_list(path);
        if (list_error != "") begin
            result("chain_list", 0, list_error);
            finish();
        end

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            longest = (length[chain] > longest) ? length[chain] : longest;
            first_error[chain] = -1;
            lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1F35);
        end

        // Maximal-length sequence, x^16 + x^14 + x^13 + x^11 + 1
        for (int bit_index = 0; bit_index < longest + PATTERN; bit_index++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                pattern[chain].push_back(lfsr[chain][0]);
                lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            scan_in[chain] = pattern[chain][0];
        end

        for (int edge_count = 1; edge_count < longest + PATTERN; edge_count++) begin
            #(PERIOD / 2);
            rx_clk  = 1;
            reg_clk = 1;
            #(PERIOD / 2);
            rx_clk  = 0;
            reg_clk = 0;

            for (int chain = 0; chain < CHAINS; chain++) begin
                int bit_index;
                bit_index = edge_count - length[chain];
                if (length[chain] > 0 && bit_index >= 0 && bit_index < PATTERN) begin
                    if (scan_out[chain] === pattern[chain][bit_index]) begin
                        matched[chain]++;
                    end else if (first_error[chain] < 0) begin
                        first_error[chain] = edge_count;
                    end
                end
                scan_in[chain] = pattern[chain][edge_count];
            end
        end

        for (int chain = 0; chain < CHAINS; chain++) begin
            string name;
            name = $sformatf("chain_%0d", chain);
            if (length[chain] == 0) begin
                result(name, 0, "not in the chain list");
            end else if (matched[chain] == PATTERN) begin
                result(name, 1, $sformatf("%0d flops on %s, %0d bits out after exactly %0d shifts",
                                          length[chain], clock_name[chain], PATTERN, length[chain]));
            end else begin
                result(name, 0, $sformatf("%0d flops on %s, %0d of %0d bits right, first wrong after shift %0d",
                                          length[chain], clock_name[chain], matched[chain], PATTERN,
                                          first_error[chain]));
            end
        end
        finish();
    end

endmodule
