// ============================================================================
// echo_subtract.sv
// Sum of echo windows subtracted from samples
// ============================================================================

module echo_subtract #(
    parameter int ECHO_WINDOWS = 4
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        in_valid,
    input  logic [99:0]                 in_sample,
    input  logic [130*ECHO_WINDOWS-1:0] window_sum,
    output logic                        v_valid,
    output logic [159:0]                v_sample
);

    // ------------------------------------------------------------------------
    // Sample delay, cycles b+1 to b+3
    // ------------------------------------------------------------------------
    logic [2:0]  valid_delay;
    logic [99:0] sample_delay [3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_delay <= '0;
            for (int stage = 0; stage < 3; stage++) begin
                sample_delay[stage] <= '0;
            end
        end else begin
            valid_delay     <= {valid_delay[1:0], in_valid};
            sample_delay[0] <= in_sample;
            sample_delay[1] <= sample_delay[0];
            sample_delay[2] <= sample_delay[1];
        end
    end

    // ------------------------------------------------------------------------
    // Echo removal, cycle b+4
    // ------------------------------------------------------------------------
    logic signed [15:0] lane_v [10];

    always_comb begin
        for (int lane = 0; lane < 10; lane++) begin
            lane_v[lane] = 16'(signed'(sample_delay[2][10*lane +: 10]));
            for (int w = 0; w < ECHO_WINDOWS; w++) begin
                lane_v[lane] = lane_v[lane] - 16'(signed'(window_sum[130*w + 13*lane +: 13]));
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v_valid  <= 1'b0;
            v_sample <= '0;
        end else begin
            v_valid <= valid_delay[2];
            for (int lane = 0; lane < 10; lane++) begin
                v_sample[16*lane +: 16] <= lane_v[lane];
            end
        end
    end

endmodule
