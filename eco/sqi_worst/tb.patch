--- a/tb/csr_host.sv
+++ b/tb/csr_host.sv
@@ -35,6 +35,7 @@
     int  last_latency;
     int  max_latency;
     real ack_time;
+    real request_edge;
     bit  monitor_on;
     bit  sample_ack;
     real last_edge;
@@ -46,6 +47,7 @@
         last_latency = 0;
         max_latency  = 0;
         ack_time     = 0.0;
+        request_edge = 0.0;
         monitor_on   = 0;
         sample_ack   = 0;
         last_edge    = 0.0;
@@ -233,8 +235,10 @@
         end
     endtask
 
+    // request_edge is the edge that first samples csr_req high
     task automatic request(input bit write, input logic [7:0] addr, input logic [15:0] wdata);
         align();
+        request_edge = last_edge + 40.0;
         csr_write = write;
         csr_addr  = addr;
         csr_wdata = wdata;
--- a/tb/ojai_dfe_tb.sv
+++ b/tb/ojai_dfe_tb.sv
@@ -10,18 +10,19 @@
     // ------------------------------------------------------------------------
     // Register map
     // ------------------------------------------------------------------------
-    localparam logic [7:0] ADDR_ID       = 8'h00;
-    localparam logic [7:0] ADDR_FREEZE   = 8'h01;
-    localparam logic [7:0] ADDR_STEP     = 8'h02;
-    localparam logic [7:0] ADDR_STATUS   = 8'h03;
-    localparam logic [7:0] ADDR_SQI_LAST = 8'h04;
-    localparam logic [7:0] ADDR_OFFSET   = 8'h08;
-    localparam logic [7:0] ADDR_H0       = 8'h10;
-    localparam logic [7:0] ADDR_H1       = 8'h11;
-    localparam logic [7:0] ADDR_H2       = 8'h12;
-    localparam logic [7:0] ADDR_TAIL     = 8'h18;
-    localparam logic [7:0] ADDR_ECHO     = 8'h40;
-    localparam logic [7:0] ADDR_RESET    = 8'hFF;
+    localparam logic [7:0] ADDR_ID        = 8'h00;
+    localparam logic [7:0] ADDR_FREEZE    = 8'h01;
+    localparam logic [7:0] ADDR_STEP      = 8'h02;
+    localparam logic [7:0] ADDR_STATUS    = 8'h03;
+    localparam logic [7:0] ADDR_SQI_LAST  = 8'h04;
+    localparam logic [7:0] ADDR_SQI_WORST = 8'h05;
+    localparam logic [7:0] ADDR_OFFSET    = 8'h08;
+    localparam logic [7:0] ADDR_H0        = 8'h10;
+    localparam logic [7:0] ADDR_H1        = 8'h11;
+    localparam logic [7:0] ADDR_H2        = 8'h12;
+    localparam logic [7:0] ADDR_TAIL      = 8'h18;
+    localparam logic [7:0] ADDR_ECHO      = 8'h40;
+    localparam logic [7:0] ADDR_RESET     = 8'hFF;
 
     localparam logic [15:0] FREEZE_RESET = 16'h0007;
     localparam logic [15:0] STEP_RESET   = 16'h0444;
@@ -218,7 +219,7 @@
     endfunction
 
     function automatic bit is_mapped(input logic [7:0] addr);
-        return addr <= ADDR_SQI_LAST || is_writable(addr);
+        return addr <= ADDR_SQI_WORST || is_writable(addr);
     endfunction
 
     function automatic logic [15:0] id_value();
@@ -547,8 +548,27 @@
     // ------------------------------------------------------------------------
     // Runs
     // ------------------------------------------------------------------------
+    // Accesses at random intervals, back to back one time in four, while the
+    // case plays
     task automatic run_workload();
