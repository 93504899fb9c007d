// ============================================================================
// viterbi_prepare.sv
// Soft samples and slicer errors for detection
// ============================================================================

module viterbi_prepare (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         dec_block_valid,
    input  logic [59:0]  dec_window,
    input  logic [159:0] residual,
    input  logic [9:0]   h0_block,
    input  logic [9:0]   h1_block,
    input  logic [9:0]   h2_block,
    output logic         soft_valid,
    output logic [59:0]  soft_sample,
    output logic [159:0] slicer_error,
    output logic [59:0]  soft_dec_window
);

    localparam int LANES = 10;

    // Coefficient times a coded decision (01 = +1, 11 = -1, else 0)
    function automatic logic signed [10:0] scaled(input logic [9:0] coef, input logic [1:0] code);
        logic signed [10:0] value;
        value = 11'(signed'(coef));
        if (!code[0])
            return 11'sd0;
        else if (code[1])
            return -value;
        else
            return value;
    endfunction

    // ------------------------------------------------------------------------
    // Second postcursor, rounding and error
    // ------------------------------------------------------------------------
    logic signed [16:0] observed  [LANES];
    logic signed [16:0] rounded   [LANES];
    logic [5:0]         quantized [LANES];
    logic [15:0]        error     [LANES];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            observed[lane] = 17'(signed'(residual[16*lane +: 16]))
                           - 17'(scaled(h2_block, dec_window[2*(18 + lane) +: 2]));

            rounded[lane] = (observed[lane] + 17'sd4) >>> 3;

            if (rounded[lane][16:5] == {12{rounded[lane][16]}})
                quantized[lane] = rounded[lane][5:0];
            else
                quantized[lane] = {rounded[lane][16], {5{~rounded[lane][16]}}};

            error[lane] = 16'(observed[lane]
                              - 17'(scaled(h1_block, dec_window[2*(19 + lane) +: 2]))
                              - 17'(scaled(h0_block, dec_window[2*(20 + lane) +: 2])));
        end
    end

    // ------------------------------------------------------------------------
    // Output registers, cycle b+8
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_valid <= 1'b0;
        end else begin
            soft_valid <= dec_block_valid;
        end
    end

    always_ff @(posedge clk) begin
        soft_dec_window <= dec_window;
        for (int lane = 0; lane < LANES; lane++) begin
            soft_sample[6*lane +: 6]           <= quantized[lane];
            slicer_error[16*lane +: 16] <= error[lane];
        end
    end

endmodule

