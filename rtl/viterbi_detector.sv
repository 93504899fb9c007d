// ============================================================================
// viterbi_detector.sv
// Segment store and four-step lookahead Viterbi detector
// ============================================================================

module viterbi_detector #(
    parameter int INDEX = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [59:0]  soft_sample,
    input  logic [9:0]   h0,
    input  logic [9:0]   h1,
    output logic         seg_done,
    output logic [279:0] seg_decisions
);

    // Segments of this detector start in cycles 14*INDEX + 42n
    localparam int PERIOD = 42;
    localparam int FIRST  = 14 * INDEX;

    localparam logic [5:0] LAST_IDLE    = 6'((FIRST + PERIOD - 1) % PERIOD);
    localparam logic [5:0] WRITE_OPEN   = 6'((FIRST + 7) % PERIOD);
    localparam logic [5:0] WRITE_CLOSE  = 6'((FIRST + 23) % PERIOD);
    localparam logic [5:0] SEGMENT_LOAD = 6'((FIRST + 8) % PERIOD);
    localparam logic [5:0] TARGET_LOAD  = 6'((FIRST + 10) % PERIOD);

    // ------------------------------------------------------------------------
    // Functions
    // ------------------------------------------------------------------------
    // min((q - G0*c - G1*u)^2, 1023) / 4 with state u and symbol c as indices (0: -1, 1: 0, 2: +1)
    function automatic logic [7:0] branch_metric(
        input logic signed [5:0] sample,
        input int                u,
        input int                c,
        input logic signed [7:0] g0,
        input logic signed [7:0] g1,
        input logic signed [8:0] g_sum,
        input logic signed [8:0] g_diff
    );
        logic signed [9:0] error;
        logic [7:0]        magnitude;
        logic [9:0]        square;
        unique case (3 * u + c)
            0:       error = 10'(sample) + 10'(g_sum);
            1:       error = 10'(sample) + 10'(g1);
            2:       error = 10'(sample) - 10'(g_diff);
            3:       error = 10'(sample) + 10'(g0);
            4:       error = 10'(sample);
            5:       error = 10'(sample) - 10'(g0);
            6:       error = 10'(sample) + 10'(g_diff);
            7:       error = 10'(sample) - 10'(g1);
            default: error = 10'(sample) - 10'(g_sum);
        endcase
        magnitude = error[9] ? 8'(-error) : 8'(error);
        square = magnitude[4:0] * magnitude[4:0];
        return (magnitude[7:5] != 3'd0) ? 8'd255 : square[9:2];
    endfunction

    // Index of the smallest of three, ties to the lowest index
    function automatic logic [1:0] minimum_index(
        input logic [9:0] a,
        input logic [9:0] b,
        input logic [9:0] c
    );
        if (c < a && c < b) begin
            return 2'd2;
        end
        if (b < a) begin
            return 2'd1;
        end
        return 2'd0;
    endfunction

    // The same on modulo path metrics, ordered by the sign of the difference
    function automatic logic [1:0] modulo_minimum_index(
        input logic [12:0] a,
        input logic [12:0] b,
        input logic [12:0] c
    );
        logic [12:0] c_minus_a;
        logic [12:0] c_minus_b;
        logic [12:0] b_minus_a;
        c_minus_a = c - a;
        c_minus_b = c - b;
        b_minus_a = b - a;
        if (c_minus_a[12] && c_minus_b[12]) begin
            return 2'd2;
        end
        if (b_minus_a[12]) begin
            return 2'd1;
        end
        return 2'd0;
    endfunction

    function automatic logic [1:0] symbol_code(input logic [1:0] index);
        unique case (index)
            2'd0:    return 2'b11;
            2'd2:    return 2'b01;
            default: return 2'b00;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Cycle counter
    // ------------------------------------------------------------------------
    logic [5:0] cycle;
    logic       started;
    logic       segment_load;
    logic       target_load;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle   <= '0;
            started <= (INDEX == 0);
        end else begin
            cycle <= (cycle == 6'(PERIOD - 1)) ? '0 : cycle + 1'b1;
            if (cycle == LAST_IDLE) begin
                started <= 1'b1;
            end
        end
    end

    assign segment_load = started && cycle == SEGMENT_LOAD;
    assign target_load  = started && cycle == TARGET_LOAD;

    // ------------------------------------------------------------------------
    // Segment writes, cycles 14k+8 to 14k+23
    // ------------------------------------------------------------------------
    logic       write_enable;
    logic [3:0] write_block;
    logic       write_region;
    logic [7:0] write_address;

    // Sixteen writes bring write_block back to 0. Segments alternate between
    // two regions, so reads may run into the next segment's write window.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
            write_block  <= '0;
            write_region <= 1'b0;
        end else begin
            if (started && cycle == WRITE_OPEN) begin
                write_enable <= 1'b1;
            end else if (cycle == WRITE_CLOSE) begin
                write_enable <= 1'b0;
            end
            if (write_enable) begin
                write_block <= write_block + 1'b1;
            end
            if (write_enable && cycle == WRITE_CLOSE) begin
                write_region <= ~write_region;
            end
        end
    end

    assign write_address = {3'b000, write_region, write_block};

    // ------------------------------------------------------------------------
    // Segment reads, one step per cycle from 14k+9
    // ------------------------------------------------------------------------
    // Step 5m+r reads lanes 4r..4r+3 (mod 10) of blocks 2m and 2m+1, with
    // each macro at its own address.
    logic       read_active;
    logic [2:0] read_phase;
    logic [2:0] read_pair;
    logic       read_region;
    logic       read_enable_low;
    logic       read_enable_high;
    logic [7:0] read_address_low;
    logic [7:0] read_address_high;

    // Forty steps bring read_phase and read_pair back to 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active <= 1'b0;
            read_phase  <= '0;
            read_pair   <= '0;
            read_region <= 1'b0;
        end else if (segment_load) begin
            read_active <= 1'b1;
            read_region <= write_region;
        end else if (read_active) begin
            if (read_phase == 3'd4) begin
                read_phase <= '0;
                read_pair  <= read_pair + 1'b1;
                if (read_pair == 3'd7) begin
                    read_active <= 1'b0;
                end
            end else begin
                read_phase <= read_phase + 1'b1;
            end
        end
    end

    assign read_enable_low   = read_active && read_phase != 3'd4;
    assign read_enable_high  = read_active && read_phase != 3'd0;
    assign read_address_low  = {3'b000, read_region, read_pair, read_phase >= 3'd2};
    assign read_address_high = {3'b000, read_region, read_pair, read_phase >= 3'd3};

    // ------------------------------------------------------------------------
    // Macros, lanes 0 to 4 low and 5 to 9 high
    // ------------------------------------------------------------------------
    logic        write_clk_low;
    logic        write_clk_high;
    logic [31:0] read_data_low;
    logic [31:0] read_data_high;

    clock_gate u_write_gate_low (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (write_clk_low)
    );

    clock_gate u_write_gate_high (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (write_clk_high)
    );

    sram_256x32 u_sram_low (
        .write_clk     (write_clk_low),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    ({2'b00, soft_sample[29:0]}),
        .read_clk      (clk),
        .read_enable   (read_enable_low),
        .read_address  (read_address_low),
        .read_data     (read_data_low),
        .scan_mode     (scan_mode)
    );

    sram_256x32 u_sram_high (
        .write_clk     (write_clk_high),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    ({2'b00, soft_sample[59:30]}),
        .read_clk      (clk),
        .read_enable   (read_enable_high),
        .read_address  (read_address_high),
        .read_data     (read_data_high),
        .scan_mode     (scan_mode)
    );

    // ------------------------------------------------------------------------
    // Target, from h0 and h1 held during cycle 14k+8
    // ------------------------------------------------------------------------
    // The branch metrics of segment k run from 14k+11 to 14k+52, past the
    // next snapshot at 14k+50, so the snapshot moves to the working copy at
    // the end of 14k+10.
    logic signed [10:0] h0_rounded;
    logic signed [10:0] h1_rounded;
    logic signed [7:0]  snapshot_g0;
    logic signed [7:0]  snapshot_g1;
    logic signed [7:0]  target_g0;
    logic signed [7:0]  target_g1;
    logic signed [8:0]  target_sum;
    logic signed [8:0]  target_diff;

    assign h0_rounded = 11'(signed'(h0)) + 11'sd4;
    assign h1_rounded = 11'(signed'(h1)) + 11'sd4;

    always_ff @(posedge clk) begin
        if (segment_load) begin
            snapshot_g0 <= h0_rounded[10:3];
            snapshot_g1 <= h1_rounded[10:3];
        end
        if (target_load) begin
            target_g0   <= snapshot_g0;
            target_g1   <= snapshot_g1;
            target_sum  <= 9'(snapshot_g0) + 9'(snapshot_g1);
            target_diff <= 9'(snapshot_g0) - 9'(snapshot_g1);
        end
    end

    // ------------------------------------------------------------------------
    // Step control
    // ------------------------------------------------------------------------
    // stage_valid[0] macro access, [1] capture, [2] to [4] lookahead,
    // [5] ACS, [6] survivor update
    logic [6:0] stage_valid;
    logic [2:0] access_phase;
    logic [2:0] capture_phase;
    logic [5:0] acs_step;
    logic [5:0] survivor_step;
    logic       final_step;
    logic       gather_step;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid   <= '0;
            access_phase  <= '0;
            capture_phase <= '0;
            acs_step      <= '0;
            survivor_step <= '0;
            final_step    <= 1'b0;
            gather_step   <= 1'b0;
            seg_done      <= 1'b0;
        end else begin
            stage_valid   <= {stage_valid[5:0], read_active};
            access_phase  <= read_phase;
            capture_phase <= access_phase;
            if (stage_valid[5]) begin
                acs_step <= (acs_step == 6'd39) ? '0 : acs_step + 1'b1;
            end
            if (stage_valid[6]) begin
                survivor_step <= (survivor_step == 6'd39) ? '0 : survivor_step + 1'b1;
            end
            final_step  <= stage_valid[5] && acs_step == 6'd39;
            gather_step <= final_step;
            seg_done    <= gather_step;
        end
    end

    // ------------------------------------------------------------------------
    // Read capture
    // ------------------------------------------------------------------------
    // Keep these flops free of logic, because read data is only valid from
    // the falling edge.
    logic [29:0] word_low;
    logic [29:0] word_high;

    always_ff @(posedge clk) begin
        word_low  <= read_data_low[29:0];
        word_high <= read_data_high[29:0];
    end

    // ------------------------------------------------------------------------
    // Step samples and first branch metrics
    // ------------------------------------------------------------------------
    logic [59:0]       word;
    logic [23:0]       window;
    logic signed [5:0] sample [4];
    logic [7:0]        branch_first [3][3];
    logic [7:0]        branch_second [3][3];
    logic signed [5:0] sample_third;
    logic signed [5:0] sample_fourth;

    assign word = {word_high, word_low};

    always_comb begin
        unique case (capture_phase)
            3'd0:    window = word[23:0];
            3'd1:    window = word[47:24];
            3'd2:    window = {word[11:0], word[59:48]};
            3'd3:    window = word[35:12];
            default: window = word[59:36];
        endcase
    end

    for (genvar j = 0; j < 4; j++) begin : g_sample
        assign sample[j] = window[6*j +: 6];
    end

    always_ff @(posedge clk) begin
        for (int u = 0; u < 3; u++) begin
            for (int c = 0; c < 3; c++) begin
                branch_first[u][c]  <= branch_metric(sample[0], u, c, target_g0, target_g1, target_sum, target_diff);
                branch_second[u][c] <= branch_metric(sample[1], u, c, target_g0, target_g1, target_sum, target_diff);
            end
        end
        sample_third  <= sample[2];
        sample_fourth <= sample[3];
    end

    // ------------------------------------------------------------------------
    // Lookahead over two positions
    // ------------------------------------------------------------------------
    logic [8:0]        sum2 [3][3][3];
    logic [1:0]        choice2 [3][3];
    logic [8:0]        metric2 [3][3];
    logic [1:0]        route2 [3][3];
    logic [7:0]        branch_third [3][3];
    logic signed [5:0] sample_fourth_late;

    always_comb begin
        for (int s = 0; s < 3; s++) begin
            for (int c = 0; c < 3; c++) begin
                for (int p = 0; p < 3; p++) begin
                    sum2[s][c][p] = 9'(branch_first[s][p]) + 9'(branch_second[p][c]);
                end
                choice2[s][c] = minimum_index(10'(sum2[s][c][0]), 10'(sum2[s][c][1]), 10'(sum2[s][c][2]));
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 3; s++) begin
            for (int c = 0; c < 3; c++) begin
                metric2[s][c]      <= sum2[s][c][choice2[s][c]];
                route2[s][c]       <= choice2[s][c];
                branch_third[s][c] <= branch_metric(sample_third, s, c, target_g0, target_g1, target_sum, target_diff);
            end
        end
        sample_fourth_late <= sample_fourth;
    end

    // ------------------------------------------------------------------------
    // Lookahead over three positions
    // ------------------------------------------------------------------------
    logic [9:0] sum3 [3][3][3];
    logic [1:0] choice3 [3][3];
    logic [9:0] metric3 [3][3];
    logic [3:0] route3 [3][3];
    logic [7:0] branch_fourth [3][3];

    always_comb begin
        for (int s = 0; s < 3; s++) begin
            for (int c = 0; c < 3; c++) begin
                for (int p = 0; p < 3; p++) begin
                    sum3[s][c][p] = 10'(metric2[s][p]) + 10'(branch_third[p][c]);
                end
                choice3[s][c] = minimum_index(sum3[s][c][0], sum3[s][c][1], sum3[s][c][2]);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 3; s++) begin
            for (int c = 0; c < 3; c++) begin
                metric3[s][c]       <= sum3[s][c][choice3[s][c]];
                route3[s][c]        <= {choice3[s][c], route2[s][choice3[s][c]]};
                branch_fourth[s][c] <= branch_metric(sample_fourth_late, s, c, target_g0, target_g1, target_sum, target_diff);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lookahead over four positions
    // ------------------------------------------------------------------------
    logic [9:0] sum4 [3][3][3];
    logic [1:0] choice4 [3][3];
    logic [9:0] metric4 [3][3];
    logic [5:0] route4 [3][3];

    always_comb begin
        for (int s = 0; s < 3; s++) begin
            for (int e = 0; e < 3; e++) begin
                for (int p = 0; p < 3; p++) begin
                    sum4[s][e][p] = metric3[s][p] + 10'(branch_fourth[p][e]);
                end
                choice4[s][e] = minimum_index(sum4[s][e][0], sum4[s][e][1], sum4[s][e][2]);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 3; s++) begin
            for (int e = 0; e < 3; e++) begin
                metric4[s][e] <= sum4[s][e][choice4[s][e]];
                route4[s][e]  <= {choice4[s][e], route3[s][choice4[s][e]]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Add-compare-select, one step per cycle
    // ------------------------------------------------------------------------
    // Path metrics are compared modulo 2^13. They spread by at most 1020, so
    // the candidates of a step stay within half the range.
    logic [12:0] candidate [3][3];
    logic [1:0]  choice [3];
    logic [12:0] path_metric [3];
    logic [1:0]  survivor_source [3];
    logic [7:0]  survivor_symbols [3];
    logic [1:0]  best_state;

    always_comb begin
        for (int e = 0; e < 3; e++) begin
            for (int s = 0; s < 3; s++) begin
                candidate[e][s] = path_metric[s] + 13'(metric4[s][e]);
            end
            choice[e] = modulo_minimum_index(candidate[e][0], candidate[e][1], candidate[e][2]);
        end
    end

    // Path metrics fall to 0 between segments, which is PM_0 of the next
    always_ff @(posedge clk) begin
        for (int e = 0; e < 3; e++) begin
            path_metric[e] <= stage_valid[5] ? candidate[e][choice[e]] : '0;
        end
    end

    assign best_state = modulo_minimum_index(path_metric[0], path_metric[1], path_metric[2]);

    // Survivor updates run one cycle behind the ACS. After the last step
    // every state takes the survivor of the best end state.
    always_ff @(posedge clk) begin
        for (int e = 0; e < 3; e++) begin
            if (stage_valid[5]) begin
                survivor_source[e] <= choice[e];
            end else if (final_step) begin
                survivor_source[e] <= best_state;
            end else begin
                survivor_source[e] <= 2'(e);
            end
            survivor_symbols[e] <= {symbol_code(2'(e)),
                                    symbol_code(route4[choice[e]][e][5:4]),
                                    symbol_code(route4[choice[e]][e][3:2]),
                                    symbol_code(route4[choice[e]][e][1:0])};
        end
    end

    // ------------------------------------------------------------------------
    // Survivors, register exchange over positions 10 to 149
    // ------------------------------------------------------------------------
    // Slot p-10 holds position p. Step i writes positions 4i to 4i+3, and
    // every other slot copies the survivor of its source state. Between
    // segments survivor_step is 0 and each state is its own source.
    logic [279:0] survivor [3];
    logic [279:0] inherited [3];

    always_comb begin
        for (int e = 0; e < 3; e++) begin
            unique case (survivor_source[e])
                2'd1:    inherited[e] = survivor[1];
                2'd2:    inherited[e] = survivor[2];
                default: inherited[e] = survivor[0];
            endcase
        end
    end

    always_ff @(posedge clk) begin
        for (int e = 0; e < 3; e++) begin
            for (int p = 10; p < 150; p++) begin
                if (survivor_step == 6'(p / 4)) begin
                    survivor[e][2*(p-10) +: 2] <= survivor_symbols[e][2*(p%4) +: 2];
                end else begin
                    survivor[e][2*(p-10) +: 2] <= inherited[e][2*(p-10) +: 2];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Segment result, 14k+57
    // ------------------------------------------------------------------------
    assign seg_decisions = survivor[0];

endmodule

