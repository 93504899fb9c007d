// ============================================================================
// sky130_fd_sc_hd__sdlclkp_4.sv
// Behavioural latch clock gate for simulation
// ============================================================================

module sky130_fd_sc_hd__sdlclkp_4 (
    input  logic GATE,
    input  logic SCE,
    input  logic CLK,
    output logic GCLK
);

    logic enable_latched;

    // Transparent while CLK is low
    always_latch begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
