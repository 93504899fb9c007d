// ============================================================================
// csr_host.sv
// Register port host with handshake monitor
// ============================================================================

`timescale 1ns/1ps

module csr_host (
    input  logic        reg_clk,
    input  logic        rx_rst_n,
    input  logic        reg_rst_n,
    input  logic        csr_ack,
    input  logic [15:0] csr_rdata,
    output logic        csr_req,
    output logic        csr_write,
    output logic [7:0]  csr_addr,
    output logic [15:0] csr_wdata
);

    localparam int ACK_TIMEOUT = 400;

    // Rising edges of reg_clk from the edge that first samples csr_req high
    // to the rise of csr_ack, and from the edge that first samples it low to
    // the fall. Accesses within RESET_CLEAR_EDGES of a reset pin are not timed.
    localparam int ACK_RISE_EDGES    = 6;
    localparam int ACK_FALL_EDGES    = 4;
    localparam int RESET_CLEAR_EDGES = 4;

    // Reads carry this on csr_wdata, so that a read taken as a write shows
    localparam logic [15:0] READ_FILLER = 16'hA5C3;

    int  errors;
    int  accesses;
    int  ack_rises;
    int  last_latency;
    int  max_latency;
    real ack_time;
    real request_edge;
    bit  monitor_on;
    bit  sample_ack;
    real last_edge;

    initial begin
        errors       = 0;
        accesses     = 0;
        ack_rises    = 0;
        last_latency = 0;
        max_latency  = 0;
        ack_time     = 0.0;
        request_edge = 0.0;
        monitor_on   = 0;
        sample_ack   = 0;
        last_edge    = 0.0;
        csr_req      = 0;
        csr_write    = 0;
        csr_addr     = 8'h00;
        csr_wdata    = 16'h0000;
    end

    always @(posedge reg_clk) begin
        last_edge = $realtime;
    end

    function automatic void fail(input string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0.1f ns csr: %s", $realtime, text);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Handshake monitor
    // ------------------------------------------------------------------------
    // Sampled 1 ns before each rising edge. The reset histories note whether
    // a pin was low at any time since the previous sample, so that pulses
    // shorter than a cycle count too. Bit n is the interval n samples back.
    bit req_seen;
    int calm_edges;
    int edge_count;
    bit timed;
    int timed_accesses;
    int rise_min;
    int rise_max;
    int fall_min;
    int fall_max;
    bit rx_low_since;
    bit reg_low_since;
    logic [7:0]  rx_history;
    logic [7:0]  reg_history;
    logic [15:0] rdata_seen;

    initial begin
        req_seen       = 0;
        calm_edges     = 0;
        edge_count     = 0;
        timed          = 0;
        timed_accesses = 0;
        rise_min       = 1 << 30;
        rise_max       = -1;
        fall_min       = 1 << 30;
        fall_max       = -1;
        rx_low_since   = 0;
        reg_low_since  = 0;
        rx_history     = '0;
        reg_history    = '0;
        rdata_seen     = '0;
        forever begin
            @(posedge reg_clk);
            #39ns;
            rx_history  = {rx_history[6:0], rx_low_since | !rx_rst_n};
            reg_history = {reg_history[6:0], reg_low_since | !reg_rst_n};
            rx_low_since  = 0;
            reg_low_since = 0;
            if (rx_history[0] || reg_history[0]) begin
                calm_edges = 0;
                timed      = 0;
            end else begin
                calm_edges++;
            end

            // Acknowledge timing. An edge of csr_ack seen here happened at
            // the previous edge of reg_clk.
            edge_count++;
            if (csr_req != req_seen) begin
                edge_count = 0;
            end
            if (csr_req && !req_seen) begin
                timed = monitor_on && calm_edges >= RESET_CLEAR_EDGES;
            end
            if (timed && csr_ack && !sample_ack) begin
                note_edges(1, edge_count - 1);
            end
            if (timed && !csr_ack && sample_ack) begin
                note_edges(0, edge_count - 1);
                timed = 0;
                timed_accesses++;
            end

            // The reg side sees an rx reset from the second edge after the
            // pin falls until the fourth edge after it rises, so csr_ack may
            // still rise on the first two edges.
            if (monitor_on) begin
                if (csr_ack && !sample_ack && !req_seen) begin
                    fail("csr_ack rose with no request");
                end
                if (!csr_ack && sample_ack && req_seen && csr_req && reg_history[3:0] == '0) begin
                    fail("csr_ack fell while csr_req was still high");
                end
                if (csr_ack && !sample_ack && (|rx_history[5:3] || |reg_history[3:0])) begin
                    fail("csr_ack rose while a domain is in reset");
                end
                if (csr_ack && !reg_rst_n) begin
                    fail("csr_ack high during reg reset");
                end
                if (!reg_rst_n && csr_rdata != 16'h0000) begin
                    fail($sformatf("csr_rdata 0x%04h during reg reset", csr_rdata));
                end
                if (csr_rdata != rdata_seen && !(csr_ack && !sample_ack) && reg_history[2:0] == '0) begin
                    fail($sformatf("csr_rdata changed from 0x%04h to 0x%04h on an edge that did not raise csr_ack",
                                   rdata_seen, csr_rdata));
                end
            end
            rdata_seen = csr_rdata;
            if (csr_ack && !sample_ack) begin
                ack_rises++;
            end
            sample_ack = csr_ack;
            req_seen   = csr_req;
        end
    end

    always @(negedge rx_rst_n) begin
        rx_low_since = 1;
    end

    always @(negedge reg_rst_n) begin
        reg_low_since = 1;
    end

    function automatic void note_edges(input bit rise, input int edges);
        if (rise) begin
            if (edges < rise_min) rise_min = edges;
            if (edges > rise_max) rise_max = edges;
            if (edges != ACK_RISE_EDGES) begin
                fail($sformatf("csr_ack rose %0d edges after csr_req was sampled high, expected %0d",
                               edges, ACK_RISE_EDGES));
            end
        end else begin
            if (edges < fall_min) fall_min = edges;
            if (edges > fall_max) fall_max = edges;
            if (edges != ACK_FALL_EDGES) begin
                fail($sformatf("csr_ack fell %0d edges after csr_req was sampled low, expected %0d",
                               edges, ACK_FALL_EDGES));
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Access tasks
    // ------------------------------------------------------------------------
    // Drive points are 1 ns after a rising edge of reg_clk
    task automatic align();
        real since;
        since = $realtime - last_edge;
        if (since < 0.999 || since > 1.001) begin
            @(posedge reg_clk);
            #1ns;
        end
    endtask

    task automatic step();
        @(posedge reg_clk);
        #1ns;
    endtask

    task automatic wait_cycles(input int count);
        align();
        repeat (count) begin
            step();
        end
    endtask

    // Four-phase access. Returns at the drive point after csr_ack is seen low.
    task automatic access(input bit write, input logic [7:0] addr, input logic [15:0] wdata,
                          output logic [15:0] rdata);
        int rises_before;
        rises_before = ack_rises;
        request(write, addr, wdata);
        wait_ack(rdata);
        #2ns;
        drop_request();
        wait_idle();
        if (ack_rises - rises_before != 1) begin
            fail($sformatf("%0d acknowledges for one access to 0x%02h", ack_rises - rises_before, addr));
        end
    endtask

    // request_edge is the edge that first samples csr_req high
    task automatic request(input bit write, input logic [7:0] addr, input logic [15:0] wdata);
        align();
        request_edge = last_edge + 40.0;
        csr_write = write;
        csr_addr  = addr;
        csr_wdata = wdata;
        csr_req   = 1;
        accesses++;
    endtask

    task automatic drop_request();
        csr_req = 0;
    endtask

    // Returns 1 ns before the edge after the one that raised csr_ack
    task automatic wait_ack(output logic [15:0] rdata);
        int waited;
        waited = 0;
        forever begin
            #38ns;
            waited++;
            if (csr_ack) begin
                break;
            end
            if (waited >= ACK_TIMEOUT) begin
                fail($sformatf("no acknowledge for %s 0x%02h after %0d cycles",
                               csr_write ? "write" : "read", csr_addr, waited));
                break;
            end
            #2ns;
        end
        rdata = csr_rdata;
        ack_time = $realtime;
        last_latency = waited;
        if (waited > max_latency) begin
            max_latency = waited;
        end
    endtask

    // Call at a drive point with csr_req low. Returns at the drive point
    // after csr_ack is seen low.
    task automatic wait_idle();
        int waited;
        waited = 0;
        forever begin
            #38ns;
            waited++;
            if (!csr_ack) begin
                break;
            end
            if (waited >= ACK_TIMEOUT) begin
                fail($sformatf("csr_ack stuck high after access 0x%02h", csr_addr));
                break;
            end
            #2ns;
        end
        #2ns;
    endtask

    task automatic write(input logic [7:0] addr, input logic [15:0] data);
        logic [15:0] unused;
        access(1'b1, addr, data, unused);
    endtask

    task automatic read(input logic [7:0] addr, output logic [15:0] data);
        access(1'b0, addr, READ_FILLER, data);
    endtask

    task automatic check(input logic [7:0] addr, input logic [15:0] expected, input string label);
        logic [15:0] data;
        access(1'b0, addr, READ_FILLER, data);
        if (data !== expected) begin
            fail($sformatf("%s: read 0x%02h gave 0x%04h, expected 0x%04h", label, addr, data, expected));
        end
    endtask

endmodule
