// Older request against a fresh way

    localparam int OLDER_TAG = 12'hD60;
    localparam int OLDER_WALK_SET = 8'hC0;
    localparam int OLDER_WALK_LINES = 24;
    localparam int OLDER_DELAYS = 40;

    bit older_watch = 0;

    // One trial. Core 0 misses on set S + 1 with a read of set S queued behind it, and core 1 then
    // misses on set S into the one cache way, so core 0's read of S is the older request. Both
    // fills are held and returned back to back, a delay after the command of an invalidate walk is
    // sent. The walk runs on lane 0 while core 0 is parked and clears the cache way in other sets.
    task automatic fresh_older_trial(int trial, int delay);
        core_request missed;
        core_request older;
        core_request fresh;
        int set;
        int first;
        int waited;

        // Load the lines of the walk
        set = 2 * trial;
        first = {12'(OLDER_TAG), 8'(OLDER_WALK_SET)};
        for (int index = 0; index < OLDER_WALK_LINES; index++) begin
            void'(core0.read(line_address(OLDER_TAG, OLDER_WALK_SET + index)));
        end
        wait_idle("lines of the walk");
        reg_write(REG_MAINT_START, first << 4);
        reg_write(REG_MAINT_END, (first + OLDER_WALK_LINES - 1) << 4);

        // Park core 0 with its older read behind, then core 1 on the same set
        memory.hold_reads = 1;
        missed = core0.read(line_address(OLDER_TAG + 1, set + 1));
        older = core0.read(line_address(OLDER_TAG + 2, set));
        for (waited = 0; waited < 200 && !older.accepted; waited++) cycles(1);
        cycles(1);
        fresh = core1.read(line_address(OLDER_TAG + 3, set));
        for (waited = 0; waited < 200 && !(memory.lines_in_read.exists(missed.line) &&
                                           memory.lines_in_read.exists(fresh.line)); waited++) cycles(1);
        if (waited >= 200) fail($sformatf("older request trial %0d: the fills were not issued", trial));

        // Start the walk and return both fills after the delay
        older_watch = 1;
        fork
            reg_write(REG_MAINT_CMD, MAINT_INVALIDATE);
            begin
                cycles(delay);
                memory.hold_reads = 0;
            end
        join
        wait_command("invalidate walk beside held fills");
        wait_idle("older request beside a fresh fill");
        older_watch = 0;
        for (int index = 0; index < OLDER_WALK_LINES; index++) begin
            model.settle_from_memory(first + index);
        end

        // Core 1's line must have been fetched once, before core 0's read could take its way
        if (fetched(fresh.line) != 1) begin
            fail($sformatf("older request trial %0d, fill delay %0d: core 1's line %05h fetched %0d times", trial,
                           delay, fresh.line, fetched(fresh.line)));
        end
    endtask

    // A fresh way must stay out of the victim choice of an older request of the other core until
    // the request that fetched it has used it, whatever tag clears of that way happen in other sets
    task automatic fresh_older_cases();
        int saved_in_order;
        int saved_min;
        int saved_max;
        int saved_ready[3];

        note("older request: core 0's older read of a set meets core 1's fresh fill beside an invalidate walk");
        saved_in_order = memory.in_order;
        saved_min = memory.latency_min;
        saved_max = memory.latency_max;
        saved_ready = '{memory.ar_ready_percent, memory.aw_ready_percent, memory.w_ready_percent};
        memory.in_order = 1;
        memory.latency_min = 2;
        memory.latency_max = 2;
        memory.ar_ready_percent = 100;
        memory.aw_ready_percent = 100;
        memory.w_ready_percent = 100;
        set_ram_ways(3, "three RAM ways");

        // Sweep the delay over the start of the walk. The first delays return the fills before it.
        for (int delay = 0; delay < OLDER_DELAYS; delay++) begin
            fresh_older_trial(delay, delay);
        end
        older_report();
        note($sformatf("older request: %0d trials", OLDER_DELAYS));

        set_ram_ways(0, "no RAM ways");
        memory.in_order = saved_in_order;
        memory.latency_min = saved_min;
        memory.latency_max = saved_max;
        memory.ar_ready_percent = saved_ready[0];
        memory.aw_ready_percent = saved_ready[1];
        memory.w_ready_percent = saved_ready[2];
    endtask

`ifdef L2C_TB_PROBES
    // Count the lookups of lane 0 that miss in HB on the set of a held fill entry after passing TR
    // behind a lane 0 clear of that entry's way in another set. Only these can show a hold that
    // the clear dropped.
    longint older_clear_cycle[8];
    int     older_reached = 0;

    always @(posedge clk_l2) begin
        if (older_watch) begin
            for (int index = 0; index < buffer_entries; index++) begin
                if (dut.u_cache.u_fill.state[index] != l2c_pkg::FILL_HELD) begin
                    older_clear_cycle[index] = -1;
                end else begin
                    if (dut.u_cache.hb_valid[0] && !dut.u_cache.hb_op[0].maint && !dut.u_cache.u_resolve.hit[0] &&
                        dut.u_cache.hb_op[0].line[7:0] == dut.u_cache.u_fill.line[index][7:0] &&
                        older_clear_cycle[index] >= 0 && cycle_now() - older_clear_cycle[index] >= 2) begin
                        older_reached++;
                        older_clear_cycle[index] = -1;
                    end
                    if (dut.u_cache.mark_clear[0] && dut.u_cache.tag_ways[0][dut.u_cache.u_fill.way[index]] &&
                        dut.u_cache.tag_set[0] != dut.u_cache.u_fill.line[index][7:0]) begin
                        older_clear_cycle[index] = cycle_now();
                    end
                end
            end
        end
    end

    function automatic void older_report();
        note($sformatf("older request: lane 0 missed on a held fill's set after a lane 0 clear elsewhere %0d times",
                       older_reached));
        if (older_reached == 0) begin
            fail("older request: no trial reached a held fill's set after a lane 0 clear in another set");
        end
    endfunction
`else
    function automatic void older_report();
    endfunction
`endif
