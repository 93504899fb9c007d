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
    // Handshake state
    // ------------------------------------------------------------------------
    // Either reset clears the handshake. The AND of two resets that are
    // both synchronized to this clock still releases on a clock edge.
    logic handshake_reset_n;

    assign handshake_reset_n = rst_n & rx_in_reset_n;

    logic ack_synced;

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_ack_sync (
        .clk   (clk),
        .rst_n (handshake_reset_n),
        .d     (rx_ack),
        .q     (ack_synced)
    );

    logic ack_taken;
    logic start;
    logic take;
    logic finish;

    assign start  = req_reg & ~port_req & ~ack_taken & ~ack_synced;
    assign take   = port_req & ack_synced & ~ack_taken;
    assign finish = ack_taken & ~port_req & ~ack_synced;

    always_ff @(posedge clk or negedge handshake_reset_n) begin
        if (!handshake_reset_n) begin
            port_req  <= 1'b0;
            ack_taken <= 1'b0;
            csr_ack   <= 1'b0;
        end else begin
            if (start) begin
                port_req <= 1'b1;
            end else if (csr_ack && !req_reg) begin
                port_req <= 1'b0;
            end

            if (take) begin
                ack_taken <= 1'b1;
            end else if (finish) begin
                ack_taken <= 1'b0;
            end

            if (ack_taken && port_req) begin
                csr_ack <= 1'b1;
            end else if (finish) begin
                csr_ack <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Request data, held while port_req is high
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_write <= 1'b0;
            port_addr  <= 8'd0;
            port_wdata <= 16'd0;
        end else if (start) begin
            port_write <= write_reg;
            port_addr  <= addr_reg;
            port_wdata <= wdata_reg;
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    // rx_rdata is held from the rise of rx_ack, which is at least two cycles
    // before take.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            csr_rdata <= 16'd0;
        end else if (take && !port_write) begin
            csr_rdata <= rx_rdata;
        end
    end

endmodule
