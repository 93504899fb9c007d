// ============================================================================
// sky130_sram_1kbyte_1rw1r_32x256_8.sv
// Behavioural model of the 256x32 macro with pin checks
// ============================================================================

`timescale 1ns/1ps

// Pin checks stay off until a bench sets checking, and count into here
package sram_pins;

    bit   checking    = 0;
    logic scan_mode   = 1'b0;
    int   macros      = 0;
    int   errors      = 0;
    int   cycles      = 0;
    int   read_cycles = 0;
    int   scan_cycles = 0;

endpackage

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

    // ------------------------------------------------------------------------
    // Pin checks
    // ------------------------------------------------------------------------
    // A detector reads a segment in the 40 cycles after its first write.
    // Step 5m reads lanes 0 to 3 and step 5m+4 lanes 6 to 9, so the high
    // macro is idle in the first and the low macro in the second. Both chip
    // selects stay high while scan_mode is high.
    localparam int READ_STEPS = 40;

    string check_name;
    bit    check_high;
    bit    check_low;
    int    check_errors;
    logic  csb0_before;
    int    since_write;

    function automatic bit name_has(input string part);
        for (int index = 0; index + part.len() <= check_name.len(); index++) begin
            if (check_name.substr(index, index + part.len() - 1) == part) return 1;
        end
        return 0;
    endfunction

    function automatic void check_fail(input string text);
        check_errors++;
        sram_pins::errors++;
        if (check_errors <= 5) begin
            $display("ERROR %0.1f ns %s: %s", $realtime, check_name, text);
        end
    endfunction

    // The half comes from the instance name, which the netlists keep
    initial begin
        check_name   = $sformatf("%m");
        check_high   = name_has("u_sram_high");
        check_low    = name_has("u_sram_low");
        check_errors = 0;
        csb0_before  = 1'b1;
        since_write  = -1;
        sram_pins::macros++;
    end

    // The pins are read at the falling edge, clear of the zero-delay clock
    // buffers of a netlist
    always @(negedge clk1) begin
        bit scan;
        int step;
        bit needed;

        if (csb0 === 1'b0 && csb0_before === 1'b1) begin
            since_write = 0;
        end else if (since_write >= 0 && since_write < READ_STEPS) begin
            since_write++;
        end else begin
            since_write = -1;
        end
        csb0_before = csb0;

        if (sram_pins::checking) begin
            if (check_high == check_low) begin
                check_fail("instance is neither u_sram_low nor u_sram_high");
            end

            scan   = sram_pins::scan_mode === 1'b1;
            step   = since_write - 1;
            needed = step >= 0 && (check_high ? step % 5 != 0 : step % 5 != 4);
            sram_pins::cycles++;
            if (scan) sram_pins::scan_cycles++;
            if (needed && csb1 === 1'b0) sram_pins::read_cycles++;

            if (scan && (csb0 !== 1'b1 || csb1 !== 1'b1)) begin
                check_fail($sformatf("csb0 %b csb1 %b with scan_mode high", csb0, csb1));
            end else if (csb1 !== 1'b1 && step < 0) begin
                check_fail($sformatf("csb1 %b outside the read steps of a segment", csb1));
            end else if (csb1 !== 1'b1 && !needed) begin
                check_fail($sformatf("csb1 %b in read step %0d, which needs no %s lanes",
                                     csb1, step, check_high ? "high" : "low"));
            end
        end
    end

endmodule
