// ============================================================================
// sqi_mse.sv
// Per-block squared slicer error, aligned to decisions
// ============================================================================

module sqi_mse (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         soft_valid,
    input  logic [159:0] slicer_error,
    output logic [15:0]  sqi_mse
);

    localparam int LANES        = 10;
    localparam int FIRST_OUTPUT = 57;

    // Block b leaves the sum register in cycle b+10 and the output register
    // holds it in cycle b+58
    localparam int DELAY        = 48;

    // ------------------------------------------------------------------------
    // Clamp, cycle b+8
    // ------------------------------------------------------------------------
    logic signed [15:0] error          [LANES];
    logic [6:0]         magnitude      [LANES];
    logic [6:0]         held_magnitude [LANES];
    logic               held_valid;

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            error[lane] = signed'(slicer_error[16*lane +: 16]);
            if (error[lane] > 16'sd127 || error[lane] < -16'sd127)
                magnitude[lane] = 7'd127;
            else if (error[lane] < 16'sd0)
                magnitude[lane] = 7'(-error[lane]);
            else
                magnitude[lane] = 7'(error[lane]);
        end
    end

    always_ff @(posedge clk) begin
        held_magnitude <= magnitude;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else begin
            held_valid <= soft_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Squares, block sum and delay line
    // ------------------------------------------------------------------------
    logic [17:0] total;
    logic [15:0] line [DELAY];

    always_comb begin
        total = '0;
        for (int lane = 0; lane < LANES; lane++)
            total = total + 18'(held_magnitude[lane] * held_magnitude[lane]);
    end

    always_ff @(posedge clk) begin
        line[0] <= held_valid ? total[17:2] : 16'd0;
        for (int stage = 1; stage < DELAY; stage++)
            line[stage] <= line[stage - 1];
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    // The line is not reset, so the port is held at 0 until block 0 reaches
    // its end to keep stale samples from before the reset off the port.
    logic [5:0] warmup;
    logic       primed;

    assign primed = (warmup == 6'(FIRST_OUTPUT));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            warmup <= '0;
        end else if (!primed) begin
            warmup <= warmup + 6'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sqi_mse <= '0;
        end else begin
            sqi_mse <= primed ? line[DELAY - 1] : 16'd0;
        end
    end

endmodule
