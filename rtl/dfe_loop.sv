// ============================================================================
// dfe_loop.sv
// Speculative DFE slicers, tail and decision carry
// ============================================================================

module dfe_loop (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         v_valid,
    input  logic [159:0] v_sample,
    input  logic [9:0]   h0,
    input  logic [9:0]   h1,
    input  logic [9:0]   h2,
    input  logic [79:0]  tail_coef,
    output logic         dec_block_valid,
    output logic [59:0]  dec_window,
    output logic [159:0] residual,
    output logic [9:0]   h0_block,
    output logic [9:0]   h1_block,
    output logic [9:0]   h2_block
);

    localparam int LANES      = 10;
    localparam int TAPS       = 8;
    localparam int WIDE       = 18;
    localparam int TERM_LIMIT = 512;
    localparam int BIAS_LIMIT = 1280;
    localparam int FIRST_LIVE = 6;

    // Tail terms of block b-1 lanes 0 to 2 are summed in the cycle that
    // decides them, because those lanes resolve first. This takes one
    // carry-save level off lanes 7 to 9 in the loop. Later lanes resolve
    // too late for the pre-loop sum.
    localparam int EARLY      = 3;

    // ------------------------------------------------------------------------
    // Loop arithmetic sizes
    // ------------------------------------------------------------------------
    // A lane's partial sample is clamped just beyond what its late block b-1
    // tail terms and the widest bias can move, so every sign stays exact
    // while the loop adders stay narrow.
    function automatic int partial_width(input int terms);
        int width;
        width = 12;
        while ((1 << (width - 1)) <= TERM_LIMIT * terms + BIAS_LIMIT)
            width = width + 1;
        return width;
    endfunction

    function automatic int row_count(input int terms, input int level);
        int count;
        count = terms;
        for (int step = 0; step < level; step++)
            if (count > 2)
                count = 2 * (count / 3) + count % 3;
        return count;
    endfunction

    function automatic int tree_depth(input int terms);
        int depth;
        depth = 0;
        while (row_count(terms, depth) > 2)
            depth = depth + 1;
        return depth;
    endfunction

    // Tail term, negated so that every row adds
    function automatic logic signed [10:0] removed_tail(
        input logic               pos,
        input logic               neg,
        input logic signed [9:0]  value,
        input logic signed [10:0] negated
    );
        return ({11{pos}} & negated) | ({11{neg}} & 11'(value));
    endfunction

    // ------------------------------------------------------------------------
    // Decisions
    // ------------------------------------------------------------------------
    logic [LANES-1:0] decision_pos;
    logic [LANES-1:0] decision_neg;
    logic [19:0]      decision_code;
    logic [19:0]      previous_code;
    logic [19:0]      older_code;
    logic [LANES-1:0] decided_pos;
    logic [LANES-1:0] decided_neg;
    logic [2:0]       warmup;
    logic             live;
    logic             carry_lost;
    logic             carry_single;
    logic             carry_seen;

    // ------------------------------------------------------------------------
    // Pre-loop stage, cycle b+5
    // ------------------------------------------------------------------------
    logic signed [9:0]      tail_value   [TAPS];
    logic signed [10:0]     tail_negated [TAPS];
    logic signed [9:0]      half_h0;
    logic signed [11:0]     pos_bias     [9];
    logic signed [11:0]     neg_bias     [9];
    logic signed [WIDE-1:0] partial      [LANES];

    logic signed [9:0]      loop_tail         [TAPS];
    logic signed [10:0]     loop_tail_negated [TAPS];
    logic [9:0]             loop_h0;
    logic [9:0]             loop_h1;
    logic [9:0]             loop_h2;
    logic signed [11:0]     loop_pos_bias     [9];
    logic [15:0]            loop_partial      [LANES];
    logic                   loop_valid;

    // Coefficients of this cycle
    always_comb begin
        for (int tap = 0; tap < TAPS; tap++) begin
            tail_value[tap]   = signed'(tail_coef[10*tap +: 10]);
            tail_negated[tap] = -11'(tail_value[tap]);
        end
    end

    assign half_h0 = signed'(h0) >>> 1;

    // Candidate c stands for p1 = c / 3 - 1 and p2 = c % 3 - 1
    for (genvar c = 0; c < 9; c++) begin : g_bias
        localparam int P1 = c / 3 - 1;
        localparam int P2 = c % 3 - 1;

        logic signed [11:0] speculative;

        assign speculative = 12'(P1 * signed'(h1)) + 12'(P2 * signed'(h2));
        assign pos_bias[c] = -speculative - 12'(half_h0) - 12'sd1;
    end

    // The -1 bias of candidate c is the complement of the +1 bias of
    // candidate 8 - c, so only the +1 set is carried into the loop.
    for (genvar c = 0; c < 9; c++) begin : g_negated
        assign neg_bias[c] = ~pos_bias[8 - c];
    end

    // Sample less the block b-2 tail and the tail of the first block b-1
    // lanes, which the loop decides early in this same cycle
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            partial[lane] = WIDE'(signed'(v_sample[16*lane +: 16]));
            for (int source = lane + 1; source < LANES && source <= lane + TAPS; source++)
                partial[lane] = partial[lane] + WIDE'(removed_tail(decision_pos[source],
                                                                   decision_neg[source],
                                                                   tail_value[lane + 8 - source],
                                                                   tail_negated[lane + 8 - source]));
            for (int source = 0; source < EARLY && source <= lane - 2; source++)
                partial[lane] = partial[lane] + WIDE'(removed_tail(decided_pos[source],
                                                                   decided_neg[source],
                                                                   tail_value[lane - 2 - source],
                                                                   tail_negated[lane - 2 - source]));
        end
    end

    // Copies for the loop stage
    always_ff @(posedge clk) begin
        loop_tail         <= tail_value;
        loop_tail_negated <= tail_negated;
        loop_h0           <= h0;
        loop_h1           <= h1;
        loop_h2           <= h2;
        loop_pos_bias     <= pos_bias;
        for (int lane = 0; lane < LANES; lane++)
            loop_partial[lane] <= partial[lane][15:0];
    end

    // ------------------------------------------------------------------------
    // Candidate slicers, cycle b+6
    // ------------------------------------------------------------------------
    logic [8:0]  cand_pos      [LANES];
    logic [8:0]  cand_neg      [LANES];
    logic [15:0] residual_next [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        localparam int TERMS = (lane < EARLY + 2) ? 0 : lane - 1 - EARLY;
        localparam int PW    = partial_width(TERMS);
        localparam int DW    = PW + 1;

        logic signed [PW-1:0] clamped;

        always_comb begin
            if (partial[lane][WIDE-1:PW-1] == {(WIDE-PW+1){partial[lane][WIDE-1]}})
                clamped = partial[lane][PW-1:0];
            else
                clamped = {partial[lane][WIDE-1], {(PW-1){~partial[lane][WIDE-1]}}};
        end

        if (lane < 2) begin : g_ahead
            // Lanes 0 and 1 take their whole tail from block b-2, so their
            // candidates are final one cycle ahead.
            logic signed [DW-1:0] pos_level [9];
            logic signed [DW-1:0] neg_level [9];
            logic [8:0]           pos_bit;
            logic [8:0]           neg_bit;

            always_comb begin
                for (int c = 0; c < 9; c++) begin
                    pos_level[c] = DW'(clamped) + DW'(pos_bias[c]);
                    neg_level[c] = DW'(clamped) + DW'(neg_bias[c]);
                end
            end

            always_ff @(posedge clk) begin
                for (int c = 0; c < 9; c++) begin
                    pos_bit[c] <= ~pos_level[c][DW-1];
                    neg_bit[c] <= neg_level[c][DW-1];
                end
            end

            assign cand_pos[lane]      = pos_bit;
            assign cand_neg[lane]      = neg_bit;
            assign residual_next[lane] = loop_partial[lane];
        end else begin : g_loop
            localparam int ROWS  = TERMS + 1;
            localparam int DEPTH = tree_depth(ROWS);

            logic signed [PW-1:0] loop_clamped;

            always_ff @(posedge clk) begin
                loop_clamped <= clamped;
            end

            // Late block b-1 tail terms and the partial sample, carry-save
            for (genvar level = 0; level <= DEPTH; level++) begin : g_level
                localparam int COUNT = row_count(ROWS, level);

                logic [COUNT-1:0][DW-1:0] row;

                if (level == 0) begin : g_terms
                    for (genvar index = 0; index < TERMS; index++) begin : g_term
                        localparam int SOURCE = EARLY + index;

                        assign row[index] = DW'(removed_tail(decision_pos[SOURCE],
                                                             decision_neg[SOURCE],
                                                             loop_tail[lane - 2 - SOURCE],
                                                             loop_tail_negated[lane - 2 - SOURCE]));
                    end

                    assign row[TERMS] = DW'(loop_clamped);
                end else begin : g_reduce
                    localparam int ABOVE = row_count(ROWS, level - 1);

                    for (genvar group = 0; group < ABOVE / 3; group++) begin : g_group
                        logic [DW-1:0] first;
                        logic [DW-1:0] second;
                        logic [DW-1:0] third;
                        logic [DW-2:0] majority;

                        assign first    = g_level[level - 1].row[3*group];
                        assign second   = g_level[level - 1].row[3*group + 1];
                        assign third    = g_level[level - 1].row[3*group + 2];
                        assign majority = (first[DW-2:0] & second[DW-2:0])
                                        | (first[DW-2:0] & third[DW-2:0])
                                        | (second[DW-2:0] & third[DW-2:0]);

                        assign row[2*group]     = first ^ second ^ third;
                        assign row[2*group + 1] = {majority, 1'b0};
                    end

                    for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_pass
                        assign row[2*(ABOVE / 3) + rest] = g_level[level - 1].row[3*(ABOVE / 3) + rest];
                    end
                end
            end

            logic [DW-1:0] level_sum;
            logic [DW-1:0] level_carry;

            assign level_sum = g_level[DEPTH].row[0];

            if (row_count(ROWS, DEPTH) == 2) begin : g_pair
                assign level_carry = g_level[DEPTH].row[1];
            end else begin : g_single
                assign level_carry = '0;
            end

            // Signs against every bias
            for (genvar c = 0; c < 9; c++) begin : g_compare
                logic [DW-1:0] pos_in;
                logic [DW-1:0] pos_half;
                logic [DW-2:0] pos_majority;
                logic [DW-1:0] pos_total;
                logic [DW-1:0] neg_in;
                logic [DW-1:0] neg_half;
                logic [DW-2:0] neg_majority;
                logic [DW-1:0] neg_total;

                assign pos_in       = DW'(loop_pos_bias[c]);
                assign pos_half     = pos_in ^ level_sum ^ level_carry;
                assign pos_majority = (pos_in[DW-2:0] & level_sum[DW-2:0])
                                    | (pos_in[DW-2:0] & level_carry[DW-2:0])
                                    | (level_sum[DW-2:0] & level_carry[DW-2:0]);
                assign pos_total    = pos_half + {pos_majority, 1'b0};

                assign neg_in       = DW'(~loop_pos_bias[8 - c]);
                assign neg_half     = neg_in ^ level_sum ^ level_carry;
                assign neg_majority = (neg_in[DW-2:0] & level_sum[DW-2:0])
                                    | (neg_in[DW-2:0] & level_carry[DW-2:0])
                                    | (level_sum[DW-2:0] & level_carry[DW-2:0]);
                assign neg_total    = neg_half + {neg_majority, 1'b0};

                assign cand_pos[lane][c] = ~pos_total[DW-1];
                assign cand_neg[lane][c] = neg_total[DW-1];
            end

            // Full residual, off the loop
            logic [15:0] residual_sum;

            always_comb begin
                residual_sum = loop_partial[lane];
                for (int index = 0; index < TERMS; index++)
                    residual_sum = residual_sum + 16'(signed'(g_level[0].row[index]));
            end

            assign residual_next[lane] = residual_sum;
        end
    end

    // ------------------------------------------------------------------------
    // Selection chain, lane 0 to 9
    // ------------------------------------------------------------------------
    // state[lane + 1] is one-hot over this lane's decision and the one before
    // it, at 3 * (a_n + 1) + (a_n-1 + 1), which is the candidate index of the
    // next lane. Each lane is then one AND-OR per state bit with a fanout of
    // three. state[0] is carried from lanes 9 and 8 of block b-1.
    logic [2:0] candidate [LANES][9];
    logic [8:0] state     [LANES + 1];
    logic [8:0] carry_state;

    // +1 wins when the threshold is negative and both slicers fire
    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            for (int c = 0; c < 9; c++) begin
                candidate[lane][c] = {cand_pos[lane][c],
                                      ~cand_pos[lane][c] & ~cand_neg[lane][c],
                                      ~cand_pos[lane][c] & cand_neg[lane][c]};
            end
        end
    end

    always_comb begin
        state[0] = carry_state;
        for (int lane = 0; lane < LANES; lane++) begin
            for (int now = 0; now < 3; now++) begin
                for (int p1 = 0; p1 < 3; p1++) begin
                    state[lane + 1][3*now + p1] = 1'b0;
                    for (int p2 = 0; p2 < 3; p2++)
                        state[lane + 1][3*now + p1] = state[lane + 1][3*now + p1]
                                                    | (state[lane][3*p1 + p2] & candidate[lane][3*p1 + p2][now]);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Decision and control registers
    // ------------------------------------------------------------------------
    // Decisions stay 0 until block 0 reaches the loop, because the blocks in
    // flight at reset count as decided 0 for the tail and the carry.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_decided
        assign decided_pos[lane] = live & (|state[lane + 1][8:6]);
        assign decided_neg[lane] = live & (|state[lane + 1][2:0]);
    end

    assign live = (warmup == 3'(FIRST_LIVE));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            warmup <= '0;
        end else if (!live) begin
            warmup <= warmup + 3'd1;
        end
    end

    // A carry with no bit or several bits set would hold the chain in that
    // state for good, so an upset one is replaced by the two-zero state a
    // cycle later. The check is registered to keep it out of the loop.
    always_comb begin
        carry_single = 1'b0;
        carry_seen   = 1'b0;
        for (int bit_index = 0; bit_index < 9; bit_index++) begin
            carry_single = (carry_single & ~carry_state[bit_index]) | (~carry_seen & carry_state[bit_index]);
            carry_seen   = carry_seen | carry_state[bit_index];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carry_lost <= 1'b0;
        end else begin
            carry_lost <= ~carry_single;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decision_pos <= '0;
            decision_neg <= '0;
            carry_state  <= 9'b000010000;
        end else begin
            decision_pos <= decided_pos;
            decision_neg <= decided_neg;
            carry_state  <= (live && !carry_lost) ? state[LANES] : 9'b000010000;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_valid      <= 1'b0;
            dec_block_valid <= 1'b0;
        end else begin
            loop_valid      <= v_valid;
            dec_block_valid <= loop_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs, cycle b+7
    // ------------------------------------------------------------------------
    for (genvar lane = 0; lane < LANES; lane++) begin : g_code
        assign decision_code[2*lane +: 2] = {decision_neg[lane], decision_pos[lane] | decision_neg[lane]};
    end

    always_ff @(posedge clk) begin
        previous_code <= decision_code;
        older_code    <= previous_code;
        h0_block      <= loop_h0;
        h1_block      <= loop_h1;
        h2_block      <= loop_h2;
        for (int lane = 0; lane < LANES; lane++)
            residual[16*lane +: 16] <= residual_next[lane];
    end

    assign dec_window = {decision_code, previous_code, older_code};

endmodule
