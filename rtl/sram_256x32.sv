// ============================================================================
// sram_256x32.sv
// Segment memory macro, write port and read port
// ============================================================================

module sram_256x32 (
    input  logic        write_clk,
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data,
    input  logic        read_clk,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data,
    input  logic        scan_mode
);

    logic write_select_n;
    logic read_select_n;

    // Both chip selects stay inactive in scan mode
    assign write_select_n = ~write_enable | scan_mode;
    assign read_select_n  = ~read_enable | scan_mode;

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (write_clk),
        .csb0   (write_select_n),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (),
        .clk1   (read_clk),
        .csb1   (read_select_n),
        .addr1  (read_address),
        .dout1  (read_data)
    );

endmodule
