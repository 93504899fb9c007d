// ============================================================================
// sky130_sram_1kbyte_1rw1r_32x256_8.sv
// Quiet behavioural model of the 256x32 macro
// ============================================================================

`timescale 1ns/1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
    input  logic        clk0,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [7:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        clk1,
    input  logic        csb1,
    input  logic [7:0]  addr1,
    output logic [31:0] dout1
);

    // Read data is unknown from 1 ns after the rising edge until 3 ns after
    // the falling edge, as in the kit's model.
    localparam realtime HOLD_TIME   = 1.0;
    localparam realtime ACCESS_TIME = 3.0;

    logic [31:0] memory [256];

    // ------------------------------------------------------------------------
    // Port 0, read or write
    // ------------------------------------------------------------------------
    logic        select0;
    logic        write0;
    logic [3:0]  mask0;
    logic [7:0]  address0;
    logic [31:0] data0;

    always @(posedge clk0) begin
        select0  <= !csb0;
        write0   <= !web0;
        mask0    <= wmask0;
        address0 <= addr0;
        data0    <= din0;
        dout0    <= #(HOLD_TIME) 'x;
    end

    always @(negedge clk0) begin
        if (select0 && write0) begin
            for (int i = 0; i < 4; i++) begin
                if (mask0[i]) begin
                    memory[address0][8*i +: 8] <= data0[8*i +: 8];
                end
            end
        end
        if (select0 && !write0) begin
            dout0 <= #(ACCESS_TIME) memory[address0];
        end
    end

    // ------------------------------------------------------------------------
    // Port 1, read only
    // ------------------------------------------------------------------------
    logic       select1;
    logic [7:0] address1;

    always @(posedge clk1) begin
        select1  <= !csb1;
        address1 <= addr1;
        dout1    <= #(HOLD_TIME) 'x;
    end

    always @(negedge clk1) begin
        if (select1) begin
            dout1 <= #(ACCESS_TIME) memory[address1];
        end
    end

endmodule
