// Allocation order of a miss held for its victim's banks

    localparam int HELD_TAG = 12'h6A0;
    localparam int HELD_PRELOAD_TAG = 12'h6E0;
    localparam int HELD_EVEN_SET = 8'h80;
    localparam int HELD_ODD_SET = 8'h81;
    localparam int HELD_PRELOAD_SET = 8'h10;
    localparam int HELD_TRIALS = 32;
    localparam int HELD_BURSTS = 3;
    localparam int HELD_LIMIT = 1000;

    bit held_watch = 0;
    longint held_ar_cycle[int];

    // Note the cycle of each read address that memory takes
    always @(posedge clk_l2) begin
        if (held_watch && mem_arvalid && mem_arready) begin
            held_ar_cycle[memory.line_of(mem_araddr)] = cycle_now();
        end
    end

    function automatic int held_outstanding(int tag);
        int count;
        count = 0;
        foreach (memory.reads[i]) count += (memory.reads[i].line[19:8] == tag);
        return count;
    endfunction

    // One trial. Every cache way of an even set S is dirty, and a preload whose fills memory holds
    // leaves one fill entry free. While the DMA reads group A, core 0 misses on S, so its victim
    // must be read from group A first, and core 1 misses on an odd set in the same cycle. The two
    // requests have one age, and core 0 counts as the older on the tie (Kinabalu-L2C interface,
    // Where requests meet), so core 0 must allocate the free entry (Kinabalu-L2C specification,
    // Misses, fills and writebacks, rule 8). Core 1 then waits for that entry, so its read address
    // must follow core 0's.
    task automatic held_order_trial(int trial, int offset, output bit younger_first);
        int entries;
        int even_set;
        int odd_set;
        int preload_tag;
        int first;
        int last;
        int waited;
        int victims;
        int dma_busy;
        longint fetch[2];
        core_request miss[2];
        string what;

        entries = buffer_entries;
        even_set = HELD_EVEN_SET + 2 * trial;
        odd_set = HELD_ODD_SET + 2 * trial;
        preload_tag = HELD_PRELOAD_TAG + trial;
        what = $sformatf("held order: trial %0d, %0d cycles into the DMA reads", trial, offset);
        younger_first = 0;

        // Dirty every cache way of the even set
        for (int way = 0; way < 3; way++) begin
            void'(core0.write(line_address(HELD_TAG + way, even_set), 16'hFFFF, random_line()));
        end
        wait_idle("held order dirty set");
        wait_memory_idle();
        victims = 0;
        for (int way = 0; way < 3; way++) victims -= written_back({12'(HELD_TAG + way), 8'(even_set)});

        // Preload all fill entries but one, with the data held at the memory
        first = {12'(preload_tag), 8'(HELD_PRELOAD_SET)};
        last = first + entries - 2;
        memory.hold_read_tag = preload_tag;
        reg_write(REG_MAINT_START, first << 4);
        reg_write(REG_MAINT_END, last << 4);
        reg_write(REG_MAINT_CMD, MAINT_PRELOAD_LOCK);
        for (waited = 0; waited < HELD_LIMIT && held_outstanding(preload_tag) < entries - 1; waited++) cycles(1);
        if (waited >= HELD_LIMIT) begin
            fail($sformatf("bench: %s: memory took %0d of the preload's %0d read addresses", what,
                           held_outstanding(preload_tag), entries - 1));
        end

        // Read group A from the DMA, then miss from both cores in one cycle
        for (int burst = 0; burst < HELD_BURSTS; burst++) begin
            dma.queue_burst(l2c_tb_bursts::make(0, burst, 24'hFFC000 + 24'(64 * burst), 15, 3, 0));
        end
        for (waited = 0; waited < HELD_LIMIT && !(dma_rvalid && dma_rready); waited++) cycles(1);
        if (waited >= HELD_LIMIT) fail($sformatf("bench: %s: the DMA returned no read data", what));
        cycles(offset);
        held_watch = 1;
        miss[0] = core0.read(line_address(HELD_TAG + 3, even_set));
        miss[1] = core1.read(line_address(HELD_TAG + 3, odd_set));
        for (waited = 0; waited < HELD_LIMIT && !(miss[0].accepted && miss[1].accepted); waited++) cycles(1);
        dma_busy = dma.pending();
        if (!miss[0].accepted || !miss[1].accepted || miss[0].accept_cycle != miss[1].accept_cycle) begin
            fail($sformatf("bench: %s: the misses were not accepted in one cycle", what));
        end
        if (dma_busy == 0) fail($sformatf("bench: %s: the DMA reads ended before the misses", what));
        if (held_outstanding(preload_tag) != entries - 1) begin
            fail($sformatf("bench: %s: %0d preload fills held at the misses, expected %0d", what,
                           held_outstanding(preload_tag), entries - 1));
        end

        // Wait for both answers while the preload stays held
        for (waited = 0; waited < HELD_LIMIT && !(miss[0].done && miss[1].done); waited++) cycles(1);
        held_watch = 0;
        for (int port = 0; port < 2; port++) begin
            fetch[port] = held_ar_cycle.exists(miss[port].line) ? held_ar_cycle[miss[port].line] : -1;
            if (!miss[port].done) begin
                fail($sformatf("%s: core %0d miss of %05h not answered in %0d cycles", what, port, miss[port].line,
                               HELD_LIMIT));
            end else if (fetch[port] < 0) begin
                fail($sformatf("%s: core %0d miss of %05h answered without a read address", what, port,
                               miss[port].line));
            end
        end
        if (fetch[0] >= 0 && fetch[1] >= 0 && fetch[1] < fetch[0]) begin
            younger_first = 1;
            fail($sformatf("%s: core 1 miss of %05h fetched at cycle %0d before core 0 miss of %05h at cycle %0d, both accepted at cycle %0d",
                           what, miss[1].line, fetch[1], miss[0].line, fetch[0], miss[0].accept_cycle));
        end
        held_ar_cycle.delete();

        // Let the preload finish, and check that core 0 evicted one dirty line
        memory.hold_read_tag = -1;
        wait_command(what);
        wait_idle(what);
        wait_memory_idle();
        for (int way = 0; way < 3; way++) victims += written_back({12'(HELD_TAG + way), 8'(even_set)});
        if (victims != 1) begin
            fail($sformatf("bench: %s: core 0's miss wrote back %0d dirty lines of its set, expected 1", what,
                           victims));
        end
        note($sformatf("%s: core 0 fetched %0d and core 1 %0d cycles after acceptance", what,
                       fetch[0] - miss[0].accept_cycle, fetch[1] - miss[1].accept_cycle));

        // Unlock the preloaded lines
        maintenance(MAINT_INVALIDATE, first, last, "held order unlock");
    endtask

    // The older of two misses in one cycle must allocate first, also while it holds for the banks
    // of its dirty victim
    task automatic held_order_cases();
        int saved_in_order;
        int saved_min;
        int saved_max;
        int saved_ready[3];
        int saved_dma[2];
        int saved_ways;
        int younger;
        bit younger_first;

        note("held order: a miss that reads its dirty victim beside DMA reads, and a younger miss of core 1");
        saved_in_order = memory.in_order;
        saved_min = memory.latency_min;
        saved_max = memory.latency_max;
        saved_ready = '{memory.ar_ready_percent, memory.aw_ready_percent, memory.w_ready_percent};
        saved_dma = '{dma.valid_percent, dma.ready_percent};
        saved_ways = ram_ways;
        memory.in_order = 0;
        memory.latency_min = 0;
        memory.latency_max = 0;
        memory.ar_ready_percent = 100;
        memory.aw_ready_percent = 100;
        memory.w_ready_percent = 100;
        dma.valid_percent = 100;
        dma.ready_percent = 100;
        maintenance(MAINT_CLEAN_INVALIDATE, 0, LAST_CACHEABLE_LINE, "held order clear");
        set_ram_ways(1, "held order one RAM way");

        younger = 0;
        for (int trial = 0; trial < HELD_TRIALS; trial++) begin
            held_order_trial(trial, trial, younger_first);
            younger += younger_first;
        end
        note($sformatf("held order: the younger miss was fetched first in %0d of %0d trials", younger, HELD_TRIALS));

        set_ram_ways(saved_ways, "held order restore");
        memory.in_order = saved_in_order;
        memory.latency_min = saved_min;
        memory.latency_max = saved_max;
        memory.ar_ready_percent = saved_ready[0];
        memory.aw_ready_percent = saved_ready[1];
        memory.w_ready_percent = saved_ready[2];
        dma.valid_percent = saved_dma[0];
        dma.ready_percent = saved_dma[1];
    endtask
