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
    // Sampled 1 ns before each rising edge. The quiet count keeps checking for
    // two edges after a reset pin is released, while its synchronizer still
    // holds the domain in reset.
    int quiet_cycles;
    bit req_seen;
    int calm_edges;
    int edge_count;
    bit timed;
    int timed_accesses;
    int rise_min;
    int rise_max;
    int fall_min;
    int fall_max;

    initial begin
        quiet_cycles   = 0;
        req_seen       = 0;
        calm_edges     = 0;
        edge_count     = 0;
        timed          = 0;
        timed_accesses = 0;
        rise_min       = 1 << 30;
        rise_max       = -1;
        fall_min       = 1 << 30;
        fall_max       = -1;
        forever begin
            @(posedge reg_clk);
            #39ns;
            if (!rx_rst_n || !reg_rst_n) begin
                quiet_cycles = 3;
                calm_edges   = 0;
                timed        = 0;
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

            if (monitor_on) begin
                if (csr_ack && !sample_ack && !req_seen) begin
                    fail("csr_ack rose with no request");
                end
                if (!csr_ack && sample_ack && req_seen && csr_req && quiet_cycles == 0) begin
                    fail("csr_ack fell while csr_req was still high");
                end
                if (csr_ack && quiet_cycles > 0) begin
                    fail("csr_ack high while a domain is in reset");
                end
                if (!reg_rst_n && csr_rdata != 16'h0000) begin
                    fail($sformatf("csr_rdata 0x%04h during reg reset", csr_rdata));
                end
            end
            if (csr_ack && !sample_ack) begin
                ack_rises++;
            end
            if (quiet_cycles > 0 && rx_rst_n && reg_rst_n) begin
                quiet_cycles--;
            end
            sample_ack = csr_ack;
            req_seen   = csr_req;
        end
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
        int waited;
        int rises_before;

        align();
        rises_before = ack_rises;
        csr_write = write;
        csr_addr  = addr;
        csr_wdata = wdata;
        csr_req   = 1;
        accesses++;

        waited = 0;
        forever begin
            #38ns;
            waited++;
            if (csr_ack) begin
                break;
            end
            if (waited >= ACK_TIMEOUT) begin
                fail($sformatf("no acknowledge for %s 0x%02h after %0d cycles",
                               write ? "write" : "read", addr, waited));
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
        #2ns;
        csr_req = 0;

        waited = 0;
        forever begin
            #38ns;
            waited++;
            if (!csr_ack) begin
                break;
            end
            if (waited >= ACK_TIMEOUT) begin
                fail($sformatf("csr_ack stuck high after access 0x%02h", addr));
                break;
            end
            #2ns;
        end
        #2ns;

        if (ack_rises - rises_before != 1) begin
            fail($sformatf("%0d acknowledges for one access to 0x%02h", ack_rises - rises_before, addr));
        end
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
