// ============================================================================
// revision_ties.sv
// Tie cells of the metal revision bits
// ============================================================================

module revision_ties #(
    parameter logic [3:0] METAL_REVISION = 4'd0
) (
    output logic [3:0] metal_revision
);

    // One tie cell per bit, so that a metal-only change moves a bit by
    // reconnecting its net from LO to HI and updates the parameter to match
    for (genvar k = 0; k < 4; k++) begin : g_bit
        logic high;
        logic low;

        sky130_fd_sc_hd__conb_1 u_tie (
            .HI (high),
            .LO (low)
        );

        assign metal_revision[k] = METAL_REVISION[k] ? high : low;
    end

endmodule
