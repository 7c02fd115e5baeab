// Uncached answers beside writebacks of the same lane

    localparam int ANSWER_TAG = 12'h9A0;
    localparam int ANSWER_WALK_SET = 8'h40;
    localparam int ANSWER_WALK_LINES = 48;
    localparam int ANSWER_OFFSETS = 24;

    int answer_read_line[8];
    longint answer_fill_end[int];
    int answer_writes_seen = 0;
    bit window_stream_on = 0;

    // Note the last read beat of each line and count writeback addresses
    always @(posedge clk_l2) begin
        if (mem_arvalid && mem_arready) begin
            answer_read_line[mem_arid] = memory.line_of(mem_araddr);
        end
        if (mem_rvalid && mem_rready && mem_rlast) begin
            answer_fill_end[answer_read_line[mem_rid]] = cycle_now();
        end
        if (mem_awvalid && mem_awready) begin
            answer_writes_seen++;
        end
    end

    // Sets whose one cache way is locked, so that reads there are answered from the fill entry
    function automatic int answer_set(int port);
        return 8'h10 + port;
    endfunction

    function automatic int answer_delay(core_request r);
        return int'(r.response_cycle - answer_fill_end[r.line]);
    endfunction

    // Keep window reads queued on core 0. A window read waiting for its banks keeps maintenance
    // steps off lane 0, so the walk runs on lane 1.
    task automatic window_read_stream();
        int index;
        index = 0;
        while (window_stream_on) begin
            if (core_queued(0) < 4) begin
                void'(core0.read(24'hFFC000 + (index % 256) * 16));
                index++;
            end
            cycles(1);
        end
    endtask

    // One uncached read of core 1, answered at an offset from the start of a writeback walk
    task automatic answer_beside_walk(int offset, int quiet);
        core_request r;
        int waited;
        int writes_before;
        int delay;

        // Dirty every line of the walk again
        for (int i = 0; i < ANSWER_WALK_LINES; i++) begin
            void'(core_push(i % 2, 1, line_address(ANSWER_TAG + 8, ANSWER_WALK_SET + i), 16'hFFFF, random_line()));
        end
        wait_idle("dirty lines for the walk");

        // Hold the uncached fill at the memory
        memory.hold_reads = 1;
        r = core1.read(line_address(ANSWER_TAG + 16 + offset, answer_set(1)));
        for (waited = 0; waited < 200 && !memory.lines_in_read.exists(r.line); waited++) cycles(1);
        if (waited >= 200) fail($sformatf("uncached answer at offset %0d: no fill issued", offset));

        // Start the walk, then let the fill go at the offset from its first writeback
        window_stream_on = 1;
        writes_before = answer_writes_seen;
        fork
            window_read_stream();
            reg_write(REG_MAINT_CMD, MAINT_WRITE_BACK);
            begin
                for (waited = 0; waited < 2000 && answer_writes_seen == writes_before; waited++) cycles(1);
                if (waited >= 2000) fail($sformatf("uncached answer at offset %0d: the walk wrote nothing", offset));
                cycles(offset);
                memory.hold_reads = 0;
                for (waited = 0; waited < 2000 && !r.done; waited++) cycles(1);
                window_stream_on = 0;
            end
        join
        wait_command("writeback walk beside an uncached read");
        wait_idle("uncached read beside a writeback walk");

        delay = answer_delay(r);
        if (delay != quiet) begin
            fail($sformatf("uncached read %06h answered %0d cycles after its last read beat, %0d cycles %s %0d",
                           r.addr, delay, offset, "after the first writeback of the walk, without the walk", quiet));
        end
    endtask

    // An answer from a fill entry must not wait for a writeback read of its own lane, which
    // returns nothing to the port
    task automatic answer_latency_cases();
        int saved_in_order;
        int saved_min;
        int saved_max;
        int saved_ready[3];
        int quiet;
        int delay;
        core_request r;

        note("uncached answers: delay after the last read beat on both ports");
        saved_in_order = memory.in_order;
        saved_min = memory.latency_min;
        saved_max = memory.latency_max;
        saved_ready = '{memory.ar_ready_percent, memory.aw_ready_percent, memory.w_ready_percent};
        memory.in_order = 1;
        memory.latency_min = 3;
        memory.latency_max = 6;
        memory.ar_ready_percent = 100;
        memory.aw_ready_percent = 100;
        memory.w_ready_percent = 100;
        set_ram_ways(3, "three RAM ways");
        for (int port = 0; port < 2; port++) begin
            maintenance(MAINT_PRELOAD_LOCK, {12'(ANSWER_TAG), 8'(answer_set(port))},
                        {12'(ANSWER_TAG), 8'(answer_set(port))}, "lock the cache way");
        end

        // Measure the delay without other traffic, four times on each port
        quiet = -1;
        for (int i = 0; i < 4; i++) begin
            for (int port = 0; port < 2; port++) begin
                r = core_push(port, 0, line_address(ANSWER_TAG + 1 + i, answer_set(port)), 0, 0);
                wait_idle("uncached read");
                delay = answer_delay(r);
                if (quiet < 0) begin
                    quiet = delay;
                end
                if (delay != quiet) begin
                    fail($sformatf("uncached read %06h of core %0d answered %0d cycles after its last read beat, first one %0d",
                                   r.addr, port, delay, quiet));
                end
            end
        end
        note($sformatf("uncached answers: %0d cycles after the last read beat on both ports", quiet));

        // Sweep the answer across a writeback walk on lane 1
        note("uncached answers: core 1 answered while the walk writes back on its lane");
        reg_write(REG_MAINT_START, {12'(ANSWER_TAG + 8), 8'(ANSWER_WALK_SET), 4'h0});
        reg_write(REG_MAINT_END, {12'(ANSWER_TAG + 8), 8'(ANSWER_WALK_SET + ANSWER_WALK_LINES - 1), 4'h0});
        for (int offset = 0; offset < ANSWER_OFFSETS; offset++) begin
            answer_beside_walk(offset, quiet);
        end
        note($sformatf("uncached answers: %0d offsets across the walk", ANSWER_OFFSETS));

        // Unlock and return to an all-cache split
        for (int port = 0; port < 2; port++) begin
            maintenance(MAINT_INVALIDATE, {12'(ANSWER_TAG), 8'(answer_set(port))},
                        {12'(ANSWER_TAG), 8'(answer_set(port))}, "unlock");
        end
        maintenance(MAINT_CLEAN_INVALIDATE, {12'(ANSWER_TAG + 8), 8'(ANSWER_WALK_SET)},
                    {12'(ANSWER_TAG + 8), 8'(ANSWER_WALK_SET + ANSWER_WALK_LINES - 1)}, "write back the walk lines");
        set_ram_ways(0, "no RAM ways");

        memory.in_order = saved_in_order;
        memory.latency_min = saved_min;
        memory.latency_max = saved_max;
        memory.ar_ready_percent = saved_ready[0];
        memory.aw_ready_percent = saved_ready[1];
        memory.w_ready_percent = saved_ready[2];
    endtask
