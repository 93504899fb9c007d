// ============================================================================
// echo_window.sv
// Six-tap echo window at a programmable offset
// ============================================================================

module echo_window #(
    parameter int ECHO_WINDOWS   = 4,
    parameter int HISTORY_BLOCKS = 27
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic [20*HISTORY_BLOCKS-1:0] history,
    input  logic [8:0]                   offset,
    input  logic [59:0]                  coef,
    output logic [129:0]                 window_sum,
    output logic [11:0]                  lms_symbols
);

    // Positions reached by the largest offset
    localparam int STREAM = 64 * ECHO_WINDOWS + 9;

    // ------------------------------------------------------------------------
    // Symbol stream by distance
    // ------------------------------------------------------------------------
    // Position r holds symbol 10*b + 9 - r of block b, so the window at
    // offset o reads positions o to o + 14 for all ten lanes.
    logic [2*STREAM-1:0] stream;

    for (genvar r = 0; r < STREAM; r++) begin : g_stream
        assign stream[2*r +: 2] = history[20*(r/10) + 2*(9 - r%10) +: 2];
    end

    // ------------------------------------------------------------------------
    // Symbol selection, cycle b+2
    // ------------------------------------------------------------------------
    // A log shifter over the stream is smaller than a coarse block select
    // followed by a fine select, and needs no division of the offset by 10.
    logic [29:0] window_next;
    logic [29:0] window_symbols;

    assign window_next = 30'(stream >> {offset, 1'b0});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_symbols <= '0;
        end else begin
            window_symbols <= window_next;
        end
    end

    // ------------------------------------------------------------------------
    // Sign multiply and lane sums, cycle b+3
    // ------------------------------------------------------------------------
    logic signed [12:0] lane_sum [10];

    always_comb begin
        for (int lane = 0; lane < 10; lane++) begin
            lane_sum[lane] = '0;
            for (int k = 0; k < 6; k++) begin
                if (window_symbols[2*(k - lane + 9)]) begin
                    if (window_symbols[2*(k - lane + 9) + 1]) begin
                        lane_sum[lane] = lane_sum[lane] - 13'(signed'(coef[10*k +: 10]));
                    end else begin
                        lane_sum[lane] = lane_sum[lane] + 13'(signed'(coef[10*k +: 10]));
                    end
                end
            end
        end
    end

    // Lane b mod 10 of the block in this stage
    logic [3:0]  phase;
    logic [11:0] lms_choice [16];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
        end else if (phase == 4'd9) begin
            phase <= '0;
        end else begin
            phase <= phase + 4'd1;
        end
    end

    // The counter reads c mod 10 in cycle c and the block here is c - 3
    for (genvar p = 0; p < 16; p++) begin : g_lms_lane
        if (p < 10) begin : g_used
            assign lms_choice[p] = window_symbols[2*(9 - (p + 7) % 10) +: 12];
        end else begin : g_unused
            assign lms_choice[p] = 12'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_sum  <= '0;
            lms_symbols <= '0;
        end else begin
            for (int lane = 0; lane < 10; lane++) begin
                window_sum[13*lane +: 13] <= lane_sum[lane];
            end
            lms_symbols <= lms_choice[phase];
        end
    end

endmodule
