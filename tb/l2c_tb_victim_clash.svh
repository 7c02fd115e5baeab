// Victim clash in a set with one cache way

    localparam int CLASH_TAG = 12'hC70;
    localparam int CLASH_SET = 8'h4D;
    localparam int CLASH_LIMIT = 2000;

    // One trial. With three RAM ways, line X is dirty in the only cache way of set S. Core 0 then
    // reads Y and accesses Z, both missing on S, while core 1 writes X, reads X and writes X again,
    // every request back to back. Core 1 starts offset cycles after core 0, or before it when the
    // offset is negative, and core 0 starts on a cycle of the given parity, since the lanes change
    // tag ports every cycle.
    task automatic victim_clash_trial(int trial, bit z_write, int offset, int parity, output int worst);
        core_request issued0[$];
        core_request issued1[$];
        bit [23:0] x;
        bit [23:0] y;
        bit [23:0] z;
        int failures;
        int other;
        int waited;
        int quiet;
        int total;
        longint start;

        x = line_address(CLASH_TAG + 3 * trial, CLASH_SET + 2 * trial);
        y = line_address(CLASH_TAG + 3 * trial + 1, CLASH_SET + 2 * trial);
        z = line_address(CLASH_TAG + 3 * trial + 2, CLASH_SET + 2 * trial);

        // Make X dirty in the cache way
        void'(core1.write(x, 16'hFFFF, random_line()));
        wait_idle("victim clash: X written");

        @(posedge clk_l2);
        while (cycle_now() % 2 != parity) @(posedge clk_l2);
        start = cycle_now();
        issued0.push_back(core0.read(y, (offset < 0) ? -offset : 0));
        issued0.push_back(core0.push(z_write, z, z_write ? 16'hFFFF : 16'h0, random_line(), 0));
        issued1.push_back(core1.write(x, random_be(), random_line(), (offset > 0) ? offset : 0));
        issued1.push_back(core1.read(x));
        issued1.push_back(core1.write(x, random_be(), random_line()));

        // Count the cycles with no transfer at any core or memory port
        quiet = 0;
        for (waited = 0; waited < CLASH_LIMIT && (core0.pending() != 0 || core1.pending() != 0); waited++) begin
            @(posedge clk_l2);
            if (!(core0_req_valid && core0_req_ready) && !(core1_req_valid && core1_req_ready) && !core0_rsp_valid &&
                !core1_rsp_valid && !mem_arvalid && !mem_awvalid && !mem_wvalid && !mem_rvalid && !mem_bvalid) begin
                quiet++;
            end
        end
        total = int'(cycle_now() - start);
        if (waited >= CLASH_LIMIT) begin
            fail($sformatf("victim clash: trial %0d not finished after %0d cycles (%0d and %0d requests left)", trial,
                           CLASH_LIMIT, core0.pending(), core1.pending()));
            dump_state();
        end

        // Hold each wait to the bound of the bank age case
        failures = 0;
        worst = bank_age_worst("victim clash", issued0, 0, failures);
        other = bank_age_worst("victim clash", issued1, 1, failures);
        if (other > worst) worst = other;
        note($sformatf("victim clash: Z %s, core 1 %0d cycles after core 0, parity %0d: all answered in %0d cycles, %0d without a transfer, longest wait %0d cycles",
                       z_write ? "write" : "read", offset, parity, total, quiet, worst));
    endtask

    task automatic victim_clash_cases();
        int saved_min;
        int saved_max;
        int saved_ready[3];
        int saved_ways;
        int trial;
        int worst;
        int longest;

        note("victim clash: two misses of core 0 and three accesses of core 1 to the dirty line of one cache way");
        saved_min = memory.latency_min;
        saved_max = memory.latency_max;
        saved_ready = '{memory.ar_ready_percent, memory.aw_ready_percent, memory.w_ready_percent};
        saved_ways = ram_ways;
        memory.latency_min = 0;
        memory.latency_max = 0;
        memory.ar_ready_percent = 100;
        memory.aw_ready_percent = 100;
        memory.w_ready_percent = 100;
        set_ram_ways(3, "victim clash three RAM ways");

        trial = 0;
        longest = 0;
        for (int z_write = 0; z_write < 2; z_write++) begin
            for (int offset = -1; offset <= 1; offset++) begin
                for (int parity = 0; parity < 2; parity++) begin
                    victim_clash_trial(trial, z_write, offset, parity, worst);
                    if (worst > longest) longest = worst;
                    trial++;
                end
            end
        end
        note($sformatf("victim clash: longest wait %0d cycles, bounds %0d for a read and %0d for a write", longest,
                       BANK_AGE_READ_BOUND, BANK_AGE_WRITE_BOUND));

        set_ram_ways(saved_ways, "victim clash restore");
        memory.latency_min = saved_min;
        memory.latency_max = saved_max;
        memory.ar_ready_percent = saved_ready[0];
        memory.aw_ready_percent = saved_ready[1];
        memory.w_ready_percent = saved_ready[2];
    endtask
