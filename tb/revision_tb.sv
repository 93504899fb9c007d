// ============================================================================
// revision_tb.sv
// REVISION read on a netlist copy, netlist bench
// ============================================================================

`timescale 1ns/1ps

module revision_tb;

    localparam realtime     RX_PERIOD     = 13.333ns;
    localparam realtime     REG_PERIOD    = 40ns;
    localparam realtime     REG_OFFSET    = 5ns;
    localparam int          RESET_CYCLES  = 6;
    localparam int          ACK_TIMEOUT   = 100;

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

    // reg_clk starts 5 ns late, so its edges stay clear of the rx_clk edges
    always #(RX_PERIOD / 2) rx_clk = !rx_clk;

    initial begin
        #REG_OFFSET;
        forever #(REG_PERIOD / 2) reg_clk = !reg_clk;
    end

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------
    int passed = 0;
    int failed = 0;

    task automatic access(input bit write, input logic [7:0] addr, input logic [15:0] wdata,
                          output logic [15:0] rdata, output bit acknowledged);
        @(posedge reg_clk);
        #1ns;
        csr_write = write;
        csr_addr  = addr;
        csr_wdata = wdata;
        csr_req   = 1;
        acknowledged = 0;
        for (int cycle = 0; cycle < ACK_TIMEOUT && !acknowledged; cycle++) begin
            @(negedge reg_clk);
            acknowledged = (csr_ack === 1'b1);
        end
        rdata = csr_rdata;
        @(posedge reg_clk);
        #1ns;
        csr_req = 0;
        for (int cycle = 0; cycle < ACK_TIMEOUT && csr_ack !== 1'b0; cycle++) begin
            @(negedge reg_clk);
        end
    endtask

    task automatic check(input string name, input logic [7:0] addr, input logic [15:0] mask,
                         input logic [15:0] expected, input string note);
        logic [15:0] data;
        bit          acknowledged;
        access(1'b0, addr, 16'h0000, data, acknowledged);
        if (!acknowledged) begin
            $display("FAIL  %s  no acknowledge for a read of 0x%02h", name, addr);
            failed++;
        end else if ((data & mask) !== expected) begin
            $display("FAIL  %s  read 0x%02h gave 0x%04h, expected 0x%04h %s", name, addr, data, expected, note);
            failed++;
        end else begin
            $display("PASS  %s  read 0x%02h gave 0x%04h %s", name, addr, data, note);
            passed++;
        end
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------
    // +base=0xHHHH is the REVISION of the netlist as built, and +bit=N names
    // the metal revision bit that the copy moved to HI; without +bit the
    // netlist is read as it is
    initial begin
        int          moved;
        string       base_text;
        bit          base_ok;
        logic [15:0] base;
        logic [15:0] expected;
        logic [15:0] unused;
        bit          acknowledged;
        string       note;

        base_text = "0x0020";
        void'($value$plusargs("base=%s", base_text));
        if (base_text.len() > 2 && base_text.substr(0, 1).tolower() == "0x") begin
            base_text = base_text.substr(2, base_text.len() - 1);
        end
        base_ok = base_text.len() > 0 && base_text.len() <= 4;
        foreach (base_text[index]) begin
            base_ok &= (base_text[index] inside {["0":"9"], ["a":"f"], ["A":"F"]});
        end
        if (!base_ok || $sscanf(base_text, "%h", base) != 1) begin
            $display("FAIL  base  +base=%s is not a 16-bit hexadecimal value", base_text);
            $display("0 passed, 1 failed");
            $finish;
        end

        if ($value$plusargs("bit=%d", moved)) begin
            if (moved < 0 || moved > 3 || base[moved]) begin
                $display("FAIL  bit  metal revision bit %0d is not a LO bit of base 0x%04h", moved, base);
                $display("0 passed, 1 failed");
                $finish;
            end
            expected = base | (16'h0001 << moved);
            note     = $sformatf("with metal revision bit %0d on HI", moved);
        end else begin
            expected = base;
            note     = "as built";
        end

        repeat (RESET_CYCLES) @(posedge reg_clk);
        #7ns;
        rx_rst_n  = 1;
        reg_rst_n = 1;
        repeat (4) @(posedge reg_clk);

        check("id", 8'h00, 16'hFF00, 16'hDF00, "");
        check("revision", 8'h06, 16'hFFFF, expected, note);
        access(1'b1, 8'h06, 16'h0000, unused, acknowledged);
        check("revision_after_write", 8'h06, 16'hFFFF, expected, note);

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #50us;
        $display("FAIL  watchdog  no verdict after 50 us");
        $finish;
    end

endmodule
