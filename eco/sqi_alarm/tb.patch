--- a/tb/ojai_dfe_tb.sv
+++ b/tb/ojai_dfe_tb.sv
@@ -223,7 +223,7 @@
     initial begin
         errors        = 0;
         windows       = 4;
-        revision      = 16'h0020;
+        revision      = 16'h0021;
         cases_run     = 0;
         compared      = 0;
         rx_rst_n      = 1;
@@ -536,7 +536,7 @@
     task automatic settle_and_check_status();
         u_player.filler_mode = u_player.FILL_ZERO;
         repeat (DRAIN_CYCLES) @(posedge rx_clk);
-        u_host.check(ADDR_STATUS, {15'd0, u_monitor.released}, "STATUS");
+        check_status("STATUS");
         u_host.check(ADDR_SQI_LAST, 16'(u_monitor.last_sqi), "SQI_LAST");
     endtask
 
@@ -619,6 +619,7 @@
         check_worst("SQI_WORST after the case");
         check_latency(1);
         check_read_windows();
+        check_alarm_threshold();
     endtask
 
     task automatic run_gaps();
@@ -826,7 +827,7 @@
             begin
                 int adapt_from;
                 preamble();
-                u_host.check(ADDR_STATUS, 16'h0000, "STATUS after rx reset");
+                expect_status("STATUS after rx reset", 16'h0000);
                 u_host.check(ADDR_SQI_LAST, 16'h0000, "SQI_LAST after rx reset");
 
                 // LMS updates begin 8 cycles after the first valid block
@@ -859,12 +860,14 @@
         settle_and_check_status();
         check_latency(0);
         worst_over_rx_reset();
+        alarm_over_rx_reset();
         scan_hold();
     endtask
 
     task automatic run_reg_reset();
         run_case("reg_reset", 0);
         worst_over_reg_reset();
+        alarm_over_reg_reset();
         access_at_reg_release();
     endtask
 
@@ -1457,7 +1460,11 @@
         foreach (probes[index]) begin
             logic [7:0] addr;
             addr = probes[index];
-            u_host.check(addr, is_mapped(addr) ? reset_value(addr) : 16'h0000, "reset value");
+            if (addr == ADDR_STATUS) begin
+                expect_status("reset value", reset_value(addr));
+            end else begin
+                u_host.check(addr, is_mapped(addr) ? reset_value(addr) : 16'h0000, "reset value");
+            end
         end
 
         // A pattern unique to each address, upper byte all ones
@@ -1467,8 +1474,12 @@
         foreach (probes[index]) begin
             logic [7:0] addr;
             addr = probes[index];
-            u_host.check(addr, is_writable(addr) ? stored_value(addr, {8'hFF, ~addr}) : (is_mapped(addr) ? reset_value(addr) : 16'h0000),
-                         "address pattern");
+            if (addr == ADDR_STATUS) begin
+                expect_status("address pattern", reset_value(addr));
+            end else begin
+                u_host.check(addr, is_writable(addr) ? stored_value(addr, {8'hFF, ~addr}) : (is_mapped(addr) ? reset_value(addr) : 16'h0000),
+                             "address pattern");
+            end
         end
 
         // Field widths and OFFSET clamping
@@ -1498,6 +1509,7 @@
             check_landings();
         end
         check_release_probe();
+        check_alarm_registers();
     endtask
 
     // ------------------------------------------------------------------------
@@ -1662,13 +1674,16 @@
         int          first;
         int          last;
         bit          matched;
+        if (addr == ADDR_STATUS) begin
+            read_status(label, value);
+            return;
+        end
         u_host.read(addr, value);
         landing_range(u_host.request_edge, first, last);
         matched = 0;
         for (int landing = first; landing <= last; landing++) begin
             int block;
             block = last_block(landing);
-            if (addr == ADDR_STATUS && value == {15'd0, block >= 0}) matched = 1;
             if (addr == ADDR_SQI_LAST && int'(value) == ((block < 0) ? 0 : block)) matched = 1;
         end
         if (!matched) begin
@@ -1680,7 +1695,7 @@
     // One access of the mix that runs with traffic
     task automatic traffic_access(input string label);
         int choice;
-        choice = $urandom_range(0, 21);
+        choice = $urandom_range(0, 22);
         if (choice < 12) begin
             check_worst(label);
         end else if (choice < 14) begin
@@ -1693,6 +1708,8 @@
             u_host.check(ADDR_REVISION, revision, {label, ", REVISION"});
         end else if (choice < 21) begin
             u_host.write(ADDR_REVISION, 16'($urandom()));
+        end else if (choice < 22) begin
+            u_host.write(ADDR_STATUS, 16'($urandom()));
         end else begin
             u_host.check(8'($urandom_range(ADDR_REVISION + 1, ADDR_OFFSET - 1)), 16'h0000, {label, ", unmapped address"});
         end
@@ -1709,6 +1726,7 @@
 
     bit plan_on;
     bit plan_valid [0:PLAN_CYCLES-1];
+    int plan_sqi   [0:PLAN_CYCLES-1];
 
     initial begin
         plan_on = 0;
@@ -1716,7 +1734,10 @@
             @(posedge rx_clk);
             #0.5ns;
             if (plan_on) begin
-                u_player.filler      = u_player.random_block();
+                logic [123:0] block;
+                if (plan_sqi[u_monitor.cycle] >= 0) error_block(plan_sqi[u_monitor.cycle], block);
+                else                                block = u_player.random_block();
+                u_player.filler      = block;
                 u_player.filler[120] = plan_valid[u_monitor.cycle];
             end
         end
@@ -1724,6 +1745,7 @@
 
     task automatic start_plan();
         foreach (plan_valid[cycle]) plan_valid[cycle] = 0;
+        foreach (plan_sqi[cycle]) plan_sqi[cycle] = -1;
         u_player.filler      = '0;
         u_player.filler_mode = u_player.FILL_FIXED;
         plan_on = 1;
@@ -2310,6 +2332,520 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // SQI_ALARM read windows
+    // ------------------------------------------------------------------------
+    // STATUS reads are checked against every landing that the handshake
+    // allows, as SQI_WORST reads are. alarm_from holds the cycles in which
+    // the last read of STATUS may have landed. A read that lands in cycle c
+    // returns bit 1 set when a valid block of sqi_mse 4,096 or more reached
+    // the ports from that landing up to c - 1, with no rx reset since.
+    localparam int ALARM_LEVEL = 4096;
+
+    int alarm_from [$];
+    int status_reads;
+    int alarm_reads;
+
+    initial begin
+        alarm_from.push_back(0);
+        status_reads = 0;
+        alarm_reads  = 0;
+    end
+
+    function automatic bit alarm_in(input int first, input int last);
+        for (int cycle = last; cycle >= first; cycle--) begin
+            if (u_monitor.reset_at[cycle]) break;
+            if (u_monitor.valid_at[cycle] && u_monitor.sqi_at[cycle] >= ALARM_LEVEL) return 1;
+        end
+        return 0;
+    endfunction
+
+    function automatic logic [15:0] status_value(input int start, input int landing);
+        return {14'd0, alarm_in(start, landing - 1), last_block(landing) >= 0};
+    endfunction
+
+    // Landings from first to last that return value after one of the starts
+    function automatic void status_landings(input int starts [$], input int first, input int last,
+                                            input logic [15:0] value, output int found [$]);
+        found.delete();
+        for (int landing = first; landing <= last; landing++) begin
+            foreach (starts[index]) begin
+                if (starts[index] < landing && status_value(starts[index], landing) == value) begin
+                    found.push_back(landing);
+                    break;
+                end
+            end
+        end
+    endfunction
+
+    function automatic string status_choices(input int starts [$], input int first, input int last);
+        logic [15:0] values [$];
+        string       text;
+        for (int landing = first; landing <= last; landing++) begin
+            foreach (starts[index]) begin
+                logic [15:0] value;
+                bit          listed;
+                if (starts[index] >= landing) continue;
+                value  = status_value(starts[index], landing);
+                listed = 0;
+                foreach (values[other]) listed |= (values[other] == value);
+                if (!listed) values.push_back(value);
+            end
+        end
+        text = "";
+        foreach (values[index]) begin
+            text = {text, (index == 0) ? "" : " or ", $sformatf("0x%04h", values[index])};
+        end
+        return text;
+    endfunction
+
+    function automatic void status_read(input int first, input int last, input logic [15:0] value,
+                                        input string label);
+        int found [$];
+        status_landings(alarm_from, first, last, value, found);
+        status_reads++;
+        if (value[1]) alarm_reads++;
+        if (found.size() == 0) begin
+            fail($sformatf("%s: STATUS read 0x%04h, expected %s for a landing in cycles %0d to %0d",
+                           label, value, status_choices(alarm_from, first, last), first, last));
+            for (int landing = first; landing <= last; landing++) begin
+                found.push_back(landing);
+            end
+        end
+        alarm_from = found;
+    endfunction
+
+    task automatic read_status(input string label, output logic [15:0] value);
+        int first;
+        int last;
+        u_host.read(ADDR_STATUS, value);
+        landing_range(u_host.request_edge, first, last);
+        status_read(first, last, value, label);
+    endtask
+
+    task automatic check_status(input string label);
+        logic [15:0] value;
+        read_status(label, value);
+    endtask
+
+    // Also against a value that the stimulus fixes, whatever the landing
+    task automatic expect_status(input string label, input logic [15:0] expected);
+        logic [15:0] value;
+        read_status(label, value);
+        if (value !== expected) begin
+            fail($sformatf("%s: STATUS read 0x%04h, expected 0x%04h", label, value, expected));
+        end
+    endtask
+
+    // First access after a reset, with no closer bound on the landing
+    task automatic expect_status_late(input string label, input logic [15:0] expected);
+        logic [15:0] value;
+        int          first;
+        int          last;
+        u_host.read(ADDR_STATUS, value);
+        cycles_between(u_host.request_edge, u_host.ack_time - 39.0, first, last);
+        status_read(first, last, value, label);
+        if (value !== expected) begin
+            fail($sformatf("%s: STATUS read 0x%04h, expected 0x%04h", label, value, expected));
+        end
+    endtask
+
+    // A burst that the bench plans must hold a block at or above the level,
+    // or the reads after it would not test the alarm
+    function automatic void require_alarm(input int first, input int last, input string label);
+        if (!alarm_in(first, last)) begin
+            fail($sformatf("%s: no block of sqi_mse %0d or more in cycles %0d to %0d", label, ALARM_LEVEL,
+                           first, last));
+        end
+    endfunction
+
+    task automatic alarm_traffic(input int count, input int passed, input string label);
+        int first;
+        first = u_monitor.cycle + LATENCY + 3;
+        pass_blocks(count, passed);
+        require_alarm(first, first + passed - 1, label);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Blocks of a chosen squared error
+    // ------------------------------------------------------------------------
+    // With H0 at its reset value and every other coefficient at 0, the
+    // residual of a lane is its sample. A sample of e (e up to 64) or of
+    // 128 + e (65 to 127) then gives a slicer error of e, and a negative
+    // sample gives -e. sqi_mse is the sum of the ten squares over 4.
+    function automatic void lane_errors(input int target, output int errors [10]);
+        int rest;
+        rest = 4 * target;
+        foreach (errors[lane]) errors[lane] = 0;
+        for (int lane = 0; lane < 6; lane++) begin
+            while (errors[lane] < 127 && (errors[lane] + 1) * (errors[lane] + 1) <= rest) errors[lane]++;
+            rest -= errors[lane] * errors[lane];
+        end
+
+        // The last four lanes take the rest exactly, or up to 3 over it
+        for (int a = 0; a <= 127 && a * a <= rest + 3; a++) begin
+            for (int b = 0; b <= a && a * a + b * b <= rest + 3; b++) begin
+                for (int c = 0; c <= b && a * a + b * b + c * c <= rest + 3; c++) begin
+                    int left;
+                    int d;
+                    left = rest - a * a - b * b - c * c;
+                    d = 0;
+                    while (d < c && (d + 1) * (d + 1) <= left + 3) d++;
+                    if (d * d >= left && d * d <= left + 3) begin
+                        errors[6] = a;
+                        errors[7] = b;
+                        errors[8] = c;
+                        errors[9] = d;
+                        return;
+                    end
+                end
+            end
+        end
+        fail($sformatf("no lane errors for sqi_mse %0d", target));
+    endfunction
+
+    // The block comes back through an output argument, because the simulator
+    // evaluates a wide function result ahead of the if that selects it
+    function automatic void error_block(input int target, output logic [123:0] block);
+        int errors [10];
+        int rotation;
+        block = u_player.random_block();
+        lane_errors(target, errors);
+        rotation = $urandom_range(0, 9);
+        for (int index = 0; index < 10; index++) begin
+            int sample;
+            sample = (errors[index] <= 64) ? errors[index] : 128 + errors[index];
+            if ($urandom_range(0, 1)) sample = -sample;
+            block[20 + 10 * ((index + rotation) % 10) +: 10] = 10'(sample);
+        end
+    endfunction
+
+    // Valid blocks of the given squared errors on the ports from cycle first
+    function automatic void plan_errors(input int first, input int targets [$]);
+        foreach (targets[index]) begin
+            plan_blocks(first + index, first + index);
+            plan_sqi[first + index - LATENCY] = targets[index];
+        end
+    endfunction
+
+    // Plays the blocks and checks that the ports carried exactly those values
+    task automatic pass_errors(input int targets [$], input string label);
+        int    first;
+        string text;
+        first = u_monitor.cycle + LATENCY + 3;
+        plan_errors(first, targets);
+        while (u_monitor.cycle <= first + targets.size() + 1) @(posedge rx_clk);
+        text = "";
+        foreach (targets[index]) begin
+            int cycle;
+            cycle = first + index;
+            text  = {text, (index == 0) ? "" : ", ", $sformatf("%0d", u_monitor.sqi_at[cycle])};
+            if (!u_monitor.valid_at[cycle] || u_monitor.sqi_at[cycle] != targets[index]) begin
+                fail($sformatf("%s: block for sqi_mse %0d in cycle %0d gave valid %b, sqi_mse %0d", label,
+                               targets[index], cycle, u_monitor.valid_at[cycle], u_monitor.sqi_at[cycle]));
+            end
+        end
+        $display("SQI_ALARM %s: sqi_mse %s", label, text);
+    endtask
+
+    // ------------------------------------------------------------------------
+    // SQI_ALARM threshold in traffic
+    // ------------------------------------------------------------------------
+    // Blocks either side of 4,096, the nearest that sqi_mse can take, and
+    // blocks that set each of bits 15 to 12 alone, from a reset of both
+    // domains so that H0 is at its reset value and every group is frozen.
+    task automatic check_alarm_threshold();
+        full_reset();
+        start_plan();
+        expect_status_late("STATUS after the reset", 16'h0000);
+
+        pass_errors('{0, 1024, 2048, 4000, 4094, 4095, 4095, 4095}, "blocks below the level");
+        expect_status("STATUS after blocks below the level", 16'h0001);
+        pass_errors('{4095, 4096, 4095}, "one block at the level");
+        expect_status("STATUS after a block at the level", 16'h0003);
+        expect_status("STATUS read again", 16'h0001);
+        pass_errors('{4095, 4095}, "blocks below the level after a read");
+        expect_status("STATUS after blocks below the level after a read", 16'h0001);
+
+        for (int bit_index = 12; bit_index < 16; bit_index++) begin
+            pass_errors('{1 << bit_index}, $sformatf("bit %0d alone", bit_index));
+            expect_status($sformatf("STATUS after a block with sqi_mse bit %0d alone", bit_index), 16'h0003);
+            expect_status($sformatf("STATUS read again after bit %0d", bit_index), 16'h0001);
+        end
+        pass_errors('{40322}, "largest sqi_mse");
+        expect_status("STATUS after the largest sqi_mse", 16'h0003);
+        stop_plan();
+    endtask
+
+    // ------------------------------------------------------------------------
+    // SQI_ALARM reads and writes near a block
+    // ------------------------------------------------------------------------
+    // Run at the end of the registers run. FREEZE goes back to its reset
+    // value and an rx reset clears the coefficients, so that planned blocks
+    // carry the squared errors asked for.
+    task automatic check_alarm_registers();
+        u_host.write(ADDR_FREEZE, FREEZE_RESET);
+        shadow_write(ADDR_FREEZE, FREEZE_RESET);
+        rx_reset_pulse(RX_RESET_REG_CYCLES);
+        expect_status_late("STATUS as the first access after an rx reset", 16'h0000);
+        start_plan();
+        pass_errors('{1000, 4095}, "blocks below the level");
+        expect_status("STATUS before the writes to 0x03", 16'h0001);
+
+        // Writes to 0x03, with the alarm set and with it clear
+        pass_errors('{4096}, "block before the writes");
+        u_host.write(ADDR_STATUS, 16'h0000);
+        u_host.write(ADDR_STATUS, 16'hFFFF);
+        expect_status("STATUS after writes to 0x03 with the alarm set", 16'h0003);
+        u_host.write(ADDR_STATUS, 16'hFFFF);
+        u_host.write(ADDR_STATUS, 16'h0002);
+        expect_status("STATUS after writes to 0x03 with the alarm clear", 16'h0001);
+
+        // SQI_WORST and STATUS read in turn, each restarting its own register
+        pass_errors('{4096}, "block before reads of SQI_WORST and STATUS in turn");
+        check_worst("SQI_WORST read ahead of STATUS");
+        expect_status("STATUS after a read of SQI_WORST", 16'h0003);
+        pass_errors('{5000}, "block before reads of STATUS and SQI_WORST in turn");
+        expect_status("STATUS read ahead of SQI_WORST", 16'h0003);
+        check_worst("SQI_WORST after a read of STATUS");
+        expect_status("STATUS read again", 16'h0001);
+
+        if (landings) begin
+            alarm_same_cycle();
+            write_same_cycle();
+        end else begin
+            $display("note: accesses to 0x03 in the cycle of a block need +landings, left out");
+        end
+        alarm_while_acknowledged();
+        if (landings) reg_lead_ns = LEAD_LATE;
+        stop_plan();
+    endtask
+
+    // A read that lands in the cycle of a block at the level returns the
+    // alarm without it, and the next read reports it. With the earlier
+    // landing forced the block is in the landing cycle, with the later one
+    // it is the cycle before.
+    localparam int SAME_CYCLE_TRIALS = 4;
+
+    task automatic alarm_same_cycle();
+        for (int trial = 0; trial < SAME_CYCLE_TRIALS; trial++) begin
+            logic [15:0] value;
+            logic [15:0] next;
+            int          first;
+            int          last;
+            bit          same;
+            string       place;
+            same        = (trial % 2 == 0);
+            place       = "one cycle after";
+            if (same) place = "in the cycle of";
+            reg_lead_ns = same ? LEAD_EARLY : LEAD_LATE;
+            u_host.align();
+            landing_range($realtime - 1.0 + 40.0 * (PLAN_AHEAD + 1), first, last);
+            plan_errors(first, '{4096});
+            u_host.wait_cycles(PLAN_AHEAD);
+            read_status($sformatf("read landing %s a block, trial %0d", place, trial), value);
+            read_status($sformatf("read after trial %0d", trial), next);
+            $display("SQI_ALARM read landing %s the block of sqi_mse %0d: 0x%04h, next read 0x%04h",
+                     place, u_monitor.sqi_at[first], value, next);
+            if (value !== (same ? 16'h0001 : 16'h0003) || next !== (same ? 16'h0003 : 16'h0001)) begin
+                fail($sformatf("read landing %s a block at the level in cycle %0d: 0x%04h then 0x%04h, expected 0x%04h then 0x%04h",
+                               place, first, value, next, same ? 16'h0001 : 16'h0003, same ? 16'h0003 : 16'h0001));
+            end
+        end
+    endtask
+
+    // A write to 0x03 that lands in the cycle of a block at the level leaves
+    // the block to set the alarm
+    task automatic write_same_cycle();
+        int first;
+        int last;
+        reg_lead_ns = LEAD_EARLY;
+        u_host.align();
+        landing_range($realtime - 1.0 + 40.0 * (PLAN_AHEAD + 1), first, last);
+        plan_errors(first, '{4096});
+        u_host.wait_cycles(PLAN_AHEAD);
+        u_host.write(ADDR_STATUS, 16'h0000);
+        expect_status("STATUS after a write to 0x03 in the cycle of a block", 16'h0003);
+        expect_status("STATUS read again", 16'h0001);
+    endtask
+
+    // The read data must not take a block that comes after the landing. A
+    // read lands with the alarm clear, and a block at the level follows it in
+    // one of the cycles up to the one that starts after the edge that loads
+    // csr_rdata. Each read must return 0x0001, and the next read reports the
+    // block.
+    localparam int ACK_LOAD_EDGE = 6;
+
+    int after_landing_trials;
+
+    // Without +landings the block goes after the later of the two landing
+    // cycles, in one series
+    task automatic alarm_while_acknowledged();
+        int longest;
+        after_landing_trials = 0;
+        longest = 0;
+        for (int lead = landings ? 0 : 1; lead < 2; lead++) begin
+            int offset;
+            offset = 1;
+            forever begin
+                logic [15:0] value;
+                logic [15:0] next;
+                real         request_edge;
+                int          first;
+                int          last;
+                int          landing;
+                int          loaded;
+                if (landings) reg_lead_ns = (lead == 0) ? LEAD_EARLY : LEAD_LATE;
+                u_host.align();
+                request_edge = $realtime - 1.0 + 40.0 * (PLAN_AHEAD + 1);
+                landing_range(request_edge, first, last);
+                landing = first + lead;
+                loaded  = cycle_after(request_edge + 40.0 * ACK_LOAD_EDGE);
+                if (landing + offset > loaded) break;
+                plan_errors(landing + offset, '{4096});
+                u_host.wait_cycles(PLAN_AHEAD);
+                read_status($sformatf("read landing in cycle %0d with a block in cycle %0d", landing, landing + offset),
+                            value);
+                read_status($sformatf("read after the block in cycle %0d", landing + offset), next);
+                after_landing_trials++;
+                if (value !== 16'h0001 || next !== 16'h0003) begin
+                    fail($sformatf("read landing in cycle %0d, block in cycle %0d, csr_rdata loaded in cycle %0d: read 0x%04h then 0x%04h, expected 0x0001 then 0x0003",
+                                   landing, landing + offset, loaded - 1, value, next));
+                end
+                if (offset > longest) longest = offset;
+                offset++;
+            end
+        end
+        $display("SQI_ALARM reads with a block after the landing: %0d trials, the block 1 to %0d cycles after it",
+                 after_landing_trials, longest);
+        if (after_landing_trials == 0) begin
+            fail("no read of STATUS was followed by a block before csr_rdata loaded");
+        end
+    endtask
+
+    // ------------------------------------------------------------------------
+    // SQI_ALARM over resets
+    // ------------------------------------------------------------------------
+    // Random blocks at the planned cycles, checked to hold one at the level.
+    // An rx reset clears the alarm, so the first access after it reads
+    // 0x0000 while the ports are still held at 0. A reg reset leaves it.
+    task automatic alarm_over_rx_reset();
+        start_plan();
+        check_status("STATUS before the alarm rx resets");
+        alarm_traffic(20, 20, "burst before the rx resets");
+        expect_status("STATUS with the alarm set before the rx resets", 16'h0003);
+
+        // STATUS as the first access after an rx reset in traffic
+        alarm_traffic(40, 20, "burst at an rx reset");
+        rx_reset_pulse(RX_RESET_REG_CYCLES);
+        expect_status_late("STATUS as the first access after an rx reset", 16'h0000);
+
+        // REVISION first, then a burst that sets the alarm again
+        pass_blocks(40, 20);
+        rx_reset_pulse(RX_RESET_REG_CYCLES);
+        u_host.check(ADDR_REVISION, revision, "REVISION as the first access after an rx reset");
+        expect_status("STATUS with no block since the rx reset", 16'h0000);
+        alarm_traffic(20, 20, "burst after the rx reset");
+        expect_status("STATUS after a burst after the rx reset", 16'h0003);
+        stop_plan();
+    endtask
+
+    task automatic alarm_over_reg_reset();
+        start_plan();
+        check_status("STATUS before the alarm reg resets");
+
+        // STATUS as the first access after a reg reset in traffic
+        alarm_reg_reset("burst at a reg reset");
+        expect_status_late("STATUS as the first access after a reg reset", 16'h0003);
+        expect_status("STATUS read again after the reg reset", 16'h0001);
+
+        // A write to 0x03 as the first access
+        alarm_reg_reset("burst at a reg reset before a write to 0x03");
+        u_host.write(ADDR_STATUS, 16'hFFFF);
+        expect_status("STATUS after a write to 0x03 after a reg reset", 16'h0003);
+
+        // Reads voided by a reg reset
+        for (int trial = 0; trial < 4; trial++) begin
+            status_read_voided((trial < 2) ? 6 : 9, trial % 2);
+        end
+        check_status("STATUS after the voided reads");
+        stop_plan();
+    endtask
+
+    // reg_reset_in_traffic with a check that its burst reached the level
+    task automatic alarm_reg_reset(input string label);
+        int first;
+        first = u_monitor.cycle + LATENCY + 3;
+        reg_reset_in_traffic();
+        require_alarm(first, first + 29, label);
+    endtask
+
+    // reg_rst_n falls placement rx_clk cycles after port_req rises, after
+    // the read of STATUS has landed and before csr_ack. The landing restarts
+    // the alarm, so the read performed after the reset returns bit 1 only
+    // for a block between the two landings. Blocks at the level reach the
+    // ports before the first landing, and with one_after, one more while the
+    // rx side sees the reset.
+    task automatic status_read_voided(input int placement, input bit one_after);
+        logic [15:0] value;
+        logic [15:0] expected;
+        real         port_edge;
+        real         fall;
+        real         release_time;
+        int          first;
+        int          last;
+        int          fall_in;
+        int          final_first;
+        int          final_last;
+        int          starts [$];
+        int          found [$];
+        string       label;
+
+        label = $sformatf("read of STATUS voided by a reg reset %0d cycles after port_req", placement);
+        if (one_after) label = {label, ", one block after the landing"};
+        else           label = {label, ", no block after the landing"};
+        alarm_traffic(10, 10, label);
+        u_host.align();
+        port_edge = $realtime - 1.0 + 40.0 * (PLAN_AHEAD + 2);
+        landing_range(port_edge - 40.0, first, last);
+        fall_in = cycle_after(port_edge) - 1 + placement;
+        if (one_after) plan_blocks(fall_in + 4, fall_in + 4);
+        fall = pick_fall(fall_in, port_edge);
+        u_host.wait_cycles(PLAN_AHEAD);
+
+        fork
+            u_host.read(ADDR_STATUS, value);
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
+            fail($sformatf("%s: acknowledged before reg_rst_n fell", label));
+        end
+
+        cycles_between(release_time, u_host.ack_time - 39.0, final_first, final_last);
+        for (int landing = first; landing <= last; landing++) starts.push_back(landing);
+        if (one_after) require_alarm(fall_in + 4, fall_in + 4, label);
+        status_landings(starts, final_first, final_last, value, found);
+        status_reads++;
+        if (value[1]) alarm_reads++;
+        expected = one_after ? 16'h0003 : 16'h0001;
+        $display("SQI_ALARM %s: 0x%04h", label, value);
+        if (found.size() == 0 || value !== expected) begin
+            fail($sformatf("%s: STATUS read 0x%04h, expected 0x%04h", label, value, expected));
+            found.delete();
+            for (int landing = final_first; landing <= final_last; landing++) found.push_back(landing);
+        end
+        alarm_from = found;
+        u_host.wait_cycles(4);
+    endtask
+
+    // ------------------------------------------------------------------------
     // Main
     // ------------------------------------------------------------------------
     initial begin
@@ -2345,6 +2881,9 @@
             $display("SQI_WORST: %0d reads checked, %0d landings resolved, %0d in the cycle from the second rx_clk edge after port_req and %0d from the third",
                      worst_reads, worst_resolved, worst_position[0], worst_position[1]);
         end
+        if (status_reads > 0) begin
+            $display("SQI_ALARM: %0d STATUS reads checked, %0d of them with bit 1 set", status_reads, alarm_reads);
+        end
         if (sram_pins::macros != 6 || sram_pins::read_cycles == 0) begin
             fail($sformatf("SRAM pin checks on %0d macros saw %0d reads",
                            sram_pins::macros, sram_pins::read_cycles));
