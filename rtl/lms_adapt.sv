// ============================================================================
// lms_adapt.sv
// Sign-sign LMS coefficient accumulators
// ============================================================================

module lms_adapt #(
    parameter int ECHO_WINDOWS = 4
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         scan_en,
    input  logic                         soft_valid,
    input  logic [159:0]                 slicer_error,
    input  logic [59:0]                  dec_window,
    input  logic [12*ECHO_WINDOWS-1:0]   lms_symbols,
    input  logic [2:0]                   freeze,
    input  logic [11:0]                  step,
    input  logic                         coef_write,
    input  logic [7:0]                   coef_addr,
    input  logic [15:0]                  coef_wdata,
    output logic [15:0]                  coef_rdata,
    input  logic [ECHO_WINDOWS-1:0]      window_clear,
    output logic [60*ECHO_WINDOWS-1:0]   echo_coef,
    output logic [9:0]                   h0,
    output logic [9:0]                   h1,
    output logic [9:0]                   h2,
    output logic [79:0]                  tail_coef
);

    // Coefficient order: H0, H1, H2, T[12..19], then E[w][k] at 11 + 6w + k
    localparam int ECHO_FIRST = 11;
    localparam int COEFS      = ECHO_FIRST + 6 * ECHO_WINDOWS;

    localparam int GROUP_ECHO   = 0;
    localparam int GROUP_DFE    = 1;
    localparam int GROUP_TARGET = 2;

    // ------------------------------------------------------------------------
    // Update data of block b, cycle b+8
    // ------------------------------------------------------------------------
    logic [12*ECHO_WINDOWS-1:0] symbol_delay [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int stage = 0; stage < 4; stage++) begin
                symbol_delay[stage] <= '0;
            end
        end else begin
            symbol_delay[0] <= lms_symbols;
            symbol_delay[1] <= symbol_delay[0];
            symbol_delay[2] <= symbol_delay[1];
            symbol_delay[3] <= symbol_delay[2];
        end
    end

    // Cycle counter mod 10, one-hot
    logic [9:0] phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 10'b1;
        end else begin
            phase <= {phase[8:0], phase[9]};
        end
    end

    // Error sign of lane b mod 10, with b = c - 8 in cycle c
    logic sigma_negative;
    logic sigma_nonzero;

    always_comb begin
        sigma_negative = 1'b0;
        sigma_nonzero  = 1'b0;
        for (int p = 0; p < 10; p++) begin
            sigma_negative = sigma_negative | (phase[p] & slicer_error[16*((p + 2) % 10) + 15]);
            sigma_nonzero  = sigma_nonzero | (phase[p] & (|slicer_error[16*((p + 2) % 10) +: 16]));
        end
    end

    // ------------------------------------------------------------------------
    // Step sizes
    // ------------------------------------------------------------------------
    logic [2:0]  group_enable;
    logic [15:0] below_step [3];

    always_comb begin
        for (int g = 0; g < 3; g++) begin
            group_enable[g] = soft_valid & ~freeze[g];
            for (int n = 0; n < 16; n++) begin
                below_step[g][n] = 4'(n) < step[4*g +: 4];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Update symbol of each coefficient
    // ------------------------------------------------------------------------
    logic [1:0] coef_symbol [COEFS];

    // Decision a(n - lag) sits at dec_window position 20 + lane - lag
    for (genvar i = 0; i < ECHO_FIRST; i++) begin : g_decision
        localparam int LAG = (i < 3) ? i : i + 9;

        always_comb begin
            coef_symbol[i] = 2'b00;
            for (int p = 0; p < 10; p++) begin
                coef_symbol[i] = coef_symbol[i] | ({2{phase[p]}} & dec_window[2*(20 + (p + 2) % 10 - LAG) +: 2]);
            end
        end
    end

    for (genvar i = ECHO_FIRST; i < COEFS; i++) begin : g_echo_symbol
        assign coef_symbol[i] = symbol_delay[3][2*(i - ECHO_FIRST) +: 2];
    end

    // ------------------------------------------------------------------------
    // Accumulators
    // ------------------------------------------------------------------------
    logic [15:0] acc [COEFS];
    logic [15:0] read_choice [COEFS];

    for (genvar i = 0; i < COEFS; i++) begin : g_coef
        localparam int WINDOW = (i - ECHO_FIRST) / 6;
        localparam int TAP    = (i - ECHO_FIRST) % 6;
        localparam int GROUP  = (i == 0) ? GROUP_TARGET : (i < ECHO_FIRST) ? GROUP_DFE : GROUP_ECHO;

        localparam logic [7:0] ADDRESS = 8'((i < 3)          ? 'h10 + i :
                                            (i < ECHO_FIRST) ? 'h18 + i - 3 :
                                                               'h40 + 8 * WINDOW + TAP);

        localparam logic [15:0] RESET_VALUE = (i == 0) ? 16'h2000 : 16'h0000;

        logic        write_hit;
        logic        clear_hit;
        logic        change;
        logic        active;
        logic        down;
        logic [15:0] pass;
        logic [15:0] flip;
        logic        overflow;
        logic [15:0] updated;
        logic [15:0] acc_next;
        logic [15:0] value;
        logic        gated_clk;

        assign write_hit = coef_write & (coef_addr == ADDRESS);

        if (GROUP == GROUP_ECHO) begin : g_clear
            assign clear_hit = window_clear[WINDOW];
        end else begin : g_no_clear
            assign clear_hit = 1'b0;
        end

        assign change = group_enable[GROUP] | write_hit | clear_hit;

        // The group enable is repeated in the update so that the next value stays
        // right while the gate is held open by scan_en.
        assign active = group_enable[GROUP] & sigma_nonzero & coef_symbol[i][0];
        assign down   = sigma_negative ^ coef_symbol[i][1];

        // Add or subtract 2^mu as an increment or decrement of acc[15:mu], so bit n
        // flips when every bit from mu to n-1 passes the carry or borrow.
        assign pass = (value ^ {16{down}}) | below_step[GROUP];

        always_comb begin
            for (int n = 0; n < 16; n++) begin
                flip[n] = active & ~below_step[GROUP][n];
                for (int lower = 0; lower < n; lower++) begin
                    flip[n] = flip[n] & pass[lower];
                end
            end
        end

        // The sign bit turns over only on overflow
        assign overflow = flip[15] & (value[15] == down);

        always_comb begin
            if (overflow) begin
                updated = down ? 16'h8000 : 16'h7fff;
            end else begin
                updated = value ^ flip;
            end
        end

        // A clear or host write replaces the update
        always_comb begin
            if (clear_hit) begin
                acc_next = 16'h0000;
            end else if (write_hit) begin
                acc_next = coef_wdata;
            end else begin
                acc_next = updated;
            end
        end

        clock_gate u_clock_gate (
            .clk         (clk),
            .enable      (change),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                value <= RESET_VALUE;
            end else begin
                value <= acc_next;
            end
        end

        assign acc[i] = value;

        assign read_choice[i] = (coef_addr == ADDRESS) ? acc[i] : 16'h0000;
    end

    // ------------------------------------------------------------------------
    // Datapath values and host read
    // ------------------------------------------------------------------------
    assign h0 = acc[0][15:6];
    assign h1 = acc[1][15:6];
    assign h2 = acc[2][15:6];

    for (genvar j = 0; j < 8; j++) begin : g_tail
        assign tail_coef[10*j +: 10] = acc[3 + j][15:6];
    end

    for (genvar e = 0; e < 6 * ECHO_WINDOWS; e++) begin : g_echo
        assign echo_coef[10*e +: 10] = acc[ECHO_FIRST + e][15:6];
    end

    always_comb begin
        coef_rdata = 16'h0000;
        for (int i = 0; i < COEFS; i++) begin
            coef_rdata = coef_rdata | read_choice[i];
        end
    end

endmodule
