diff --git a/tb/bench.mk b/tb/bench.mk
index 47d8186..246b696 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -26,7 +26,8 @@ BENCH_RUNS := \
 
 # Build with the internal probes of tb/l2c_tb_tag_room.svh, which sign-off's own build leaves out
 $(BENCH_DIR)/l2c_tb_sim: $(call src,$(BENCH_PKG) $(BENCH_RTL) $(BENCH_TB) tb/l2c_tb_models.svh tb/l2c_tb_review.svh tb/l2c_tb_plru.svh tb/l2c_tb_tag_queue.svh tb/l2c_tb_tag_queue_ways.svh tb/l2c_tb_dma_queue.svh \
-		tb/l2c_tb_answer_latency.svh tb/l2c_tb_fresh_clear.svh tb/l2c_tb_fill_wait.svh tb/l2c_tb_tag_room.svh tb/l2c_tb_bandwidth.svh tb/l2c_tb_wait.svh)
+		tb/l2c_tb_answer_latency.svh tb/l2c_tb_fresh_clear.svh tb/l2c_tb_fill_wait.svh tb/l2c_tb_tag_room.svh tb/l2c_tb_bandwidth.svh tb/l2c_tb_wait.svh \
+		tb/l2c_tb_replay_gap.svh tb/l2c_tb_fresh_older.svh)
 	mkdir -p $(BENCH_DIR)
 	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= -DL2C_TB_PROBES \
 		--top-module l2c_tb -Mdir $(BENCH_DIR) -o l2c_tb_sim -j 4 \
diff --git a/tb/l2c_tb.sv b/tb/l2c_tb.sv
index 9056c84..58ae959 100644
--- a/tb/l2c_tb.sv
+++ b/tb/l2c_tb.sv
@@ -1846,6 +1846,7 @@ module l2c_tb;
         flush_and_check("maint");
         answer_latency_cases();
         fresh_clear_cases();
+        fresh_older_cases();
     endtask
 
     // DMA bursts of every kind, with responses by address and way state