-        run_case("workload", 1);
+        bit ok;
+        u_player.load("workload", ok);
+        if (!ok) return;
+        full_reset();
+        fork
+            u_player.play();
+            begin
+                preamble();
+                while (!u_player.finished) begin
+                    u_host.wait_cycles(($urandom_range(0, 3) == 0) ? 0 : $urandom_range(1, 24));
+                    if (!u_player.finished) traffic_access("access in traffic");
+                end
+            end
+        join
+        settle_and_check_status();
+        check_worst("SQI_WORST after the case");
+        check_latency(1);
+        check_read_windows();
     endtask
 
     task automatic run_gaps();
@@ -779,10 +799,12 @@
         join
         settle_and_check_status();
         check_latency(0);
+        worst_over_rx_reset();
     endtask
 
     task automatic run_reg_reset();
         run_case("reg_reset", 0);
+        worst_over_reg_reset();
     endtask
 
     // ------------------------------------------------------------------------
@@ -1383,6 +1405,554 @@
         u_host.write(ADDR_OFFSET, 16'h0155);
         u_host.check(ADDR_OFFSET, 16'h0155 > largest ? 16'(largest) : 16'h0155, "OFFSET");
         u_host.check(ADDR_ID, id_value(), "ID");
+        check_map_in_traffic();
+    endtask
+
+    // ------------------------------------------------------------------------
+    // SQI_WORST read windows
+    // ------------------------------------------------------------------------
+    // The ports do not show the cycle in which an access lands, so every read
+    // of SQI_WORST is checked against each landing that the handshake allows.
+    // worst_from holds the cycles in which the last read may have landed,
+    // given every value read so far. A read that lands in cycle c returns the
+    // largest valid sqi_mse from that landing up to c - 1, so the block of
+    // the landing cycle opens the next window, and an rx reset empties it.
+    int worst_from [$];
+    int worst_reads;
+    int worst_resolved;
+    int worst_position [0:1];
+
+    initial begin
+        worst_from.push_back(0);
+        worst_reads       = 0;
+        worst_resolved    = 0;
+        worst_position[0] = 0;
+        worst_position[1] = 0;
+    end
+
+    // Start of a cycle, as recorded or, for a later cycle, as predicted
+    function automatic real edge_of(input int cycle);
+        if (cycle <= u_monitor.cycle) return u_monitor.edge_time[cycle];
+        return u_monitor.edge_time[u_monitor.cycle] + real'(cycle - u_monitor.cycle) * period_ns;
+    endfunction
+
+    // First cycle that starts after a time
+    function automatic int cycle_after(input real time_ns);
+        int cycle;
+        cycle = u_monitor.cycle;
+        while (cycle > 0 && edge_of(cycle - 1) > time_ns) cycle--;
+        while (edge_of(cycle) <= time_ns) cycle++;
+        return cycle;
+    endfunction
+
+    // port_req rises on the edge after request_edge. The access is performed
+    // once the request has passed the two synchronizer flops, and rx_ack
+    // rises on the fourth rx_clk edge after port_req, which leaves the cycles
+    // that start on the second and the third.
+    function automatic void landing_range(input real request_edge, output int first, output int last);
+        first = cycle_after(request_edge + 40.0) + 1;
+        last  = first + 1;
+    endfunction
+
+    // Whole cycles between two times, for an access that met a reset
+    function automatic void cycles_between(input real from_ns, input real to_ns, output int first, output int last);
+        first = cycle_after(from_ns);
+        last  = cycle_after(to_ns) - 2;
+    endfunction
+
+    function automatic int worst_in(input int first, input int last);
+        int largest;
+        largest = 0;
+        for (int cycle = last; cycle >= first; cycle--) begin
+            if (u_monitor.reset_at[cycle]) break;
+            if (u_monitor.valid_at[cycle] && u_monitor.sqi_at[cycle] > largest) begin
+                largest = u_monitor.sqi_at[cycle];
+            end
+        end
+        return largest;
+    endfunction
+
+    // Landings from first to last that return value after one of the starts
+    function automatic void worst_landings(input int starts [$], input int first, input int last, input int value,
+                                           output int landings [$]);
+        landings.delete();
+        for (int landing = first; landing <= last; landing++) begin
+            foreach (starts[index]) begin
+                if (starts[index] < landing && worst_in(starts[index], landing - 1) == value) begin
+                    landings.push_back(landing);
+                    break;
+                end
+            end
+        end
+    endfunction
+
+    function automatic string worst_choices(input int starts [$], input int first, input int last);
+        int    values [$];
+        string text;
+        for (int landing = first; landing <= last; landing++) begin
+            foreach (starts[index]) begin
+                int  value;
+                bit  listed;
+                if (starts[index] >= landing) continue;
+                value  = worst_in(starts[index], landing - 1);
+                listed = 0;
+                foreach (values[other]) listed |= (values[other] == value);
+                if (!listed) values.push_back(value);
+            end
+        end
+        text = "";
+        foreach (values[index]) begin
+            text = {text, (index == 0) ? "" : " or ", $sformatf("%0d", values[index])};
+        end
+        return text;
+    endfunction
+
+    function automatic void worst_read(input int first, input int last, input logic [15:0] value, input string label);
+        int landings [$];
+        worst_landings(worst_from, first, last, int'(value), landings);
+        worst_reads++;
+        if (landings.size() == 0) begin
+            fail($sformatf("%s: SQI_WORST read %0d, expected %s for a landing in cycles %0d to %0d",
+                           label, value, worst_choices(worst_from, first, last), first, last));
+            for (int landing = first; landing <= last; landing++) begin
+                landings.push_back(landing);
+            end
+        end else if (landings.size() == 1) begin
+            worst_resolved++;
+        end
+        worst_from = landings;
+    endfunction
+
+    task automatic read_worst(input string label, output logic [15:0] value);
+        int first;
+        int last;
+        u_host.read(ADDR_SQI_WORST, value);
+        landing_range(u_host.request_edge, first, last);
+        worst_read(first, last, value, label);
+        if (worst_from.size() == 1) begin
+            worst_position[worst_from[0] - first]++;
+        end
+    endtask
+
+    task automatic check_worst(input string label);
+        logic [15:0] value;
+        read_worst(label, value);
+    endtask
+
+    // A request raised while the reg side still sees a reset is sent only
+    // once it has ended, so the read lands after csr_req is sampled high and
+    // before csr_ack rises, with no closer bound
+    task automatic check_worst_late(input string label);
+        logic [15:0] value;
+        int          first;
+        int          last;
+        u_host.read(ADDR_SQI_WORST, value);
+        cycles_between(u_host.request_edge, u_host.ack_time - 39.0, first, last);
+        worst_read(first, last, value, label);
+    endtask
+
+    // Last valid sqi_mse before a cycle since the rx reset, -1 for none
+    function automatic int last_block(input int landing);
+        for (int cycle = landing - 1; cycle >= 0; cycle--) begin
+            if (u_monitor.reset_at[cycle]) return -1;
+            if (u_monitor.valid_at[cycle]) return u_monitor.sqi_at[cycle];
+        end
+        return -1;
+    endfunction
+
+    // STATUS or SQI_LAST read in traffic
+    task automatic check_port_register(input logic [7:0] addr, input string label);
+        logic [15:0] value;
+        int          first;
+        int          last;
+        bit          matched;
+        u_host.read(addr, value);
+        landing_range(u_host.request_edge, first, last);
+        matched = 0;
+        for (int landing = first; landing <= last; landing++) begin
+            int block;
+            block = last_block(landing);
+            if (addr == ADDR_STATUS && value == {15'd0, block >= 0}) matched = 1;
+            if (addr == ADDR_SQI_LAST && int'(value) == ((block < 0) ? 0 : block)) matched = 1;
+        end
+        if (!matched) begin
+            fail($sformatf("%s: read 0x%02h gave 0x%04h, last blocks before cycles %0d and %0d are %0d and %0d",
+                           label, addr, value, first, last, last_block(first), last_block(last)));
+        end
+    endtask
+
+    // One access of the mix that runs with traffic
+    task automatic traffic_access(input string label);
+        int choice;
+        choice = $urandom_range(0, 19);
+        if (choice < 12) begin
+            check_worst(label);
+        end else if (choice < 14) begin
+            u_host.write(ADDR_SQI_WORST, 16'($urandom()));
+        end else if (choice < 16) begin
+            check_port_register(ADDR_SQI_LAST, label);
+        end else if (choice < 18) begin
+            check_port_register(ADDR_STATUS, label);
+        end else begin
+            u_host.check(8'($urandom_range(ADDR_SQI_WORST + 1, ADDR_OFFSET - 1)), 16'h0000, {label, ", unmapped address"});
+        end
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Planned traffic
+    // ------------------------------------------------------------------------
+    // Random blocks with eq_valid set only where a test asks for a valid
+    // block on the ports. The filler is set half a nanosecond after the edge,
+    // ahead of the player.
+    localparam int PLAN_CYCLES = 32768;
+    localparam int PLAN_AHEAD  = 24;
+
+    bit plan_on;
+    bit plan_valid [0:PLAN_CYCLES-1];
+
+    initial begin
+        plan_on = 0;
+        forever begin
+            @(posedge rx_clk);
+            #0.5ns;
+            if (plan_on) begin
+                u_player.filler      = u_player.random_block();
+                u_player.filler[120] = plan_valid[u_monitor.cycle];
+            end
+        end
+    end
+
+    task automatic start_plan();
+        foreach (plan_valid[cycle]) plan_valid[cycle] = 0;
+        u_player.filler      = '0;
+        u_player.filler_mode = u_player.FILL_FIXED;
+        plan_on = 1;
+    endtask
+
+    task automatic stop_plan();
+        plan_on = 0;
+        u_player.filler_mode = u_player.FILL_ZERO;
+    endtask
+
+    // Valid blocks on the ports in cycles first to last
+    function automatic void plan_blocks(input int first, input int last);
+        for (int cycle = first; cycle <= last; cycle++) begin
+            if (cycle - LATENCY <= u_monitor.cycle + 1) begin
+                fail($sformatf("block for cycle %0d planned too late", cycle));
+            end else begin
+                plan_valid[cycle - LATENCY] = 1;
+            end
+        end
+    endfunction
+
+    // A run of valid blocks, from about one latency on. Returns once passed
+    // of them have been on the ports.
+    task automatic pass_blocks(input int count, input int passed);
+        int first;
+        first = u_monitor.cycle + LATENCY + 3;
+        plan_blocks(first, first + count - 1);
+        while (u_monitor.cycle <= first + passed) @(posedge rx_clk);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Reads on a valid block, and back-to-back reads
+    // ------------------------------------------------------------------------
+    // Both cycles in which the first read may land carry a valid block, and
+    // no other block is near, so the value read shows where it landed. Two
+    // reads follow back to back, the second over a window with no block.
+    task automatic check_read_windows();
+        int on_block;
+        on_block = 0;
+        start_plan();
+        u_host.wait_cycles(PLAN_AHEAD);
+        check_worst("planned traffic");
+        for (int trial = 0; trial < 6; trial++) begin
+            logic [15:0] value;
+            int          first;
+            int          last;
+            u_host.align();
+            landing_range($realtime - 1.0 + 40.0 * (PLAN_AHEAD + 1), first, last);
+            plan_blocks(first, last);
+            u_host.wait_cycles(PLAN_AHEAD);
+            read_worst("read on a valid block", value);
+            if (worst_from.size() == 1 && u_monitor.valid_at[worst_from[0]]) on_block++;
+            check_worst("back-to-back read after a valid block");
+            check_worst("back-to-back read with no valid block");
+        end
+        stop_plan();
+        $display("SQI_WORST reads resolved onto a valid block: %0d of 6", on_block);
+        if (on_block == 0) begin
+            fail("no read of SQI_WORST was seen to land on a valid block");
+        end
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Register map in traffic
+    // ------------------------------------------------------------------------
+    task automatic check_map_in_traffic();
+        start_plan();
+        check_worst("register map in traffic");
+        pass_blocks(20, 20);
+        for (int addr = ADDR_STATUS; addr < ADDR_OFFSET; addr++) begin
+            if (addr == ADDR_SQI_WORST) begin
+                check_worst("SQI_WORST in the register map");
+            end else if (addr > ADDR_SQI_WORST) begin
+                u_host.check(8'(addr), 16'h0000, "unmapped address in traffic");
+            end else begin
+                check_port_register(8'(addr), "register map in traffic");
+            end
+        end
+        pass_blocks(20, 10);
+        u_host.write(ADDR_SQI_WORST, {8'hFF, ~ADDR_SQI_WORST});
+        pass_blocks(20, 20);
+        check_worst("SQI_WORST after a write");
+        stop_plan();
+    endtask
+
+    // ------------------------------------------------------------------------
+    // SQI_WORST over rx resets
+    // ------------------------------------------------------------------------
+    // Blocks have reached the register before each reset and more are in
+    // flight, so a register that kept its value would read above 0.
+    int held_repeated;
+    int held_first;
+
+    task automatic worst_over_rx_reset();
+        held_repeated = 0;
+        held_first    = 0;
+        start_plan();
+        check_worst("before the rx resets");
+
+        // Read in the first reg_clk cycle after an rx reset
+        pass_blocks(40, 20);
+        rx_reset_pulse(RX_RESET_REG_CYCLES);
+        check_worst_late("first read after an rx reset");
+
+        // Read held through an rx reset, from the request to the acknowledge
+        for (int trial = 0; trial < 6; trial++) begin
+            real offset;
+            real length;
+            offset = 45.0 * real'(trial) + real'($urandom_range(0, 400)) / 10.0;
+            length = (trial % 2 == 0) ? 2.0 : 120.0;
+            pass_blocks(30, 20);
+            held_worst_read(offset, length);
+        end
+        $display("SQI_WORST reads held through an rx reset: %0d performed again after it, %0d acknowledged before it",
+                 held_repeated, held_first);
+        if (held_repeated == 0) begin
+            fail("no read of SQI_WORST was performed again after an rx reset");
+        end
+
+        // Write to 0x05 in the first reg_clk cycle after an rx reset
+        pass_blocks(40, 20);
+        rx_reset_pulse(RX_RESET_REG_CYCLES);
+        u_host.write(ADDR_SQI_WORST, 16'hFFFF);
+        pass_blocks(20, 20);
+        check_worst("read after a write to 0x05 after an rx reset");
+        stop_plan();
+    endtask
+
+    task automatic held_worst_read(input real offset_ns, input real length_ns);
+        logic [15:0] value;
+        int          first;
+        int          last;
+        string       label;
+        label = $sformatf("read of SQI_WORST, rx reset %0.1f ns after the request for %0.0f ns", offset_ns, length_ns);
+        u_host.align();
+        fork
+            u_host.read(ADDR_SQI_WORST, value);
+            rx_pulse_at($realtime + offset_ns, length_ns);
+        join
+        if (acknowledged_first()) begin
+            landing_range(u_host.request_edge, first, last);
+            held_first++;
+        end else begin
+            cycles_between(reset_fall_time + length_ns, u_host.ack_time - 39.0, first, last);
+            held_repeated++;
+        end
+        worst_read(first, last, value, label);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // SQI_WORST over reg resets
+    // ------------------------------------------------------------------------
+    // Reads at a reg reset by where they landed: before the fall, in the
+    // first, second or third cycle after it, after the reset, not resolved
+    int reset_landings [0:5];
+
+    localparam int EARLY_TRIALS = 18;
+
+    initial begin
+        foreach (reset_landings[index]) reset_landings[index] = 0;
+    end
+
+    task automatic reg_reset_in_traffic();
+        pass_blocks(40, 30);
+        u_host.align();
+        reg_rst_n = 0;
+        u_host.wait_cycles(3);
+        reg_rst_n = 1;
+        shadow_reg_reset();
+    endtask
+
+    task automatic worst_over_reg_reset();
+        int outcome;
+        int landing;
+        bit shown;
+        int early_shown [0:2];
+        int early_unclear;
+
+        start_plan();
+        check_worst("before the reg resets");
+
+        // Read, then a write to 0x05, in the first reg_clk cycle after a reg reset
+        reg_reset_in_traffic();
+        check_worst_late("first read after a reg reset");
+        reg_reset_in_traffic();
+        u_host.write(ADDR_SQI_WORST, 16'hFFFF);
+        check_worst("read after a write to 0x05 after a reg reset");
+
+        // Read of SQI_WORST at a reg reset
+        for (int trial = 0; trial < 8; trial++) begin
+            read_at_reg_reset(trial % 4, outcome, landing, shown);
+            reset_landings[outcome]++;
+        end
+        $display("SQI_WORST reads at a reg reset: %0d before the fall, %0d, %0d and %0d in the first three rx_clk cycles after it, %0d after the reset, %0d not resolved",
+                 reset_landings[0], reset_landings[1], reset_landings[2], reset_landings[3], reset_landings[4],
+                 reset_landings[5]);
+        for (int index = 1; index <= 3; index++) begin
+            if (reset_landings[index] == 0) begin
+                fail($sformatf("no read of SQI_WORST landed in rx_clk cycle %0d after reg_rst_n fell", index));
+            end
+        end
+
+        // Read landed before the fall, not yet acknowledged
+        foreach (early_shown[index]) early_shown[index] = 0;
+        early_unclear = 0;
+        for (int trial = 0; trial < EARLY_TRIALS; trial++) begin
+            read_at_reg_reset(4 + trial % 9, outcome, landing, shown);
+            if (!shown) early_unclear++;
+            else        early_shown[(outcome == 0) ? landing : 2]++;
+        end
+        stop_plan();
+        $display("SQI_WORST reads landed before a reg reset that fell 4 to 12 rx_clk cycles after port_req: %0d trials, %0d restarted at the landing (%0d from the second rx_clk edge after port_req, %0d from the third, %0d either), %0d not told apart from a read that kept the register",
+                 EARLY_TRIALS, early_shown[0] + early_shown[1] + early_shown[2], early_shown[0], early_shown[1],
+                 early_shown[2], early_unclear);
+        if (early_shown[0] + early_shown[1] + early_shown[2] == 0) begin
+            fail("no read of SQI_WORST was seen to land before reg_rst_n fell");
+        end
+    endtask
+
+    function automatic real pick_fall(input int cycle, input real port_edge);
+        real start;
+        start = edge_of(cycle);
+        repeat (100) begin
+            real fall;
+            real grid;
+            fall = start + 1.5 + (period_ns - 3.0) * real'($urandom_range(0, 1000)) / 1000.0;
+            grid = fall - port_edge;
+            grid = grid - 20.0 * $floor(grid / 20.0 + 0.5);
+            if (fall > port_edge + 1.5 && (grid > 1.5 || grid < -1.5)) return fall;
+        end
+        fail($sformatf("no time in cycle %0d for reg_rst_n to fall clear of both clocks", cycle));
+        return start + period_ns / 2.0;
+    endfunction
+
+    // reg_rst_n falls in the rx_clk cycle that comes placement cycles after
+    // the one in which port_req rises. Up to the third, the read lands before
+    // the fall or in one of the first three cycles after it, or, if it was
+    // due in the fourth, only after the reset. From the fourth on, it has
+    // landed before the fall while csr_ack has not yet risen, so the request
+    // is performed twice. Ten valid blocks come just ahead of the earlier
+    // landing cycle, which carries one more, so the value shows which of
+    // these took place. For a fall from the fourth cycle, one block follows
+    // the landing and one comes while the rx side sees the reset, and the
+    // repeated read must count both. The ports are quiet otherwise until the
+    // read is acknowledged.
+    task automatic read_at_reg_reset(input int placement, output int outcome, output int landed_at,
+                                     output bit restart_shown);
+        logic [15:0] value;
+        real         port_edge;
+        real         fall;
+        real         release_time;
+        int          first;
+        int          last;
+        int          fall_in;
+        int          fall_cycle;
+        int          final_first;
+        int          final_last;
+        int          previous [$];
+        int          feasible [$];
+        int          kept [$];
+        int          found;
+
+        // Blocks and fall time
+        u_host.align();
+        port_edge = $realtime - 1.0 + 40.0 * (PLAN_AHEAD + 2);
+        landing_range(port_edge - 40.0, first, last);
+        fall_in = cycle_after(port_edge) - 1 + placement;
+        plan_blocks(first - 12, first - 3);
+        plan_blocks(first, first);
+        if (placement >= 4) begin
+            plan_blocks(last + 2, last + 2);
+            plan_blocks(fall_in + 4, fall_in + 4);
+        end
+        fall = pick_fall(fall_in, port_edge);
+        u_host.wait_cycles(PLAN_AHEAD);
+
+        fork
+            u_host.read(ADDR_SQI_WORST, value);
+            begin
+                #((fall - $realtime) * 1ns);
+                reg_rst_n = 0;
+                repeat (3) @(posedge reg_clk);
+                #1ns;
+                reg_rst_n = 1;
+                release_time = $realtime;
+            end
+        join
+        shadow_reg_reset();
+        if (u_host.ack_time < fall) begin
+            fail($sformatf("read of SQI_WORST acknowledged at %0.1f ns, before reg_rst_n fell at %0.1f ns",
+                           u_host.ack_time, fall));
+        end
+
+        // A landing before the fall or in its first three cycles restarts the
+        // window there, and a later one waits for the reset to end
+        fall_cycle = cycle_after(fall);
+        cycles_between(release_time, u_host.ack_time - 39.0, final_first, final_last);
+        previous = worst_from;
+        feasible.delete();
+        found     = 0;
+        outcome   = 5;
+        landed_at = -1;
+        for (int landing = first; landing <= last; landing++) begin
+            int starts [$];
+            int landings [$];
+            if (landing <= fall_cycle + 1) starts.push_back(landing);
+            else                           starts = previous;
+            worst_landings(starts, final_first, final_last, int'(value), landings);
+            if (landings.size() > 0) begin
+                found++;
+                outcome   = (landing > fall_cycle + 1) ? 4 : (landing < fall_cycle - 1) ? 0 : landing - fall_cycle + 2;
+                landed_at = landing - first;
+                foreach (landings[index]) feasible.push_back(landings[index]);
+            end
+        end
+        worst_reads++;
+        if (found == 0) begin
+            fail($sformatf("read of SQI_WORST at a reg reset in cycle %0d: read %0d, landing due in cycle %0d or %0d",
+                           fall_cycle - 1, value, first, last));
+            for (int landing = final_first; landing <= final_last; landing++) feasible.push_back(landing);
+        end
+        if (found != 1) outcome = 5;
+
+        // Shown only when a register left as it was could not give the value
+        worst_landings(previous, final_first, final_last, int'(value), kept);
+        restart_shown = found > 0 && kept.size() == 0;
+
+        worst_from = feasible;
+        u_host.wait_cycles(4);
     endtask
 
     // ------------------------------------------------------------------------
@@ -1416,6 +1986,10 @@
         end
         $display("csr_ack after the request edge: rise %0d to %0d, fall %0d to %0d reg_clk edges, %0d accesses timed",
                  u_host.rise_min, u_host.rise_max, u_host.fall_min, u_host.fall_max, u_host.timed_accesses);
+        if (worst_reads > 0) begin
+            $display("SQI_WORST: %0d reads checked, %0d landings resolved, %0d in the cycle from the second rx_clk edge after port_req and %0d from the third",
+                     worst_reads, worst_resolved, worst_position[0], worst_position[1]);
+        end
         $display("%s: %0d cases, %0d cycles compared, %0d register accesses, %0d errors, %0.1f us, edge spacing %0.3f ns",
                  test, cases_run, compared, u_host.accesses, total_errors(), $realtime / 1000.0, u_monitor.closest);
         if (total_errors() == 0) begin
--- a/tb/port_monitor.sv
+++ b/tb/port_monitor.sv
@@ -14,7 +14,8 @@
     input  logic [15:0]  sqi_mse
 );
 
-    localparam int SQI_MAX = 40322;
+    localparam int SQI_MAX       = 40322;
+    localparam int RECORD_CYCLES = 32768;
 
     real period_ns;
     bit  enabled;
@@ -25,15 +26,27 @@
     real reg_edge;
     real closest;
 
+    // Cycle record. Cycle n starts on the nth rising edge of rx_clk, and is
+    // marked in reset when rx_rst_n was low at any time up to its sample, so
+    // that pulses shorter than a cycle count too.
+    int  cycle;
+    real edge_time [0:RECORD_CYCLES-1];
+    bit  valid_at  [0:RECORD_CYCLES-1];
+    int  sqi_at    [0:RECORD_CYCLES-1];
+    bit  reset_at  [0:RECORD_CYCLES-1];
+    bit  rx_low_since;
+
     initial begin
-        period_ns = 13.333;
-        enabled   = 0;
-        errors    = 0;
-        released  = 0;
-        last_sqi  = 0;
-        rx_edge   = -100.0;
-        reg_edge  = -100.0;
-        closest   = 100.0;
+        period_ns    = 13.333;
+        enabled      = 0;
+        errors       = 0;
+        released     = 0;
+        last_sqi     = 0;
+        rx_edge      = -100.0;
+        reg_edge     = -100.0;
+        closest      = 100.0;
+        cycle        = -1;
+        rx_low_since = 0;
     end
 
     function automatic void fail(input string text);
@@ -51,11 +64,21 @@
     initial begin
         forever begin
             @(posedge rx_clk);
+            cycle++;
+            if (cycle >= RECORD_CYCLES) begin
+                fail("cycle record full");
+                cycle = RECORD_CYCLES - 1;
+            end
+            edge_time[cycle] = $realtime;
             #((period_ns - 1.0) * 1ns);
             if (!rx_rst_n) begin
                 released = 0;
                 last_sqi = 0;
             end
+            reset_at[cycle] = rx_low_since || !rx_rst_n;
+            valid_at[cycle] = rx_rst_n && dec_valid === 1'b1;
+            sqi_at[cycle]   = valid_at[cycle] ? int'(sqi_mse) : 0;
+            rx_low_since    = 0;
             if (enabled) begin
                 if (!rx_rst_n && (dec_valid !== 1'b0 || dec_symbol !== '0 || sqi_mse !== '0)) begin
                     fail("outputs not quiet during rx reset");
@@ -82,6 +105,10 @@
         end
     end
 
+    always @(negedge rx_rst_n) begin
+        rx_low_since = 1;
+    end
+
     // ------------------------------------------------------------------------
     // Clock edge spacing
     // ------------------------------------------------------------------------
