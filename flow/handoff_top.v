// ============================================================================
// handoff_top.v
// Minimal top that instantiates the hand-off block
// ============================================================================

module handoff_top (
    input         rx_clk,
    input         rx_rst_n,
    input         eq_valid,
    input  [99:0] eq_sample,
    input  [19:0] tx_symbol,
    output        dec_valid,
    output [19:0] dec_symbol,
    output [15:0] sqi_mse,

    input         reg_clk,
    input         reg_rst_n,
    input         csr_req,
    input         csr_write,
    input  [7:0]  csr_addr,
    input  [15:0] csr_wdata,
    output        csr_ack,
    output [15:0] csr_rdata,

    input         scan_en,
    input         scan_mode,
    input  [15:0] scan_in,
    output [15:0] scan_out
);

    ojai_dfe u_block (
        .rx_clk     (rx_clk),
        .rx_rst_n   (rx_rst_n),
        .eq_valid   (eq_valid),
        .eq_sample  (eq_sample),
        .tx_symbol  (tx_symbol),
        .dec_valid  (dec_valid),
        .dec_symbol (dec_symbol),
        .sqi_mse    (sqi_mse),
        .reg_clk    (reg_clk),
        .reg_rst_n  (reg_rst_n),
        .csr_req    (csr_req),
        .csr_write  (csr_write),
        .csr_addr   (csr_addr),
        .csr_wdata  (csr_wdata),
        .csr_ack    (csr_ack),
        .csr_rdata  (csr_rdata),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

endmodule
