// ============================================================================
// port_monitor.sv
// Output invariants and clock edge spacing
// ============================================================================

`timescale 1ns/1ps

module port_monitor (
    input  logic         rx_clk,
    input  logic         reg_clk,
    input  logic         rx_rst_n,
    input  logic         dec_valid,
    input  logic [19:0]  dec_symbol,
    input  logic [15:0]  sqi_mse
);

    localparam int SQI_MAX       = 40322;
    localparam int RECORD_CYCLES = 32768;

    real period_ns;
    real spacing_limit;
    bit  enabled;
    int  errors;
    bit  released;
    int  last_sqi;
    real rx_edge;
    real reg_edge;
    real closest;

    // Cycle record. Cycle n starts on the nth rising edge of rx_clk, and is
    // marked in reset when rx_rst_n was low at any time up to its sample, so
    // that pulses shorter than a cycle count too.
    int  cycle;
    real edge_time [0:RECORD_CYCLES-1];
    bit  valid_at  [0:RECORD_CYCLES-1];
    int  sqi_at    [0:RECORD_CYCLES-1];
    bit  reset_at  [0:RECORD_CYCLES-1];
    bit  rx_low_since;

    initial begin
        period_ns     = 13.333;
        spacing_limit = 0.999;
        enabled       = 0;
        errors        = 0;
        released      = 0;
        last_sqi      = 0;
        rx_edge       = -100.0;
        reg_edge      = -100.0;
        closest       = 100.0;
        cycle         = -1;
        rx_low_since  = 0;
    end

    function automatic void fail(input string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0.1f ns ports: %s", $realtime, text);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Decision port, every rx_clk cycle
    // ------------------------------------------------------------------------
    // released and last_sqi follow STATUS and SQI_LAST, so they restart with
    // every rx reset.
    initial begin
        forever begin
            @(posedge rx_clk);
            cycle++;
            if (cycle >= RECORD_CYCLES) begin
                fail("cycle record full");
                cycle = RECORD_CYCLES - 1;
            end
            edge_time[cycle] = $realtime;
            #((period_ns - 1.0) * 1ns);
            if (!rx_rst_n) begin
                released = 0;
                last_sqi = 0;
            end
            reset_at[cycle] = rx_low_since || !rx_rst_n;
            valid_at[cycle] = rx_rst_n && dec_valid === 1'b1;
            sqi_at[cycle]   = valid_at[cycle] ? int'(sqi_mse) : 0;
            rx_low_since    = 0;
            if (enabled) begin
                if (!rx_rst_n && (dec_valid !== 1'b0 || dec_symbol !== '0 || sqi_mse !== '0)) begin
                    fail("outputs not quiet during rx reset");
                end
                if (dec_valid === 1'b0 && (dec_symbol !== '0 || sqi_mse !== '0)) begin
                    fail($sformatf("invalid block with symbol %05h sqi %0d", dec_symbol, sqi_mse));
                end
                for (int lane = 0; lane < 10; lane++) begin
                    if (dec_symbol[2 * lane +: 2] === 2'b10) begin
                        fail($sformatf("lane %0d decision coded 2'b10", lane));
                    end
                end
                if (int'(sqi_mse) > SQI_MAX) begin
                    fail($sformatf("sqi_mse %0d above %0d", sqi_mse, SQI_MAX));
                end
                if ($isunknown({dec_valid, dec_symbol, sqi_mse})) begin
                    fail("unknown value on the decision port");
                end
            end
            if (rx_rst_n && dec_valid === 1'b1) begin
                released = 1;
                last_sqi = int'(sqi_mse);
            end
        end
    end

    always @(negedge rx_rst_n) begin
        rx_low_since = 1;
    end

    // ------------------------------------------------------------------------
    // Clock edge spacing
    // ------------------------------------------------------------------------
    always @(rx_clk) begin
        rx_edge = $realtime;
        note_spacing(rx_edge - reg_edge);
    end

    always @(reg_clk) begin
        reg_edge = $realtime;
        note_spacing(reg_edge - rx_edge);
    end

    function automatic void note_spacing(input real spacing);
        if (enabled && spacing < closest) begin
            closest = spacing;
        end
        if (enabled && spacing < spacing_limit) begin
            fail($sformatf("reg_clk edge %0.3f ns from an rx_clk edge", spacing));
        end
    endfunction

endmodule
