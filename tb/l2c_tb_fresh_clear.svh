// Fresh fills against tag clears in other sets

    localparam int FRESH_TAG = 12'hBA0;
    localparam int FRESH_STEPS = 4;
    localparam int FRESH_OFFSETS = 6;
    localparam int FRESH_LATENCIES = 4;
    localparam int FRESH_LANE0_LATENCIES = 16;

    // One trial: core 1 fills the one cache way of a set while a preload walk clears that way in
    // the sets before it and then reaches the set itself
    task automatic fresh_clear_trial(int tag, int trial, int offset, bit stream, int latency);
        core_request r;
        int set;
        int first;
        int waited;

        // Load the victims of the walk and of core 1
        set = 8'h08 + trial * 8;
        first = {12'(tag + 1), 8'(set - FRESH_STEPS)};
        for (int step = 0; step <= FRESH_STEPS; step++) begin
            void'(core0.read(line_address(tag, set - FRESH_STEPS + step)));
        end
        wait_idle("victims of the walk");
        reg_write(REG_MAINT_START, first << 4);
        reg_write(REG_MAINT_END, (first + FRESH_STEPS) << 4);

        // Hold core 1's fill, which takes the highest fill entry
        memory.latency_min = latency;
        memory.latency_max = latency;
        memory.hold_reads = 1;
        r = core1.read(line_address(tag + 2, set));
        for (waited = 0; waited < 200 && !memory.lines_in_read.exists(r.line); waited++) cycles(1);
        if (waited >= 200) fail($sformatf("fresh way trial %0d: no fill issued", trial));

        // Start the walk, and let the fills go at the offset from its first preload read
        window_stream_on = stream;
        fork
            if (stream) begin
                window_read_stream();
            end
            reg_write(REG_MAINT_CMD, MAINT_PRELOAD_LOCK);
            begin
                for (waited = 0; waited < 2000 && !memory.lines_in_read.exists(first); waited++) cycles(1);
                if (waited >= 2000) fail($sformatf("fresh way trial %0d: the walk fetched nothing", trial));
                cycles(offset);
                memory.hold_reads = 0;
                for (waited = 0; waited < 2000 && !r.done; waited++) cycles(1);
                window_stream_on = 0;
            end
        join
        wait_command("preload walk beside a fresh fill");
        wait_idle("fresh fill beside a preload walk");

        // The fresh line must have been fetched once, and answered from it
        if (fetched(r.line) != 1) begin
            fail($sformatf("fresh way trial %0d, offset %0d, latency %0d%s: line %05h fetched %0d times", trial,
                           offset, latency, stream ? " beside window reads" : "", r.line, fetched(r.line)));
        end
    endtask

    // Unlock the preloaded lines of every trial
    task automatic fresh_clear_unlock(int tag);
        maintenance(MAINT_INVALIDATE, {12'(tag + 1), 8'h00}, {12'(tag + 1), 8'hFF}, "unlock");
        for (int set = 0; set < 256; set++) begin
            model.settle_from_memory({12'(tag + 1), 8'(set)});
        end
    endtask

    // A fresh way must stay out of victim choice until its request has used it, whatever tag
    // clears of that way happen in other sets meanwhile
    task automatic fresh_clear_cases();
        int saved_in_order;
        int saved_min;
        int saved_max;
        int saved_ready[3];
        int trial;

        note("fresh way: a preload walk clears the way in other sets while core 1 fills it");
        saved_in_order = memory.in_order;
        saved_min = memory.latency_min;
        saved_max = memory.latency_max;
        saved_ready = '{memory.ar_ready_percent, memory.aw_ready_percent, memory.w_ready_percent};
        memory.in_order = 1;
        memory.ar_ready_percent = 100;
        memory.aw_ready_percent = 100;
        memory.w_ready_percent = 100;
        set_ram_ways(3, "three RAM ways");

        // Sweep the fill's release and the memory latency with the walk on lane 1, then a few
        // releases with the walk on lane 0
        trial = 0;
        for (int latency = 2; latency < 2 + FRESH_LATENCIES; latency++) begin
            for (int offset = 0; offset < FRESH_OFFSETS; offset++) begin
                fresh_clear_trial(FRESH_TAG, trial, offset, 1, latency);
                trial++;
            end
        end
        for (int offset = 0; offset < FRESH_OFFSETS; offset += 2) begin
            fresh_clear_trial(FRESH_TAG, trial, offset, 0, 3);
            trial++;
        end
        fresh_clear_unlock(FRESH_TAG);

        // Repeat the release at the walk's first read with the walk on lane 0, over more latencies.
        // Only a release that early lets a lane 0 clear of an earlier set fall while the fresh way
        // is held, and the walk then reaches the set first at some latencies only. These trials
        // use lines of their own, because every trial leaves its sets locked.
        for (int latency = 2; latency < 2 + FRESH_LANE0_LATENCIES; latency++) begin
            fresh_clear_trial(FRESH_TAG + 4, latency - 2, 0, 0, latency);
            trial++;
        end
        fresh_clear_unlock(FRESH_TAG + 4);
        note($sformatf("fresh way: %0d trials", trial));

        set_ram_ways(0, "no RAM ways");
        memory.in_order = saved_in_order;
        memory.latency_min = saved_min;
        memory.latency_max = saved_max;
        memory.ar_ready_percent = saved_ready[0];
        memory.aw_ready_percent = saved_ready[1];
        memory.w_ready_percent = saved_ready[2];
    endtask
