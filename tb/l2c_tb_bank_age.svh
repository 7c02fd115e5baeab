// Bank age against request age

    localparam int BANK_AGE_TAG = 12'hB40;
    localparam int BANK_AGE_SETS = 3;
    localparam int BANK_AGE_TAGS = 6;
    localparam int BANK_AGE_REQUESTS = 200;
    localparam int BANK_AGE_WRITE_PERCENT = 50;
    localparam int BANK_AGE_TRIALS = 2;
    localparam int BANK_AGE_LIMIT = 8000;
    localparam int BANK_AGE_DIRECTED_LIMIT = 2000;

    // Memory answers at once (L = 0), so a miss that evicts a dirty line holds its port for
    // 15 cycles (interface, Throughput). The contention bound of the oldest request (interface,
    // Latency) holds only while every request hits. Here it is extended by one such miss for the
    // request itself and for each of the four requests of the other port that can be older, the
    // same count as in that bound's derivation.
    localparam int BANK_AGE_MISS_CYCLES = 15;
    localparam int BANK_AGE_READ_BOUND = WAIT_BOUND_READ + 5 * BANK_AGE_MISS_CYCLES;
    localparam int BANK_AGE_WRITE_BOUND = WAIT_BOUND_WRITE + 5 * BANK_AGE_MISS_CYCLES;

    // Wait of each request of a port as its oldest, from the later of its acceptance and the
    // previous response of the port
    function automatic int bank_age_worst(string what, core_request issued[$], int port, ref int failures);
        longint previous;
        int worst;
        previous = -1;
        worst = 0;
        foreach (issued[i]) begin
            longint start;
            int waited;
            int bound;
            if (!issued[i].done) continue;
            start = (issued[i].accept_cycle > previous) ? issued[i].accept_cycle : previous;
            waited = int'(issued[i].response_cycle - start);
            bound = issued[i].write ? BANK_AGE_WRITE_BOUND : BANK_AGE_READ_BOUND;
            previous = issued[i].response_cycle;
            if (waited > worst) worst = waited;
            if (waited > bound) begin
                failures++;
                if (failures <= 4) begin
                    fail($sformatf("%s: core %0d %s %06h waited %0d cycles as the oldest request (cycles %0d to %0d), bound %0d",
                                   what, port, issued[i].write ? "write" : "read", issued[i].addr, waited, start,
                                   issued[i].response_cycle, bound));
                end
            end
        end
        return worst;
    endfunction

    // Keep four requests queued in a driver, so that they are presented back to back
    task automatic bank_age_feed(int port, ref int pool[$], ref core_request issued[$]);
        for (int i = 0; i < BANK_AGE_REQUESTS; i++) begin
            core_request r;
            while (core_queued(port) >= 4) @(posedge clk_l2);
            r = l2c_tb_requests::random_request(port, pool, BANK_AGE_WRITE_PERCENT, 0, 0, 0);
            issued.push_back(r);
            if (port == 0) begin
                core0.enqueue(r);
            end else begin
                core1.enqueue(r);
            end
        end
    endtask

    // One trial. Both cores issue random reads and writes back to back over a few sets, with more
    // lines than ways, so that misses with dirty victims, misses of one line from both cores and
    // write hits beside misses meet in HB.
    task automatic bank_age_trial(int trial, output int worst);
        int pool[$];
        core_request issued0[$];
        core_request issued1[$];
        int failures;
        int other;
        int waited;
        longint start;

        // Seed each trial on its own, so that its traffic does not depend on the run before it
        void'($urandom(seed * 97 + trial));
        for (int set = 0; set < BANK_AGE_SETS; set++) begin
            for (int tag = 0; tag < BANK_AGE_TAGS; tag++) begin
                pool.push_back({12'(BANK_AGE_TAG + trial * BANK_AGE_TAGS + tag), 8'h31 + 8'(set * 2)});
            end
        end

        start = cycle_now();
        fork
            bank_age_feed(0, pool, issued0);
            bank_age_feed(1, pool, issued1);
        join
        for (waited = 0; waited < BANK_AGE_LIMIT && (core0.pending() != 0 || core1.pending() != 0); waited++) begin
            @(posedge clk_l2);
        end
        if (waited >= BANK_AGE_LIMIT) begin
            fail($sformatf("bank age: trial %0d not finished after %0d cycles (%0d and %0d requests left)", trial,
                           BANK_AGE_LIMIT, core0.pending(), core1.pending()));
            dump_state();
        end

        failures = 0;
        worst = bank_age_worst("bank age", issued0, 0, failures);
        other = bank_age_worst("bank age", issued1, 1, failures);
        if (other > worst) worst = other;
        note($sformatf("bank age: trial %0d, %0d requests in %0d cycles, longest wait %0d cycles, %0d over the bound",
                       trial, 2 * BANK_AGE_REQUESTS, cycle_now() - start, worst, failures));
    endtask

    // Directed form. Set S holds four dirty lines. Core 0 reads line M of S, a miss whose dirty
    // victim must be read from the banks, and then writes another missing line. Core 1 starts a
    // cycle or two later with a write of M and a write hit to a dirty line of S, so its write of
    // M is younger and meets core 0's read in HB.
    task automatic bank_age_directed(int trial, int offset, int parity, output int worst);
        core_request issued0[$];
        core_request issued1[$];
        int tag;
        int set;
        int failures;
        int other;
        int waited;
        longint start;

        tag = BANK_AGE_TAG + 12'h100 + trial * 8;
        set = 8'h41 + 2 * trial;
        for (int way = 0; way < 4; way++) begin
            void'(core0.write(line_address(tag + way, set), 16'hFFFF, random_line()));
        end
        wait_idle("bank age: dirty set");

        @(posedge clk_l2);
        while (cycle_now() % 2 != parity) @(posedge clk_l2);
        start = cycle_now();
        issued0.push_back(core0.read(line_address(tag + 5, set)));
        issued0.push_back(core0.write(line_address(tag + 7, set), 16'hFF00, random_line()));
        issued1.push_back(core1.write(line_address(tag + 5, set), 16'h00FF, random_line(), offset));
        issued1.push_back(core1.write(line_address(tag + 2, set), 16'h00FF, random_line()));
        for (waited = 0; waited < BANK_AGE_DIRECTED_LIMIT && (core0.pending() != 0 || core1.pending() != 0);
             waited++) begin
            @(posedge clk_l2);
        end
        if (waited >= BANK_AGE_DIRECTED_LIMIT) begin
            fail($sformatf("bank age: directed trial %0d not finished after %0d cycles", trial,
                           BANK_AGE_DIRECTED_LIMIT));
            dump_state();
        end

        failures = 0;
        worst = bank_age_worst("bank age, directed", issued0, 0, failures);
        other = bank_age_worst("bank age, directed", issued1, 1, failures);
        if (other > worst) worst = other;
        note($sformatf("bank age: directed, core 1 %0d cycles after core 0, parity %0d: all answered in %0d cycles, longest wait %0d cycles",
                       offset, parity, cycle_now() - start, worst));
    endtask

    task automatic bank_age_cases();
        int saved_min;
        int saved_max;
        int saved_ready[3];
        int worst;

        note("bank age: both cores issue random reads and writes back to back over a few sets, memory answers at once");
        saved_min = memory.latency_min;
        saved_max = memory.latency_max;
        saved_ready = '{memory.ar_ready_percent, memory.aw_ready_percent, memory.w_ready_percent};
        memory.latency_min = 0;
        memory.latency_max = 0;
        memory.ar_ready_percent = 100;
        memory.aw_ready_percent = 100;
        memory.w_ready_percent = 100;
        wait_idle("bank age start");

        worst = 0;
        for (int offset = 1; offset <= 2; offset++) begin
            for (int parity = 0; parity < 2; parity++) begin
                int trial_worst;
                bank_age_directed(2 * (offset - 1) + parity, offset, parity, trial_worst);
                if (trial_worst > worst) worst = trial_worst;
            end
        end
        for (int trial = 0; trial < BANK_AGE_TRIALS; trial++) begin
            int trial_worst;
            bank_age_trial(trial, trial_worst);
            if (trial_worst > worst) worst = trial_worst;
        end
        note($sformatf("bank age: longest wait %0d cycles, bounds %0d for a read and %0d for a write", worst,
                       BANK_AGE_READ_BOUND, BANK_AGE_WRITE_BOUND));

        memory.latency_min = saved_min;
        memory.latency_max = saved_max;
        memory.ar_ready_percent = saved_ready[0];
        memory.aw_ready_percent = saved_ready[1];
        memory.w_ready_percent = saved_ready[2];
    endtask
