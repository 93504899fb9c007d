// ============================================================================
// tx_history.sv
// Transmit symbol history, one block per stage
// ============================================================================

module tx_history #(
    parameter int HISTORY_BLOCKS = 27
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic [19:0]                   in_tx,
    output logic [20*HISTORY_BLOCKS-1:0]  history
);

    // Newest block at the bottom
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= '0;
        end else begin
            history <= {history[20*HISTORY_BLOCKS-21:0], in_tx};
        end
    end

endmodule
