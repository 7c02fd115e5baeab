// Replacement order and fresh-fill cases

    localparam int PLRU_TAG = 12'h3C0;

    int plru_fetches[2][256];

    // Read one line of every set, each from the core of the set's parity
    task automatic plru_read_sets(int tag, bit descending);
        for (int i = 0; i < 256; i++) begin
            int set;
            set = descending ? 255 - i : i;
            void'(core_push(set[0], 0, line_address(PLRU_TAG + tag, set), 0, 0));
        end
    endtask

    // Hit two lines of every set, then miss once in every set, and expect both lines to stay.
    // A three-bit tree never chooses either of the two ways used last in its set. Each step runs
    // over all sets before the next, so that every set sees the fills of all others between its
    // hits and its miss.
    task automatic plru_round(int first, int second, int incoming, bit flip, bit descending);
        int reads_before;
        int lost;
        string order;

        // Hit the two lines in order, from one core per set
        reads_before = memory.reads_total;
        for (int set = 0; set < 256; set++) begin
            void'(core_push(set[0] ^ flip, 0, line_address(PLRU_TAG + first, set), 0, 0));
            void'(core_push(set[0] ^ flip, 0, line_address(PLRU_TAG + second, set), 0, 0));
        end
        wait_idle("replacement hits");
        if (memory.reads_total != reads_before) begin
            fail($sformatf("replacement: %0d fetches while hitting lines %0d and %0d of every set",
                           memory.reads_total - reads_before, first, second));
        end
        for (int set = 0; set < 256; set++) begin
            plru_fetches[0][set] = fetched({12'(PLRU_TAG + first), 8'(set)});
            plru_fetches[1][set] = fetched({12'(PLRU_TAG + second), 8'(set)});
        end

        // Miss once in every set
        reads_before = memory.reads_total;
        plru_read_sets(incoming, descending);
        wait_idle("replacement misses");
        if (memory.reads_total - reads_before != 256) begin
            fail($sformatf("replacement: %0d fetches for 256 new lines", memory.reads_total - reads_before));
        end

        // Read both hit lines again, which must not fetch
        for (int set = 0; set < 256; set++) begin
            void'(core_push(set[0] ^ flip, 0, line_address(PLRU_TAG + first, set), 0, 0));
            void'(core_push(set[0] ^ flip, 0, line_address(PLRU_TAG + second, set), 0, 0));
        end
        wait_idle("replacement check");
        lost = 0;
        for (int set = 0; set < 256; set++) begin
            for (int k = 0; k < 2; k++) begin
                int line;
                line = {12'(PLRU_TAG + ((k == 0) ? first : second)), 8'(set)};
                if (fetched(line) != plru_fetches[k][set]) begin
                    lost++;
                    if (lost <= 4) begin
                        fail($sformatf("replacement: line %05h, hit %s in set %02h, was evicted by line %05h", line,
                                       (k == 0) ? "second to last" : "last", set, {12'(PLRU_TAG + incoming), 8'(set)}));
                    end
                end
            end
        end
        order = descending ? "descending" : "ascending";
        note($sformatf("replacement: lines %0d and %0d kept in %0d of 256 sets, %s sweep", first, second,
                       256 - lost, order));
    endtask

    // Every set full, then two rounds in opposite set order
    task automatic plru_sweep();
        int reads_before;
        note("replacement: four lines in every set, two hit, one new");
        models_memory(4);
        memory.in_order = 1;
        memory.ar_ready_percent = 100;
        reads_before = memory.reads_total;
        for (int set = 0; set < 256; set++) begin
            for (int tag = 0; tag < 4; tag++) begin
                void'(core_push(tag % 2, 0, line_address(PLRU_TAG + tag, set), 0, 0));
            end
        end
        wait_idle("replacement fills");
        if (memory.reads_total - reads_before != 1024) begin
            fail($sformatf("replacement: %0d fetches for 1024 lines", memory.reads_total - reads_before));
        end
        plru_round(0, 1, 4, 0, 1);
        plru_round(4, 0, 5, 1, 0);
    endtask

    // Keep the lowest fill entry busy with a preload whose data comes late, so that the next
    // miss of core 0 takes the entry above it
    task automatic fresh_hold_entry(bit [23:0] addr);
        int waited;
        models_command(MAINT_PRELOAD_LOCK, addr, addr);
        for (waited = 0; waited < 200 && !memory.lines_in_read.exists(int'(addr[23:4])); waited++) begin
            cycles(1);
        end
        foreach (memory.reads[i]) begin
            if (memory.reads[i].line == int'(addr[23:4])) begin
                memory.reads[i].ready_cycle = cycle_now() + 120;
            end
        end
        if (waited >= 200) fail($sformatf("preload of %06h: no fill issued", addr));
    endtask

    // An older request of one core reaches a set with one cache way just as the other core's
    // fresh line lands there. The older request is held in its queue behind a miss of its own
    // core in another set, so the younger one allocates first. With an upset on the fresh entry,
    // the older lookup may invalidate the fresh line before its own request has used it.
    task automatic fresh_meet(int older_port, bit fetch_write, bit upset, bit hold_entry, int gap, int set,
                              output bit hung);
        bit [23:0] held;
        bit [23:0] older_line;
        bit [23:0] fresh_line;
        core_request older;
        core_request fetch;
        int older_before;
        int fresh_before;
        longint start;
        logic [31:0] value;
        bit finished;
        held = line_address(PLRU_TAG + 12'h010 + gap, set ^ 8'h80);
        older_line = line_address(PLRU_TAG + 12'h020 + gap, set);
        fresh_line = line_address(PLRU_TAG + 12'h030 + gap, set);
        older_before = fetched(older_line[23:4]);
        fresh_before = fetched(fresh_line[23:4]);
        if (hold_entry) begin
            fresh_hold_entry(line_address(PLRU_TAG + 12'h040 + gap, set - 8'h38));
        end
        start = cycle_now();

        // Queue the held pair on one core and the fetch on the other
        @(posedge clk_l2);
        void'(core_push(older_port, 0, held, 0, 0, 0));
        older = core_push(older_port, 0, older_line, 0, 0, 0);
        fetch = core_push(1 - older_port, fetch_write, fresh_line, fetch_write ? 16'hFFFF : 16'h0,
                          random_line(), gap);
        if (upset) begin
            upset_row = set;
            upset_tag = fresh_line[23:12];
            upset_by_tag = 1;
            upset_mask = 16'h8000;
            upset_done = 0;
            upset_pending = 1;
            model.allow_parity_error(set, start, start + 3000);
        end
        models_wait($sformatf("fresh line %06h, gap %0d", fresh_line, gap), 3000, hung);
        if (hung) begin
            upset_pending = 0;
            parity_count = 0;
            return;
        end
        if (hold_entry) begin
            models_wait_command("preload beside a fresh line", 3000, finished);
        end
        if (older.accept_cycle >= fetch.accept_cycle) begin
            fail($sformatf("fresh line %06h, gap %0d: the older request was accepted at %0d, after the fetch at %0d",
                           fresh_line, gap, older.accept_cycle, fetch.accept_cycle));
        end

        // Without an upset each line is fetched once
        if (!upset) begin
            if (fetched(fresh_line[23:4]) - fresh_before != 1 || fetched(older_line[23:4]) - older_before != 1) begin
                fail($sformatf("fresh line %06h, gap %0d: fetched %0d times, and line %06h %0d times", fresh_line, gap,
                               fetched(fresh_line[23:4]) - fresh_before, older_line,
                               fetched(older_line[23:4]) - older_before));
            end
            return;
        end

        // With an upset, expect at most one report. A tag write that follows the upset can replace
        // the entry before any lookup reads it.
        if (!upset_done) begin
            upset_pending = 0;
            fail($sformatf("fresh line %06h, gap %0d: the upset was never applied", fresh_line, gap));
            return;
        end
        reg_read(REG_PARITY_LOG, value);
        if (value[23:16] == 8'(parity_count + 1) && value[7:0] == 8'(set)) begin
            parity_count++;
            reg_write(REG_IRQ_STATUS, 32'h1);
            model.mark_lost(fresh_line[23:4]);
        end else if (value[23:16] != 8'(parity_count)) begin
            fail($sformatf("fresh line %06h, gap %0d: PARITY_LOG %08h after %0d reports", fresh_line, gap, value,
                           parity_count));
        end
        model.close_parity_window(set, cycle_now());
        if (verbose) note($sformatf("fresh line %06h, gap %0d: errors %0d and %0d, fetched %0d times", fresh_line, gap,
                                    older.error, fetch.error, fetched(fresh_line[23:4]) - fresh_before));
    endtask

    // Sweep the meeting over the cycles around the fill of the fresh line
    task automatic fresh_sweep();
        bit hung;
        int set;
        int reports;
        string fetches;
        note("fresh fills: an older request held behind its own miss meets a fresh line in a set with one cache way");
        models_memory(16);
        memory.in_order = 0;
        memory.ar_ready_percent = 100;
        set_ram_ways(3, "fresh fills");
        set = 8'h40;
        for (int kind = 0; kind < 3; kind++) begin
            reports = parity_count;
            for (int gap = 2; gap < 26; gap++) begin
                if (ram_ways != 3) set_ram_ways(3, "fresh fills");
                fresh_meet((kind == 2) ? 0 : 1, kind != 0, kind == 2, kind != 2, gap, set, hung);
                set++;
            end
            fetches = (kind == 0) ? "reads" : "writes";
            note($sformatf("fresh fills: %s of core %0d, 24 gaps, %0d parity reports", fetches, (kind == 2) ? 1 : 0,
                           parity_count - reports));
        end
        set_ram_ways(0, "fresh fills");
    endtask

    // Every case in order
    task automatic run_plru_cases();
        realtime start;
        start = $realtime;
        if (ram_ways != 0) set_ram_ways(0, "replacement");
        plru_sweep();
        fresh_sweep();
        flush_and_check("replacement");
        note($sformatf("replacement cases done: %s", models_time(start)));
    endtask
