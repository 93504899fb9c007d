// ============================================================================
// reset_edges_tb.sv
// Reset effects on clock edges only, RTL bench
// ============================================================================

`timescale 1ns/1ps

package reset_edges_pkg;

    localparam int CONFIGURATION = 0;
    localparam int DATAPATH      = 1;
    localparam int HANDSHAKE     = 2;
    localparam int GATE          = 3;
    localparam int CROSSING      = 4;
    localparam int GROUPS        = 5;

    bit    armed;
    bit    rx_in_reset;
    int    errors;
    int    changes  [GROUPS];
    int    failures [GROUPS];
    string pulse_name;

    // The first few of each group are listed
    function automatic void report(input int group, input string text);
        errors++;
        failures[group]++;
        if (failures[group] <= 6) begin
            $display("ERROR %0.3f ns: %s (%s)", $realtime, text, pulse_name);
        end
    endfunction

endpackage

// ----------------------------------------------------------------------------
// Change watch
// ----------------------------------------------------------------------------
// A change is judged 1 ps after it happens, once every signal of its time
// step has settled. exempt marks the domain's own asynchronous reset.
module reset_edge_watch #(
    parameter int WIDTH = 1,
    parameter int KIND  = reset_edges_pkg::CONFIGURATION
) (
    input logic             clk,
    input logic             exempt,
    input logic [WIDTH-1:0] value
);

    realtime edge_time;
    realtime exempt_time;
    realtime change_time;

    initial begin
        edge_time   = -1.0;
        exempt_time = -1.0;
    end

    always @(posedge clk) begin
        edge_time = $realtime;
    end

    always @(posedge exempt) begin
        exempt_time = $realtime;
    end

    always begin
        @(value);
        change_time = $realtime;
        #1ps;
        if (reset_edges_pkg::armed) begin
            reset_edges_pkg::changes[KIND]++;
            if (change_time != edge_time && !exempt && exempt_time != change_time) begin
                reset_edges_pkg::report(KIND, $sformatf("%m changed %0.3f ns after a rising edge of its clock",
                                                  change_time - edge_time));
            end
        end
    end

endmodule

// Every clock gate. Gates outside the register file belong to the datapath,
// whose flops an rx reset clears asynchronously with the gate enable.
module reset_gate_watch (
    input logic clk,
    input logic enable
);

    bit datapath;

    initial begin
        string path;
        path = $sformatf("%m");
        datapath = 1;
        for (int index = 0; index + 10 <= path.len(); index++) begin
            if (path.substr(index, index + 9) == "u_csr_regs") datapath = 0;
        end
    end

    reset_edge_watch #(
        .KIND (reset_edges_pkg::GATE)
    ) u_watch (
        .clk    (clk),
        .exempt (datapath & reset_edges_pkg::rx_in_reset),
        .value  (enable)
    );

endmodule

// Data taken at a rising edge must not have changed since the edge before
module reset_hold_watch #(
    parameter int WIDTH = 1
) (
    input logic             clk,
    input logic             take,
    input logic [WIDTH-1:0] value
);

    realtime change_time;
    realtime edge_time;

    initial begin
        change_time = -1.0;
        edge_time   = -1.0;
    end

    always begin
        @(value);
        change_time = $realtime;
    end

    always @(posedge clk) begin
        if (reset_edges_pkg::armed && take) begin
            reset_edges_pkg::changes[reset_edges_pkg::CROSSING]++;
        end
        if (reset_edges_pkg::armed && take && change_time > edge_time) begin
            reset_edges_pkg::report(reset_edges_pkg::CROSSING,
                                    $sformatf("%m: data changed %0.3f ns before the edge that takes it",
                                              $realtime - change_time));
        end
        edge_time = $realtime;
    end

endmodule

bind clock_gate reset_gate_watch u_reset_gate_watch (
    .clk    (clk),
    .enable (enable)
);

module reset_edges_tb;

    import reset_edges_pkg::*;

    localparam real RX_PERIOD    = 13.333;
    localparam real REG_PERIOD   = 40.0;
    localparam real REG_START    = 5.0;
    localparam real LONG_PULSE   = 200.0;
    localparam real SHORT_PULSE  = 2.0;
    localparam int  ECHO_WINDOWS = 3;
    localparam int  ECHO_FIRST   = 11;

    localparam logic [7:0] ADDR_FREEZE = 8'h01;
    localparam logic [7:0] ADDR_STEP   = 8'h02;
    localparam logic [7:0] ADDR_OFFSET = 8'h08;
    localparam logic [7:0] ADDR_H1     = 8'h11;
    localparam logic [7:0] ADDR_ECHO   = 8'h40;

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------
    logic         rx_clk;
    logic         rx_rst_n;
    logic         eq_valid;
    logic [99:0]  eq_sample;
    logic [19:0]  tx_symbol;
    logic         dec_valid;
    logic [19:0]  dec_symbol;
    logic [15:0]  sqi_mse;
    logic         reg_clk;
    logic         reg_rst_n;
    logic         csr_req;
    logic         csr_write;
    logic [7:0]   csr_addr;
    logic [15:0]  csr_wdata;
    logic         csr_ack;
    logic [15:0]  csr_rdata;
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
        .scan_en    (1'b0),
        .scan_mode  (1'b0),
        .scan_in    (16'h0000),
        .scan_out   (scan_out)
    );

    case_player u_player (
        .rx_clk     (rx_clk),
        .dec_valid  (dec_valid),
        .dec_symbol (dec_symbol),
        .sqi_mse    (sqi_mse),
        .eq_valid   (eq_valid),
        .eq_sample  (eq_sample),
        .tx_symbol  (tx_symbol)
    );

    csr_host u_host (
        .reg_clk    (reg_clk),
        .rx_rst_n   (rx_rst_n),
        .reg_rst_n  (reg_rst_n),
        .csr_ack    (csr_ack),
        .csr_rdata  (csr_rdata),
        .csr_req    (csr_req),
        .csr_write  (csr_write),
        .csr_addr   (csr_addr),
        .csr_wdata  (csr_wdata)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    // rx_clk rises at odd multiples of half its period
    initial begin
        rx_clk = 0;
        for (longint toggle = 1; ; toggle++) begin
            #((real'(toggle) * RX_PERIOD / 2.0 - $realtime) * 1ns);
            rx_clk = ~rx_clk;
        end
    end

    initial begin
        reg_clk = 0;
        for (longint toggle = 0; ; toggle++) begin
            #((REG_START + real'(toggle) * REG_PERIOD / 2.0 - $realtime) * 1ns);
            reg_clk = (toggle % 2 == 0);
        end
    end

    function automatic real next_rx_edge(input real after);
        real count;
        count = $ceil((after / (RX_PERIOD / 2.0) - 1.0) / 2.0);
        return (2.0 * count + 1.0) * RX_PERIOD / 2.0;
    endfunction

    // ------------------------------------------------------------------------
    // Watches
    // ------------------------------------------------------------------------
    always @(dut.rx_reset_n) begin
        rx_in_reset = !dut.rx_reset_n;
    end

    reset_edge_watch #(.WIDTH(3),                .KIND(CONFIGURATION)) u_freeze_watch (
        .clk(rx_clk), .exempt(1'b0), .value(dut.u_csr_regs.freeze));
    reset_edge_watch #(.WIDTH(12),               .KIND(CONFIGURATION)) u_step_watch (
        .clk(rx_clk), .exempt(1'b0), .value(dut.u_csr_regs.step));
    reset_edge_watch #(.WIDTH(9 * ECHO_WINDOWS), .KIND(CONFIGURATION)) u_offset_watch (
        .clk(rx_clk), .exempt(1'b0), .value(dut.u_csr_regs.offset));
    reset_edge_watch #(.WIDTH(ECHO_WINDOWS),     .KIND(CONFIGURATION)) u_window_clear_watch (
        .clk(rx_clk), .exempt(1'b0), .value(dut.u_csr_regs.window_clear));
    reset_edge_watch #(.WIDTH(1),                .KIND(CONFIGURATION)) u_coef_write_watch (
        .clk(rx_clk), .exempt(1'b0), .value(dut.u_csr_regs.coef_write));

    for (genvar index = ECHO_FIRST; index < ECHO_FIRST + 6 * ECHO_WINDOWS; index++) begin : g_echo_watch
        reset_edge_watch #(.WIDTH(16), .KIND(DATAPATH)) u_watch (
            .clk(rx_clk), .exempt(!dut.rx_reset_n), .value(dut.u_lms_adapt.acc[index]));
    end

    reset_edge_watch #(.WIDTH(1),  .KIND(HANDSHAKE)) u_csr_ack_watch (
        .clk(reg_clk), .exempt(!dut.reg_reset_n), .value(dut.u_csr_port.csr_ack));
    reset_edge_watch #(.WIDTH(16), .KIND(HANDSHAKE)) u_csr_rdata_watch (
        .clk(reg_clk), .exempt(!dut.reg_reset_n), .value(dut.u_csr_port.csr_rdata));
    reset_edge_watch #(.WIDTH(3),  .KIND(HANDSHAKE)) u_handshake_watch (
        .clk(reg_clk), .exempt(!dut.reg_reset_n),
        .value({dut.u_csr_port.port_req, dut.u_csr_port.ack_taken, dut.u_csr_port.ack_synced}));

    // Data crossing between the domains must be held for a whole cycle of
    // the receiving clock before the edge that takes it. The reg side may
    // load rx_rdata on the edge that takes the acknowledge or on the one that
    // raises csr_ack, so both are watched.
    logic rdata_edge;

    assign rdata_edge = dut.u_csr_port.take
                      | (dut.u_csr_port.ack_taken & dut.u_csr_port.port_req & ~dut.u_csr_port.csr_ack);

    reset_hold_watch #(.WIDTH(25)) u_port_hold_watch (
        .clk(rx_clk), .take(dut.u_csr_regs.capture), .value({dut.port_write, dut.port_addr, dut.port_wdata}));
    reset_hold_watch #(.WIDTH(16)) u_rdata_hold_watch (
        .clk(reg_clk), .take(rdata_edge), .value(dut.rx_rdata));

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    // Non-default configuration, so that a reg reset changes every field
    task automatic configure(input int round);
        u_host.write(ADDR_STEP, 16'h0333);
        for (int window = 0; window < ECHO_WINDOWS; window++) begin
            u_host.write(8'(ADDR_OFFSET + window), 16'(17 + 40 * window + round % 7));
        end
        u_host.write(ADDR_FREEZE, 16'h0000);
    endtask

    // One pulse of one pin, phase ns after a rising edge of rx_clk, while an
    // access started delay reg_clk cycles before it is in flight
    task automatic pulse(input bit rx_pin, input real phase, input real length, input int delay, input bit offset_access);
        logic [15:0] unused;
        fork
            if (offset_access) begin
                u_host.access(1, 8'(ADDR_OFFSET + 1), 16'(90 + delay), unused);
            end else begin
                u_host.access(1, ADDR_H1, 16'h0C40 + 16'(delay), unused);
            end
            begin
                real start;
                u_host.wait_cycles(delay);
                start = next_rx_edge($realtime + 1.0) + phase;
                #((start - $realtime) * 1ns);
                pulse_name = $sformatf("%0.0f ns, %0.2f ns after an rx_clk edge, %0d cycles into a write of ",
                                       length, phase, delay);
                if (rx_pin) pulse_name = {"rx_rst_n ", pulse_name};
                else        pulse_name = {"reg_rst_n ", pulse_name};
                if (offset_access) pulse_name = {pulse_name, "OFFSET[1]"};
                else               pulse_name = {pulse_name, "H1"};
                if (rx_pin) rx_rst_n = 0; else reg_rst_n = 0;
                #(length * 1ns);
                if (rx_pin) rx_rst_n = 1; else reg_rst_n = 1;
            end
        join
        u_host.wait_cycles(8);
    endtask

    real phases [$];
    int  round;

    initial begin
        errors    = 0;
        armed     = 0;
        rx_rst_n  = 0;
        reg_rst_n = 0;
        phases = '{RX_PERIOD - 0.05, 0.05, 1.3, 2.9, 4.6, 6.2, 7.9, 9.5, 11.1, 12.6};

        // Power-up, both resets together for more than five cycles of each clock
        u_player.filler_mode = u_player.FILL_RANDOM;
        #(6.0 * REG_PERIOD * 1ns);
        rx_rst_n  = 1;
        reg_rst_n = 1;
        u_host.wait_cycles(4);
        for (int tap = 0; tap < 6 * ECHO_WINDOWS; tap++) begin
            u_host.write(8'(ADDR_ECHO + 8 * (tap / 6) + tap % 6), 16'h1400 + 16'(tap * 64));
        end

        // Every phase, short and long, from each step of an access
        round = 0;
        for (int pin = 0; pin < 2; pin++) begin
            foreach (phases[index]) begin
                for (int long_pulse = 0; long_pulse < 2; long_pulse++) begin
                    for (int delay = 0; delay < 9; delay++) begin
                        configure(round);
                        armed = 1;
                        pulse(pin == 0, phases[index], long_pulse ? LONG_PULSE : SHORT_PULSE, delay, round % 2 == 0);
                        armed = 0;
                        round++;
                    end
                end
            end
        end

        foreach (changes[group]) begin
            if (changes[group] == 0) begin
                report(group, $sformatf("no change seen in watch group %0d", group));
            end
        end
        errors += u_host.errors;
        $display("reset edges: %0d pulses, changes seen and failed:", round);
        $display("  configuration  %6d  %5d", changes[CONFIGURATION], failures[CONFIGURATION]);
        $display("  echo           %6d  %5d", changes[DATAPATH], failures[DATAPATH]);
        $display("  handshake      %6d  %5d", changes[HANDSHAKE], failures[HANDSHAKE]);
        $display("  gate enable    %6d  %5d", changes[GATE], failures[GATE]);
        $display("  crossing       %6d  %5d", changes[CROSSING], failures[CROSSING]);
        $display("  host           %6s  %5d", "", u_host.errors);
        $display("RESET EDGES %s: %0d errors", (errors == 0) ? "PASS" : "FAIL", errors);
        $finish;
    end

    initial begin
        #5ms;
        $display("RESET EDGES FAIL: watchdog");
        $finish;
    end

endmodule
