--- a/tb/csr_host.sv
+++ b/tb/csr_host.sv
@@ -22,9 +22,12 @@
     // Rising edges of reg_clk from the edge that first samples csr_req high
     // to the rise of csr_ack, and from the edge that first samples it low to
     // the fall. Accesses within RESET_CLEAR_EDGES of a reset pin are not timed.
+    // After an rx reset the rx side takes no request until it has seen the
+    // reg side leave the reset, which holds off the first one about three
+    // edges longer than the reg side's own view of the reset.
     localparam int ACK_RISE_EDGES    = 6;
     localparam int ACK_FALL_EDGES    = 4;
-    localparam int RESET_CLEAR_EDGES = 4;
+    localparam int RESET_CLEAR_EDGES = 7;
 
     // Reads carry this on csr_wdata, so that a read taken as a write shows
     localparam logic [15:0] READ_FILLER = 16'hA5C3;
--- a/tb/ojai_dfe_tb.sv
+++ b/tb/ojai_dfe_tb.sv
@@ -125,11 +125,11 @@
     // so the reg_clk edges drift slowly against rx_clk. They start 2 ns from an
     // rx_clk edge on the side away from the drift, which keeps them 1 ns clear
     // for about 3,600 reg_clk cycles.
-    function automatic real reg_phase(input real period);
+    function automatic real reg_phase(input real period, input real reg_period = 40.0);
         real half;
         real drift;
         half  = period / 2.0;
-        drift = 40.0 - half * $floor(40.0 / half + 0.5);
+        drift = reg_period - half * $floor(reg_period / half + 0.5);
         return (drift >= 0.0) ? half + 2.0 : 2.0 * half - 2.0;
     endfunction
 
@@ -177,12 +177,32 @@
         end
     end
 
+    // reg_clk toggles every 20 ns from reg_start_ns until set_reg_period
+    // gives it a new period from a later toggle, the anchor
+    real    reg_half_ns;
+    real    reg_anchor_ns;
+    longint reg_anchor_toggle;
+    longint reg_toggle;
+
+    initial begin
+        reg_half_ns       = 20.0;
+        reg_anchor_ns     = 0.0;
+        reg_anchor_toggle = 64'h7FFF_FFFF_FFFF_FFFF;
+        reg_toggle        = -1;
+    end
+
+    function automatic real reg_toggle_ns(input longint toggle);
+        if (toggle < reg_anchor_toggle) return reg_start_ns + real'(toggle) * 20.0;
+        return reg_anchor_ns + real'(toggle - reg_anchor_toggle) * reg_half_ns;
+    endfunction
+
     initial begin
         reg_clk = 0;
         #0.001ns;
         for (longint toggle = 0; ; toggle++) begin
-            #((reg_start_ns + real'(toggle) * 20.0 - $realtime) * 1ns);
-            reg_clk = (toggle % 2 == 0);
+            #((reg_toggle_ns(toggle) - $realtime) * 1ns);
+            reg_clk    = (toggle % 2 == 0);
+            reg_toggle = toggle;
         end
     end
 
@@ -193,7 +213,7 @@
         #0.001ns;
         for (longint toggle = 0; ; toggle++) begin
             real edge_ns;
-            edge_ns = reg_start_ns + real'(toggle) * 20.0;
+            edge_ns = reg_toggle_ns(toggle);
             #((edge_ns - 1.0 - $realtime) * 1ns);
             #((edge_ns - reg_lead_ns - $realtime) * 1ns);
             reg_clk_port = (toggle % 2 == 0);
@@ -223,7 +243,7 @@
     initial begin
         errors        = 0;
         windows       = 4;
-        revision      = 16'h0021;
+        revision      = 16'h0022;
         cases_run     = 0;
         compared      = 0;
         rx_rst_n      = 1;
@@ -1433,6 +1453,233 @@
             position++;
         end
         check_config("configuration kept over rx resets");
