// Memory rates of preloads and write backs

    localparam int COMMAND_RATE_LINES = 256;

    // Count the address beats of one channel from the first to the last, and their closest spacing
    task automatic channel_rate(bit writes, int expected, string what, output real rate, output longint closest);
        int count;
        int seen;
        longint start;
        longint first;
        longint last;
        count = writes ? memory.writes_total : memory.reads_total;
        seen = 0;
        start = cycle_now();
        first = -1;
        last = -1;
        closest = 1 << 30;
        while (seen < expected) begin
            int now_total;
            @(posedge clk_l2);
            now_total = writes ? memory.writes_total : memory.reads_total;
            if (now_total != count) begin
                if (first < 0) begin
                    first = cycle_now();
                end else if (cycle_now() - last < closest) begin
                    closest = cycle_now() - last;
                end
                seen += now_total - count;
                count = now_total;
                last = cycle_now();
            end
            if (cycle_now() - start > 20000) begin
                fail($sformatf("%s: %0d of %0d transactions after 20000 cycles", what, seen, expected));
                break;
            end
        end
        rate = real'(seen - 1) / real'(last - first);
        note($sformatf("%s: %0d transactions from cycle %0d to %0d, %.4f per cycle, closest %0d cycles apart",
                       what, seen, first, last, rate, closest));
    endtask

    // Preload missing lines, then write back dirty lines, with memory at its fastest and the cache empty
    task automatic command_rates();
        real rate;
        longint closest;
        int first_line;

        memory.latency_min = 0;
        memory.latency_max = 0;

        note("command rates: preload and lock one missing line in each of the 256 sets");
        first_line = {12'h3A0, 8'h00};
        reg_write(REG_MAINT_START, first_line << 4);
        reg_write(REG_MAINT_END, (first_line + COMMAND_RATE_LINES - 1) << 4);
        fork
            reg_write(REG_MAINT_CMD, MAINT_PRELOAD_LOCK);
            channel_rate(0, COMMAND_RATE_LINES, "preload fetches", rate, closest);
        join
        wait_command("preload for the rate", 20000);
        $display("FIGURE preload_lines_per_cycle %.4f", rate);
        if (closest < 3) fail($sformatf("preload fetched two lines %0d cycles apart, at most one every three", closest));
        maintenance(MAINT_CLEAN_INVALIDATE, first_line, first_line + COMMAND_RATE_LINES - 1, "unlock the preloaded lines");

        note("command rates: write back one dirty line in each of the 256 sets");
        first_line = {12'h3B0, 8'h00};
        for (int set = 0; set < COMMAND_RATE_LINES; set++) begin
            void'(core_push(set % 2, 1, line_address(12'h3B0, set), 16'hFFFF, random_line()));
        end
        wait_idle("dirty lines for the rate");
        reg_write(REG_MAINT_START, first_line << 4);
        reg_write(REG_MAINT_END, (first_line + COMMAND_RATE_LINES - 1) << 4);
        fork
            reg_write(REG_MAINT_CMD, MAINT_WRITE_BACK);
            channel_rate(1, COMMAND_RATE_LINES, "write back", rate, closest);
        join
        wait_command("write back for the rate", 20000);
        $display("FIGURE write_back_lines_per_cycle %.4f", rate);

        // The master sends one writeback every three cycles, an AW and two W beats
        if (rate < 0.32) fail($sformatf("write back reached %.4f writebacks per cycle, the master's limit is 0.33", rate));
        flush_and_check("command rates");
    endtask

    // Whole-stream rates of writes to clean lines, from the first request to the last response
    task automatic clean_write_streams();
        longint first;
        int reads_at_start;
        int writes_at_start;
        int target;
        real words;
        real writes;

        note("workload: 400 writes to clean lines from each core, from first request to last response");
        maintenance(MAINT_WRITE_BACK, 0, 20'h3FFFF, "clean the loaded lines");
        reads_at_start = memory.reads_total;
        writes_at_start = memory.writes_total;
        target = core0.responses_total + core1.responses_total + 800;
        first = cycle_now();
        for (int i = 0; i < 400; i++) begin
            void'(core0.write(line_address((i / 128) % 4, (i % 128) * 2), 16'hFFFF, random_line()));
            void'(core1.write(line_address((i / 128) % 4, (i % 128) * 2 + 1), 16'hFFFF, random_line()));
        end
        while (core0.responses_total + core1.responses_total < target) @(posedge clk_l2);
        words = 4.0 * 800.0 / real'(cycle_now() - first);
        $display("FIGURE clean_write_stream_words_per_cycle %.4f", words);

        // The reader's stream outlasts the writer's, so every write is measured beside reads
        note("workload: 400 writes to clean lines from core 1 beside 1,000 read hits from core 0");
        maintenance(MAINT_WRITE_BACK, 0, 20'h3FFFF, "clean the loaded lines");
        target = core1.responses_total + 400;
        first = cycle_now();
        for (int i = 0; i < 1000; i++) begin
            void'(core0.read(line_address((i / 128) % 4, (i % 128) * 2)));
            if (i < 400) void'(core1.write(line_address((i / 128) % 4, (i % 128) * 2 + 1), 16'hFFFF, random_line()));
        end
        while (core1.responses_total < target) @(posedge clk_l2);
        writes = 400.0 / real'(cycle_now() - first);
        $display("FIGURE clean_write_beside_reads_per_cycle %.4f", writes);
        wait_idle("clean write streams");

        // A stream pays its pipeline's fill and drain once, so its average sits a little under the steady rate
        if (memory.reads_total != reads_at_start) fail("clean write streams: a write missed");
        if (words < 3.9) fail($sformatf("clean write stream %.4f words per cycle, steady rate four", words));
        if (writes < 0.48) fail($sformatf("writer beside a reader %.4f writes per cycle, steady rate one every two", writes));
    endtask
