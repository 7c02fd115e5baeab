// Bank age after a shared wait for entries

    localparam int STALE_TAG = 12'hE40;
    localparam int STALE_FIRST_SET = 8'h01;
    localparam int STALE_SETS = 32;
    localparam int STALE_HIT_SET = 8'h42;
    localparam int STALE_TRIALS = 8;
    localparam int STALE_BURSTS = 8;
    localparam int STALE_LIMIT = 2000;
    localparam int STALE_SHARED_WAIT = 20;

    // H is a cache hit, answered within 7 cycles without contention, and a core request waits at
    // most 3 cycles for its banks after its tag lookup (Kinabalu-L2C interface, Latency). No
    // command runs, so H is answered within 10 cycles of its acceptance whatever the DMA does.
    localparam int STALE_HIT_LIMIT = 7;
    localparam int STALE_BANK_WAIT = 3;
    localparam int STALE_BOUND = STALE_HIT_LIMIT + STALE_BANK_WAIT;

    // Count the cycles in which a writeback offers its AW and memory holds it
    int stale_aw_held = 0;

    always @(posedge clk_l2) begin
        if (rst_l2_n && mem_awvalid && !mem_awready) stale_aw_held++;
    end

    // Missing line of a dirty set, new in each trial
    function automatic bit [23:0] stale_line(int trial, int index);
        return line_address(STALE_TAG + 3 + trial, STALE_FIRST_SET + (index % STALE_SETS) * 2);
    endfunction

    task automatic stale_wait_done(core_request r, string what);
        int waited;
        for (waited = 0; waited < STALE_LIMIT && !r.done; waited++) @(posedge clk_l2);
        if (!r.done) begin
            fail($sformatf("%s: core request %06h not answered within %0d cycles", what, r.addr, STALE_LIMIT));
            dump_state();
        end
    endtask

    // Hold AW and let core 1 fill every writeback entry with dirty victims. Its next write of a
    // missing line then waits for an entry, and is handed back while it waits.
    task automatic stale_fill_entries(int trial, int first, string what, output core_request waiting);
        core_request last;
        int held_before;
        int waited;

        memory.aw_ready_percent = 0;
        cycles(2);
        held_before = stale_aw_held;
        for (int index = 0; index < buffer_entries; index++) begin
            last = core1.write(stale_line(trial, first + index), 16'hFFFF, random_line());
        end
        stale_wait_done(last, what);
        if (stale_aw_held == held_before) begin
            fail($sformatf("bench: %s: no writeback offered its AW while memory held it", what));
        end

        waiting = core1.write(stale_line(trial, first + buffer_entries), 16'hFFFF, random_line());
        for (waited = 0; waited < STALE_LIMIT && !waiting.accepted; waited++) @(posedge clk_l2);
        if (!waiting.accepted) fail($sformatf("bench: %s: core 1's write %06h not accepted", what, waiting.addr));
    endtask

    // Let AW go and wait for everything to finish
    task automatic stale_release(string what);
        memory.aw_ready_percent = 100;
        wait_idle(what);
        wait_memory_idle();
    endtask

    // One trial. Core 0 first waits for a writeback entry behind core 1. Later core 1 waits alone,
    // and core 0 reads H in bank group A while the DMA reads group A. The delay sets when H is
    // presented after the first DMA beat, and the DMA line which banks of the group the beats use.
    task automatic stale_order_trial(int trial, int delay, int dma_line, ref int worst);
        core_request first_wait;
        core_request behind;
        core_request second_wait;
        core_request hit;
        bit [23:0] hit_addr;
        int hit_fetches;
        int beats_before;
        int beats_at_accept;
        int bursts_at_accept;
        int waited;
        int latency;
        string what;

        what = $sformatf("stale order trial %0d", trial);

        // Wait for an entry, core 1 first and core 0 behind it
        stale_fill_entries(trial, 0, what, first_wait);
        cycles(8);
        behind = core0.write(stale_line(trial, buffer_entries + 1), 16'hFFFF, random_line());
        cycles(STALE_SHARED_WAIT);
        if (!behind.accepted || first_wait.done || behind.done) begin
            fail($sformatf("bench: %s: the two writes did not both wait for an entry (core 0 accepted %0d, answered %0d and %0d)",
                           what, behind.accepted, first_wait.done, behind.done));
        end
        stale_release(what);

        // Core 1 alone waits for an entry again
        stale_fill_entries(trial, buffer_entries + 2, what, second_wait);
        cycles(8);

        // Read H among the DMA beats
        beats_before = dma.beats_total;
        for (int burst = 0; burst < STALE_BURSTS; burst++) begin
            dma.queue_burst(l2c_tb_bursts::make(0, burst, 24'hFFC000 + dma_line * 16, 15, 3, 0));
        end
        for (waited = 0; waited < STALE_LIMIT && dma.beats_total == beats_before; waited++) @(posedge clk_l2);
        cycles(delay);
        hit_addr = line_address(STALE_TAG, STALE_HIT_SET);
        hit_fetches = fetched(hit_addr[23:4]);
        hit = core0.read(hit_addr);
        for (waited = 0; waited < STALE_LIMIT && !hit.accepted; waited++) @(posedge clk_l2);
        beats_at_accept = dma.beats_total;
        bursts_at_accept = dma.read_wait.size() + dma.read_queue.size();
        stale_wait_done(hit, what);

        // Check that the situation arose: H hit among DMA beats while core 1 still waited
        if (fetched(hit_addr[23:4]) != hit_fetches) fail($sformatf("bench: %s: H missed", what));
        if (beats_at_accept == beats_before || bursts_at_accept == 0) begin
            fail($sformatf("bench: %s: the DMA was not reading when H was accepted", what));
        end
        if (second_wait.done) begin
            fail($sformatf("bench: %s: core 1's write was answered before H, with AW held", what));
        end

        // Judge H
        latency = int'(hit.response_cycle - hit.accept_cycle);
        if (latency > worst) worst = latency;
        if (latency > STALE_BOUND) begin
            fail($sformatf("stale order: core 0's hit answered %0d cycles after its acceptance, bound %0d (trial %0d, %0d cycles after the first DMA beat, DMA line %0d, core 1 waiting for an entry)",
                           latency, STALE_BOUND, trial, delay, dma_line));
        end else begin
            note($sformatf("%s: core 0's hit answered in %0d cycles, %0d DMA beats meanwhile", what, latency,
                           dma.beats_total - beats_at_accept));
        end
        stale_release(what);
    endtask

    // A core that once waited behind the other for an entry must not bid for banks at the lowest
    // age while only the other one waits
    task automatic stale_order_cases();
        int saved_min;
        int saved_max;
        int saved_ready[3];
        int saved_valid;
        int saved_dma_ready;
        int saved_ways;
        int worst;

        note("stale order: core 0 hits beside the DMA while core 1 alone waits for a writeback entry");
        saved_min = memory.latency_min;
        saved_max = memory.latency_max;
        saved_ready = '{memory.ar_ready_percent, memory.aw_ready_percent, memory.w_ready_percent};
        saved_valid = dma.valid_percent;
        saved_dma_ready = dma.ready_percent;
        memory.latency_min = 2;
        memory.latency_max = 2;
        memory.ar_ready_percent = 100;
        memory.aw_ready_percent = 100;
        memory.w_ready_percent = 100;
        dma.valid_percent = 100;
        dma.ready_percent = 100;
        wait_idle("stale order start");
        wait_memory_idle();

        // Give the DMA way 0
        saved_ways = ram_ways;
        if (saved_ways != 1) begin
            set_ram_ways(1, "stale order: one RAM way");
            load_window("stale order: window");
        end

        // Dirty every cache way of the odd sets, and load H clean
        for (int index = 0; index < 3 * STALE_SETS; index++) begin
            void'(core_push(index % 2, 1, line_address(STALE_TAG + index / STALE_SETS, STALE_FIRST_SET + (index % STALE_SETS) * 2),
                            16'hFFFF, random_line()));
            while (core0.requests.size() > 4 || core1.requests.size() > 4) @(posedge clk_l2);
        end
        void'(core0.read(line_address(STALE_TAG, STALE_HIT_SET)));
        wait_idle("stale order: dirty sets");
        wait_memory_idle();

        worst = 0;
        for (int trial = 0; trial < STALE_TRIALS; trial++) begin
            stale_order_trial(trial, 2 + 3 * trial, 2 * trial, worst);
        end
        note($sformatf("stale order: %0d trials, core 0's hit answered within %0d cycles at worst (bound %0d)",
                       STALE_TRIALS, worst, STALE_BOUND));

        if (saved_ways != 1) set_ram_ways(saved_ways, "stale order: RAM ways restored");
        memory.latency_min = saved_min;
        memory.latency_max = saved_max;
        memory.ar_ready_percent = saved_ready[0];
        memory.aw_ready_percent = saved_ready[1];
        memory.w_ready_percent = saved_ready[2];
        dma.valid_percent = saved_valid;
        dma.ready_percent = saved_dma_ready;
    endtask
