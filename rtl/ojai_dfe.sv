// ============================================================================
// ojai_dfe.sv
// Receive decision back end, top level
// ============================================================================

module ojai_dfe #(
    parameter int ECHO_WINDOWS = 3
) (
    input  logic         rx_clk,
    input  logic         rx_rst_n,
    input  logic         eq_valid,
    input  logic [99:0]  eq_sample,
    input  logic [19:0]  tx_symbol,
    output logic         dec_valid,
    output logic [19:0]  dec_symbol,
    output logic [15:0]  sqi_mse,

    input  logic         reg_clk,
    input  logic         reg_rst_n,
    input  logic         csr_req,
    input  logic         csr_write,
    input  logic [7:0]   csr_addr,
    input  logic [15:0]  csr_wdata,
    output logic         csr_ack,
    output logic [15:0]  csr_rdata,

    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    localparam int HISTORY_BLOCKS = (64 * ECHO_WINDOWS + 9) / 10 + 1;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    logic rx_reset_n;
    logic cfg_reset_n;
    logic reg_reset_n;
    logic reg_rx_reset_n;

    reset_sync u_rx_reset_sync (
        .clk       (rx_clk),
        .rst_n_in  (rx_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (rx_reset_n)
    );

    reset_sync u_cfg_reset_sync (
        .clk       (rx_clk),
        .rst_n_in  (reg_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (cfg_reset_n)
    );

    reset_sync u_reg_reset_sync (
        .clk       (reg_clk),
        .rst_n_in  (reg_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (reg_reset_n)
    );

    reset_sync u_reg_rx_reset_sync (
        .clk       (reg_clk),
        .rst_n_in  (rx_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (reg_rx_reset_n)
    );

    // ------------------------------------------------------------------------
    // Input registers and transmit history
    // ------------------------------------------------------------------------
    logic                        in_valid;
    logic [99:0]                 in_sample;
    logic [19:0]                 in_tx;
    logic [20*HISTORY_BLOCKS-1:0] history;

    rx_input u_rx_input (
        .clk       (rx_clk),
        .rst_n     (rx_reset_n),
        .eq_valid  (eq_valid),
        .eq_sample (eq_sample),
        .tx_symbol (tx_symbol),
        .in_valid  (in_valid),
        .in_sample (in_sample),
        .in_tx     (in_tx)
    );

    tx_history #(
        .HISTORY_BLOCKS (HISTORY_BLOCKS)
    ) u_tx_history (
        .clk     (rx_clk),
        .rst_n   (rx_reset_n),
        .in_tx   (in_tx),
        .history (history)
    );

    // ------------------------------------------------------------------------
    // Echo tail
    // ------------------------------------------------------------------------
    logic [9*ECHO_WINDOWS-1:0]   offset;
    logic [60*ECHO_WINDOWS-1:0]  echo_coef;
    logic [130*ECHO_WINDOWS-1:0] window_sum;
    logic [12*ECHO_WINDOWS-1:0]  lms_symbols;

    for (genvar w = 0; w < ECHO_WINDOWS; w++) begin : g_window
        echo_window #(
            .ECHO_WINDOWS   (ECHO_WINDOWS),
            .HISTORY_BLOCKS (HISTORY_BLOCKS)
        ) u_echo_window (
            .clk         (rx_clk),
            .rst_n       (rx_reset_n),
            .history     (history),
            .offset      (offset[9*w +: 9]),
            .coef        (echo_coef[60*w +: 60]),
            .window_sum  (window_sum[130*w +: 130]),
            .lms_symbols (lms_symbols[12*w +: 12])
        );
    end

    logic         v_valid;
    logic [159:0] v_sample;

    echo_subtract #(
        .ECHO_WINDOWS (ECHO_WINDOWS)
    ) u_echo_subtract (
        .clk        (rx_clk),
        .rst_n      (rx_reset_n),
        .in_valid   (in_valid),
        .in_sample  (in_sample),
        .window_sum (window_sum),
        .v_valid    (v_valid),
        .v_sample   (v_sample)
    );

    // ------------------------------------------------------------------------
    // Speculative DFE and Viterbi preparation
    // ------------------------------------------------------------------------
    logic [9:0]   h0;
    logic [9:0]   h1;
    logic [9:0]   h2;
    logic [79:0]  tail_coef;

    logic         dec_block_valid;
    logic [59:0]  dec_window;
    logic [159:0] residual;
    logic [9:0]   h0_block;
    logic [9:0]   h1_block;
    logic [9:0]   h2_block;

    dfe_loop u_dfe_loop (
        .clk             (rx_clk),
        .rst_n           (rx_reset_n),
        .v_valid         (v_valid),
        .v_sample        (v_sample),
        .h0              (h0),
        .h1              (h1),
        .h2              (h2),
        .tail_coef       (tail_coef),
        .dec_block_valid (dec_block_valid),
        .dec_window      (dec_window),
        .residual        (residual),
        .h0_block        (h0_block),
        .h1_block        (h1_block),
        .h2_block        (h2_block)
    );

    logic         soft_valid;
    logic [59:0]  soft_sample;
    logic [159:0] slicer_error;
    logic [59:0]  soft_dec_window;

    viterbi_prepare u_viterbi_prepare (
        .clk             (rx_clk),
        .rst_n           (rx_reset_n),
        .dec_block_valid (dec_block_valid),
        .dec_window      (dec_window),
        .residual        (residual),
        .h0_block        (h0_block),
        .h1_block        (h1_block),
        .h2_block        (h2_block),
        .soft_valid      (soft_valid),
        .soft_sample            (soft_sample),
        .slicer_error    (slicer_error),
        .soft_dec_window (soft_dec_window)
    );

    // ------------------------------------------------------------------------
    // Adaptation and quality
    // ------------------------------------------------------------------------
    logic [2:0]   freeze;
    logic [11:0]  step;
    logic         coef_write;
    logic [7:0]   coef_addr;
    logic [15:0]  coef_wdata;
    logic [15:0]  coef_rdata;
    logic [ECHO_WINDOWS-1:0] window_clear;

    lms_adapt #(
        .ECHO_WINDOWS (ECHO_WINDOWS)
    ) u_lms_adapt (
        .clk          (rx_clk),
        .rst_n        (rx_reset_n),
        .scan_en      (scan_en),
        .soft_valid   (soft_valid),
        .slicer_error (slicer_error),
        .dec_window   (soft_dec_window),
        .lms_symbols  (lms_symbols),
        .freeze       (freeze),
        .step         (step),
        .coef_write   (coef_write),
        .coef_addr    (coef_addr),
        .coef_wdata   (coef_wdata),
        .coef_rdata   (coef_rdata),
        .window_clear (window_clear),
        .echo_coef    (echo_coef),
        .h0           (h0),
        .h1           (h1),
        .h2           (h2),
        .tail_coef    (tail_coef)
    );

    sqi_mse u_sqi_mse (
        .clk          (rx_clk),
        .rst_n        (rx_reset_n),
        .soft_valid   (soft_valid),
        .slicer_error (slicer_error),
        .sqi_mse      (sqi_mse)
    );

    // ------------------------------------------------------------------------
    // Viterbi detectors and release
    // ------------------------------------------------------------------------
    logic [2:0]   seg_done;
    logic [839:0] seg_decisions;

    for (genvar d = 0; d < 3; d++) begin : g_detector
        viterbi_detector #(
            .INDEX (d)
        ) u_viterbi_detector (
            .clk           (rx_clk),
            .rst_n         (rx_reset_n),
            .scan_en       (scan_en),
            .scan_mode     (scan_mode),
            .soft_sample          (soft_sample),
            .h0            (h0),
            .h1            (h1),
            .seg_done      (seg_done[d]),
            .seg_decisions (seg_decisions[280*d +: 280])
        );
    end

    decision_release u_release (
        .clk           (rx_clk),
        .rst_n         (rx_reset_n),
        .soft_valid    (soft_valid),
        .seg_done      (seg_done),
        .seg_decisions (seg_decisions),
        .dec_valid     (dec_valid),
        .dec_symbol    (dec_symbol)
    );

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------
    logic         port_req;
    logic         port_write;
    logic [7:0]   port_addr;
    logic [15:0]  port_wdata;
    logic         rx_ack;
    logic [15:0]  rx_rdata;

    csr_port u_csr_port (
        .clk            (reg_clk),
        .rst_n          (reg_reset_n),
        .rx_in_reset_n  (reg_rx_reset_n),
        .csr_req        (csr_req),
        .csr_write      (csr_write),
        .csr_addr       (csr_addr),
        .csr_wdata      (csr_wdata),
        .csr_ack        (csr_ack),
        .csr_rdata      (csr_rdata),
        .port_req       (port_req),
        .port_write     (port_write),
        .port_addr      (port_addr),
        .port_wdata     (port_wdata),
        .rx_ack         (rx_ack),
        .rx_rdata       (rx_rdata)
    );

    csr_regs #(
        .ECHO_WINDOWS (ECHO_WINDOWS)
    ) u_csr_regs (
        .clk          (rx_clk),
        .rst_n        (rx_reset_n),
        .cfg_rst_n    (cfg_reset_n),
        .scan_en      (scan_en),
        .port_req     (port_req),
        .port_write   (port_write),
        .port_addr    (port_addr),
        .port_wdata   (port_wdata),
        .rx_ack       (rx_ack),
        .rx_rdata     (rx_rdata),
        .freeze       (freeze),
        .step         (step),
        .offset       (offset),
        .coef_write   (coef_write),
        .coef_addr    (coef_addr),
        .coef_wdata   (coef_wdata),
        .coef_rdata   (coef_rdata),
        .window_clear (window_clear),
        .dec_valid    (dec_valid),
        .sqi_mse      (sqi_mse)
    );

    // Scan chains are stitched after placement
    assign scan_out = 16'b0;

endmodule
