// Core 0 beside a command whose steps are sent back

    localparam int LOCKOUT_TAG = 12'h7A0;
    localparam int LOCKOUT_SET = 8'hC0;
    localparam int LOCKOUT_FIRST_DELAY = 6;
    localparam int LOCKOUT_LAST_DELAY = 18;

    // Bound on the preload trials, from the edge that drives the command frame's header. The
    // request can wait for the preload's fill of its set's one cache way and then take its own
    // fill, each at most 15 + L cycles with L = 0 (Kinabalu-L2C interface, Throughput), and the
    // rest of its wait is within the 99-cycle read bound (Latency). The frame's three flits and a
    // handshake round trip of five ring cycles (Kinabalu-L2C specification, Clocks and resets)
    // add 25 cycles. That is 154 cycles, rounded up to 160. The command's one fill and any
    // writeback that it causes fall within the same time.
    localparam int LOCKOUT_PRELOAD_BOUND = 160;

    // The interface bounds a lone window access at 8 cycles only while no command runs, and a cache
    // hit not at all while one runs (Kinabalu-L2C interface, Latency), so both trials take the read
    // wait bound under contention.
    localparam int LOCKOUT_WINDOW_BOUND = WAIT_BOUND_READ;
    localparam int LOCKOUT_HIT_BOUND = WAIT_BOUND_READ;

    localparam int LOCKOUT_HOLD = 1250;
    localparam int LOCKOUT_CLEAN_SET = 8'h21;
    localparam longint LOCKOUT_NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

    // Keep every write response of the memory back while set
    bit lockout_hold_b = 0;

    always @(negedge clk_l2) begin
        if (lockout_hold_b) begin
            foreach (memory.responses[i]) memory.responses[i].ready_cycle = LOCKOUT_NEVER;
        end
    end

    task automatic lockout_release_b();
        lockout_hold_b = 0;
        foreach (memory.responses[i]) memory.responses[i].ready_cycle = cycle_now();
    endtask

    // Return to three RAM ways after a reset that ended a hung trial
    task automatic lockout_recover(string what);
        dump_state();
        pulse_resets(1, 0);
        wait_ready(what);
        set_ram_ways(3, what);
        reg_write(REG_IRQ_ENABLE, 32'hF);
    endtask

    // Preload line P of set S while core 0 misses on line X of the same set, the one cache way
    // being way 3. Report a hang as a failure only when asked, to keep a long sweep readable.
    task automatic lockout_preload_trial(bit write, int delay, int index, bit report, output bit hung);
        int set;
        int preload_line;
        int other_line;
        longint sent;
        longint done_cycle;
        core_request r;
        ring_frame_t frame;
        bit found;
        logic [31:0] status;
        string kind;
        string what;
        string why;

        set = LOCKOUT_SET + index;
        preload_line = {12'(LOCKOUT_TAG), 8'(set)};
        other_line = {12'(LOCKOUT_TAG + 1), 8'(set)};
        if (write) kind = "write";
        else kind = "read";
        what = $sformatf("preload of %05h, core 0 %s of %05h %0d cycles after the command", preload_line, kind,
                         other_line, delay);
        hung = 0;

        reg_write(REG_IRQ_STATUS, 32'h8);
        reg_write(REG_MAINT_START, preload_line << 4);
        reg_write(REG_MAINT_END, preload_line << 4);
        cycles(2);
        if (core_irq) fail($sformatf("bench: %s: core_irq high before the command", what));

        // Send the command frame here, so that the edge of its header is known
        @(posedge clk_ring);
        #1;
        ring.frames.delete();
        ring.send_frame(2'b10, 0, REG_MAINT_CMD, MAINT_PRELOAD_LOCK);
        @(posedge clk_ring);
        sent = cycle_now();

        // Present core 0's request at the delay, and wait for it and for the done interrupt
        done_cycle = -1;
        fork
            begin
                ring.next_frame(frame, found);
                if (!found || frame.header != {2'b11, 2'b00, 4'h0, 8'(REG_MAINT_CMD)}) begin
                    fail($sformatf("%s: MAINT_CMD write answered %04h", what, frame.header));
                end
            end
            begin
                repeat (delay - 1) @(posedge clk_l2);
                #1;
                r = core0.push(write, {other_line[19:0], 4'h0}, 16'hFFFF, random_line(), 0);
                while (cycle_now() - sent < LOCKOUT_PRELOAD_BOUND && !(r.done && done_cycle >= 0)) begin
                    @(posedge clk_l2);
                    if (core_irq && done_cycle < 0) done_cycle = cycle_now();
                end
            end
        join

        // Judge both within the bound
        hung = !r.done || done_cycle < 0;
        if (hung) begin
            string request_state;
            string command_state;
            if (r.done) request_state = "answered";
            else if (r.accepted) request_state = "accepted but not answered";
            else request_state = "not accepted";
            if (done_cycle >= 0) command_state = "completed";
            else command_state = "did not complete";
            reg_read(REG_STATUS, status);
            why = $sformatf("%s: within %0d cycles of the command frame core 0 was %s and the command %s, L2_STATUS %08h",
                            what, LOCKOUT_PRELOAD_BOUND, request_state, command_state, status);
            if (report) fail(why);
            else note(why);
            lockout_recover(what);
            return;
        end
        wait_idle(what);
        wait_command(what);
        if (verbose) begin
            note($sformatf("%s: answered %0d and done %0d cycles after the command frame", what,
                           r.response_cycle - sent, done_cycle - sent));
        end
    endtask

    // Dirty every cache way of sets 0 to 15 with one RAM way
    task automatic lockout_dirty_sets();
        for (int set = 0; set < 16; set++) begin
            for (int t = 0; t < 3; t++) begin
                void'(core_push(t % 2, 1, {12'(12'h100 + 12'h111 * t), 8'(set), 4'h0}, 16'hFFFF, random_line()));
            end
            if (core0.requests.size() > 8) cycles(20);
        end
        wait_idle("dirty sets");
        wait_memory_idle();
    endtask

    // Wait for one read while the write responses are held, and judge its latency
    task automatic lockout_timed_read(int port, bit [23:0] addr, int bound, longint hold_end, string what,
                                      output core_request r);
        longint presented;
        r = core_push(port, 0, addr, 16'h0, 0);
        presented = cycle_now();
        while (cycle_now() < hold_end && !r.done &&
               !(r.accepted && cycle_now() - r.accept_cycle > bound)) begin
            @(posedge clk_l2);
        end
        if (!r.accepted) begin
            fail($sformatf("%s: core %0d read %06h not accepted in %0d cycles", what, port, addr, cycle_now() - presented));
        end else if (!r.done) begin
            fail($sformatf("%s: core %0d read %06h not answered within %0d cycles of its acceptance", what, port,
                           addr, bound));
        end else if (r.response_cycle - r.accept_cycle > bound) begin
            fail($sformatf("%s: core %0d read %06h answered in %0d cycles, bound %0d", what, port, addr,
                           r.response_cycle - r.accept_cycle, bound));
        end else begin
            note($sformatf("%s: core %0d read %06h answered in %0d cycles", what, port, addr,
                           r.response_cycle - r.accept_cycle));
        end
    endtask

    // Raise the split from one RAM way to two while memory holds the conversion's write responses,
    // and read from core 0, then from core 1, while the conversion waits for them
    task automatic lockout_convert_trial(bit cached);
        bit [23:0] addr;
        int bound;
        longint written;
        longint hold_end;
        int writes_before;
        int converted;
        logic [31:0] status;
        core_request first;
        core_request second;
        string first_state;
        string why;
        string what;

        if (cached) what = "conversion with held write responses, clean line";
        else what = "conversion with held write responses, window";
        set_ram_ways(1, what);
        if (cached) begin
            addr = line_address(LOCKOUT_TAG + 2, LOCKOUT_CLEAN_SET);
            bound = LOCKOUT_HIT_BOUND;
        end else begin
            addr = 24'hFFC040;
            bound = LOCKOUT_WINDOW_BOUND;
            void'(core1.write(addr, 16'hFFFF, random_line()));
        end
        lockout_dirty_sets();
        if (cached) begin
            void'(core0.read(addr));
            wait_idle("clean line loaded");
        end

        // Start the conversion with every write response held
        writes_before = memory.writes_total;
        lockout_hold_b = 1;
        model.begin_way_change(1, WAY_RAM);
        reg_write(REG_MODE, 2);
        written = cycle_now();
        hold_end = written + LOCKOUT_HOLD;
        cycles(60);

        // Read from core 0, then the same line from core 1
        lockout_timed_read(0, addr, bound, hold_end, what, first);
        reg_read(REG_STATUS, status);
        if (!status[1]) fail($sformatf("bench: %s: the conversion ended while its write responses were held", what));
        lockout_timed_read(1, addr, bound, hold_end, what, second);

        // Hold the responses for the rest of the time, then let them go
        while (cycle_now() < hold_end) cycles(1);
        if (first.done) first_state = "answered";
        else first_state = "still waiting";
        note($sformatf("%s: %0d writebacks held for %0d cycles, core 0 %s", what, memory.writes_total - writes_before,
                       LOCKOUT_HOLD, first_state));
        lockout_release_b();
        for (int waited = 0; waited < 2000 && !first.done; waited++) cycles(1);
        if (first.done && first.response_cycle > hold_end) begin
            note($sformatf("%s: core 0 answered %0d cycles after the write responses were let go", what,
                           first.response_cycle - hold_end));
        end

        // Everything completes, with one writeback in each of the 16 dirty sets
        wait_command(what);
        if (model.end_way_change(1, written, cycle_now(), why) != 0) fail($sformatf("%s: %s", what, why));
        ram_ways = 2;
        wait_idle(what);
        wait_memory_idle();
        converted = memory.writes_total - writes_before;
        if (converted != 16) fail($sformatf("%s: the conversion wrote back %0d lines, expected 16", what, converted));
    endtask

    // A maintenance step that is sent back must not keep core 0 from its lane
    task automatic maint_lockout_cases();
        int saved_in_order;
        int saved_min;
        int saved_max;
        int saved_ready[3];
        int trials;
        int hung_count;
        bit hung;

        note("maintenance lockout: core 0 misses beside a preload into the one cache way of its set");
        saved_in_order = memory.in_order;
        saved_min = memory.latency_min;
        saved_max = memory.latency_max;
        saved_ready = '{memory.ar_ready_percent, memory.aw_ready_percent, memory.w_ready_percent};
        memory.in_order = 0;
        memory.latency_min = 0;
        memory.latency_max = 0;
        memory.ar_ready_percent = 100;
        memory.aw_ready_percent = 100;
        memory.w_ready_percent = 100;
        maintenance(MAINT_CLEAN_INVALIDATE, 0, LAST_CACHEABLE_LINE, "clear the cache");
        set_ram_ways(3, "three RAM ways");
        reg_write(REG_IRQ_ENABLE, 32'hF);
        trials = 0;
        hung_count = 0;
        for (int write = 0; write < 2; write++) begin
            int kind_hung;
            kind_hung = 0;
            for (int delay = LOCKOUT_FIRST_DELAY; delay <= LOCKOUT_LAST_DELAY; delay++) begin
                lockout_preload_trial(write[0], delay, trials, kind_hung == 0, hung);
                trials++;
                kind_hung += hung;
            end
            hung_count += kind_hung;
        end
        if (hung_count != 0) begin
            fail($sformatf("maintenance lockout: %0d of %0d preload trials hung", hung_count, trials));
        end else begin
            note($sformatf("maintenance lockout: %0d preload trials complete", trials));
        end
        maintenance(MAINT_CLEAN_INVALIDATE, {12'(LOCKOUT_TAG), 8'(LOCKOUT_SET)}, {12'(LOCKOUT_TAG + 1), 8'(LOCKOUT_SET + trials)},
                    "unlock");
        reg_write(REG_IRQ_ENABLE, 32'h7);
        reg_write(REG_IRQ_STATUS, 32'h8);

        note("maintenance lockout: core 0 reads while a conversion waits for write responses");
        memory.latency_min = 2;
        memory.latency_max = 6;
        lockout_convert_trial(0);
        lockout_convert_trial(1);
        set_ram_ways(0, "no RAM ways");
        flush_and_check("maintenance lockout");

        memory.in_order = saved_in_order;
        memory.latency_min = saved_min;
        memory.latency_max = saved_max;
        memory.ar_ready_percent = saved_ready[0];
        memory.aw_ready_percent = saved_ready[1];
        memory.w_ready_percent = saved_ready[2];
    endtask
