// ============================================================================
// decision_release.sv
// Segment hold buffers and in-order decision release
// ============================================================================

module decision_release (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         soft_valid,
    input  logic [2:0]   seg_done,
    input  logic [839:0] seg_decisions,
    output logic         dec_valid,
    output logic [19:0]  dec_symbol
);

    localparam int PERIOD = 42;

    // ------------------------------------------------------------------------
    // Hold buffers, one per detector
    // ------------------------------------------------------------------------
    logic [279:0] hold [3];

    always_ff @(posedge clk) begin
        for (int d = 0; d < 3; d++) begin
            if (seg_done[d]) begin
                hold[d] <= seg_decisions[280*d +: 280];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Valid delay, cycle b+8 to b+57
    // ------------------------------------------------------------------------
    logic [48:0] valid_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_delay <= '0;
        end else begin
            valid_delay <= {valid_delay[47:0], soft_valid};
        end
    end

    // ------------------------------------------------------------------------
    // Release order
    // ------------------------------------------------------------------------
    // In cycle 14k+58+j the output registers take block 14k+1+j from the
    // buffer of detector k mod 3. Slot c of the cycle counter serves
    // sequence number (c - 58) mod 42 = 14*(k mod 3) + j.
    logic [5:0]  cycle;
    logic [19:0] scheduled [64];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle <= '0;
        end else begin
            cycle <= (cycle == 6'(PERIOD - 1)) ? '0 : cycle + 1'b1;
        end
    end

    for (genvar c = 0; c < 64; c++) begin : g_slot
        localparam int SEQUENCE = (c + PERIOD - 16) % PERIOD;
        if (c < PERIOD) begin : g_used
            assign scheduled[c] = hold[SEQUENCE / 14][20*(SEQUENCE % 14) +: 20];
        end else begin : g_unused
            assign scheduled[c] = 20'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dec_valid  <= 1'b0;
            dec_symbol <= '0;
        end else begin
            dec_valid  <= valid_delay[48];
            dec_symbol <= valid_delay[48] ? scheduled[cycle] : 20'b0;
        end
    end

endmodule
