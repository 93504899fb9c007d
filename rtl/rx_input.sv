// ============================================================================
// rx_input.sv
// Input registers at the west edge
// ============================================================================

module rx_input (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        eq_valid,
    input  logic [99:0] eq_sample,
    input  logic [19:0] tx_symbol,
    output logic        in_valid,
    output logic [99:0] in_sample,
    output logic [19:0] in_tx
);

    // Block 0 is never valid
    logic first_done;
    logic valid_next;

    assign valid_next = eq_valid & first_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_done <= 1'b0;
        end else begin
            first_done <= 1'b1;
        end
    end

    // Samples and transmit symbols
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid  <= 1'b0;
            in_sample <= '0;
            in_tx     <= '0;
        end else begin
            in_valid  <= valid_next;
            in_sample <= valid_next ? eq_sample : 100'b0;
            in_tx     <= tx_symbol;
        end
    end

endmodule
