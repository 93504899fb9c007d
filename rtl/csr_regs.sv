// ============================================================================
// csr_regs.sv
// Register file and handshake, rx_clk side
// ============================================================================

module csr_regs #(
    parameter int ECHO_WINDOWS = 4
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      cfg_rst_n,
    input  logic                      scan_en,
    input  logic                      port_req,
    input  logic                      port_write,
    input  logic [7:0]                port_addr,
    input  logic [15:0]               port_wdata,
    output logic                      rx_ack,
    output logic [15:0]               rx_rdata,
    output logic [2:0]                freeze,
    output logic [11:0]               step,
    output logic [9*ECHO_WINDOWS-1:0] offset,
    output logic                      coef_write,
    output logic [7:0]                coef_addr,
    output logic [15:0]               coef_wdata,
    input  logic [15:0]               coef_rdata,
    output logic [ECHO_WINDOWS-1:0]   window_clear,
    input  logic                      dec_valid,
    input  logic [15:0]               sqi_mse
);

    localparam logic [8:0] OFFSET_MAX = 9'(64 * ECHO_WINDOWS - 6);

    // ------------------------------------------------------------------------
    // Address map
    // ------------------------------------------------------------------------
    localparam logic [7:0] ADDR_ID        = 8'h00;
    localparam logic [7:0] ADDR_FREEZE    = 8'h01;
    localparam logic [7:0] ADDR_STEP      = 8'h02;
    localparam logic [7:0] ADDR_STATUS    = 8'h03;
    localparam logic [7:0] ADDR_SQI_LAST  = 8'h04;
    localparam logic [7:0] ADDR_SQI_WORST = 8'h05;
    localparam logic [7:0] ADDR_REVISION  = 8'h06;
    localparam logic [7:0] ADDR_OFFSET    = 8'h08;

    localparam logic [3:0] BASE_REVISION  = 4'd2;

    // ------------------------------------------------------------------------
    // Synchronous clears
    // ------------------------------------------------------------------------
    // Both resets assert asynchronously. The handshake and the configuration
    // registers drive the clock gates and select lines of a datapath that keeps
    // running through a reg reset, so they see each reset only through a second
    // two-flop stage, which asserts and releases on an rx_clk edge.
    logic rx_running;
    logic cfg_running;
    logic rx_clear;
    logic cfg_clear;

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_rx_clear_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (rst_n),
        .q     (rx_running)
    );

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_cfg_clear_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (cfg_rst_n),
        .q     (cfg_running)
    );

    assign rx_clear  = ~rx_running;
    assign cfg_clear = ~cfg_running;

    // ------------------------------------------------------------------------
    // Request synchronizer and capture
    // ------------------------------------------------------------------------
    logic req_synced;

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_req_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (port_req),
        .q     (req_synced)
    );

    logic        capture;
    logic        access;
    logic        access_write;
    logic [7:0]  access_addr;
    logic [15:0] access_wdata;

    assign capture = req_synced & ~access & ~rx_ack & ~rx_clear & ~cfg_clear;

    // Only these flops sample port_write, port_addr and port_wdata. Those are
    // loaded with port_req and held until the acknowledge returns.
    always_ff @(posedge clk) begin
        if (rx_clear) begin
            access_write <= 1'b0;
            access_addr  <= 8'd0;
            access_wdata <= 16'd0;
        end else if (capture) begin
            access_write <= port_write;
            access_addr  <= port_addr;
            access_wdata <= port_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // Access cycle and acknowledge
    // ------------------------------------------------------------------------
    // An rx reset leaves rx_ack high until port_req is seen low. A request
    // held from before the reset is thus never taken as new, and the reg side
    // reads the high acknowledge as the end of an access and waits for it to
    // fall before it raises port_req again.
    logic [15:0] read_value;

    always_ff @(posedge clk) begin
        if (rx_clear) begin
            access <= 1'b0;
            rx_ack <= 1'b1;
        end else begin
            access <= capture;

            if (access) begin
                rx_ack <= 1'b1;
            end else if (!req_synced) begin
                rx_ack <= 1'b0;
            end
        end
    end

    // The reg side can take an acknowledge that was raised before an rx reset
    // in the first two reg_clk cycles of that reset, so the read data is kept.
    always_ff @(posedge clk) begin
        if (access) begin
            rx_rdata <= read_value;
        end
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------
    logic                    is_coef;
    logic                    write_strobe;
    logic                    freeze_write;
    logic                    step_write;
    logic [ECHO_WINDOWS-1:0] offset_write;

    assign is_coef = (access_addr[7:4] == 4'h1) | (access_addr[7:6] == 2'b01);

    assign write_strobe = access & access_write;
    assign freeze_write = write_strobe & (access_addr == ADDR_FREEZE);
    assign step_write   = write_strobe & (access_addr == ADDR_STEP);

    for (genvar w = 0; w < ECHO_WINDOWS; w++) begin : g_offset_write
        assign offset_write[w] = write_strobe & (access_addr == ADDR_OFFSET + 8'(w));
    end

    // ------------------------------------------------------------------------
    // Coefficient access
    // ------------------------------------------------------------------------
    assign coef_write   = write_strobe & is_coef;
    assign coef_addr    = access_addr;
    assign coef_wdata   = access_wdata;
    assign window_clear = offset_write | {ECHO_WINDOWS{cfg_clear}};

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------
    logic freeze_clk;
    logic step_clk;

    clock_gate u_freeze_gate (
        .clk         (clk),
        .enable      (freeze_write | cfg_clear),
        .test_enable (scan_en),
        .gated_clk   (freeze_clk)
    );

    always_ff @(posedge freeze_clk) begin
        if (cfg_clear) begin
            freeze <= 3'b111;
        end else begin
            freeze <= access_wdata[2:0];
        end
    end

    clock_gate u_step_gate (
        .clk         (clk),
        .enable      (step_write | cfg_clear),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk) begin
        if (cfg_clear) begin
            step <= 12'h444;
        end else begin
            step <= access_wdata[11:0];
        end
    end

    logic [8:0] offset_clamped;

    assign offset_clamped = (access_wdata[8:0] > OFFSET_MAX) ? OFFSET_MAX : access_wdata[8:0];

    for (genvar w = 0; w < ECHO_WINDOWS; w++) begin : g_offset
        logic       offset_clk;
        logic [8:0] offset_value;

        clock_gate u_offset_gate (
            .clk         (clk),
            .enable      (offset_write[w] | cfg_clear),
            .test_enable (scan_en),
            .gated_clk   (offset_clk)
        );

        always_ff @(posedge offset_clk) begin
            if (cfg_clear) begin
                offset_value <= 9'(64 * w);
            end else begin
                offset_value <= offset_clamped;
            end
        end

        assign offset[9*w +: 9] = offset_value;
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------
    logic        status;
    logic [15:0] sqi_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status   <= 1'b0;
            sqi_last <= 16'd0;
        end else if (dec_valid) begin
            status   <= 1'b1;
            sqi_last <= sqi_mse;
        end
    end

    // ------------------------------------------------------------------------
    // Worst squared error since the last read
    // ------------------------------------------------------------------------
    // A read restarts the register with the block of its own cycle, so that
    // every valid block falls in exactly one read window
    logic        worst_taken;
    logic [15:0] sqi_worst;

    assign worst_taken = access & ~access_write & (access_addr == ADDR_SQI_WORST);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sqi_worst <= 16'd0;
        end else if (worst_taken) begin
            sqi_worst <= dec_valid ? sqi_mse : 16'd0;
        end else if (dec_valid && sqi_mse > sqi_worst) begin
            sqi_worst <= sqi_mse;
        end
    end

    // ------------------------------------------------------------------------
    // Revision
    // ------------------------------------------------------------------------
    logic [3:0] metal_revision;

    revision_ties u_revision_ties (
        .metal_revision (metal_revision)
    );

    // ------------------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------------------
    always_comb begin
        read_value = 16'd0;

        if (is_coef) begin
            read_value = coef_rdata;
        end else if (access_addr == ADDR_ID) begin
            read_value = {8'hDF, 8'(ECHO_WINDOWS)};
        end else if (access_addr == ADDR_FREEZE) begin
            read_value = {13'd0, freeze};
        end else if (access_addr == ADDR_STEP) begin
            read_value = {4'd0, step};
        end else if (access_addr == ADDR_STATUS) begin
            read_value = {15'd0, status};
        end else if (access_addr == ADDR_SQI_LAST) begin
            read_value = sqi_last;
        end else if (access_addr == ADDR_SQI_WORST) begin
            read_value = sqi_worst;
        end else if (access_addr == ADDR_REVISION) begin
            read_value = {8'd0, BASE_REVISION, metal_revision};
        end

        for (int w = 0; w < ECHO_WINDOWS; w++) begin
            if (access_addr == ADDR_OFFSET + 8'(w)) begin
                read_value = {7'd0, offset[9*w +: 9]};
            end
        end
    end

endmodule
