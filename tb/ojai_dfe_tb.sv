// ============================================================================
// ojai_dfe_tb.sv
// Self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module ojai_dfe_tb;

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------
    localparam logic [7:0] ADDR_ID        = 8'h00;
    localparam logic [7:0] ADDR_FREEZE    = 8'h01;
    localparam logic [7:0] ADDR_STEP      = 8'h02;
    localparam logic [7:0] ADDR_STATUS    = 8'h03;
    localparam logic [7:0] ADDR_SQI_LAST  = 8'h04;
    localparam logic [7:0] ADDR_SQI_WORST = 8'h05;
    localparam logic [7:0] ADDR_REVISION  = 8'h06;
    localparam logic [7:0] ADDR_OFFSET    = 8'h08;
    localparam logic [7:0] ADDR_H0        = 8'h10;
    localparam logic [7:0] ADDR_H1        = 8'h11;
    localparam logic [7:0] ADDR_H2        = 8'h12;
    localparam logic [7:0] ADDR_TAIL      = 8'h18;
    localparam logic [7:0] ADDR_ECHO      = 8'h40;
    localparam logic [7:0] ADDR_RESET     = 8'hFF;

    localparam logic [15:0] FREEZE_RESET = 16'h0007;
    localparam logic [15:0] STEP_RESET   = 16'h0444;
    localparam logic [15:0] H0_RESET     = 16'h2000;

    localparam int LATENCY_LIMIT = 96;
    localparam int DRAIN_CYCLES  = 80;
    localparam int RX_RESET_REG_CYCLES = 5;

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
    logic         reg_clk_port;
    logic         reg_rst_n;
    logic         csr_req;
    logic         csr_write;
    logic [7:0]   csr_addr;
    logic [15:0]  csr_wdata;
    logic         csr_ack;
    logic [15:0]  csr_rdata;
    logic         scan_en;
    logic         scan_mode;
    logic [15:0]  scan_in;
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
        .reg_clk    (reg_clk_port),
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

    port_monitor u_monitor (
        .rx_clk     (rx_clk),
        .reg_clk    (reg_clk_port),
        .rx_rst_n   (rx_rst_n),
        .dec_valid  (dec_valid),
        .dec_symbol (dec_symbol),
        .sqi_mse    (sqi_mse)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------
    real period_ns;
    real reg_start_ns;
    real reg_lead_ns;
    bit  landings;
    real watchdog_us;

    // Three rx_clk periods differ from one reg_clk period by a few picoseconds,
    // so the reg_clk edges drift slowly against rx_clk. They start 2 ns from an
    // rx_clk edge on the side away from the drift, which keeps them 1 ns clear
    // for about 3,600 reg_clk cycles.
    function automatic real reg_phase(input real period);
        real half;
        real drift;
        half  = period / 2.0;
        drift = 40.0 - half * $floor(40.0 / half + 0.5);
        return (drift >= 0.0) ? half + 2.0 : 2.0 * half - 2.0;
    endfunction

    // +reg_phase_ns=X puts the reg_clk edges X ns after an rx_clk rising
    // edge instead, for sweeps of the handshake over the clock phase.
    //
    // +landings holds three rx_clk periods to exactly one reg_clk period, so
    // the phase stays put, and sets the bench's reg_clk edges LANDING_PHASE
    // after an rx_clk edge. The design's reg_clk then leads them by
    // reg_lead_ns, as a shorter reg_clk tree would, which puts its edges
    // either side of that rx_clk edge and lands a request in either of the
    // two cycles that the bench allows. Its edges stay 0.4 ns from every
    // rx_clk edge, so the edge monitor's limit is lowered to match.
    localparam real LANDING_PHASE   = 0.3;
    localparam real LEAD_EARLY      = 0.7;
    localparam real LEAD_LATE       = -0.1;
    localparam real LANDING_SPACING = 0.35;

    initial begin
        real phase;
        period_ns   = 13.333;
        reg_lead_ns = 0.0;
        landings    = $test$plusargs("landings");
        void'($value$plusargs("period_ns=%f", period_ns));
        reg_start_ns = reg_phase(period_ns);
        if ($value$plusargs("reg_phase_ns=%f", phase)) begin
            reg_start_ns = period_ns / 2.0 + phase;
        end
        if (landings) begin
            period_ns    = 40.0 / 3.0;
            reg_start_ns = period_ns / 2.0 + LANDING_PHASE;
            reg_lead_ns  = LEAD_LATE;
        end
        u_player.period_ns  = period_ns;
        u_monitor.period_ns = period_ns;
    end

    // Edges are placed from absolute times so that rounding does not accumulate
    initial begin
        rx_clk = 0;
        #0.001ns;
        for (longint toggle = 1; ; toggle++) begin
            #((real'(toggle) * period_ns / 2.0 - $realtime) * 1ns);
            rx_clk = ~rx_clk;
        end
    end

    initial begin
        reg_clk = 0;
        #0.001ns;
        for (longint toggle = 0; ; toggle++) begin
            #((reg_start_ns + real'(toggle) * 20.0 - $realtime) * 1ns);
            reg_clk = (toggle % 2 == 0);
        end
    end

    // The lead is read 1 ns ahead of each edge, so a change takes effect on
    // the next one
    initial begin
        reg_clk_port = 0;
        #0.001ns;
        for (longint toggle = 0; ; toggle++) begin
            real edge_ns;
            edge_ns = reg_start_ns + real'(toggle) * 20.0;
            #((edge_ns - 1.0 - $realtime) * 1ns);
            #((edge_ns - reg_lead_ns - $realtime) * 1ns);
            reg_clk_port = (toggle % 2 == 0);
        end
    end

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------
    string test;
    int    errors;
    int    windows;
    int    cases_run;
    int    compared;

    logic [15:0] revision;
    logic [15:0] config_freeze;
    logic [15:0] config_step;
    logic [15:0] config_offset [0:7];
    bit          known [0:255];
    logic [15:0] known_value [0:255];

    always @(scan_mode) begin
        sram_pins::scan_mode = scan_mode;
    end

    initial begin
        errors        = 0;
        windows       = 4;
        revision      = 16'h0020;
        cases_run     = 0;
        compared      = 0;
        rx_rst_n      = 1;
        reg_rst_n     = 1;
        scan_en       = 0;
        scan_mode     = 0;
        scan_in       = '0;
    end

    function automatic void fail(input string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0.1f ns %s: %s", $realtime, test, text);
        end
    endfunction

    function automatic int total_errors();
        return errors + u_player.errors + u_host.errors + u_monitor.errors + sram_pins::errors;
    endfunction

    // ------------------------------------------------------------------------
    // Register map helpers
    // ------------------------------------------------------------------------
    function automatic bit is_coefficient(input logic [7:0] addr);
        if (addr >= ADDR_H0 && addr <= ADDR_H2) return 1;
        if (addr >= ADDR_TAIL && addr <= ADDR_TAIL + 7) return 1;
        if (addr >= ADDR_ECHO && addr < ADDR_ECHO + 8 * windows && addr[2:0] < 6) return 1;
        return 0;
    endfunction

    function automatic bit is_offset(input logic [7:0] addr);
        return addr >= ADDR_OFFSET && addr < ADDR_OFFSET + windows;
    endfunction

    function automatic bit is_writable(input logic [7:0] addr);
        return addr == ADDR_FREEZE || addr == ADDR_STEP || is_offset(addr) || is_coefficient(addr);
    endfunction

    function automatic bit is_mapped(input logic [7:0] addr);
        return addr <= ADDR_REVISION || is_writable(addr);
    endfunction

    function automatic logic [15:0] id_value();
        return {8'hDF, 8'(windows)};
    endfunction

    function automatic logic [15:0] reset_value(input logic [7:0] addr);
        if (addr == ADDR_ID)       return id_value();
        if (addr == ADDR_REVISION) return revision;
        if (addr == ADDR_FREEZE)   return FREEZE_RESET;
        if (addr == ADDR_STEP)     return STEP_RESET;
        if (is_offset(addr))       return 16'(64 * (addr - ADDR_OFFSET));
        if (addr == ADDR_H0)       return H0_RESET;
        return 16'h0000;
    endfunction

    // Value read back after a write of data to a writable register
    function automatic logic [15:0] stored_value(input logic [7:0] addr, input logic [15:0] data);
        int largest;
        largest = 64 * windows - 6;
        if (addr == ADDR_FREEZE) return data & 16'h0007;
        if (addr == ADDR_STEP)   return data & 16'h0FFF;
        if (is_offset(addr))     return (int'(data[8:0]) > largest) ? 16'(largest) : {7'd0, data[8:0]};
        return data;
    endfunction

    function automatic logic [7:0] echo_addr(input int window, input int tap);
        return 8'(ADDR_ECHO + 8 * window + tap);
    endfunction

    // ------------------------------------------------------------------------
    // Register shadow
    // ------------------------------------------------------------------------
    // Configuration as last written, and every coefficient whose value is
    // known because its group has been frozen since it was last set.
    function automatic int group_of(input logic [7:0] addr);
        if (addr >= ADDR_ECHO) return 0;
        if (addr == ADDR_H0)   return 2;
        return 1;
    endfunction

    function automatic bit frozen(input int group);
        return config_freeze[group];
    endfunction

    // A reg reset also clears every echo coefficient, which then stays 0
    // because the echo group is frozen
    function automatic void shadow_reg_reset();
        config_freeze = FREEZE_RESET;
        config_step   = STEP_RESET;
        for (int window = 0; window < 8; window++) begin
            config_offset[window] = 16'(64 * window);
        end
        for (int window = 0; window < windows; window++) begin
            for (int tap = 0; tap < 6; tap++) begin
                known[echo_addr(window, tap)]       = 1;
                known_value[echo_addr(window, tap)] = 16'h0000;
            end
        end
    endfunction

    function automatic void shadow_rx_reset();
        for (int addr = 0; addr < 256; addr++) begin
            known[addr]       = is_coefficient(8'(addr)) && frozen(group_of(8'(addr)));
            known_value[addr] = reset_value(8'(addr));
        end
    endfunction

    function automatic void shadow_write(input logic [7:0] addr, input logic [15:0] data);
        if (addr == ADDR_FREEZE) begin
            config_freeze = stored_value(addr, data);
            for (int other = 0; other < 256; other++) begin
                if (is_coefficient(8'(other)) && !frozen(group_of(8'(other)))) begin
                    known[other] = 0;
                end
            end
        end
        if (addr == ADDR_STEP) begin
            config_step = stored_value(addr, data);
        end
        if (is_offset(addr)) begin
            config_offset[addr - ADDR_OFFSET] = stored_value(addr, data);
            for (int tap = 0; tap < 6; tap++) begin
                known[echo_addr(addr - ADDR_OFFSET, tap)]       = frozen(0);
                known_value[echo_addr(addr - ADDR_OFFSET, tap)] = 16'h0000;
            end
        end
        if (is_coefficient(addr)) begin
            known[addr]       = frozen(group_of(addr));
            known_value[addr] = data;
        end
    endfunction

    // Step of one LMS update of a coefficient, in accumulator units
    function automatic int lms_step(input logic [7:0] addr);
        return 1 << config_step[4 * group_of(addr) +: 4];
    endfunction

    task automatic check_config(input string label);
        u_host.check(ADDR_FREEZE, config_freeze, label);
        u_host.check(ADDR_STEP, config_step, label);
        for (int window = 0; window < windows; window++) begin
            u_host.check(8'(ADDR_OFFSET + window), config_offset[window], label);
        end
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    task automatic rx_drive_point();
        @(posedge rx_clk);
        #1ns;
    endtask

    // Both domains from reset, the rx side released last. Returns between the
    // rx release and the next rx_clk edge, where a case may start.
    task automatic full_reset();
        u_player.filler_mode = u_player.FILL_ZERO;
        rx_drive_point();
        rx_rst_n = 0;
        reg_rst_n = 0;
        u_host.wait_cycles(4);
        reg_rst_n = 1;
        shadow_reg_reset();
        shadow_rx_reset();
        u_host.wait_cycles(3);
        rx_drive_point();
        rx_rst_n = 1;
    endtask

    task automatic rx_reset_pulse(input int reg_cycles);
        rx_drive_point();
        rx_rst_n = 0;
        shadow_rx_reset();
        u_host.wait_cycles(reg_cycles);
        rx_drive_point();
        rx_rst_n = 1;
    endtask

    // The first pulse only brings the reset synchronizers to a known state. A
    // synchronizer that starts at 0 gives no falling edge, and flops behind a
    // closed clock gate then miss the reset. ID gives the window count for
    // every later check.
    task automatic learn_windows();
        logic [15:0] id;
        full_reset();
        u_host.wait_cycles(3);
        u_host.monitor_on = 1;
        u_monitor.enabled = 1;
        sram_pins::checking = 1;
        if (landings) begin
            u_monitor.spacing_limit = LANDING_SPACING;
        end
        full_reset();
        u_host.check(ADDR_REVISION, revision, "REVISION as the first access after reset");
        u_host.read(ADDR_ID, id);
        if (id[15:8] != 8'hDF || id[7:0] < 3 || id[7:0] > 6) begin
            fail($sformatf("ID reads 0x%04h", id));
            windows = 4;
        end else begin
            windows = int'(id[7:0]);
        end
    endtask

    // ------------------------------------------------------------------------
    // Case playback
    // ------------------------------------------------------------------------
    // Cycle of the running case, or its length once it has ended
    function automatic int case_cycle_now();
        return u_player.playing ? u_player.cycle : (u_player.finished ? u_player.cycles : -1);
    endfunction

    task automatic preamble();
        int acknowledged;
        for (int index = 0; index < u_player.write_count; index++) begin
            logic [7:0]  addr;
            logic [15:0] value;
            addr  = u_player.write_addr(index);
            value = u_player.write_data(index);
            u_host.write(addr, value);
            shadow_write(addr, value);
            acknowledged = u_player.cycle_at(u_host.ack_time);
            if (acknowledged >= u_player.write_done) begin
                fail($sformatf("write %0d acknowledged in cycle %0d, not before %0d",
                               index, acknowledged, u_player.write_done));
            end
        end
    endtask

    // The first read starts in the first reg_clk cycle after the reset. The
    // rest go in order of interest for as long as the next event allows.
    task automatic check_after_reg_reset(input int next_event_cycle);
        logic [7:0] order [$];
        logic [15:0] before_offset [0:7];
        logic [7:0] echo_moved;
        int spare;

        // An echo coefficient that was adapting or held a value before the reset
        echo_moved = 8'h00;
        for (int addr = ADDR_ECHO; addr < ADDR_ECHO + 8 * windows; addr++) begin
            if (is_coefficient(8'(addr)) && (!known[addr] || known_value[addr] != 16'h0000)) begin
                echo_moved = 8'(addr);
                break;
            end
        end

        before_offset = config_offset;
        shadow_reg_reset();
        u_host.check(ADDR_FREEZE, FREEZE_RESET, "FREEZE after reg reset");

        if (echo_moved != 8'h00) order.push_back(echo_moved);
        for (int window = 0; window < windows; window++) begin
            if (before_offset[window] != config_offset[window]) order.push_back(8'(ADDR_OFFSET + window));
        end
        for (int addr = 0; addr < 256; addr++) begin
            if (known[addr] && known_value[addr] != reset_value(8'(addr))) begin
                order.push_back(8'(addr));
                break;
            end
        end
        order.push_back(ADDR_STEP);

        spare = 3 * (2 * u_host.max_latency + 4);
        foreach (order[index]) begin
            if (next_event_cycle - case_cycle_now() <= spare) begin
                $display("note: %0d reads after the reg reset left out before the next event", order.size() - index);
                break;
            end
            if (order[index] == echo_moved) begin
                u_host.check(order[index], 16'h0000, "echo coefficient after reg reset");
            end else if (is_coefficient(order[index])) begin
                u_host.check(order[index], known_value[order[index]], "coefficient kept over reg reset");
            end else begin
                u_host.check(order[index], reset_value(order[index]), "configuration after reg reset");
            end
        end
    endtask

    task automatic run_events();
        for (int index = 0; index < u_player.event_count; index++) begin
            int          start;
            int          next_start;
            logic [7:0]  addr;
            logic [15:0] value;
            start = u_player.event_cycle(index);
            addr  = u_player.event_addr(index);
            value = u_player.event_data(index);
            next_start = (index + 1 < u_player.event_count) ? u_player.event_cycle(index + 1) : u_player.cycles;

            u_host.align();
            while (case_cycle_now() < start && !u_player.finished) begin
                u_host.step();
            end
            if (case_cycle_now() > start + 3) begin
                $display("note: event %0d started in cycle %0d, listed for %0d", index, case_cycle_now(), start);
            end

            if (addr == ADDR_RESET) begin
                reg_rst_n = 0;
                u_host.wait_cycles(3);
                reg_rst_n = 1;
                check_after_reg_reset(next_start);
            end else begin
                u_host.write(addr, value);
                shadow_write(addr, value);
            end
        end
    endtask

    task automatic settle_and_check_status();
        u_player.filler_mode = u_player.FILL_ZERO;
        repeat (DRAIN_CYCLES) @(posedge rx_clk);
        u_host.check(ADDR_STATUS, {15'd0, u_monitor.released}, "STATUS");
        u_host.check(ADDR_SQI_LAST, 16'(u_monitor.last_sqi), "SQI_LAST");
    endtask

    // Latency and release order of the last case
    task automatic check_latency(input bit figures);
        int spread;
        u_player.check_release_order();
        compared += u_player.compared;
        cases_run++;
        if (u_player.valid_out == 0) begin
            return;
        end
        spread = u_player.latency_max - u_player.latency_min;
        $display("case %s: %0d cycles compared, %0d blocks released, latency %0d, spread %0d",
                 u_player.name, u_player.compared, u_player.valid_out, u_player.latency_max, spread);
        if (spread != 0) begin
            fail($sformatf("latency spread %0d (%0d to %0d)", spread, u_player.latency_min, u_player.latency_max));
        end
        if (u_player.latency_max > LATENCY_LIMIT) begin
            fail($sformatf("latency %0d above %0d", u_player.latency_max, LATENCY_LIMIT));
        end
        if (figures) begin
            real window;
            real symbols;
            window  = real'(u_player.last_out - u_player.first_out + 1);
            symbols = 10.0 * real'(u_player.valid_out) / window;
            $display("FIGURE symbols_per_cycle %0.3f", symbols);
            $display("FIGURE latency_cycles %0d", u_player.latency_max);
            $display("FIGURE latency_spread_cycles %0d", spread);
            if (symbols < 10.0) begin
                fail($sformatf("%0.3f symbols per cycle over the valid window", symbols));
            end
        end
    endtask

    // One case from a reset of both domains
    task automatic run_case(input string name, input bit figures);
        bit ok;
        u_player.load(name, ok);
        if (!ok) begin
            return;
        end
        run_loaded(figures);
    endtask

    task automatic run_loaded(input bit figures);
        full_reset();
        fork
            u_player.play();
            begin
                preamble();
                run_events();
            end
        join
        settle_and_check_status();
        check_latency(figures);
    endtask

    // ------------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------------
    // Accesses at random intervals, back to back one time in four, while the
    // case plays
    task automatic run_workload();
        bit ok;
        u_player.load("workload", ok);
        if (!ok) return;
        full_reset();
        fork
            u_player.play();
            begin
                preamble();
                while (!u_player.finished) begin
                    u_host.wait_cycles(($urandom_range(0, 3) == 0) ? 0 : $urandom_range(1, 24));
                    if (!u_player.finished) traffic_access("access in traffic");
                end
            end
        join
        settle_and_check_status();
        check_worst("SQI_WORST after the case");
        check_latency(1);
        check_read_windows();
    endtask

    task automatic run_gaps();
        run_case("gaps", 0);
        run_case("survivor_paths", 0);
        run_case("path_ties", 0);
        run_case("rail_pairs", 0);
        run_case("rail_steps", 0);
    endtask

    task automatic run_tail_taps();
        run_case("tail12", 0);
        run_case("tail19", 0);
    endtask

    task automatic run_echo_ends();
        run_case("echo_low", 0);
        run_case("echo_high", 0);
        make_echo_stress(400, 0);
        run_loaded(0);
        make_echo_stress(120, 1);
        run_loaded(0);
    endtask

    // ------------------------------------------------------------------------
    // Echo stress
    // ------------------------------------------------------------------------
    // Random full-scale samples, transmit symbols and echo accumulators, with
    // the windows at both ends of the offset range. H1, H2 and the tail stay
    // 0 and every group stays frozen, so each symbol is decided on its own
    // and the bench can work out the expected ports itself. The echo sum then
    // reaches about 12,800 and drives every clamp and saturation on the way.
    localparam int LATENCY = 58;

    function automatic int pam3_value(input logic [1:0] code);
        return code[0] ? (code[1] ? -1 : 1) : 0;
    endfunction

    function automatic int floor_shift(input int value, input int bits);
        return (value >= 0) ? (value >> bits) : -((-value + (1 << bits) - 1) >> bits);
    endfunction

    function automatic int viterbi_metric(input int distance);
        int square;
        square = distance * distance;
        return ((square > 1023) ? 1023 : square) >> 2;
    endfunction

    // From reset, the case writes nothing and its valid blocks start with
    // block 1, the first that the ports can carry
    task automatic make_echo_stress(input int valid_cycles, input bit from_reset);
        int          write_count;
        int          valid_from;
        int          cycles;
        int          offsets [0:7];
        int          echo [0:7][0:5];
        int          h0;
        int          target;
        logic [15:0] value;

        // Preamble
        write_count = 0;
        for (int window = 0; window < windows; window++) begin
            offsets[window] = (window == 0) ? 0 : (window == windows - 1) ? 64 * windows - 6
                              : $urandom_range(0, 64 * windows - 6);
            if (from_reset) offsets[window] = 64 * window;
            else            u_player.writes[write_count++] = {8'(ADDR_OFFSET + window), 16'(offsets[window])};
        end
        for (int window = 0; window < windows; window++) begin
            for (int tap = 0; tap < 6; tap++) begin
                value = from_reset ? 16'h0000 : 16'($urandom());
                echo[window][tap] = floor_shift(int'($signed(value)), 6);
                if (!from_reset) u_player.writes[write_count++] = {echo_addr(window, tap), value};
            end
        end
        h0 = floor_shift(int'($signed(H0_RESET)), 6);
        target = floor_shift(h0 + 4, 3);

        u_player.name        = from_reset ? "reset_start" : "echo_stress";
        u_player.write_count = write_count;
        u_player.event_count = 0;
        u_player.write_done  = from_reset ? 0 : 48 * write_count + 40;
        valid_from           = from_reset ? 1 : u_player.write_done + 32;
        cycles               = valid_from + valid_cycles + LATENCY + 2;
        u_player.cycles      = cycles;

        // Stimulus, the first four blocks valid and one in eight of the rest not
        for (int cycle = 0; cycle < cycles; cycle++) begin
            logic [123:0] block;
            block = '0;
            if (cycle > 0) begin
                for (int lane = 0; lane < 10; lane++) begin
                    block[20 + 10 * lane +: 10] = 10'($urandom());
                    block[2 * lane +: 2]        = 2'($urandom());
                end
            end
            block[120] = (cycle >= valid_from && cycle < valid_from + valid_cycles
                          && (cycle < valid_from + 4 || $urandom_range(0, 7) != 0));
            u_player.stimulus[cycle] = block;
            u_player.expected[cycle] = {2'b00, 1'b1, 37'd0};
        end

        // Expected ports
        for (int block_index = valid_from; block_index < valid_from + valid_cycles; block_index++) begin
            logic [123:0] block;
            logic [19:0]  symbols;
            int           sqi;
            block = u_player.stimulus[block_index];
            if (!block[120]) continue;
            symbols = '0;
            sqi = 0;
            for (int lane = 0; lane < 10; lane++) begin
                int symbol;
                int residual;
                int decision;
                int quantized;
                int error;
                int best;
                symbol = 10 * block_index + lane;
                residual = int'($signed(block[20 + 10 * lane +: 10]));
                for (int window = 0; window < windows; window++) begin
                    for (int tap = 0; tap < 6; tap++) begin
                        int back;
                        logic [123:0] source;
                        back = symbol - offsets[window] - tap;
                        if (back < 0) continue;
                        source = u_player.stimulus[back / 10];
                        residual -= echo[window][tap] * pam3_value(source[2 * (back % 10) +: 2]);
                    end
                end
                decision = (residual > (h0 >>> 1)) ? 1 : (residual < -(h0 >>> 1)) ? -1 : 0;
                error = residual - h0 * decision;
                error = (error > 127) ? 127 : (error < -127) ? -127 : error;
                sqi += error * error;
                quantized = floor_shift(residual + 4, 3);
                quantized = (quantized > 31) ? 31 : (quantized < -32) ? -32 : quantized;
                best = -1;
                for (int candidate = 0; candidate <= 1; candidate++) begin
                    if (viterbi_metric(quantized - target * candidate) < viterbi_metric(quantized - target * best)) begin
                        best = candidate;
                    end
                end
                symbols[2 * lane +: 2] = (best == 1) ? 2'b01 : (best == -1) ? 2'b11 : 2'b00;
            end
            u_player.expected[block_index + LATENCY] = {2'b00, 1'b1, 1'b1, symbols, 16'(sqi >> 2)};
        end
        $display("case %s: %0d cycles, offsets %0d and %0d at the ends", u_player.name, cycles, offsets[0],
                 offsets[windows - 1]);
    endtask

    task automatic run_offset_change();
        run_case("offset_change", 0);
    endtask

    // Coefficients that adapt in case rx_reset_a and that case rx_reset_b
    // does not write, read near the end of the first case and right after the
    // preamble of the second.
    task automatic read_probes(input logic [7:0] probes [4], output logic [15:0] values [4]);
        foreach (probes[index]) begin
            u_host.read(probes[index], values[index]);
        end
    endtask

    // Case rx_reset_a ends in traffic. The rx reset follows at once, with
    // random valid blocks on the inputs through it, and case rx_reset_b
    // starts from its release.
    task automatic run_rx_reset();
        bit          ok;
        logic [7:0]  probes [4];
        logic [15:0] previous [4];
        logic [15:0] freeze_kept;
        logic [15:0] step_kept;
        logic [15:0] offset_kept [0:7];
        int          moved;

        probes = '{ADDR_H0, ADDR_TAIL, echo_addr(0, 0), echo_addr(windows - 1, 5)};
        u_player.load("rx_reset_a", ok);
        if (!ok) return;
        full_reset();
        fork
            u_player.play();
            begin
                preamble();
                while (case_cycle_now() < u_player.cycles - 250) u_host.step();
                read_probes(probes, previous);
            end
        join
        check_latency(0);
        freeze_kept = config_freeze;
        step_kept   = config_step;
        offset_kept = config_offset;

        u_player.load("rx_reset_b", ok);
        if (!ok) return;
        u_player.filler_mode = u_player.FILL_RANDOM;
        rx_drive_point();
        rx_rst_n = 0;
        shadow_rx_reset();
        u_host.wait_cycles(RX_RESET_REG_CYCLES);
        rx_drive_point();
        rx_rst_n = 1;

        fork
            u_player.play();
            begin
                int adapt_from;
                preamble();
                u_host.check(ADDR_STATUS, 16'h0000, "STATUS after rx reset");
                u_host.check(ADDR_SQI_LAST, 16'h0000, "SQI_LAST after rx reset");

                // LMS updates begin 8 cycles after the first valid block
                adapt_from = u_player.write_done + 40;
                moved = 0;
                foreach (probes[index]) begin
                    logic [15:0] value;
                    int          allowed;
                    u_host.read(probes[index], value);
                    allowed = lms_step(probes[index]) * (u_player.cycle_at(u_host.ack_time) - adapt_from);
                    allowed = (allowed < 0) ? 0 : allowed;
                    if (previous[index] != reset_value(probes[index])) moved++;
                    if ($signed(value - reset_value(probes[index])) > allowed
                        || $signed(reset_value(probes[index]) - value) > allowed) begin
                        fail($sformatf("coefficient 0x%02h not cleared: 0x%04h before the rx reset, 0x%04h after",
                                       probes[index], previous[index], value));
                    end
                end
                if (moved == 0) begin
                    fail("no probed coefficient had moved before the rx reset");
                end

                config_freeze = freeze_kept;
                config_step   = step_kept;
                config_offset = offset_kept;
                check_config("configuration kept over rx reset");
                run_events();
            end
        join
        settle_and_check_status();
        check_latency(0);
        worst_over_rx_reset();
        scan_hold();
    endtask

    task automatic run_reg_reset();
        run_case("reg_reset", 0);
        worst_over_reg_reset();
        access_at_reg_release();
    endtask

    // The reg side leaves reset on the second reg_clk edge after reg_rst_n
    // rises, and its view of the rx reset, which starts from reset as well,
    // clears two edges later. A request raised with the rise thus goes to the
    // rx side on the fifth edge, and csr_ack rises on the tenth.
    localparam int RELEASE_ACK_EDGES = 10;

    task automatic access_at_reg_release();
        logic [15:0] data;
        int          edges;
        for (int trial = 0; trial < 2; trial++) begin
            u_host.align();
            reg_rst_n = 0;
            u_host.wait_cycles(3);
            reg_rst_n = 1;
            shadow_reg_reset();
            u_host.read(trial == 0 ? ADDR_STEP : ADDR_REVISION, data);
            edges = int'($floor((u_host.ack_time - 39.0 - u_host.request_edge) / 40.0 + 0.5)) + 1;
            if (edges != RELEASE_ACK_EDGES) begin
                fail($sformatf("request raised with the rise of reg_rst_n: csr_ack rose %0d edges after it, expected %0d",
                               edges, RELEASE_ACK_EDGES));
            end
            if (data !== reset_value(trial == 0 ? ADDR_STEP : ADDR_REVISION)) begin
                fail($sformatf("request raised with the rise of reg_rst_n read 0x%04h", data));
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Adaptation
    // ------------------------------------------------------------------------
    // The channel of the case is estimated from its own data, as the
    // correlation of each sample with the decided symbol d back (DFE taps and
    // main cursor, decisions from the expected outputs) or with the transmit
    // symbol at an echo tap's distance.
    localparam int CASE_SYMBOLS = 10 * 8192;

    byte decided  [0:CASE_SYMBOLS-1];
    byte sent     [0:CASE_SYMBOLS-1];
    int  received [0:CASE_SYMBOLS-1];
    bit  usable   [0:CASE_SYMBOLS-1];

    function automatic byte pam3(input logic [1:0] code);
        return code[0] ? (code[1] ? -8'sd1 : 8'sd1) : 8'sd0;
    endfunction

    function automatic void gather_symbols(input int latency);
        for (int cycle = 0; cycle < u_player.cycles; cycle++) begin
            logic [123:0] block;
            logic [39:0]  outcome;
            bit           released;
            block = u_player.stimulus[cycle];
            released = 0;
            if (cycle + latency < u_player.cycles) begin
                outcome  = u_player.expected[cycle + latency];
                released = outcome[37] && outcome[36];
            end
            for (int lane = 0; lane < 10; lane++) begin
                int symbol;
                symbol = 10 * cycle + lane;
                received[symbol] = int'($signed(block[20 + 10 * lane +: 10]));
                sent[symbol]     = pam3(block[2 * lane +: 2]);
                decided[symbol]  = released ? pam3(outcome[16 + 2 * lane +: 2]) : 8'sd0;
                usable[symbol]   = released;
            end
        end
    endfunction

    function automatic real estimate(input bit echo, input int distance);
        longint numerator;
        longint denominator;
        numerator   = 0;
        denominator = 0;
        for (int symbol = distance; symbol < 10 * u_player.cycles; symbol++) begin
            int reference;
            if (!usable[symbol]) continue;
            if (echo) begin
                reference = sent[symbol - distance];
            end else begin
                if (!usable[symbol - distance]) continue;
                reference = decided[symbol - distance];
            end
            numerator   += longint'(received[symbol] * reference);
            denominator += longint'(reference * reference);
        end
        return (denominator == 0) ? 0.0 : real'(numerator) / real'(denominator);
    endfunction

    // Every coefficient of a group that adapts must end near the estimate, and
    // one that started far from it must have covered at least half the way.
    task automatic check_adaptation(input logic [15:0] start [0:255]);
        int moved;
        moved = 0;
        gather_symbols(u_player.latency_max);
        for (int addr = 0; addr < 256; addr++) begin
            logic [15:0] value;
            real         target;
            real         first;
            real         last;
            if (!is_coefficient(8'(addr)) || frozen(group_of(8'(addr)))) continue;
            if (addr >= ADDR_ECHO) begin
                target = estimate(1, int'(config_offset[(addr - ADDR_ECHO) / 8]) + addr % 8);
            end else if (addr == ADDR_H0) begin
                target = estimate(0, 0);
            end else if (addr <= ADDR_H2) begin
                target = estimate(0, addr - ADDR_H0);
            end else begin
                target = estimate(0, addr - ADDR_TAIL + 12);
            end
            u_host.read(8'(addr), value);
            u_host.check(8'(addr), value, "coefficient read twice");
            first = real'($signed(start[addr])) / 64.0;
            last  = real'($signed(value)) / 64.0;
            if (magnitude(first - target) >= 6.0) begin
                moved++;
                $display("coefficient 0x%02h: %0.2f to %0.2f, channel estimate %0.2f", addr, first, last, target);
                if (magnitude(last - target) > magnitude(first - target) / 2.0) begin
                    fail($sformatf("coefficient 0x%02h went from %0.2f to %0.2f, channel estimate %0.2f",
                                   addr, first, last, target));
                end
            end else if (magnitude(last - target) > 6.0) begin
                fail($sformatf("coefficient 0x%02h at %0.2f, channel estimate %0.2f", addr, last, target));
            end
        end
        if (moved == 0) begin
            fail("no coefficient started away from the channel");
        end
    endtask

    function automatic real magnitude(input real value);
        return (value < 0.0) ? -value : value;
    endfunction

    task automatic run_adapt();
        logic [15:0] start [0:255];
        bit ok;
        u_player.load("adapt", ok);
        if (!ok) return;
        full_reset();
        fork
            u_player.play();
            begin
                preamble();
                foreach (start[addr]) start[addr] = known_value[addr];
            end
        join
        settle_and_check_status();
        check_latency(0);
        check_adaptation(start);

        // Saturating adaptation from extreme coefficients
        run_case("stress", 0);
    endtask

    // ------------------------------------------------------------------------
    // Register port collisions
    // ------------------------------------------------------------------------
    // The reg side sees an rx reset from the second reg_clk edge after the
    // pin falls. An acknowledge that rose by then belongs to an access that
    // landed before the reset and is neither cleared nor repeated.
    real reset_fall_time;

    function automatic bit acknowledged_first();
        real rise_time;
        rise_time = u_host.ack_time - 39.0;
        return rise_time - reset_fall_time < 80.0;
    endfunction

    // Pulses a reset pin from delay reg_clk cycles after the access starts
    task automatic access_under_reset(input bit write, input logic [7:0] addr, input logic [15:0] data,
                                      input bit rx_pin, input bit reg_pin, input int delay, input int length,
                                      output logic [15:0] rdata);
        fork
            u_host.access(write, addr, data, rdata);
            begin
                u_host.align();
                repeat (delay) u_host.step();
                if (rx_pin)  rx_rst_n  = 0;
                if (reg_pin) reg_rst_n = 0;
                reset_fall_time = $realtime;
                repeat (length) u_host.step();
                if (rx_pin)  rx_rst_n  = 1;
                if (reg_pin) reg_rst_n = 1;
            end
        join
        if (reg_pin) begin
            shadow_reg_reset();
        end
    endtask

    task automatic run_csr_collide();
        logic [15:0] data;
        logic [15:0] first;
        logic [15:0] second;
        int          latency;
        int          last_delay;

        // Plain access for the acknowledge latency
        u_host.write(ADDR_H1, 16'h0123);
        u_host.check(ADDR_H1, 16'h0123, "H1 plain write");
        latency = u_host.last_latency;
        last_delay = latency - 2;
        $display("acknowledge seen %0d reg_clk cycles after the request", latency);
        if (last_delay < 1) begin
            fail($sformatf("acknowledge after %0d cycles leaves no room for a reset", latency));
            last_delay = 1;
        end

        // rx reset between request and acknowledge
        u_host.write(ADDR_STEP, 16'h0123);
        shadow_write(ADDR_STEP, 16'h0123);
        for (int delay = 0; delay <= last_delay; delay++) begin
            logic [15:0] expected;

            access_under_reset(1, ADDR_H1, 16'h1000 + 16'(delay), 1, 0, delay, 1 + delay % 3, data);
            expected = acknowledged_first() ? 16'h0000 : 16'h1000 + 16'(delay);
            u_host.check(ADDR_H1, expected, $sformatf("write under rx reset, delay %0d", delay));

            u_host.write(ADDR_H0, 16'h1111);
            access_under_reset(0, ADDR_H0, u_host.READ_FILLER, 1, 0, delay, 1 + delay % 3, data);
            expected = acknowledged_first() ? 16'h1111 : H0_RESET;
            if (data !== expected) begin
                fail($sformatf("read of H0 under rx reset, delay %0d: 0x%04h, expected 0x%04h", delay, data, expected));
            end

            access_under_reset(0, ADDR_STEP, u_host.READ_FILLER, 1, 0, delay, 2, data);
            if (data !== 16'h0123) begin
                fail($sformatf("read of STEP under rx reset, delay %0d: 0x%04h", delay, data));
            end
        end

        // reg reset between request and acknowledge
        u_host.write(ADDR_H2, 16'h0456);
        for (int delay = 0; delay <= last_delay; delay++) begin
            access_under_reset(1, 8'(ADDR_OFFSET + 1), 16'h0040 + 16'(delay), 0, 1, delay, 3, data);
            shadow_write(8'(ADDR_OFFSET + 1), 16'h0040 + 16'(delay));
            u_host.check(8'(ADDR_OFFSET + 1), config_offset[1], $sformatf("write under reg reset, delay %0d", delay));
            u_host.check(ADDR_STEP, STEP_RESET, $sformatf("STEP after reg reset, delay %0d", delay));

            u_host.write(ADDR_FREEZE, 16'h0002);
            access_under_reset(0, ADDR_FREEZE, u_host.READ_FILLER, 0, 1, delay, 1 + delay % 3, data);
            if (data !== FREEZE_RESET) begin
                fail($sformatf("read of FREEZE under reg reset, delay %0d: 0x%04h", delay, data));
            end
        end
        u_host.check(ADDR_H2, 16'h0456, "H2 kept over reg resets");

        // Both resets, overlapping
        for (int delay = 0; delay < last_delay; delay++) begin
            fork
                access_under_reset(1, ADDR_H2, 16'h0700 + 16'(delay), 1, 0, delay, 3, data);
                begin
                    u_host.align();
                    repeat (delay + 1) u_host.step();
                    reg_rst_n = 0;
                    u_host.step();
                    reg_rst_n = 1;
                end
            join
            shadow_reg_reset();
            u_host.check(ADDR_H2, 16'h0700 + 16'(delay), $sformatf("write under both resets, delay %0d", delay));
        end
        check_config("configuration after both resets");

        // Host write against an LMS update of H0. Samples of +200 on every
        // lane make every block update H0 upward, so the written 0x7FFF must
        // stay, saturated, however the blocks in flight update it.
        rx_reset_pulse(2);
        u_player.filler = '0;
        u_player.filler[120] = 1'b1;
        for (int lane = 0; lane < 10; lane++) begin
            u_player.filler[20 + 10 * lane +: 10] = 10'sd200;
        end
        u_player.filler_mode = u_player.FILL_FIXED;
        u_host.wait_cycles(8);
        u_host.check(ADDR_H0, H0_RESET, "H0 while frozen");
        u_host.write(ADDR_FREEZE, 16'h0003);
        u_host.read(ADDR_H0, first);
        u_host.read(ADDR_H0, second);
        if (!(second > first && first > H0_RESET)) begin
            fail($sformatf("H0 not adapting: 0x%04h then 0x%04h", first, second));
        end
        if (first[3:0] != 4'h0 || second[3:0] != 4'h0) begin
            fail($sformatf("H0 steps not multiples of 16: 0x%04h, 0x%04h", first, second));
        end
        u_host.check(ADDR_H1, 16'h0000, "H1 while the DFE group is frozen");
        u_host.write(ADDR_H0, 16'h7FFF);
        u_host.check(ADDR_H0, 16'h7FFF, "H0 written during updates");
        u_player.filler_mode = u_player.FILL_ZERO;
        u_host.write(ADDR_FREEZE, 16'h0007);

        // OFFSET write clears its own window only
        for (int window = 0; window < windows; window++) begin
            for (int tap = 0; tap < 6; tap++) begin
                u_host.write(echo_addr(window, tap), 16'(256 * (window + 1) + tap + 1));
            end
        end
        u_host.write(8'(ADDR_OFFSET + 1), 16'd100);
        u_host.check(8'(ADDR_OFFSET + 1), 16'd100, "OFFSET[1]");
        for (int window = 0; window < windows; window++) begin
            for (int tap = 0; tap < 6; tap++) begin
                u_host.check(echo_addr(window, tap), (window == 1) ? 16'h0000 : 16'(256 * (window + 1) + tap + 1),
                             "echo coefficient after OFFSET[1] write");
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Echo coefficients over a reg reset
    // ------------------------------------------------------------------------
    // Every block taken with eq_valid must come out exactly LATENCY edges
    // later, and no other. Checked from one full history after it is enabled.
    bit valid_watch;
    bit valid_history [0:LATENCY];
    int valid_filled;

    initial begin
        valid_watch  = 0;
        valid_filled = 0;
        forever begin
            @(posedge rx_clk);
            if (!valid_watch || !rx_rst_n) begin
                valid_filled = 0;
                continue;
            end
            for (int index = LATENCY; index > 0; index--) begin
                valid_history[index] = valid_history[index - 1];
            end
            valid_history[0] = eq_valid;
            if (valid_filled < LATENCY) begin
                valid_filled++;
            end else if (dec_valid !== valid_history[LATENCY]) begin
                fail($sformatf("dec_valid %b, eq_valid was %b %0d cycles before", dec_valid,
                               valid_history[LATENCY], LATENCY));
            end
        end
    end

    task automatic write_window(input int window, input logic [15:0] base);
        for (int tap = 0; tap < 6; tap++) begin
            u_host.write(echo_addr(window, tap), base + 16'(tap));
            shadow_write(echo_addr(window, tap), base + 16'(tap));
        end
    endtask

    task automatic check_window(input int window, input logic [15:0] base, input string label);
        for (int tap = 0; tap < 6; tap++) begin
            u_host.check(echo_addr(window, tap), (base == 16'h0000) ? 16'h0000 : base + 16'(tap), label);
        end
    endtask

    task automatic run_echo_clear();
        logic [15:0] value;
        int          moved;

        // Window 1 adapts at offset 120 on a running link
        u_player.filler_mode = u_player.FILL_RANDOM;
        repeat (2) rx_drive_point();
        valid_watch = 1;
        for (int window = 0; window < windows; window++) begin
            write_window(window, 16'(16'h0C00 * (window + 1)));
        end
        u_host.write(8'(ADDR_OFFSET + 1), 16'd120);
        shadow_write(8'(ADDR_OFFSET + 1), 16'd120);
        u_host.write(ADDR_STEP, 16'h0448);
        shadow_write(ADDR_STEP, 16'h0448);
        u_host.write(ADDR_FREEZE, 16'h0000);
        shadow_write(ADDR_FREEZE, 16'h0000);
        u_host.wait_cycles(20);
        moved = 0;
        for (int tap = 0; tap < 6; tap++) begin
            u_host.read(echo_addr(1, tap), value);
            if (value != 16'h0000) moved++;
        end
        if (moved == 0) begin
            fail("window 1 holds no coefficient to clear");
        end

        // A gap of three blocks, which must leave the port across the reset
        repeat (2) rx_drive_point();
        u_player.filler_mode = u_player.FILL_ZERO;
        repeat (3) rx_drive_point();
        u_player.filler_mode = u_player.FILL_RANDOM;

        u_host.align();
        reg_rst_n = 0;
        u_host.wait_cycles(3);
        reg_rst_n = 1;
        shadow_reg_reset();
        check_config("configuration after reg reset");
        for (int window = 0; window < windows; window++) begin
            check_window(window, 16'h0000, $sformatf("E[%0d] after reg reset", window));
        end

        // A new offset while frozen clears the window, with no blocks to adapt it
        write_window(2, 16'h1F00);
        write_window(0, 16'h0700);
        u_host.write(8'(ADDR_OFFSET + 2), 16'd180);
        shadow_write(8'(ADDR_OFFSET + 2), 16'd180);
        u_player.filler_mode = u_player.FILL_ZERO;
        valid_watch = 0;
        u_host.write(ADDR_FREEZE, 16'h0000);
        shadow_write(ADDR_FREEZE, 16'h0000);
        check_window(2, 16'h0000, "E[2] at offset 180");
        check_window(0, 16'h0700, "E[0] kept over the OFFSET[2] write");
        check_config("configuration after OFFSET[2] write");
    endtask

    // ------------------------------------------------------------------------
    // Acknowledge held through an rx reset
    // ------------------------------------------------------------------------
    localparam logic [15:0] STEP_MARK   = 16'h0A5A;
    localparam logic [15:0] OFFSET_MARK = 16'h00A7;
    localparam logic [15:0] H0_MARK     = 16'h1111;
    localparam logic [15:0] H1_MARK     = 16'h1357;
    localparam int          HOLD_CYCLES = 8;

    bit pulse_busy;

    task automatic rx_pulse_at(input real start_ns, input real length_ns);
        pulse_busy = 1;
        #((start_ns - $realtime) * 1ns);
        rx_rst_n = 0;
        reset_fall_time = $realtime;
        shadow_rx_reset();
        #(length_ns * 1ns);
        rx_rst_n = 1;
        pulse_busy = 0;
    endtask

    // Holds csr_req while csr_ack and csr_rdata must stay as acknowledged
    task automatic hold_request(input logic [15:0] rdata, input int cycles, input string label);
        bit failed;
        failed = 0;
        repeat (cycles) begin
            #2ns;
            #38ns;
            if (!failed && (csr_ack !== 1'b1 || csr_rdata !== rdata)) begin
                fail($sformatf("%s: csr_ack %b csr_rdata 0x%04h while csr_req is held, acknowledged with 0x%04h",
                               label, csr_ack, csr_rdata, rdata));
                failed = 1;
            end
        end
    endtask

    // Access B, raised one cycle after csr_ack of access A has fallen
    task automatic next_request(input string label);
        logic [15:0] data;
        int          rises;
        u_host.step();
        rises = u_host.ack_rises;
        u_host.request(0, 8'(ADDR_OFFSET + 2), u_host.READ_FILLER);
        u_host.wait_ack(data);
        #2ns;
        u_host.drop_request();
        u_host.wait_idle();
        if (data !== OFFSET_MARK) begin
            fail($sformatf("%s: next read returned 0x%04h, expected 0x%04h", label, data, OFFSET_MARK));
        end
        if (u_host.ack_rises - rises != 1) begin
            fail($sformatf("%s: %0d acknowledges for the next read", label, u_host.ack_rises - rises));
        end
    endtask

    // Access A is acknowledged and held, and the rx reset falls offset_ns
    // after csr_ack is seen high
    task automatic held_access(input bit write, input real offset_ns, input real length_ns);
        logic [15:0] data;
        logic [15:0] expected;
        string       label;
        if (write) label = "write of H1";
        else       label = "read of STEP";
        label = $sformatf("%s held, reset %0.1f ns after the acknowledge for %0.0f ns", label, offset_ns, length_ns);

        u_host.request(write, write ? ADDR_H1 : ADDR_STEP, write ? H1_MARK : u_host.READ_FILLER);
        u_host.wait_ack(data);
        expected = write ? data : STEP_MARK;
        if (data !== expected) begin
            fail($sformatf("%s: read 0x%04h before the reset", label, data));
        end
        pulse_busy = 1;
        fork
            rx_pulse_at($realtime + offset_ns, length_ns);
        join_none
        hold_request(data, HOLD_CYCLES, label);
        #2ns;
        u_host.drop_request();
        u_host.wait_idle();
        next_request(label);
        wait (!pulse_busy);
        if (write) begin
            u_host.check(ADDR_H1, 16'h0000, {label, ", H1 after the reset"});
        end
    endtask

    // The rx reset falls offset_ns after access A is raised, so before or
    // after it is acknowledged. A read of H0 returns the value of one
    // access, 0x1111 if acknowledged before the reset and the reset value if
    // performed after it.
    task automatic access_through_reset(input bit write, input real offset_ns, input real length_ns);
        logic [15:0] data;
        logic [15:0] expected;
        int          rises;
        string       label;
        if (write) label = "write of H1";
        else       label = "read of H0";
        label = $sformatf("%s, reset %0.1f ns after the request for %0.0f ns", label, offset_ns, length_ns);

        if (!write) begin
            u_host.write(ADDR_H0, H0_MARK);
        end
        rises = u_host.ack_rises;
        u_host.request(write, write ? ADDR_H1 : ADDR_H0, write ? H1_MARK : u_host.READ_FILLER);
        pulse_busy = 1;
        fork
            rx_pulse_at($realtime + offset_ns, length_ns);
        join_none
        u_host.wait_ack(data);
        #2ns;
        u_host.drop_request();
        u_host.wait_idle();
        wait (!pulse_busy);
        if (u_host.ack_rises - rises != 1) begin
            fail($sformatf("%s: %0d acknowledges", label, u_host.ack_rises - rises));
        end
        if (write) begin
            u_host.check(ADDR_H1, acknowledged_first() ? 16'h0000 : H1_MARK, {label, ", H1 after the reset"});
        end else begin
            expected = acknowledged_first() ? H0_MARK : H0_RESET;
            if (data !== expected) begin
                fail($sformatf("%s: read 0x%04h, expected 0x%04h", label, data, expected));
            end
        end
        next_request(label);
    endtask

    task automatic run_ack_hold();
        real   reg_period;
        int    position;
        real   length;

        reg_period = 40.0;
        u_host.write(ADDR_STEP, STEP_MARK);
        shadow_write(ADDR_STEP, STEP_MARK);
        u_host.write(8'(ADDR_OFFSET + 2), OFFSET_MARK);
        shadow_write(8'(ADDR_OFFSET + 2), OFFSET_MARK);

        // Reset while the acknowledge is held, short and long pulses
        position = 0;
        for (real offset = 0.0; offset < (HOLD_CYCLES - 1) * reg_period; offset += 11.7) begin
            length = (position % 2 == 0) ? 2.0 : 5.0 * reg_period;
            held_access(position % 4 >= 2, offset, length);
            position++;
        end

        // Reset anywhere in an access, from the request to the acknowledge
        position = 0;
        for (real offset = 0.0; offset < 9.0 * reg_period; offset += 8.3) begin
            length = (position % 2 == 0) ? 2.0 : 3.0 * reg_period;
            access_through_reset(position % 4 >= 2, offset, length);
            position++;
        end
        check_config("configuration kept over rx resets");
    endtask

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------
    task automatic run_registers();
        logic [7:0] probes [$];
        int largest;
        largest = 64 * windows - 6;

        // Mapped addresses, and unmapped ones beside each field and at the
        // far ends of the map. A full sweep of 256 addresses would outlast
        // the drift window of reg_clk.
        for (int addr = 0; addr < 256; addr++) begin
            if (is_mapped(8'(addr)) || (addr >= 5 && addr < 8) || (addr >= ADDR_OFFSET && addr < ADDR_OFFSET + 8)
                || (addr > ADDR_H2 && addr < ADDR_TAIL)
                || (addr >= ADDR_ECHO && addr < ADDR_ECHO + 8 * windows && addr[2:0] >= 6 && addr < ADDR_ECHO + 8)
                || addr == ADDR_ECHO + 8 * windows || addr == 8'h20 || addr == 8'h3F || addr == 8'h7F
                || addr == 8'h80 || addr == 8'h90 || addr == 8'hC0 || addr == 8'hFF) begin
                probes.push_back(8'(addr));
            end
        end

        // Reset values
        foreach (probes[index]) begin
            logic [7:0] addr;
            addr = probes[index];
            u_host.check(addr, is_mapped(addr) ? reset_value(addr) : 16'h0000, "reset value");
        end

        // A pattern unique to each address, upper byte all ones
        foreach (probes[index]) begin
            u_host.write(probes[index], {8'hFF, ~probes[index]});
        end
        foreach (probes[index]) begin
            logic [7:0] addr;
            addr = probes[index];
            u_host.check(addr, is_writable(addr) ? stored_value(addr, {8'hFF, ~addr}) : (is_mapped(addr) ? reset_value(addr) : 16'h0000),
                         "address pattern");
        end

        // Field widths and OFFSET clamping
        u_host.write(ADDR_FREEZE, 16'hFFF8);
        u_host.check(ADDR_FREEZE, 16'h0000, "FREEZE upper bits");
        u_host.write(ADDR_FREEZE, 16'h0005);
        u_host.check(ADDR_FREEZE, 16'h0005, "FREEZE");
        u_host.write(ADDR_STEP, 16'hF000);
        u_host.check(ADDR_STEP, 16'h0000, "STEP upper bits");
        u_host.write(ADDR_STEP, 16'h5A5A);
        u_host.check(ADDR_STEP, 16'h0A5A, "STEP");
        for (int window = 0; window < windows; window++) begin
            u_host.write(8'(ADDR_OFFSET + window), 16'(largest + 1 - window));
        end
        for (int window = 0; window < windows; window++) begin
            u_host.check(8'(ADDR_OFFSET + window), 16'(window == 0 ? largest : largest + 1 - window), "OFFSET near its limit");
        end
        u_host.write(ADDR_OFFSET, 16'hFE00);
        u_host.check(ADDR_OFFSET, 16'h0000, "OFFSET upper bits");
        u_host.write(ADDR_OFFSET, 16'h0200 + 16'(largest - 1));
        u_host.check(ADDR_OFFSET, 16'(largest - 1), "OFFSET bit 9");
        u_host.write(ADDR_OFFSET, 16'h0155);
        u_host.check(ADDR_OFFSET, 16'h0155 > largest ? 16'(largest) : 16'h0155, "OFFSET");
        u_host.check(ADDR_ID, id_value(), "ID");
        check_map_in_traffic();
        if (landings) begin
            check_landings();
        end
        check_release_probe();
    endtask

    // ------------------------------------------------------------------------
    // SQI_WORST read windows
    // ------------------------------------------------------------------------
    // The ports do not show the cycle in which an access lands, so every read
    // of SQI_WORST is checked against each landing that the handshake allows.
    // worst_from holds the cycles in which the last read may have landed,
    // given every value read so far. A read that lands in cycle c returns the
    // largest valid sqi_mse from that landing up to c - 1, so the block of
    // the landing cycle opens the next window, and an rx reset empties it.
    int worst_from [$];
    int worst_reads;
    int worst_resolved;
    int worst_position [0:1];

    initial begin
        worst_from.push_back(0);
        worst_reads       = 0;
        worst_resolved    = 0;
        worst_position[0] = 0;
        worst_position[1] = 0;
    end

    // Start of a cycle, as recorded or, for a later cycle, as predicted
    function automatic real edge_of(input int cycle);
        if (cycle <= u_monitor.cycle) return u_monitor.edge_time[cycle];
        return u_monitor.edge_time[u_monitor.cycle] + real'(cycle - u_monitor.cycle) * period_ns;
    endfunction

    // First cycle that starts after a time
    function automatic int cycle_after(input real time_ns);
        int cycle;
        cycle = u_monitor.cycle;
        while (cycle > 0 && edge_of(cycle - 1) > time_ns) cycle--;
        while (edge_of(cycle) <= time_ns) cycle++;
        return cycle;
    endfunction

    // port_req rises on the edge after request_edge. The access is performed
    // once the request has passed the two synchronizer flops, and rx_ack
    // rises on the fourth rx_clk edge after port_req, which leaves the cycles
    // that start on the second and the third.
    function automatic void landing_range(input real request_edge, output int first, output int last);
        first = cycle_after(request_edge + 40.0) + 1;
        last  = first + 1;
    endfunction

    // Whole cycles between two times, for an access that met a reset
    function automatic void cycles_between(input real from_ns, input real to_ns, output int first, output int last);
        first = cycle_after(from_ns);
        last  = cycle_after(to_ns) - 2;
    endfunction

    function automatic int worst_in(input int first, input int last);
        int largest;
        largest = 0;
        for (int cycle = last; cycle >= first; cycle--) begin
            if (u_monitor.reset_at[cycle]) break;
            if (u_monitor.valid_at[cycle] && u_monitor.sqi_at[cycle] > largest) begin
                largest = u_monitor.sqi_at[cycle];
            end
        end
        return largest;
    endfunction

    // Landings from first to last that return value after one of the starts
    function automatic void worst_landings(input int starts [$], input int first, input int last, input int value,
                                           output int landings [$]);
        landings.delete();
        for (int landing = first; landing <= last; landing++) begin
            foreach (starts[index]) begin
                if (starts[index] < landing && worst_in(starts[index], landing - 1) == value) begin
                    landings.push_back(landing);
                    break;
                end
            end
        end
    endfunction

    function automatic string worst_choices(input int starts [$], input int first, input int last);
        int    values [$];
        string text;
        for (int landing = first; landing <= last; landing++) begin
            foreach (starts[index]) begin
                int  value;
                bit  listed;
                if (starts[index] >= landing) continue;
                value  = worst_in(starts[index], landing - 1);
                listed = 0;
                foreach (values[other]) listed |= (values[other] == value);
                if (!listed) values.push_back(value);
            end
        end
        text = "";
        foreach (values[index]) begin
            text = {text, (index == 0) ? "" : " or ", $sformatf("%0d", values[index])};
        end
        return text;
    endfunction

    function automatic void worst_read(input int first, input int last, input logic [15:0] value, input string label);
        int landings [$];
        worst_landings(worst_from, first, last, int'(value), landings);
        worst_reads++;
        if (landings.size() == 0) begin
            fail($sformatf("%s: SQI_WORST read %0d, expected %s for a landing in cycles %0d to %0d",
                           label, value, worst_choices(worst_from, first, last), first, last));
            for (int landing = first; landing <= last; landing++) begin
                landings.push_back(landing);
            end
        end else if (landings.size() == 1) begin
            worst_resolved++;
        end
        worst_from = landings;
    endfunction

    task automatic read_worst(input string label, output logic [15:0] value);
        int first;
        int last;
        u_host.read(ADDR_SQI_WORST, value);
        landing_range(u_host.request_edge, first, last);
        worst_read(first, last, value, label);
        if (worst_from.size() == 1) begin
            worst_position[worst_from[0] - first]++;
        end
    endtask

    task automatic check_worst(input string label);
        logic [15:0] value;
        read_worst(label, value);
    endtask

    // A request raised while the reg side still sees a reset is sent only
    // once it has ended, so the read lands after csr_req is sampled high and
    // before csr_ack rises, with no closer bound
    task automatic check_worst_late(input string label);
        logic [15:0] value;
        int          first;
        int          last;
        u_host.read(ADDR_SQI_WORST, value);
        cycles_between(u_host.request_edge, u_host.ack_time - 39.0, first, last);
        worst_read(first, last, value, label);
    endtask

    // Last valid sqi_mse before a cycle since the rx reset, -1 for none
    function automatic int last_block(input int landing);
        for (int cycle = landing - 1; cycle >= 0; cycle--) begin
            if (u_monitor.reset_at[cycle]) return -1;
            if (u_monitor.valid_at[cycle]) return u_monitor.sqi_at[cycle];
        end
        return -1;
    endfunction

    // STATUS or SQI_LAST read in traffic
    task automatic check_port_register(input logic [7:0] addr, input string label);
        logic [15:0] value;
        read_port_register(addr, label, value);
    endtask

    task automatic read_port_register(input logic [7:0] addr, input string label, output logic [15:0] value);
        int          first;
        int          last;
        bit          matched;
        u_host.read(addr, value);
        landing_range(u_host.request_edge, first, last);
        matched = 0;
        for (int landing = first; landing <= last; landing++) begin
            int block;
            block = last_block(landing);
            if (addr == ADDR_STATUS && value == {15'd0, block >= 0}) matched = 1;
            if (addr == ADDR_SQI_LAST && int'(value) == ((block < 0) ? 0 : block)) matched = 1;
        end
        if (!matched) begin
            fail($sformatf("%s: read 0x%02h gave 0x%04h, last blocks before cycles %0d and %0d are %0d and %0d",
                           label, addr, value, first, last, last_block(first), last_block(last)));
        end
    endtask

    // One access of the mix that runs with traffic
    task automatic traffic_access(input string label);
        int choice;
        choice = $urandom_range(0, 21);
        if (choice < 12) begin
            check_worst(label);
        end else if (choice < 14) begin
            u_host.write(ADDR_SQI_WORST, 16'($urandom()));
        end else if (choice < 16) begin
            check_port_register(ADDR_SQI_LAST, label);
        end else if (choice < 18) begin
            check_port_register(ADDR_STATUS, label);
        end else if (choice < 20) begin
            u_host.check(ADDR_REVISION, revision, {label, ", REVISION"});
        end else if (choice < 21) begin
            u_host.write(ADDR_REVISION, 16'($urandom()));
        end else begin
            u_host.check(8'($urandom_range(ADDR_REVISION + 1, ADDR_OFFSET - 1)), 16'h0000, {label, ", unmapped address"});
        end
    endtask

    // ------------------------------------------------------------------------
    // Planned traffic
    // ------------------------------------------------------------------------
    // Random blocks with eq_valid set only where a test asks for a valid
    // block on the ports. The filler is set half a nanosecond after the edge,
    // ahead of the player.
    localparam int PLAN_CYCLES = 32768;
    localparam int PLAN_AHEAD  = 24;

    bit plan_on;
    bit plan_valid [0:PLAN_CYCLES-1];

    initial begin
        plan_on = 0;
        forever begin
            @(posedge rx_clk);
            #0.5ns;
            if (plan_on) begin
                u_player.filler      = u_player.random_block();
                u_player.filler[120] = plan_valid[u_monitor.cycle];
            end
        end
    end

    task automatic start_plan();
        foreach (plan_valid[cycle]) plan_valid[cycle] = 0;
        u_player.filler      = '0;
        u_player.filler_mode = u_player.FILL_FIXED;
        plan_on = 1;
    endtask

    task automatic stop_plan();
        plan_on = 0;
        u_player.filler_mode = u_player.FILL_ZERO;
    endtask

    // Valid blocks on the ports in cycles first to last
    function automatic void plan_blocks(input int first, input int last);
        for (int cycle = first; cycle <= last; cycle++) begin
            if (cycle - LATENCY <= u_monitor.cycle + 1) begin
                fail($sformatf("block for cycle %0d planned too late", cycle));
            end else begin
                plan_valid[cycle - LATENCY] = 1;
            end
        end
    endfunction

    // A run of valid blocks, from about one latency on. Returns once passed
    // of them have been on the ports.
    task automatic pass_blocks(input int count, input int passed);
        int first;
        first = u_monitor.cycle + LATENCY + 3;
        plan_blocks(first, first + count - 1);
        while (u_monitor.cycle <= first + passed) @(posedge rx_clk);
    endtask

    // ------------------------------------------------------------------------
    // Reads on a valid block, and back-to-back reads
    // ------------------------------------------------------------------------
    // Both cycles in which the first read may land carry a valid block, and
    // no other block is near, so the value read shows where it landed. Two
    // reads follow back to back, the second over a window with no block.
    task automatic check_read_windows();
        int on_block;
        on_block = 0;
        start_plan();
        u_host.wait_cycles(PLAN_AHEAD);
        check_worst("planned traffic");
        for (int trial = 0; trial < 6; trial++) begin
            logic [15:0] value;
            int          first;
            int          last;
            u_host.align();
            landing_range($realtime - 1.0 + 40.0 * (PLAN_AHEAD + 1), first, last);
            plan_blocks(first, last);
            u_host.wait_cycles(PLAN_AHEAD);
            read_worst("read on a valid block", value);
            if (worst_from.size() == 1 && u_monitor.valid_at[worst_from[0]]) on_block++;
            check_worst("back-to-back read after a valid block");
            check_worst("back-to-back read with no valid block");
        end
        stop_plan();
        $display("SQI_WORST reads resolved onto a valid block: %0d of 6", on_block);
        if (on_block == 0) begin
            fail("no read of SQI_WORST was seen to land on a valid block");
        end
    endtask

    // ------------------------------------------------------------------------
    // Landings in both allowed cycles
    // ------------------------------------------------------------------------
    // Each trial sets the lead of the design's reg_clk and then plans a valid
    // block in both cycles where the read may land, so the value read shows
    // the landing. It must be the cycle that the lead gives. Two reads back
    // to back then close the window of the block that a landing in the
    // earlier cycle leaves behind.
    localparam int LANDING_TRIALS = 12;

    task automatic check_landings();
        int counts [0:1];
        counts = '{0, 0};
        start_plan();
        u_host.wait_cycles(PLAN_AHEAD);
        check_worst("before the landing trials");
        for (int trial = 0; trial < LANDING_TRIALS; trial++) begin
            logic [15:0] value;
            int          first;
            int          last;
            int          expected;
            expected    = trial % 2;
            reg_lead_ns = (expected == 0) ? LEAD_EARLY : LEAD_LATE;
            u_host.align();
            landing_range($realtime - 1.0 + 40.0 * (PLAN_AHEAD + 1), first, last);
            plan_blocks(first, last);
            u_host.wait_cycles(PLAN_AHEAD);
            read_worst($sformatf("landing trial %0d", trial), value);
            if (worst_from.size() != 1) begin
                fail($sformatf("landing trial %0d: read of %0d not resolved to one cycle", trial, value));
            end else begin
                counts[worst_from[0] - first]++;
                if (worst_from[0] - first != expected) begin
                    fail($sformatf("landing trial %0d: landed in cycle %0d, expected %0d with a lead of %0.1f ns",
                                   trial, worst_from[0], first + expected, reg_lead_ns));
                end
            end
            check_worst("back-to-back read after a landing trial");
            check_worst("back-to-back read with no valid block");
        end
        reg_lead_ns = LEAD_LATE;
        stop_plan();

        $display("FIGURE landing_early %0d", counts[0]);
        $display("FIGURE landing_late %0d", counts[1]);
        if (counts[0] == 0 || counts[1] == 0) begin
            fail($sformatf("landings %0d in the earlier cycle and %0d in the later, both must be seen",
                           counts[0], counts[1]));
        end
    endtask

    // ------------------------------------------------------------------------
    // Register map in traffic
    // ------------------------------------------------------------------------
    task automatic check_map_in_traffic();
        start_plan();
        check_worst("register map in traffic");
        pass_blocks(20, 20);
        for (int addr = ADDR_STATUS; addr < ADDR_OFFSET; addr++) begin
            if (addr == ADDR_SQI_WORST) begin
                check_worst("SQI_WORST in the register map");
            end else if (addr == ADDR_REVISION) begin
                u_host.check(ADDR_REVISION, revision, "REVISION in the register map");
            end else if (addr > ADDR_REVISION) begin
                u_host.check(8'(addr), 16'h0000, "unmapped address in traffic");
            end else begin
                check_port_register(8'(addr), "register map in traffic");
            end
        end
        pass_blocks(20, 10);
        u_host.write(ADDR_SQI_WORST, {8'hFF, ~ADDR_SQI_WORST});
        pass_blocks(20, 20);
        check_worst("SQI_WORST after a write");

        // A write to 0x06 leaves REVISION and the SQI_WORST window as they were
        pass_blocks(20, 10);
        u_host.write(ADDR_REVISION, 16'hFFFF);
        u_host.check(ADDR_REVISION, revision, "REVISION after a write");
        pass_blocks(20, 20);
        check_worst("SQI_WORST after a write to 0x06");
        check_port_register(ADDR_SQI_LAST, "SQI_LAST after a write to 0x06");
        stop_plan();
    endtask

    // ------------------------------------------------------------------------
    // SQI_WORST over rx resets
    // ------------------------------------------------------------------------
    // Blocks have reached the register before each reset and more are in
    // flight, so a register that kept its value would read above 0.
    int held_repeated;
    int held_first;

    task automatic worst_over_rx_reset();
        held_repeated = 0;
        held_first    = 0;
        start_plan();
        check_worst("before the rx resets");

        // Read in the first reg_clk cycle after an rx reset
        pass_blocks(40, 20);
        rx_reset_pulse(RX_RESET_REG_CYCLES);
        check_worst_late("first read after an rx reset");

        // Read held through an rx reset, from the request to the acknowledge
        for (int trial = 0; trial < 6; trial++) begin
            real         offset;
            real         length;
            logic [15:0] value;
            offset = 45.0 * real'(trial) + real'($urandom_range(0, 400)) / 10.0;
            length = (trial % 2 == 0) ? 2.0 : 120.0;
            pass_blocks(30, 20);
            held_worst_read(offset, length, value);
        end
        $display("SQI_WORST reads held through an rx reset: %0d performed again after it, %0d acknowledged before it",
                 held_repeated, held_first);
        if (held_repeated == 0) begin
            fail("no read of SQI_WORST was performed again after an rx reset");
        end

        // REVISION as the first access after an rx reset, with SQI_WORST kept
        pass_blocks(40, 20);
        rx_reset_pulse(RX_RESET_REG_CYCLES);
        u_host.check(ADDR_REVISION, revision, "REVISION as the first access after an rx reset");
        pass_blocks(20, 20);
        check_worst("SQI_WORST after a read of REVISION after an rx reset");

        // Write to 0x05 in the first reg_clk cycle after an rx reset
        pass_blocks(40, 20);
        rx_reset_pulse(RX_RESET_REG_CYCLES);
        u_host.write(ADDR_SQI_WORST, 16'hFFFF);
        pass_blocks(20, 20);
        check_worst("read after a write to 0x05 after an rx reset");
        stop_plan();
    endtask

    task automatic held_worst_read(input real offset_ns, input real length_ns, output logic [15:0] value);
        int          first;
        int          last;
        string       label;
        label = $sformatf("read of SQI_WORST, rx reset %0.1f ns after the request for %0.0f ns", offset_ns, length_ns);
        u_host.align();
        fork
            u_host.read(ADDR_SQI_WORST, value);
            rx_pulse_at($realtime + offset_ns, length_ns);
        join
        if (acknowledged_first()) begin
            landing_range(u_host.request_edge, first, last);
            held_first++;
        end else begin
            cycles_between(reset_fall_time + length_ns, u_host.ack_time - 39.0, first, last);
            held_repeated++;
        end
        worst_read(first, last, value, label);
    endtask

    // ------------------------------------------------------------------------
    // SQI_WORST over reg resets
    // ------------------------------------------------------------------------
    // Reads at a reg reset by where they landed: before the fall, in the
    // first, second or third cycle after it, after the reset, not resolved
    int reset_landings [0:5];

    localparam int EARLY_TRIALS = 18;

    initial begin
        foreach (reset_landings[index]) reset_landings[index] = 0;
    end

    task automatic reg_reset_in_traffic();
        pass_blocks(40, 30);
        u_host.align();
        reg_rst_n = 0;
        u_host.wait_cycles(3);
        reg_rst_n = 1;
        shadow_reg_reset();
    endtask

    task automatic worst_over_reg_reset();
        int outcome;
        int landing;
        bit shown;
        int early_shown [0:2];
        int early_unclear;

        start_plan();
        check_worst("before the reg resets");

        // Read, then a write to 0x05, in the first reg_clk cycle after a reg reset
        reg_reset_in_traffic();
        check_worst_late("first read after a reg reset");
        reg_reset_in_traffic();
        u_host.write(ADDR_SQI_WORST, 16'hFFFF);
        check_worst("read after a write to 0x05 after a reg reset");

        // REVISION, then a write to 0x06, as the first access after a reg reset
        reg_reset_in_traffic();
        u_host.check(ADDR_REVISION, revision, "REVISION as the first access after a reg reset");
        check_worst("SQI_WORST after a read of REVISION after a reg reset");
        reg_reset_in_traffic();
        u_host.write(ADDR_REVISION, 16'h0000);
        u_host.check(ADDR_REVISION, revision, "REVISION after a write to 0x06 after a reg reset");
        check_worst("SQI_WORST after a write to 0x06 after a reg reset");

        // Read of SQI_WORST at a reg reset
        for (int trial = 0; trial < 8; trial++) begin
            read_at_reg_reset(trial % 4, outcome, landing, shown);
            reset_landings[outcome]++;
        end
        $display("SQI_WORST reads at a reg reset: %0d before the fall, %0d, %0d and %0d in the first three rx_clk cycles after it, %0d after the reset, %0d not resolved",
                 reset_landings[0], reset_landings[1], reset_landings[2], reset_landings[3], reset_landings[4],
                 reset_landings[5]);
        for (int index = 1; index <= 3; index++) begin
            if (reset_landings[index] == 0) begin
                fail($sformatf("no read of SQI_WORST landed in rx_clk cycle %0d after reg_rst_n fell", index));
            end
        end

        // Read landed before the fall, not yet acknowledged
        foreach (early_shown[index]) early_shown[index] = 0;
        early_unclear = 0;
        for (int trial = 0; trial < EARLY_TRIALS; trial++) begin
            read_at_reg_reset(4 + trial % 9, outcome, landing, shown);
            if (!shown) early_unclear++;
            else        early_shown[(outcome == 0) ? landing : 2]++;
        end
        stop_plan();
        $display("SQI_WORST reads landed before a reg reset that fell 4 to 12 rx_clk cycles after port_req: %0d trials, %0d restarted at the landing (%0d from the second rx_clk edge after port_req, %0d from the third, %0d either), %0d not told apart from a read that kept the register",
                 EARLY_TRIALS, early_shown[0] + early_shown[1] + early_shown[2], early_shown[0], early_shown[1],
                 early_shown[2], early_unclear);
        if (early_shown[0] + early_shown[1] + early_shown[2] == 0) begin
            fail("no read of SQI_WORST was seen to land before reg_rst_n fell");
        end
    endtask

    function automatic real pick_fall(input int cycle, input real port_edge);
        real start;
        start = edge_of(cycle);
        repeat (100) begin
            real fall;
            real grid;
            fall = start + 1.5 + (period_ns - 3.0) * real'($urandom_range(0, 1000)) / 1000.0;
            grid = fall - port_edge;
            grid = grid - 20.0 * $floor(grid / 20.0 + 0.5);
            if (fall > port_edge + 1.5 && (grid > 1.5 || grid < -1.5)) return fall;
        end
        fail($sformatf("no time in cycle %0d for reg_rst_n to fall clear of both clocks", cycle));
        return start + period_ns / 2.0;
    endfunction

    // reg_rst_n falls in the rx_clk cycle that comes placement cycles after
    // the one in which port_req rises. Up to the third, the read lands before
    // the fall or in one of the first three cycles after it, or, if it was
    // due in the fourth, only after the reset. From the fourth on, it has
    // landed before the fall while csr_ack has not yet risen, so the request
    // is performed twice. Ten valid blocks come just ahead of the earlier
    // landing cycle, which carries one more, so the value shows which of
    // these took place. For a fall from the fourth cycle, one block follows
    // the landing and one comes while the rx side sees the reset, and the
    // repeated read must count both. The ports are quiet otherwise until the
    // read is acknowledged.
    task automatic read_at_reg_reset(input int placement, output int outcome, output int landed_at,
                                     output bit restart_shown);
        logic [15:0] value;
        real         port_edge;
        real         fall;
        real         release_time;
        int          first;
        int          last;
        int          fall_in;
        int          fall_cycle;
        int          final_first;
        int          final_last;
        int          previous [$];
        int          feasible [$];
        int          kept [$];
        int          found;

        // Blocks and fall time
        u_host.align();
        port_edge = $realtime - 1.0 + 40.0 * (PLAN_AHEAD + 2);
        landing_range(port_edge - 40.0, first, last);
        fall_in = cycle_after(port_edge) - 1 + placement;
        plan_blocks(first - 12, first - 3);
        plan_blocks(first, first);
        if (placement >= 4) begin
            plan_blocks(last + 2, last + 2);
            plan_blocks(fall_in + 4, fall_in + 4);
        end
        fall = pick_fall(fall_in, port_edge);
        u_host.wait_cycles(PLAN_AHEAD);

        fork
            u_host.read(ADDR_SQI_WORST, value);
            begin
                #((fall - $realtime) * 1ns);
                reg_rst_n = 0;
                repeat (3) @(posedge reg_clk);
                #1ns;
                reg_rst_n = 1;
                release_time = $realtime;
            end
        join
        shadow_reg_reset();
        if (u_host.ack_time < fall) begin
            fail($sformatf("read of SQI_WORST acknowledged at %0.1f ns, before reg_rst_n fell at %0.1f ns",
                           u_host.ack_time, fall));
        end

        // A landing before the fall or in its first three cycles restarts the
        // window there, and a later one waits for the reset to end
        fall_cycle = cycle_after(fall);
        cycles_between(release_time, u_host.ack_time - 39.0, final_first, final_last);
        previous = worst_from;
        feasible.delete();
        found     = 0;
        outcome   = 5;
        landed_at = -1;
        for (int landing = first; landing <= last; landing++) begin
            int starts [$];
            int landings [$];
            if (landing <= fall_cycle + 1) starts.push_back(landing);
            else                           starts = previous;
            worst_landings(starts, final_first, final_last, int'(value), landings);
            if (landings.size() > 0) begin
                found++;
                outcome   = (landing > fall_cycle + 1) ? 4 : (landing < fall_cycle - 1) ? 0 : landing - fall_cycle + 2;
                landed_at = landing - first;
                foreach (landings[index]) feasible.push_back(landings[index]);
            end
        end
        worst_reads++;
        if (found == 0) begin
            fail($sformatf("read of SQI_WORST at a reg reset in cycle %0d: read %0d, landing due in cycle %0d or %0d",
                           fall_cycle - 1, value, first, last));
            for (int landing = final_first; landing <= final_last; landing++) feasible.push_back(landing);
        end
        if (found != 1) outcome = 5;

        // Shown only when a register left as it was could not give the value
        worst_landings(previous, final_first, final_last, int'(value), kept);
        restart_shown = found > 0 && kept.size() == 0;

        worst_from = feasible;
        u_host.wait_cycles(4);
    endtask

    // ------------------------------------------------------------------------
    // Release probe
    // ------------------------------------------------------------------------
    // The host reads SQI_WORST, polls SQI_LAST until two reads in a row differ
    // and the later one, L, is nonzero, and reads SQI_WORST again, which must
    // return at least L when no reset falls inside. A burst of valid blocks
    // reaches the ports while SQI_LAST is polled, with the ports quiet before
    // and after it. A reset at the second read of SQI_WORST then leaves no
    // block to count, and the voided probe reads 0 as release 1.0 would.
    localparam int  PROBE_NO_RESET   = 0;
    localparam int  PROBE_RX_RESET   = 1;
    localparam int  PROBE_REG_RESET  = 2;
    localparam int  PROBE_LEAD       = 40;
    localparam int  PROBE_BURST      = 30;
    localparam int  PROBE_POLLS      = 12;

    // Both resets fall after the second read has landed and before its
    // csr_ack, the rx reset this long after the request and the reg reset
    // this many rx_clk cycles after port_req rises
    localparam real PROBE_RX_FALL_NS = 150.0;
    localparam int  PROBE_REG_FALL   = 6;

    task automatic release_probe(input int reset, input string label, output int last_value,
                                 output int second_worst);
        logic [15:0] first_worst;
        logic [15:0] previous;
        logic [15:0] current;
        logic [15:0] value;
        int          polls;
        int          start;
        int          burst;
        int          scored;
        string       verdict;

        start = u_monitor.cycle;
        burst = start + LATENCY + PROBE_LEAD;
        plan_blocks(burst, burst + PROBE_BURST - 1);
        read_worst({"release probe ", label, ", first SQI_WORST read"}, first_worst);

        // SQI_LAST polled
        read_port_register(ADDR_SQI_LAST, {"release probe ", label, ", SQI_LAST"}, current);
        polls = 1;
        do begin
            previous = current;
            read_port_register(ADDR_SQI_LAST, {"release probe ", label, ", SQI_LAST"}, current);
            polls++;
        end while ((current == previous || current == 0) && polls < PROBE_POLLS);
        if (current == previous || current == 0) begin
            fail($sformatf("release probe %s: SQI_LAST did not change to a nonzero value in %0d reads", label, polls));
        end
        last_value = int'(current);

        // Second SQI_WORST read
        if (reset == PROBE_RX_RESET) begin
            held_worst_read(PROBE_RX_FALL_NS, 120.0, value);
        end else if (reset == PROBE_REG_RESET) begin
            worst_read_lost(PROBE_REG_FALL, {"release probe ", label}, value);
        end else begin
            read_worst({"release probe ", label, ", second SQI_WORST read"}, value);
        end
        second_worst = int'(value);

        scored = 0;
        for (int cycle = start; cycle <= u_monitor.cycle; cycle++) begin
            if (u_monitor.valid_at[cycle] && u_monitor.sqi_at[cycle] != 0) scored++;
        end
        verdict = (reset == PROBE_NO_RESET) ? "" : ", voided";
        $display("release probe %s: SQI_WORST %0d, SQI_LAST read %0d times to L = %0d, SQI_WORST %0d, %0d blocks with nonzero sqi_mse%s",
                 label, first_worst, polls, last_value, second_worst, scored, verdict);
        if (scored == 0) begin
            fail($sformatf("release probe %s: no block with a nonzero squared error reached the ports", label));
        end
        if (reset == PROBE_NO_RESET && (second_worst == 0 || second_worst < last_value)) begin
            fail($sformatf("release probe %s: second SQI_WORST read %0d, expected at least L = %0d",
                           label, second_worst, last_value));
        end
    endtask

    // reg_rst_n falls placement rx_clk cycles after port_req rises, which is
    // after the read has landed and before csr_ack. The register restarts at
    // the landing and its value is lost, and the read performed after the
    // reset returns only the blocks since that landing.
    task automatic worst_read_lost(input int placement, input string label, output logic [15:0] value);
        real port_edge;
        real fall;
        real release_time;
        int  first;
        int  last;
        int  final_first;
        int  final_last;
        int  starts [$];
        int  landings [$];

        u_host.align();
        port_edge = $realtime - 1.0 + 80.0;
        landing_range(port_edge - 40.0, first, last);
        fall = pick_fall(cycle_after(port_edge) - 1 + placement, port_edge);
        fork
            u_host.read(ADDR_SQI_WORST, value);
            begin
                #((fall - $realtime) * 1ns);
                reg_rst_n = 0;
                repeat (3) @(posedge reg_clk);
                #1ns;
                reg_rst_n = 1;
                release_time = $realtime;
            end
        join
        shadow_reg_reset();
        if (u_host.ack_time < fall) begin
            fail($sformatf("%s: read of SQI_WORST acknowledged before reg_rst_n fell", label));
        end

        cycles_between(release_time, u_host.ack_time - 39.0, final_first, final_last);
        for (int landing = first; landing <= last; landing++) starts.push_back(landing);
        worst_landings(starts, final_first, final_last, int'(value), landings);
        worst_reads++;
        if (landings.size() == 0) begin
            fail($sformatf("%s: SQI_WORST read %0d after a reg reset, expected %s for a restart in cycles %0d to %0d",
                           label, value, worst_choices(starts, final_first, final_last), first, last));
            for (int landing = final_first; landing <= final_last; landing++) landings.push_back(landing);
        end
        worst_from = landings;
        u_host.wait_cycles(4);
    endtask

    // A probe with a reset inside is voided and made again without one
    task automatic check_release_probe();
        int last_value;
        int second_worst;
        start_plan();
        pass_blocks(10, 10);
        release_probe(PROBE_NO_RESET, "in traffic", last_value, second_worst);
        release_probe(PROBE_RX_RESET, "with an rx reset at the second SQI_WORST read", last_value, second_worst);
        release_probe(PROBE_NO_RESET, "repeated after the rx reset", last_value, second_worst);
        release_probe(PROBE_REG_RESET, "with a reg reset at the second SQI_WORST read", last_value, second_worst);
        release_probe(PROBE_NO_RESET, "repeated after the reg reset", last_value, second_worst);
        stop_plan();
    endtask

    // ------------------------------------------------------------------------
    // Scan mode
    // ------------------------------------------------------------------------
    // Capture, shift and capture again on random valid blocks, each long
    // enough for two write windows of every detector. The ports are not judged
    // in scan mode. Both resets are held low while scan_mode falls, because the
    // reset synchronizers then switch back from the pins to their own flops.
    localparam int SCAN_CYCLES = 90;

    task automatic scan_hold();
        u_monitor.enabled    = 0;
        u_host.monitor_on    = 0;
        u_player.filler_mode = u_player.FILL_RANDOM;
        rx_drive_point();
        scan_mode = 1;
        repeat (SCAN_CYCLES) @(posedge rx_clk);
        #1ns;
        scan_en = 1;
        repeat (SCAN_CYCLES) @(posedge rx_clk);
        #1ns;
        scan_en = 0;
        repeat (SCAN_CYCLES) @(posedge rx_clk);

        rx_drive_point();
        rx_rst_n  = 0;
        reg_rst_n = 0;
        u_host.wait_cycles(2);
        scan_mode = 0;
        full_reset();
        u_monitor.enabled = 1;
        repeat (DRAIN_CYCLES) @(posedge rx_clk);

        if (sram_pins::scan_cycles == 0) begin
            fail("no SRAM pin check with scan_mode high");
        end
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------
    initial begin
        test = "workload";
        void'($value$plusargs("test=%s", test));
        void'($value$plusargs("revision=%h", revision));
        watchdog_us = 400.0;

        learn_windows();

        case (test)
            "workload":      run_workload();
            "rx_reset":      run_rx_reset();
            "reg_reset":     run_reg_reset();
            "csr_collide":   run_csr_collide();
            "gaps":          run_gaps();
            "tail_taps":     run_tail_taps();
            "echo_ends":     run_echo_ends();
            "offset_change": run_offset_change();
            "adapt":         run_adapt();
            "registers":     run_registers();
            "echo_clear":    run_echo_clear();
            "ack_hold":      run_ack_hold();
            default:         fail({"unknown test ", test});
        endcase

        if (u_host.timed_accesses == 0) begin
            fail("no register access was far enough from a reset to time its acknowledge");
        end
        $display("csr_ack after the request edge: rise %0d to %0d, fall %0d to %0d reg_clk edges, %0d accesses timed",
                 u_host.rise_min, u_host.rise_max, u_host.fall_min, u_host.fall_max, u_host.timed_accesses);
        if (worst_reads > 0) begin
            $display("SQI_WORST: %0d reads checked, %0d landings resolved, %0d in the cycle from the second rx_clk edge after port_req and %0d from the third",
                     worst_reads, worst_resolved, worst_position[0], worst_position[1]);
        end
        if (sram_pins::macros != 6 || sram_pins::read_cycles == 0) begin
            fail($sformatf("SRAM pin checks on %0d macros saw %0d reads",
                           sram_pins::macros, sram_pins::read_cycles));
        end
        $display("SRAM pins: %0d macros, %0d macro cycles checked, %0d reads, %0d macro cycles with scan_mode high",
                 sram_pins::macros, sram_pins::cycles, sram_pins::read_cycles,
                 sram_pins::scan_cycles);
        $display("%s: %0d cases, %0d cycles compared, %0d register accesses, %0d errors, %0.1f us, edge spacing %0.3f ns",
                 test, cases_run, compared, u_host.accesses, total_errors(), $realtime / 1000.0, u_monitor.closest);
        if (total_errors() == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d errors", test, total_errors());
        end
        $finish;
    end

    initial begin
        #1ns;
        #(watchdog_us * 1us);
        $display("BENCH FAIL %s: watchdog at %0.0f us", test, watchdog_us);
        $finish;
    end

endmodule
