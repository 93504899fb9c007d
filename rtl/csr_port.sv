// ============================================================================
// csr_port.sv
// Register port handshake, reg_clk side
// ============================================================================

module csr_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rx_in_reset_n,
    input  logic        csr_req,
    input  logic        csr_write,
    input  logic [7:0]  csr_addr,
    input  logic [15:0] csr_wdata,
    output logic        csr_ack,
    output logic [15:0] csr_rdata,
    output logic        port_req,
    output logic        port_write,
    output logic [7:0]  port_addr,
    output logic [15:0] port_wdata,
    input  logic        rx_ack,
    input  logic [15:0] rx_rdata
);

    // ------------------------------------------------------------------------
    // Boundary registers
    // ------------------------------------------------------------------------
    logic        req_reg;
    logic        write_reg;
    logic [7:0]  addr_reg;
    logic [15:0] wdata_reg;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_reg   <= 1'b0;
            write_reg <= 1'b0;
            addr_reg  <= 8'd0;
            wdata_reg <= 16'd0;
        end else begin
            req_reg   <= csr_req;
            write_reg <= csr_write;
            addr_reg  <= csr_addr;
            wdata_reg <= csr_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // rx reset seen from this side
    // ------------------------------------------------------------------------
    // rx_in_reset_n asserts asynchronously, and csr_ack and csr_rdata must
    // survive an rx reset, so the handshake sees it only through a second
    // two-flop stage.
    logic rx_running;
    logic rx_busy;

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_rx_busy_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rx_in_reset_n),
        .q     (rx_running)
    );

    assign rx_busy = ~rx_running;

    // ------------------------------------------------------------------------
    // Handshake state
    // ------------------------------------------------------------------------
    logic ack_synced;

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rx_ack),
        .q     (ack_synced)
    );

    logic ack_taken;
    logic start;
    logic take;
    logic finish;
    logic raise_ack;
    logic release_held;

    assign start  = req_reg & ~port_req & ~ack_taken & ~ack_synced & ~csr_ack & ~rx_busy;
    assign take   = port_req & ack_synced & ~ack_taken & ~rx_busy;
    assign finish = ack_taken & ~port_req & ~ack_synced;

    // The read data is loaded on the edge that raises csr_ack, so that an rx
    // reset seen one edge after take leaves csr_rdata unchanged as well.
    assign raise_ack = ack_taken & port_req & ~rx_busy & ~csr_ack;

    // An rx reset drops the request but keeps an acknowledge that the host may
    // have seen. That acknowledge falls with csr_req and the access is not
    // repeated. A request not yet acknowledged starts again after the reset.
    assign release_held = csr_ack & ~ack_taken & ~req_reg;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_req  <= 1'b0;
            ack_taken <= 1'b0;
            csr_ack   <= 1'b0;
        end else begin
            if (rx_busy) begin
                port_req <= 1'b0;
            end else if (start) begin
                port_req <= 1'b1;
            end else if (csr_ack && !req_reg) begin
                port_req <= 1'b0;
            end

            if (rx_busy) begin
                ack_taken <= 1'b0;
            end else if (take) begin
                ack_taken <= 1'b1;
            end else if (finish) begin
                ack_taken <= 1'b0;
            end

            if (raise_ack) begin
                csr_ack <= 1'b1;
            end else if (finish || release_held) begin
                csr_ack <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Request data, held while port_req is high
    // ------------------------------------------------------------------------
    // No reset here. The rx side can still capture these for two rx_clk
    // cycles after a reg reset has dropped port_req, so they must not change.
    always_ff @(posedge clk) begin
        if (start) begin
            port_write <= write_reg;
            port_addr  <= addr_reg;
            port_wdata <= wdata_reg;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    // rx_rdata is held from the rise of rx_ack, which is at least three
    // cycles before csr_ack rises.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            csr_rdata <= 16'd0;
        end else if (raise_ack && !port_write) begin
            csr_rdata <= rx_rdata;
        end
    end

endmodule
