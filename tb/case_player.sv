// ============================================================================
// case_player.sv
// Test case loader, stimulus driver and output checker
// ============================================================================

`timescale 1ns/1ps

module case_player #(
    parameter int MAX_CYCLES = 8192,
    parameter int MAX_WRITES = 256,
    parameter int MAX_EVENTS = 256
) (
    input  logic         rx_clk,
    input  logic         dec_valid,
    input  logic [19:0]  dec_symbol,
    input  logic [15:0]  sqi_mse,
    output logic         eq_valid,
    output logic [99:0]  eq_sample,
    output logic [19:0]  tx_symbol
);

    // ------------------------------------------------------------------------
    // Case contents
    // ------------------------------------------------------------------------
    logic [31:0]  header   [0:3];
    logic [123:0] stimulus [0:MAX_CYCLES-1];
    logic [39:0]  expected [0:MAX_CYCLES-1];
    logic [23:0]  writes   [0:MAX_WRITES-1];
    logic [43:0]  events   [0:MAX_EVENTS-1];

    string name;
    int    cycles;
    int    write_done;
    int    write_count;
    int    event_count;

    // ------------------------------------------------------------------------
    // Run state and results
    // ------------------------------------------------------------------------
    // Outside a case the inputs carry zeros, random valid blocks or one fixed block
    localparam int FILL_ZERO   = 0;
    localparam int FILL_RANDOM = 1;
    localparam int FILL_FIXED  = 2;

    real period_ns;
    int  filler_mode;
    logic [123:0] filler;
    bit  start_pending;
    bit  playing;
    bit  finished;
    int  cycle;
    real start_time;

    int  errors;
    int  compared;
    int  valid_in;
    int  valid_out;
    int  first_out;
    int  last_out;
    int  latency_min;
    int  latency_max;

    int  input_cycles [$];

    initial begin
        period_ns     = 13.333;
        filler_mode   = FILL_ZERO;
        filler        = '0;
        start_pending = 0;
        playing       = 0;
        finished      = 0;
        cycle         = -1;
        start_time    = 0.0;
        errors        = 0;
        cycles        = 0;
        write_done    = 0;
        write_count   = 0;
        event_count   = 0;
        clear_results();
        eq_valid      = 0;
        eq_sample     = '0;
        tx_symbol     = '0;
    end

    function automatic void fail(input string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0.1f ns %s cycle %0d: %s", $realtime, name, cycle, text);
        end
    endfunction

    function automatic void clear_results();
        compared    = 0;
        valid_in    = 0;
        valid_out   = 0;
        first_out   = -1;
        last_out    = -1;
        latency_min = 1 << 30;
        latency_max = -1;
        input_cycles.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Loader
    // ------------------------------------------------------------------------
    // A missing file is reported here, because $readmemh alone would leave the
    // arrays as they were and the run could pass on stale contents.
    function automatic bit present(input string path);
        int fd;
        fd = $fopen(path, "r");
        if (fd == 0) begin
            return 0;
        end
        $fclose(fd);
        return 1;
    endfunction

    task automatic load(input string case_name, output bit ok);
        string folder;
        folder = {"tests/cases/", case_name, "/"};
        name = case_name;
        ok = 1;
        foreach (header[i]) header[i] = '0;

        if (!present({folder, "header.hex"}) || !present({folder, "stim.hex"}) || !present({folder, "expect.hex"})) begin
            fail({"case files missing in ", folder});
            ok = 0;
            return;
        end
        $readmemh({folder, "header.hex"}, header);
        cycles      = int'(header[0]);
        write_done  = int'(header[1]);
        write_count = int'(header[2]);
        event_count = int'(header[3]);
        if (cycles < 1 || cycles > MAX_CYCLES || write_count > MAX_WRITES || event_count > MAX_EVENTS) begin
            fail($sformatf("header out of range: %0d cycles, %0d writes, %0d events", cycles, write_count, event_count));
            ok = 0;
            return;
        end

        foreach (stimulus[i]) stimulus[i] = '0;
        foreach (expected[i]) expected[i] = '0;
        $readmemh({folder, "stim.hex"}, stimulus, 0, cycles - 1);
        $readmemh({folder, "expect.hex"}, expected, 0, cycles - 1);
        if (write_count > 0) begin
            if (!present({folder, "writes.hex"})) begin
                fail("writes.hex missing");
                ok = 0;
                return;
            end
            $readmemh({folder, "writes.hex"}, writes, 0, write_count - 1);
        end
        if (event_count > 0) begin
            if (!present({folder, "events.hex"})) begin
                fail("events.hex missing");
                ok = 0;
                return;
            end
            $readmemh({folder, "events.hex"}, events, 0, event_count - 1);
        end
        $display("case %s: %0d cycles, writes done by %0d, %0d writes, %0d events",
                 name, cycles, write_done, write_count, event_count);
    endtask

    // Case cycle in which a time falls
    function automatic int cycle_at(input real time_ns);
        return int'($floor((time_ns - start_time) / period_ns));
    endfunction

    function automatic logic [7:0] write_addr(input int index);
        return writes[index][23:16];
    endfunction

    function automatic logic [15:0] write_data(input int index);
        return writes[index][15:0];
    endfunction

    function automatic int event_cycle(input int index);
        return int'(events[index][43:24]);
    endfunction

    function automatic logic [7:0] event_addr(input int index);
        return events[index][23:16];
    endfunction

    function automatic logic [15:0] event_data(input int index);
        return events[index][15:0];
    endfunction

    // ------------------------------------------------------------------------
    // Playback
    // ------------------------------------------------------------------------
    // Call between the rx reset release and the first rising edge after it.
    // Cycle 0 then starts with the second edge, when the internal reset ends.
    task automatic play();
        clear_results();
        finished = 0;
        @(posedge rx_clk);
        #2ns;
        start_pending = 1;
        wait (finished);
    endtask

    function automatic logic [123:0] random_block();
        logic [123:0] block;
        block = '0;
        block[120] = 1'b1;
        for (int lane = 0; lane < 10; lane++) begin
            block[20 + 10 * lane +: 10] = 10'($urandom_range(0, 1023));
            block[2 * lane +: 2]        = 2'($urandom_range(0, 3));
        end
        return block;
    endfunction

    // Inputs change 1 ns after the rising edge, outputs are read 1 ns before it
    initial begin
        forever begin
            @(posedge rx_clk);
            #1ns;

            if (start_pending) begin
                start_pending = 0;
                playing = 1;
                cycle = 0;
                start_time = $realtime - 1.0;
            end else if (playing) begin
                cycle++;
                if (cycle >= cycles) begin
                    playing = 0;
                    finished = 1;
                end
            end

            if (playing) begin
                {eq_valid, eq_sample, tx_symbol} = stimulus[cycle][120:0];
            end else if (filler_mode == FILL_RANDOM) begin
                {eq_valid, eq_sample, tx_symbol} = random_block()[120:0];
            end else if (filler_mode == FILL_FIXED) begin
                {eq_valid, eq_sample, tx_symbol} = filler[120:0];
            end else begin
                eq_valid  = 0;
                eq_sample = '0;
                tx_symbol = '0;
            end

            #((period_ns - 2.0) * 1ns);
            if (playing) begin
                check_outputs();
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output checks
    // ------------------------------------------------------------------------
    function automatic void check_outputs();
        logic [39:0] want;
        int          latency;
        want = expected[cycle];

        if (want[37]) begin
            compared++;
            if (dec_valid !== want[36] || dec_symbol !== want[35:16] || sqi_mse !== want[15:0]) begin
                fail($sformatf("expected valid %0b symbol %05h sqi %0d, seen valid %0b symbol %05h sqi %0d",
                               want[36], want[35:16], want[15:0], dec_valid, dec_symbol, sqi_mse));
            end
        end

        // Block 0 is never released
        if (eq_valid && cycle > 0) begin
            valid_in++;
            input_cycles.push_back(cycle);
        end

        if (dec_valid === 1'b1) begin
            valid_out++;
            if (first_out < 0) begin
                first_out = cycle;
            end
            last_out = cycle;
            if (input_cycles.size() == 0) begin
                fail("dec_valid with no valid block in flight");
            end else begin
                latency = cycle - input_cycles.pop_front();
                if (latency < latency_min) latency_min = latency;
                if (latency > latency_max) latency_max = latency;
            end
        end
    endfunction

    // Blocks still in flight at the end must be younger than the latency
    function automatic void check_release_order();
        if (valid_out == 0 && valid_in > 0) begin
            fail("no block was released");
            return;
        end
        if (valid_out > 0 && input_cycles.size() > 0 && cycles - input_cycles[0] > latency_max) begin
            fail($sformatf("block of cycle %0d was never released", input_cycles[0]));
        end
    endfunction

endmodule