@@ -2790,6 +2791,8 @@ module l2c_tb;
     `include "tb/l2c_tb_tag_room.svh"
 `endif
     `include "tb/l2c_tb_bandwidth.svh"
+    `include "tb/l2c_tb_replay_gap.svh"
+    `include "tb/l2c_tb_fresh_older.svh"
 
     // Test selection
     initial begin
@@ -2830,10 +2833,13 @@ module l2c_tb;
             "aging": begin
                 test_aging();
                 test_wait();
+                replay_gap_cases();
             end
             "reset": test_reset();
             "bandwidth": test_bandwidth();
             "wait": test_wait();
+            "replay_gap": replay_gap_cases();
+            "fresh_older": fresh_older_cases();
             default: fail($sformatf("unknown test %s", test_name));
         endcase
         finish_run();
diff --git a/tb/l2c_tb_fresh_older.svh b/tb/l2c_tb_fresh_older.svh
new file mode 100644
index 0000000..97fd5dc
--- /dev/null
+++ b/tb/l2c_tb_fresh_older.svh
@@ -0,0 +1,141 @@
+// Older request against a fresh way
+
+    localparam int OLDER_TAG = 12'hD60;
+    localparam int OLDER_WALK_SET = 8'hC0;
+    localparam int OLDER_WALK_LINES = 24;
+    localparam int OLDER_DELAYS = 40;
+
+    bit older_watch = 0;
+
+    // One trial. Core 0 misses on set S + 1 with a read of set S queued behind it, and core 1 then
+    // misses on set S into the one cache way, so core 0's read of S is the older request. Both
+    // fills are held and returned back to back, a delay after the command of an invalidate walk is
+    // sent. The walk runs on lane 0 while core 0 is parked and clears the cache way in other sets.
+    task automatic fresh_older_trial(int trial, int delay);
+        core_request missed;
+        core_request older;
+        core_request fresh;
+        int set;
+        int first;
+        int waited;
+
+        // Load the lines of the walk
+        set = 2 * trial;
+        first = {12'(OLDER_TAG), 8'(OLDER_WALK_SET)};
+        for (int index = 0; index < OLDER_WALK_LINES; index++) begin
+            void'(core0.read(line_address(OLDER_TAG, OLDER_WALK_SET + index)));
+        end
+        wait_idle("lines of the walk");
+        reg_write(REG_MAINT_START, first << 4);
+        reg_write(REG_MAINT_END, (first + OLDER_WALK_LINES - 1) << 4);
+
+        // Park core 0 with its older read behind, then core 1 on the same set
+        memory.hold_reads = 1;
+        missed = core0.read(line_address(OLDER_TAG + 1, set + 1));
+        older = core0.read(line_address(OLDER_TAG + 2, set));
+        for (waited = 0; waited < 200 && !older.accepted; waited++) cycles(1);
+        cycles(1);
+        fresh = core1.read(line_address(OLDER_TAG + 3, set));
+        for (waited = 0; waited < 200 && !(memory.lines_in_read.exists(missed.line) &&
+                                           memory.lines_in_read.exists(fresh.line)); waited++) cycles(1);
+        if (waited >= 200) fail($sformatf("older request trial %0d: the fills were not issued", trial));
+
+        // Start the walk and return both fills after the delay
+        older_watch = 1;
+        fork
+            reg_write(REG_MAINT_CMD, MAINT_INVALIDATE);
+            begin
+                cycles(delay);
+                memory.hold_reads = 0;
+            end
+        join
+        wait_command("invalidate walk beside held fills");
+        wait_idle("older request beside a fresh fill");
+        older_watch = 0;
+        for (int index = 0; index < OLDER_WALK_LINES; index++) begin
+            model.settle_from_memory(first + index);
+        end
+
+        // Core 1's line must have been fetched once, before core 0's read could take its way
+        if (fetched(fresh.line) != 1) begin
+            fail($sformatf("older request trial %0d, fill delay %0d: core 1's line %05h fetched %0d times", trial,
+                           delay, fresh.line, fetched(fresh.line)));
+        end
+    endtask
+
+    // A fresh way must stay out of the victim choice of an older request of the other core until
+    // the request that fetched it has used it, whatever tag clears of that way happen in other sets
+    task automatic fresh_older_cases();
+        int saved_in_order;
+        int saved_min;
+        int saved_max;
+        int saved_ready[3];
+
+        note("older request: core 0's older read of a set meets core 1's fresh fill beside an invalidate walk");
+        saved_in_order = memory.in_order;
+        saved_min = memory.latency_min;
+        saved_max = memory.latency_max;
+        saved_ready = '{memory.ar_ready_percent, memory.aw_ready_percent, memory.w_ready_percent};
+        memory.in_order = 1;
+        memory.latency_min = 2;
+        memory.latency_max = 2;
+        memory.ar_ready_percent = 100;
+        memory.aw_ready_percent = 100;
+        memory.w_ready_percent = 100;
+        set_ram_ways(3, "three RAM ways");
+
+        // Sweep the delay over the start of the walk. The first delays return the fills before it.
+        for (int delay = 0; delay < OLDER_DELAYS; delay++) begin
+            fresh_older_trial(delay, delay);
+        end
+        older_report();
+        note($sformatf("older request: %0d trials", OLDER_DELAYS));
+
+        set_ram_ways(0, "no RAM ways");
+        memory.in_order = saved_in_order;
+        memory.latency_min = saved_min;
+        memory.latency_max = saved_max;
+        memory.ar_ready_percent = saved_ready[0];
+        memory.aw_ready_percent = saved_ready[1];
+        memory.w_ready_percent = saved_ready[2];
+    endtask
+
+`ifdef L2C_TB_PROBES
+    // Count the lookups of lane 0 that miss in HB on the set of a held fill entry after passing TR
+    // behind a lane 0 clear of that entry's way in another set. Only these can show a hold that
+    // the clear dropped.
+    longint older_clear_cycle[8];
+    int     older_reached = 0;
+
+    always @(posedge clk_l2) begin
+        if (older_watch) begin
+            for (int index = 0; index < buffer_entries; index++) begin
+                if (dut.u_cache.u_fill.state[index] != l2c_pkg::FILL_HELD) begin
+                    older_clear_cycle[index] = -1;
+                end else begin
+                    if (dut.u_cache.hb_valid[0] && !dut.u_cache.hb_op[0].maint && !dut.u_cache.u_resolve.hit[0] &&
+                        dut.u_cache.hb_op[0].line[7:0] == dut.u_cache.u_fill.line[index][7:0] &&
+                        older_clear_cycle[index] >= 0 && cycle_now() - older_clear_cycle[index] >= 2) begin
+                        older_reached++;
+                        older_clear_cycle[index] = -1;
+                    end
+                    if (dut.u_cache.mark_clear[0] && dut.u_cache.tag_ways[0][dut.u_cache.u_fill.way[index]] &&
+                        dut.u_cache.tag_set[0] != dut.u_cache.u_fill.line[index][7:0]) begin
+                        older_clear_cycle[index] = cycle_now();
+                    end
+                end
+            end
+        end
+    end
+
+    function automatic void older_report();
+        note($sformatf("older request: lane 0 missed on a held fill's set after a lane 0 clear elsewhere %0d times",
+                       older_reached));
+        if (older_reached == 0) begin
+            fail("older request: no trial reached a held fill's set after a lane 0 clear in another set");
+        end
+    endfunction
+`else
+    function automatic void older_report();
+    endfunction
+`endif
diff --git a/tb/l2c_tb_replay_gap.svh b/tb/l2c_tb_replay_gap.svh
new file mode 100644
index 0000000..560e9a5
--- /dev/null
+++ b/tb/l2c_tb_replay_gap.svh
@@ -0,0 +1,171 @@
+// Younger decisions after a replay
+
+    localparam int GAP_TAG = 12'h6C0;
+    localparam int GAP_OFFSETS = 6;
+    localparam int GAP_STREAM = 6;
+
+    // The younger write can still take the banks from the oldest request when both come back to
+    // HB together, so the case may answer later than its reference by the bank wait bound
+    localparam int GAP_BANK_WAIT = 2;
+
+    // Pick the lines of a trial. Slots 0 to 2 are the oldest request and the older and younger
+    // writes on its set, slots 3 and 4 the reference and filler writes on another set of the same
+    // bank group.
+    function automatic bit [23:0] gap_line(int set, int slot);
+        return (slot < 3) ? line_address(GAP_TAG + slot, set) : line_address(GAP_TAG + slot - 3, set + 128);
+    endfunction
+
+    // Pick read hits on group B, away from every trial set
+    function automatic bit [23:0] gap_read_line(int index);
+        return line_address(GAP_TAG + 3 + index % 2, 2 * index + 1);
+    endfunction
+
+    bit        gap_watch = 0;
+    string     gap_seen;
+    int        gap_port;
+    bit [19:0] gap_oldest_line;
+    bit [19:0] gap_younger_line;
+
+    // Run one trial. Port B writes a clean line of set S, whose tag write replays the oldest
+    // request R of port A, and then a clean line of another set, whose tag write keeps the queue
+    // busy behind it. After some read hits port B writes a clean line of S again, younger than R,
+    // and keeps reading. In the reference trial that younger write goes to another set.
+    task automatic gap_trial(int port, bit oldest_write, int set, int offset, int behind, bit reference,
+                             output int answer);
+        int other;
+        core_request oldest;
+        core_request younger;
+        other = 1 - port;
+
+        // Start case and reference on the same cycle parity, so that they meet the same tag port order
+        @(posedge clk_l2);
+        while (cycle_now() % 2 == port) @(posedge clk_l2);
+        gap_port = port;
+        gap_oldest_line = gap_line(set, 0) >> 4;
+        gap_younger_line = reference ? '1 : gap_line(set, 2) >> 4;
+        gap_seen = "";
+        gap_watch = 1;
+
+        // Queue the writes and reads of the other port
+        void'(core_push(other, 1, gap_line(set, 1), 16'hFFFF, random_line()));
+        void'(core_push(other, 1, gap_line(set, 4), 16'hFFFF, random_line()));
+        for (int index = 0; index < offset; index++) begin
+            void'(core_push(other, 0, gap_read_line(index), '0, '0));
+        end
+        younger = core_push(other, 1, gap_line(set, reference ? 3 : 2), 16'hFFFF, random_line());
+        for (int index = 0; index < GAP_STREAM; index++) begin
+            void'(core_push(other, 0, gap_read_line(10 + index), '0, '0));
+        end
+
+        // Queue the oldest request one cycle behind a read hit of its own port
+        void'(core_push(port, 0, gap_read_line(20), '0, '0));
+        oldest = core_push(port, oldest_write, gap_line(set, 0), oldest_write ? 16'hFFFF : '0, random_line(), 1);
+        for (int index = 0; index < behind; index++) begin
+            void'(core_push(port, 0, gap_read_line(21 + index), '0, '0));
+        end
+
+        wait_idle("replay gap trial");
+        gap_watch = 0;
+        answer = int'(oldest.response_cycle - oldest.accept_cycle);
+        if (younger.accept_cycle <= oldest.accept_cycle) begin
+            fail($sformatf("replay gap: core %0d's write of %06h was accepted at cycle %0d, not after the oldest request at %0d",
+                           other, younger.addr, younger.accept_cycle, oldest.accept_cycle));
+        end
+    endtask
+
+    task automatic replay_gap_cases();
+        int set;
+        int worst[2];
+        set = 0;
+        worst = '{0, 0};
+        // Load three lines in every set of group A and two in every set of group B
+        note("replay gap: clean the cache and load the trial lines");
+        flush_and_check("replay gap start");
+        for (int index = 0; index < 256; index++) begin
+            for (int slot = 0; slot < 3; slot++) begin
+                if (index % 2 == 0) void'(core0.read(line_address(GAP_TAG + slot, index)));
+            end
+            if (index % 2 == 1) begin
+                void'(core0.read(line_address(GAP_TAG + 3, index)));
+                void'(core0.read(line_address(GAP_TAG + 4, index)));
+            end
+            if (core0.requests.size() > 8) cycles(8);
+        end
+        wait_idle("replay gap lines");
+
+        for (int port = 0; port < 2; port++) begin
+            for (int oldest_write = 0; oldest_write < 2; oldest_write++) begin
+                for (int behind = 0; behind < 2; behind++) begin
+                    for (int offset = 1; offset <= GAP_OFFSETS; offset++) begin
+                        int answer;
+                        int reference;
+
+                        // Clean the trial sets again when they run out
+                        if (set >= 128) begin
+                            maintenance(MAINT_WRITE_BACK, {12'(GAP_TAG), 8'h00}, {12'(GAP_TAG + 2), 8'hFF}, "replay gap clean");
+                            set = 0;
+                        end
+
+                        gap_trial(port, oldest_write, set, offset, behind, 1, reference);
+                        gap_trial(port, oldest_write, set + 2, offset, behind, 0, answer);
+                        set += 4;
+                        note($sformatf("replay gap: core %0d %s, %0d behind, younger write after %0d reads: answered in %0d cycles, %0d with the write on another set%s",
+                                       port, oldest_write ? "write" : "read", behind, offset, answer, reference, gap_seen));
+                        if (answer - reference > worst[port]) worst[port] = answer - reference;
+                        if (answer > reference + GAP_BANK_WAIT) begin
+                            fail($sformatf("replay gap: core %0d's oldest %s answered in %0d cycles with a younger write of core %0d on its set, %0d with that write on another set (allowance %0d)",
+                                           port, oldest_write ? "write" : "read", answer, 1 - port, reference,
+                                           GAP_BANK_WAIT));
+                        end
+                    end
+                end
+            end
+        end
+        // Report the gap cycles met and the worst excess
+        gap_report();
+        note($sformatf("replay gap: at most %0d and %0d cycles over the reference on cores 0 and 1 (allowance %0d)",
+                       worst[0], worst[1], GAP_BANK_WAIT));
+    endtask
+
+`ifdef L2C_TB_PROBES
+    // Count the younger writes that reach HB in each cycle of the gap after a replay of the oldest
+    // request, while that request is in no stage
+    longint gap_replay_cycle = -10;
+    int     gap_covered[2][2] = '{'{0, 0}, '{0, 0}};
+
+    always @(posedge clk_l2) begin
+        if (gap_watch) begin
+            int lane;
+            int other;
+            int after;
+            bit oldest_in_ta;
+            lane = gap_port;
+            other = 1 - gap_port;
+            after = int'(cycle_now() - gap_replay_cycle);
+            oldest_in_ta = dut.u_cache.ta_valid[lane] && dut.u_cache.ta_op[lane].line == gap_oldest_line;
+            if (dut.u_cache.hb_valid[other] && dut.u_cache.hb_op[other].line == gap_younger_line &&
+                dut.u_cache.hb_op[other].write && dut.u_cache.u_resolve.hit[other] &&
+                !dut.u_cache.u_resolve.hit_dirty[other] && (after == 1 || (after == 2 && !oldest_in_ta))) begin
+                gap_covered[lane][after - 1]++;
+                gap_seen = (after == 1) ? ", younger write in HB one cycle after a replay" :
+                                          ", younger write in HB two cycles after a replay";
+            end
+            if (dut.u_cache.hb_valid[lane] && dut.u_cache.hb_op[lane].line == gap_oldest_line && dut.u_cache.hb_back[lane]) begin
+                gap_replay_cycle = cycle_now();
+            end
+        end
+    end
+
+    function automatic void gap_report();
+        for (int lane = 0; lane < 2; lane++) begin
+            note($sformatf("replay gap: lane %0d, younger write in HB %0d times one cycle and %0d times two cycles after a replay",
+                           lane, gap_covered[lane][0], gap_covered[lane][1]));
+            if (gap_covered[lane][0] == 0 || gap_covered[lane][1] == 0) begin
+                fail($sformatf("replay gap: lane %0d, a cycle of the gap after a replay was never met", lane));
+            end
+        end
+    endfunction
+`else
+    function automatic void gap_report();
+    endfunction
+`endif
diff --git a/tb/l2c_tb_wait.svh b/tb/l2c_tb_wait.svh
index fdf6c03..9172e5b 100644
--- a/tb/l2c_tb_wait.svh
+++ b/tb/l2c_tb_wait.svh
@@ -2,8 +2,8 @@
 
     // Bounds on the wait of the oldest request of a port, from the later of its acceptance and the
     // previous response of its port, while every request in flight hits and no command runs
-    localparam int WAIT_BOUND_READ = 207;
-    localparam int WAIT_BOUND_WRITE = 205;
+    localparam int WAIT_BOUND_READ = 99;
+    localparam int WAIT_BOUND_WRITE = 97;
 
     // Quiet margins around a checked wait. A fill that ended before the wait may still write its
     // line and replay its requests, and a miss decided during the wait reaches the memory master
