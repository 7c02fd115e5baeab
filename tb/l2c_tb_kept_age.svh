// Age of a request kept in TR

    localparam int KEPT_TAG = 12'hA70;
    localparam int KEPT_FIRST_SET = 8'h91;
    localparam int KEPT_LEADS = 3;
    localparam int KEPT_DELAYS = 4;
    localparam int KEPT_LIMIT = 400;

    // R reaches HB in the cycle after H's hold ends and waits at most two cycles there for its
    // banks while no fill is in flight (specification, Bank arbitration). Core 1's write is younger,
    // so where the two dirty-set decisions meet on the set, R's decision stands (interface, Where
    // requests meet). Both are answered three cycles after the HB cycle in which they take their
    // banks (specification, Pipeline), so R is answered within 1 + 2 = 3 cycles of H.
    localparam int KEPT_BOUND = 3;

    bit kept_watch = 0;
    int kept_over = 0;

    // One trial. The DMA streams reads over banks 0 and 1. Core 1's window read W and core 0's
    // read H of group A each lose the banks to it once, and W also takes them from H, so H holds
    // in HB for two cycles while core 0's write R of set S waits in TR behind it. Core 1 then
    // writes another clean line of S, accepted after R. The lead sets when W is presented against
    // H, and the delay how many cycles after R core 1's write is accepted.
    task automatic kept_age_trial(int trial, int parity, int lead, int delay);
        core_request window;
        core_request held;
        core_request kept;
        core_request younger;
        int set;
        int waited;

        // Load both lines of S clean
        set = KEPT_FIRST_SET + 2 * trial;
        void'(core0.read(line_address(KEPT_TAG, set)));
        void'(core0.read(line_address(KEPT_TAG + 1, set)));
        wait_idle("kept age: lines of the set");

        // Start the DMA and wait for its beats
        kept_watch = 1;
        for (int i = 0; i < 4; i++) begin
            dma.queue_burst(l2c_tb_bursts::make(0, i, 24'hFFC000, 15, 3, 0));
        end
        for (waited = 0; waited < KEPT_LIMIT && dma.beats_total == 0; waited++) @(posedge clk_l2);
        cycles(8);
        while (cycle_now() % 2 != parity) @(posedge clk_l2);

        // Issue W and H, R behind H, and core 1's write behind W
        window = core1.read(24'hFFC040, lead);
        younger = core1.write(line_address(KEPT_TAG + 1, set), 16'h00FF, random_line(), delay + 1 - lead);
        held = core0.read(line_address(KEPT_TAG + 3, 8'h26), 1);
        kept = core0.write(line_address(KEPT_TAG, set), 16'hFF00, random_line());
        for (waited = 0; waited < KEPT_LIMIT && (core0.pending() != 0 || core1.pending() != 0); waited++) begin
            @(posedge clk_l2);
        end
        if (waited >= KEPT_LIMIT) fail($sformatf("kept age trial %0d: requests not answered", trial));
        wait_idle("kept age: DMA");
        kept_watch = 0;

        // Check the order of acceptance that the bound relies on
        if (kept.accept_cycle != held.accept_cycle + 1 || younger.accept_cycle != kept.accept_cycle + delay) begin
            fail($sformatf("kept age trial %0d: H accepted at %0d, R at %0d, core 1's write at %0d", trial,
                           held.accept_cycle, kept.accept_cycle, younger.accept_cycle));
        end

        // Check R against H
        if (kept.response_cycle > held.response_cycle + KEPT_BOUND) begin
            kept_over++;
            fail($sformatf("kept age: parity %0d, lead %0d, delay %0d: R answered %0d cycles after H, bound %0d (H accepted %0d, core 1's write to set %02h answered %0d)",
                           parity, lead, delay, kept.response_cycle - held.response_cycle, KEPT_BOUND,
                           held.accept_cycle, set, younger.response_cycle));
        end
        if (verbose) begin
            note($sformatf("kept age: parity %0d, lead %0d, delay %0d: H %0d to %0d, R answered %0d, core 1's write %0d to %0d",
                           parity, lead, delay, held.accept_cycle, held.response_cycle, kept.response_cycle,
                           younger.accept_cycle, younger.response_cycle));
        end
    endtask

    // A request kept in TR behind a hold keeps its own age, so a younger dirty-set decision of the
    // other core on its set does not go ahead of it
    task automatic kept_age_cases();
        int saved_valid;
        int saved_ready;
        int saved_ways;
        int trial;

        note("kept age: core 0's write waits in TR behind a bank hold while core 1 writes a line of its set");
        saved_valid = dma.valid_percent;
        saved_ready = dma.ready_percent;
        dma.valid_percent = 100;
        dma.ready_percent = 100;

        // Give the DMA a RAM way to read
        saved_ways = ram_ways;
        if (saved_ways == 0) begin
            set_ram_ways(1, "kept age: one RAM way");
            load_window("kept age: window");
        end
        void'(core0.read(line_address(KEPT_TAG + 3, 8'h26)));
        wait_idle("kept age: line of H");

        trial = 0;
        for (int parity = 0; parity < 2; parity++) begin
            for (int lead = 0; lead < KEPT_LEADS; lead++) begin
                for (int delay = 1; delay <= KEPT_DELAYS; delay++) begin
                    kept_age_trial(trial, parity, lead, delay);
                    trial++;
                end
            end
        end
        kept_report();
        note($sformatf("kept age: %0d trials, %0d with R answered more than %0d cycles after H", trial, kept_over,
                       KEPT_BOUND));

        if (saved_ways == 0) set_ram_ways(0, "kept age: no RAM ways");
        dma.valid_percent = saved_valid;
        dma.ready_percent = saved_ready;
    endtask

`ifdef L2C_TB_PROBES
    // Count the cycles in which core 1's write is in HB on the set of a request that lane 0 has
    // kept in TR behind a hold, in TR or in the HB cycle that follows. Only these can show a kept
    // request with a wrong age.
    int kept_reached = 0;
    bit kept_moving = 0;

    always @(posedge clk_l2) begin
        if (kept_watch && dut.u_cache.hb_valid[1] && dut.u_cache.hb_op[1].write &&
            ((dut.u_cache.g_lane[0].u_lane.tr_kept && dut.u_cache.tr_valid[0] &&
              dut.u_cache.tr_op[0].line[7:0] == dut.u_cache.hb_op[1].line[7:0]) ||
             (kept_moving && dut.u_cache.hb_valid[0] &&
              dut.u_cache.hb_op[0].line[7:0] == dut.u_cache.hb_op[1].line[7:0]))) begin
            kept_reached++;
        end
        kept_moving = dut.u_cache.g_lane[0].u_lane.tr_kept && dut.u_cache.tr_valid[0] && !dut.u_cache.hb_hold[0];
    end

    function automatic void kept_report();
        note($sformatf("kept age: core 1's write met a kept request of its set %0d times", kept_reached));
        if (kept_reached == 0) begin
            fail("kept age: no trial put core 1's write in HB beside a kept request of its set");
        end
    endfunction
`else
    function automatic void kept_report();
    endfunction
`endif