+
+        requests_through_short_resets();
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Requests held through a short rx reset
+    // ------------------------------------------------------------------------
+    // Even symbols carry the H0 level and odd symbols 0, with no transmit
+    // symbols, so after an rx reset every slicer error is 0 and no coefficient
+    // moves. Once H1 is written, the error of an odd symbol is -(H1 + T[13] +
+    // T[15] + T[17] + T[19]), and these five adapt as one while H2 and the
+    // even tail taps stay 0. Block b takes the coefficients held in cycle b+5
+    // and reaches sqi_mse in cycle b+58, so a write that lands in cycle t
+    // first shows on sqi_mse in cycle t+54 (SHOW_DELAY), and H1 then stays
+    // SHORT_H1 above T[13]. An earlier landing of the same request shows on
+    // sqi_mse that much earlier, and a second landing after adaptation has
+    // started rewinds H1 alone.
+    localparam logic [15:0] SHORT_FREEZE = 16'h0004;
+    localparam logic [15:0] SHORT_STEP   = 16'h0080;
+    localparam logic [15:0] SHORT_H1     = 16'h0511;
+    localparam int          SHOW_DELAY   = 54;
+
+    real short_lengths [6] = '{2.0, 10.6, 17.5, 24.0, 31.0, 40.0};
+
+    int short_writes;
+    int short_twice;
+    int short_position [0:1];
+
+    // Gives reg_clk a new period from the rising edge after next, placed
+    // against rx_clk as reg_phase places the first edge, which also restores
+    // the margin to the drift. Both generators have already scheduled the
+    // falling edge in between.
+    task automatic set_reg_period(input real period);
+        longint rise;
+        real    phase;
+        real    anchor;
+        u_host.align();
+        rise   = reg_toggle + 2;
+        phase  = reg_phase(period_ns, period);
+        anchor = phase + period_ns * $ceil((reg_toggle_ns(rise) - 5.0 - phase) / period_ns);
+        reg_anchor_ns     = anchor;
+        reg_half_ns       = period / 2.0;
+        reg_anchor_toggle = rise;
+        u_host.step();
+    endtask
+
+    task automatic short_traffic();
+        logic [123:0] block;
+        block = '0;
+        block[120] = 1'b1;
+        for (int lane = 0; lane < 10; lane += 2) begin
+            block[20 + 10 * lane +: 10] = 10'(H0_RESET >> 6);
+        end
+        u_player.filler      = block;
+        u_player.filler_mode = u_player.FILL_FIXED;
+    endtask
+
+    // The acknowledged access lands as landing_range gives, from the port_req
+    // rise that csr_ack follows. rx_ack rises at most four rx_clk cycles after
+    // port_req, and csr_ack three reg_clk edges after the first edge that
+    // samples it high.
+    function automatic void acknowledged_landing(input real ack_edge, input real reg_period,
+                                                 output int first, output int last);
+        real port_edge;
+        port_edge = ack_edge - reg_period * (3.0 + $ceil(4.0 * period_ns / reg_period));
+        first = cycle_after(port_edge) + 1;
+        last  = first + 1;
+    endfunction
+
+    // Raises the request just after reg_clk edge R-1, so that R0 samples it,
+    // and pulses rx_rst_n from fall_ns
+    task automatic short_reset_access(input bit write, input logic [7:0] addr, input logic [15:0] wdata,
+                                      input real fall_ns, input real length_ns, input string label,
+                                      output logic [15:0] rdata, output real ack_edge);
+        int rises;
+        rises = u_host.ack_rises;
+        u_host.request(write, addr, wdata);
+        pulse_busy = 1;
+        fork
+            rx_pulse_at(fall_ns, length_ns);
+        join_none
+        u_host.wait_ack(rdata);
+        ack_edge = u_host.last_edge;
+        #2ns;
+        u_host.drop_request();
+        u_host.wait_idle();
+        wait (!pulse_busy);
+        if (u_host.ack_rises - rises != 1) begin
+            fail($sformatf("%s: %0d acknowledges", label, u_host.ack_rises - rises));
+        end
+    endtask
+
+    // Fall time in the middle of one of the three rx_clk cycles from the one
+    // that holds edge R-1 or R0, taken from the next drive point
+    task automatic short_fall(input int edge_index, input int phase, input real reg_period,
+                              output real fall, output string place);
+        real edge_ns;
+        u_host.align();
+        edge_ns = $realtime - 1.0 + real'(edge_index + 1) * reg_period;
+        fall    = edge_of(cycle_after(edge_ns) - 1 + phase) + period_ns / 2.0;
+        place   = $sformatf("%0.1f ns after R%0d", fall - edge_ns, edge_index);
+    endtask
+
+    task automatic short_write(input real fall_ns, input real length_ns, input real reg_period, input string place,
+                               output string label);
+        logic [15:0] unused;
+        real         ack_edge;
+        int          first;
+        int          last;
+        int          shown;
+        int          reset_cycle;
+
+        label = $sformatf("write of H1, reg_clk %0.0f ns, rx reset of %0.1f ns %s", reg_period, length_ns, place);
+        short_reset_access(1, ADDR_H1, SHORT_H1, fall_ns, length_ns, label, unused, ack_edge);
+        acknowledged_landing(ack_edge, reg_period, first, last);
+        reset_cycle = cycle_after(reset_fall_time);
+        while (u_monitor.cycle <= last + SHOW_DELAY + 1) @(posedge rx_clk);
+
+        // First block with an error since the reset
+        shown = -1;
+        for (int cycle = reset_cycle; cycle <= last + SHOW_DELAY; cycle++) begin
+            if (u_monitor.valid_at[cycle] && u_monitor.sqi_at[cycle] != 0) begin
+                shown = cycle;
+                break;
+            end
+        end
+        short_writes++;
+        if (shown < 0) begin
+            fail($sformatf("%s: no landing seen on sqi_mse up to cycle %0d", label, last + SHOW_DELAY));
+        end else if (shown < first + SHOW_DELAY) begin
+            short_twice++;
+            fail($sformatf("%s: landed by cycle %0d, %0d cycles after rx_rst_n fell and %0d before the acknowledged landing in cycle %0d or %0d",
+                           label, shown - SHOW_DELAY, shown - SHOW_DELAY - reset_cycle,
+                           first - shown + SHOW_DELAY, first, last));
+        end else if (shown > last + SHOW_DELAY) begin
+            fail($sformatf("%s: landing seen in cycle %0d, after the acknowledged landing in cycle %0d or %0d",
+                           label, shown - SHOW_DELAY, first, last));
+        end else begin
+            short_position[shown - SHOW_DELAY - first]++;
+        end
+    endtask
+
+    // Read-back with the DFE group frozen
+    task automatic short_read_back(input string label);
+        logic [15:0] h1;
+        logic [15:0] t13;
+        logic [15:0] h2;
+        u_host.write(ADDR_FREEZE, SHORT_FREEZE | 16'h0002);
+        shadow_write(ADDR_FREEZE, SHORT_FREEZE | 16'h0002);
+        u_host.read(ADDR_H1, h1);
+        u_host.read(8'(ADDR_TAIL + 1), t13);
+        u_host.read(ADDR_H2, h2);
+        if (h1 - t13 != SHORT_H1 || h2 != 16'h0000) begin
+            fail($sformatf("%s: H1 0x%04h, T[13] 0x%04h, H2 0x%04h, expected H1 - T[13] = 0x%04h and H2 = 0 for one landing",
+                           label, h1, t13, h2, SHORT_H1));
+        end
+        u_host.write(ADDR_FREEZE, SHORT_FREEZE);
+        shadow_write(ADDR_FREEZE, SHORT_FREEZE);
+    endtask
+
+    task automatic short_read(input logic [7:0] addr, input logic [15:0] expected, input real fall_ns,
+                              input real length_ns, input real reg_period, input string place);
+        logic [15:0] data;
+        real         ack_edge;
+        string       label;
+        label = $sformatf("read of 0x%02h, reg_clk %0.0f ns, rx reset of %0.1f ns %s",
+                          addr, reg_period, length_ns, place);
+        short_reset_access(0, addr, u_host.READ_FILLER, fall_ns, length_ns, label, data, ack_edge);
+        if (data !== expected) begin
+            fail($sformatf("%s: read 0x%04h, expected 0x%04h", label, data, expected));
+        end
+    endtask
+
+    // At reg_clk 40 ns rx_rst_n falls between R-1 and R0, so port_req rises
+    // on R1, the second edge after the fall. At 120 ns it falls between R0
+    // and R1, and port_req rises on R1, the first edge after it.
+    task automatic requests_through_short_resets();
+        real   fall;
+        string place;
+        string label;
+
+        short_writes      = 0;
+        short_twice       = 0;
+        short_position[0] = 0;
+        short_position[1] = 0;
+        u_host.write(ADDR_STEP, SHORT_STEP);
+        shadow_write(ADDR_STEP, SHORT_STEP);
+        u_host.write(ADDR_FREEZE, SHORT_FREEZE);
+        shadow_write(ADDR_FREEZE, SHORT_FREEZE);
+        short_traffic();
+
+        // reg_clk 40 ns
+        set_reg_period(40.0);
+        for (int phase = 0; phase < 3; phase++) begin
+            foreach (short_lengths[index]) begin
+                short_fall(-1, phase, 40.0, fall, place);
+                short_write(fall, short_lengths[index], 40.0, place, label);
+                short_read_back(label);
+            end
+            short_fall(-1, phase, 40.0, fall, place);
+            short_read(ADDR_H1, 16'h0000, fall, 2.0, 40.0, place);
+            short_fall(-1, phase, 40.0, fall, place);
+            short_read(ADDR_STEP, SHORT_STEP, fall, 40.0, 40.0, place);
+        end
+
+        // reg_clk 120 ns, read-back at 40 ns
+        foreach (short_lengths[index]) begin
+            set_reg_period(120.0);
+            short_fall(0, index % 3, 120.0, fall, place);
+            short_write(fall, short_lengths[index], 120.0, place, label);
+            set_reg_period(40.0);
+            short_read_back(label);
+        end
+        set_reg_period(120.0);
+        for (int phase = 0; phase < 3; phase++) begin
+            short_fall(0, phase, 120.0, fall, place);
+            short_read(ADDR_H1, 16'h0000, fall, (phase == 1) ? 40.0 : 2.0, 120.0, place);
+        end
+        set_reg_period(40.0);
+        u_player.filler_mode = u_player.FILL_ZERO;
+
+        $display("Writes held through a short rx reset: %0d, %0d landed once (%0d in the earlier allowed cycle, %0d in the later), %0d landed before the acknowledged landing",
+                 short_writes, short_position[0] + short_position[1], short_position[0], short_position[1], short_twice);
+        if (short_writes == 0) begin
+            fail("no write was held through a short rx reset");
+        end
+        check_config("configuration kept over short rx resets");
     endtask
 
     // ------------------------------------------------------------------------
