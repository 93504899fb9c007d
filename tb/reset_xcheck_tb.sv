// ============================================================================
// reset_xcheck_tb.sv
// Unknown control outputs after reset, netlist bench
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

    localparam realtime RX_PERIOD    = 13.333ns;
    localparam realtime REG_PERIOD   = 40ns;
    localparam int      RESET_CYCLES = 5;
    localparam int      CHECK_CYCLES = 160;
    localparam int      READ_START   = 10;
    localparam int      ACK_TIMEOUT  = 100;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    logic         rx_clk = 0;
    logic         rx_rst_n = 0;
    logic         eq_valid = 0;
    logic [99:0]  eq_sample = '0;
    logic [19:0]  tx_symbol = '0;
    logic         dec_valid;
    logic [19:0]  dec_symbol;
    logic [15:0]  sqi_mse;
    logic         reg_clk = 0;
    logic         reg_rst_n = 0;
    logic         csr_req = 0;
    logic         csr_write = 0;
    logic [7:0]   csr_addr = '0;
    logic [15:0]  csr_wdata = '0;
    logic         csr_ack;
    logic [15:0]  csr_rdata;
    logic         scan_en = 0;
    logic         scan_mode = 0;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;

    ojai_dfe dut (
        .rx_clk     (rx_clk),
        .rx_rst_n   (rx_rst_n),
        .eq_valid   (eq_valid),
        .eq_sample  (eq_sample),
        .tx_symbol  (tx_symbol),
        .dec_valid  (dec_valid),
        .dec_symbol (dec_symbol),
        .sqi_mse    (sqi_mse),
        .reg_clk    (reg_clk),
        .reg_rst_n  (reg_rst_n),
        .csr_req    (csr_req),
        .csr_write  (csr_write),
        .csr_addr   (csr_addr),
        .csr_wdata  (csr_wdata),
        .csr_ack    (csr_ack),
        .csr_rdata  (csr_rdata),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    always #(RX_PERIOD / 2) rx_clk = !rx_clk;
    always #(REG_PERIOD / 2) reg_clk = !reg_clk;

    // ------------------------------------------------------------------------
    // Resets and traffic
    // ------------------------------------------------------------------------
    bit checking = 0;
    int rx_cycles = 0;

    // Both resets together for five cycles of reg_clk, the slower clock
    initial begin
        repeat (RESET_CYCLES) @(posedge reg_clk);
        #7ns;
        rx_rst_n  = 1;
        reg_rst_n = 1;
        checking  = 1;
    end

    // Random valid blocks, driven just after each rising edge
    always @(posedge rx_clk) begin
        if (checking) begin
            #1ns;
            eq_valid = 1;
            for (int lane = 0; lane < 10; lane++) begin
                eq_sample[10*lane +: 10] = 10'($urandom_range(0, 1023));
                tx_symbol[2*lane +: 2]   = 2'($urandom_range(0, 3));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Register read
    // ------------------------------------------------------------------------
    bit          ack_rose = 0;
    bit          ack_fell = 0;
    logic [15:0] read_data = 'x;

    initial begin
        wait (checking);
        repeat (READ_START) @(posedge reg_clk);
        #1ns;
        csr_addr = 8'h00;
        csr_req  = 1;
        for (int cycle = 0; cycle < ACK_TIMEOUT && !ack_rose; cycle++) begin
            @(negedge reg_clk);
            ack_rose = (csr_ack === 1'b1);
        end
        read_data = csr_rdata;
        @(posedge reg_clk);
        #1ns;
        csr_req = 0;
        for (int cycle = 0; cycle < ACK_TIMEOUT && !ack_fell; cycle++) begin
            @(negedge reg_clk);
            ack_fell = (csr_ack === 1'b0);
        end
    end

    // ------------------------------------------------------------------------
    // Unknown output monitor
    // ------------------------------------------------------------------------
    int dec_valid_unknown = 0;
    int dec_valid_high    = 0;
    int dec_valid_first   = -1;
    int scan_out_unknown  = 0;
    int scan_out_first    = -1;
    int csr_ack_unknown   = 0;
    int csr_ack_first     = -1;
    int reg_cycles        = 0;

    always @(negedge rx_clk) begin
        if (checking) begin
            if ($isunknown(dec_valid)) begin
                dec_valid_unknown++;
                if (dec_valid_first < 0) dec_valid_first = rx_cycles;
            end
            if (dec_valid === 1'b1) begin
                dec_valid_high++;
            end
            if ($isunknown(scan_out)) begin
                scan_out_unknown++;
                if (scan_out_first < 0) scan_out_first = rx_cycles;
            end
            rx_cycles++;
        end
    end

    always @(negedge reg_clk) begin
        if (checking) begin
            if ($isunknown(csr_ack)) begin
                csr_ack_unknown++;
                if (csr_ack_first < 0) csr_ack_first = reg_cycles;
            end
            reg_cycles++;
        end
    end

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

    initial begin
        wait (checking);
        wait (rx_cycles == CHECK_CYCLES);

        result("dec_valid", dec_valid_unknown == 0 && dec_valid_high > 0,
               dec_valid_unknown == 0
                   ? $sformatf("known in %0d rx_clk cycles after reset, high in %0d", CHECK_CYCLES, dec_valid_high)
                   : $sformatf("unknown in %0d of %0d rx_clk cycles, first in cycle %0d",
                               dec_valid_unknown, CHECK_CYCLES, dec_valid_first));

        result("csr_ack", csr_ack_unknown == 0 && ack_rose && ack_fell,
               csr_ack_unknown != 0
                   ? $sformatf("unknown in %0d of %0d reg_clk cycles, first in cycle %0d",
                               csr_ack_unknown, reg_cycles, csr_ack_first)
                   : !ack_rose ? $sformatf("no acknowledge of a read of ID in %0d reg_clk cycles", ACK_TIMEOUT)
                   : !ack_fell ? "csr_ack stayed high after csr_req fell"
                   : $sformatf("known in %0d reg_clk cycles after reset, ID read as 0x%04h", reg_cycles, read_data));

        result("scan_out", scan_out_unknown == 0,
               scan_out_unknown == 0
                   ? $sformatf("known in %0d rx_clk cycles after reset", CHECK_CYCLES)
                   : $sformatf("unknown in %0d of %0d rx_clk cycles, first in cycle %0d",
                               scan_out_unknown, CHECK_CYCLES, scan_out_first));

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $error("unknown control outputs after reset");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(RESET_CYCLES * REG_PERIOD + 2 * CHECK_CYCLES * RX_PERIOD);
        $display("FAIL  watchdog  the run did not reach its end");
        $display("0 passed, 1 failed");
        $fatal(1, "watchdog");
    end

endmodule
