// Model counterexample cases

    // Lines of set 0x23
    localparam bit [23:0] MODEL_LINE_A = 24'h001230;
    localparam bit [23:0] MODEL_LINE_B = 24'h002230;
    localparam int MODEL_SET = 8'h23;

    // Memory read addresses seen on mem_ar, in order
    bit models_logging = 0;
    int models_ar_line[$];
    longint models_ar_cycle[$];

    always @(posedge clk_l2) begin
        if (models_logging && mem_arvalid && mem_arready) begin
            models_ar_line.push_back(int'(mem_araddr[23:4]));
            models_ar_cycle.push_back(cycle_now());
        end
    end

    // Held memory channels
    bit models_hold_reads = 0;
    bit models_hold_writes = 0;
    int models_latency = 8;
    localparam int MODEL_HELD = 1000000;

    // Serve the channel that is not held at the normal latency. The memory slave
    // has one latency for R and B, so a hold of one is undone here for the other.
    always @(posedge clk_l2) begin
        if (models_hold_reads || models_hold_writes) begin
            foreach (memory.reads[i]) begin
                if (!models_hold_reads && memory.reads[i].ready_cycle > memory.reads[i].ar_cycle + models_latency) begin
                    memory.reads[i].ready_cycle = memory.reads[i].ar_cycle + models_latency;
                end
            end
            foreach (memory.responses[i]) begin
                if (!models_hold_writes && memory.responses[i].ready_cycle > cycle_now() + models_latency) begin
                    memory.responses[i].ready_cycle = cycle_now() + models_latency;
                end
            end
        end
    end

    task automatic models_memory(int latency);
        models_latency = latency;
        memory.latency_min = latency;
        memory.latency_max = latency;
    endtask

    task automatic models_hold(bit reads, bit writes);
        models_hold_reads = reads;
        models_hold_writes = writes;
        memory.latency_min = MODEL_HELD;
        memory.latency_max = MODEL_HELD;
    endtask

    // Let every held transfer go in the next cycle
    task automatic models_release();
        models_hold_reads = 0;
        models_hold_writes = 0;
        memory.latency_min = models_latency;
        memory.latency_max = models_latency;
        foreach (memory.reads[i]) begin
            if (memory.reads[i].ready_cycle > cycle_now()) begin
                memory.reads[i].ready_cycle = cycle_now();
            end
        end
        foreach (memory.responses[i]) begin
            if (memory.responses[i].ready_cycle > cycle_now()) begin
                memory.responses[i].ready_cycle = cycle_now();
            end
        end
    endtask

    // Wait for the requesters within a bound; on a hang reset clk_l2 so that later cases can run
    task automatic models_wait(string what, int limit, output bit hung);
        int waited;
        waited = 0;
        while ((core0.pending() != 0 || core1.pending() != 0 || dma.pending() != 0) && waited < limit) begin
            @(posedge clk_l2);
            waited++;
        end
        hung = (waited >= limit);
        if (hung) begin
            fail($sformatf("%s: requesters not idle after %0d cycles", what, limit));
            dump_state();
            models_release();
            pulse_resets(1, 0);
            wait_ready("recovery");
            ring_cycles(3);
            note($sformatf("%s: clk_l2 reset to recover", what));
        end else begin
            cycles(2);
        end
    endtask

    // Poll L2_STATUS until no command is pending or running, within a bound of cycles
    task automatic models_wait_command(string what, int limit, output bit finished);
        logic [31:0] status;
        longint start;
        start = cycle_now();
        do begin
            reg_read(REG_STATUS, status);
        end while (status[3:1] != 0 && cycle_now() - start < limit);
        finished = (status[3:1] == 0);
        if (!finished) begin
            fail($sformatf("%s: command still running after %0d cycles, status %08h", what, limit, status));
        end
    endtask

    task automatic models_command(int command, bit [23:0] first, bit [23:0] last);
        reg_write(REG_MAINT_START, first);
        reg_write(REG_MAINT_END, last);
        reg_write(REG_MAINT_CMD, command);
    endtask

    task automatic models_lock(bit [23:0] addr);
        maintenance(MAINT_PRELOAD_LOCK, addr[23:4], addr[23:4], "lock");
    endtask

    task automatic models_unlock(bit [23:0] addr);
        maintenance(MAINT_INVALIDATE, addr[23:4], addr[23:4], "unlock");
        model.settle_from_memory(addr[23:4]);
    endtask

    // Wait a little for a new AR of a line
    task automatic models_fetch_wait(bit [23:0] addr, int earlier);
        int waited;
        waited = 0;
        while (fetched(addr[23:4]) == earlier && waited < 200) begin
            @(posedge clk_l2);
            waited++;
        end
        if (fetched(addr[23:4]) == earlier) begin
            fail($sformatf("no AR of %06h", addr));
        end
    endtask

    function automatic string models_time(realtime start);
        return $sformatf("%.1f us", ($realtime - start) / 1000.0);
    endfunction

    // Window reads that keep lane 0 busy, on even lines so that they use only the group A banks
    bit models_window_stream = 0;

    task automatic models_window_reads();
        int count;
        count = 0;
        while (models_window_stream) begin
            if (core_queued(0) < 2) begin
                core_request r;
                r = core0.read(24'hFFC000 + 24'((count % 128) * 32));
                r.check_data = 0;
                count++;
            end
            @(posedge clk_l2);
        end
    endtask

    // MC-1: an invalidate of a fresh line before its request replays. Core 1 writes Y, which
    // misses, and its fill goes to the only unlocked way. An invalidate of Y parks on that fill and
    // is woken with core 1. Core 0 streams window reads meanwhile, so the engine can issue only
    // through lane 1. A core write does not enter TA while a tag write waits for port 0 on its
    // lane, which leaves the invalidate room to clear Y before core 1 looks it up again. Core 1
    // then misses again and Y is fetched a second time. The case counts the release offsets that
    // reach this and fails if there is none.
    task automatic models_mc1();
        realtime start;
        bit hung;
        bit finished;
        core_request r0;
        core_request r1;
        int earlier;
        int reached;
        int offsets;
        bit [23:0] line_locked;
        bit [15:0] upsets[3];
        start = $realtime;
        note("MC-1 fresh-fill mark cleared when an invalidate of the fresh line goes ahead of its request");
        models_memory(8);
        models_lock(MODEL_LINE_A);
        reached = 0;
        offsets = 8;
        for (int offset = 0; offset < offsets; offset++) begin
            bit [23:0] line_y;
            bit [127:0] previous;
            bit [127:0] expected;
            bit [127:0] actual;
            int fetches;
            line_y = line_address(12'h100 + offset, MODEL_SET);
            previous = model.memory_read(model.memory_line(line_y[23:4]));

            // Miss on Y from core 1 with its R beats held
            models_hold(1, 0);
            earlier = fetched(line_y[23:4]);
            r1 = core1.write(line_y, 16'h0FF0, random_line());
            r1.expect_error = 0;
            models_fetch_wait(line_y, earlier);

            // Park an invalidate of Y on the fill, then let the fill go
            models_window_stream = 1;
            fork
                models_window_reads();
            join_none
            models_command(MAINT_INVALIDATE, line_y, line_y);
            cycles(16 + offset);
            models_release();
            for (int waited = 0; waited < 2000 && !r1.done; waited++) begin
                @(posedge clk_l2);
            end
            models_window_stream = 0;
            models_wait($sformatf("MC-1 offset %0d", offset), 3000, hung);
            if (hung) begin
                return;
            end
            models_wait_command("MC-1 invalidate", 4000, finished);

            // Two fetches of Y mean that core 1 missed again after its fill
            fetches = fetched(line_y[23:4]) - earlier;
            if (fetches == 2) begin
                reached++;
            end else if (fetches != 1) begin
                fail($sformatf("MC-1 offset %0d: %0d fetches of %06h", offset, fetches, line_y));
            end

            // Write Y back and compare memory. Without the race the invalidate dropped core 1's write.
            models_command(MAINT_CLEAN_INVALIDATE, line_y, line_y);
            models_wait_command("MC-1 write back", 4000, finished);
            wait_memory_idle();
            expected = previous;
            if (fetches == 2) begin
                for (int b = 0; b < 16; b++) begin
                    if (r1.be[b]) begin
                        expected[b*8 +: 8] = r1.wdata[b*8 +: 8];
                    end
                end
            end
            actual = model.memory_read(model.memory_line(line_y[23:4]));
            if (actual != expected) begin
                fail($sformatf("MC-1 offset %0d: memory holds %032h for %06h, expected %032h", offset, actual,
                               line_y, expected));
            end
            model.settle_from_memory(line_y[23:4]);

            // Read Y from the other core
            r0 = core0.read(line_y);
            r0.expect_error = 0;
            models_wait("MC-1 second read", 3000, hung);
            if (hung) begin
                return;
            end
            note($sformatf("MC-1 offset %0d: %0d fetches of Y, core 1 answered after %0d cycles", offset, fetches,
                           r1.response_cycle - r1.accept_cycle));
        end
        if (reached == 0) begin
            fail($sformatf("MC-1: the invalidate went ahead of core 1 in none of %0d offsets", offsets));
        end
        note($sformatf("MC-1: race reached in %0d of %0d offsets", reached, offsets));
        models_unlock(MODEL_LINE_A);

        // Repeat in set 0 with a parity upset on B's fresh entry in place of the command (valid, tag and
        // parity bits)
        line_locked = line_address(1, 0);
        models_lock(line_locked);
        upsets = '{16'h1000, 16'h0008, 16'h8000};
        for (int round = 0; round < 3; round++) begin
            bit [23:0] line_b;
            line_b = line_address(12'h010 + round, 0);
            models_hold(1, 0);
            earlier = fetched(line_b[23:4]);
            r1 = core1.read(line_b);
            models_fetch_wait(line_b, earlier);
            upset_row = 0;
            upset_tag = line_b[23:12];
            upset_by_tag = 1;
            upset_mask = upsets[round];
            upset_done = 0;
            upset_pending = 1;
            model.allow_parity_error(0, cycle_now(), cycle_now() + 4000);
            models_release();
            models_wait("MC-1 parity", 3000, hung);
            if (hung) begin
                upset_pending = 0;
                return;
            end
            r0 = core0.read(line_b);
            models_wait("MC-1 parity second read", 3000, hung);
            if (hung) begin
                return;
            end
            if (!upset_done) begin
                upset_pending = 0;
                fail($sformatf("MC-1: the upset of %06h was never applied", line_b));
            end else begin
                expect_parity_report(0, "MC-1 parity");
            end
            model.close_parity_window(0, cycle_now());
            note($sformatf("MC-1 upset %04h: core 1 error %0d after %0d cycles, core 0 error %0d", upsets[round],
                           r1.error, r1.response_cycle - r1.accept_cycle, r0.error));
        end
        models_unlock(line_locked);
        note($sformatf("MC-1 done: %s", models_time(start)));
    endtask

    // MC-2: a lookup waiting for the only free way is passed by the other core
    task automatic models_mc2();
        realtime start;
        bit hung;
        start = $realtime;
        note("MC-2 allocation in age order while both cores miss on a set with one free way");
        models_memory(2);
        models_lock(MODEL_LINE_A);
        for (int offset = 0; offset < 3; offset++) begin
            core_request r0;
            int bypasses;
            int stream[6] = '{3, 4, 5, 3, 4, 5};
            int tag_base;
            tag_base = 12'h100 + offset * 8;
            models_ar_line.delete();
            models_ar_cycle.delete();
            models_logging = 1;

            // Queue core 1's stream and core 0's read one cycle behind its first request
            @(posedge clk_l2);
            foreach (stream[i]) begin
                void'(core1.read(line_address(tag_base + stream[i], MODEL_SET)));
            end
            r0 = core0.read(line_address(tag_base + 2, MODEL_SET), offset + 1);
            models_wait("MC-2", 3000, hung);
            models_logging = 0;
            if (hung) begin
                return;
            end

            // Count core 1's fetches made before core 0 was answered
            bypasses = 0;
            foreach (models_ar_line[i]) begin
                if (models_ar_line[i] != int'(r0.addr[23:4]) && models_ar_cycle[i] < r0.response_cycle) begin
                    bypasses++;
                end
            end
            if (bypasses >= 3) begin
                fail($sformatf("MC-2 offset %0d: core 0's read waited through %0d fetches of core 1", offset + 1,
                               bypasses));
            end
            note($sformatf("MC-2 offset %0d: core 0 answered after %0d cycles, %0d fetches of core 1 before it",
                           offset + 1, r0.response_cycle - r0.accept_cycle, bypasses));
        end
        models_unlock(MODEL_LINE_A);
        note($sformatf("MC-2 done: %s", models_time(start)));
    endtask

    // MC-3: a write back by set while both cores keep missing in one set
    task automatic models_mc3();
        realtime start;
        bit stop;
        bit finished;
        bit hung;
        int issued[2];
        int limit;
        start = $realtime;
        note("MC-3 set walk waits at a set while both cores miss there");
        models_memory(20);
        stop = 0;
        issued = '{0, 0};
        limit = 400;
        fork
            begin
                int lines[3] = '{1, 3, 5};
                while (!stop && issued[0] < limit) begin
                    if (core_queued(0) < 2) begin
                        void'(core0.read(line_address(lines[issued[0] % 3], MODEL_SET)));
                        issued[0]++;
                    end
                    @(posedge clk_l2);
                end
            end
            begin
                int lines[2] = '{2, 4};
                while (!stop && issued[1] < limit) begin
                    if (core_queued(1) < 2) begin
                        void'(core1.read(line_address(lines[issued[1] % 2], MODEL_SET)));
                        issued[1]++;
                    end
                    @(posedge clk_l2);
                end
            end
            begin
                cycles(40);
                models_command(MAINT_WRITE_BACK, 24'h000000, LAST_CACHEABLE_LINE << 4);
                models_wait_command("MC-3 write back", 30000, finished);
                if (finished && (issued[0] >= limit || issued[1] >= limit)) begin
                    fail("MC-3: the command finished only after a core stream had ended");
                end
                note($sformatf("MC-3: command finished with %0d and %0d requests issued", issued[0], issued[1]));
                stop = 1;
            end
        join
        models_wait("MC-3 streams", 3000, hung);
        note($sformatf("MC-3 done: %s", models_time(start)));
    endtask

    // MC-4: a write hit to a line whose maintenance writeback is out
    task automatic models_mc4();
        realtime start;
        core_request r1;
        bit hung;
        bit finished;
        int waited;
        start = $realtime;
        note("MC-4 write hit parks on the maintenance writeback of its line");
        models_memory(8);
        void'(core0.write(MODEL_LINE_A, 16'hFFFF, random_line()));
        models_wait("MC-4 first write", 3000, hung);
        if (hung) begin
            return;
        end

        // Write A back by address with its B response held
        models_hold(0, 1);
        models_command(MAINT_WRITE_BACK, MODEL_LINE_A, MODEL_LINE_A);
        waited = 0;
        while (written_back(MODEL_LINE_A[23:4]) == 0 && waited < 2000) begin
            @(posedge clk_l2);
            waited++;
        end
        if (written_back(MODEL_LINE_A[23:4]) == 0) begin
            fail("MC-4: no AW of A from the write back");
        end

        // Write A again and evict it while the B is held
        r1 = core1.write(MODEL_LINE_A, 16'h0FF0, random_line());
        void'(core0.read(line_address(3, MODEL_SET)));
        void'(core0.read(line_address(4, MODEL_SET)));
        cycles(80);
        if (r1.done) begin
            fail("MC-4: core 1's write to A was answered before the writeback's B response");
        end
        models_release();
        models_wait("MC-4 second write", 3000, hung);
        if (hung) begin
            return;
        end
        models_wait_command("MC-4 write back", 4000, finished);
        wait_memory_idle();
        note($sformatf("MC-4 done: %0d AWs of A, %s", written_back(MODEL_LINE_A[23:4]), models_time(start)));
    endtask

    // MC-5: a second read of a line meets the fill's tag write
    task automatic models_mc5();
        realtime start;
        bit hung;
        start = $realtime;
        note("MC-5 tag write forwarded into a lookup whose TA read falls in its cycle");
        models_memory(8);
        for (int offset = 0; offset < 24; offset++) begin
            bit [23:0] addr;
            core_request r0;
            core_request r1;
            addr = line_address(12'h200 + offset, MODEL_SET);
            @(posedge clk_l2);
            r0 = core0.read(addr);
            r1 = core1.read(addr, offset);
            r0.expect_error = 0;
            r1.expect_error = 0;
            models_wait($sformatf("MC-5 offset %0d", offset), 3000, hung);
            if (hung) begin
                return;
            end
            if (fetched(addr[23:4]) != 1) begin
                fail($sformatf("MC-5 offset %0d: %0d ARs of %06h", offset, fetched(addr[23:4]), addr));
            end
        end
        note($sformatf("MC-5 done: 24 offsets, %s", models_time(start)));
    endtask

    // MC-6: a replay of one request must take the younger requests of its port with it
    task automatic models_mc6();
        realtime start;
        bit hung;
        start = $realtime;
        note("MC-6 replay squashes the younger requests of its port");
        models_memory(8);
        models_lock(MODEL_LINE_A);
        for (int offset = 0; offset < 24; offset++) begin
            bit [23:0] addr;
            core_request r1;
            core_request first;
            core_request second;
            addr = line_address(12'h300 + offset, MODEL_SET);
            @(posedge clk_l2);
            r1 = core1.read(addr);
            first = core0.read(addr, offset);
            second = core0.read(MODEL_LINE_A);
            models_wait($sformatf("MC-6 offset %0d", offset), 3000, hung);
            if (hung) begin
                return;
            end
            if (first.error || second.error || first.response_cycle >= second.response_cycle) begin
                fail($sformatf("MC-6 offset %0d: core 0 responses out of order or in error", offset));
            end
            if (fetched(addr[23:4]) != 1) begin
                fail($sformatf("MC-6 offset %0d: %0d ARs of %06h", offset, fetched(addr[23:4]), addr));
            end
        end
        models_unlock(MODEL_LINE_A);
        note($sformatf("MC-6 done: 24 offsets, %s", models_time(start)));
    endtask

    // MC-7: the oldest request against younger set-changing decisions of the other core
    task automatic models_mc7();
        realtime start;
        bit hung;
        bit stop;
        int worst;
        int bound;
        start = $realtime;
        note("MC-7 oldest request not replayed without end by younger decisions");
        models_memory(2);

        // Allow the hit bound under contention plus two fills at this memory latency
        bound = WAIT_BOUND_WRITE + 30;
        worst = 0;
        for (int offset = 0; offset <= 12; offset++) begin
            bit [23:0] line_a;
            bit [23:0] line_b;
            bit [23:0] line_c;
            core_request read_b;
            core_request write_a;
            int waited;
            line_a = line_address(12'h400 + offset * 3, MODEL_SET);
            line_b = line_address(12'h401 + offset * 3, MODEL_SET);
            line_c = line_address(12'h402 + offset * 3, MODEL_SET);
            stop = 0;
            fork
                // Take group B banks with DMA writes to way 0 now and then
                begin
                    int count;
                    count = 0;
                    while (!stop && count < 12) begin
                        dma_burst b;
                        b = l2c_tb_bursts::make(1, count % 16, 24'hFFC000 + ((count * 2 + 1) << 4), 1, 3, 1);
                        if (l2c_tb_bursts::try_reserve(b)) begin
                            dma.queue_burst(b);
                        end
                        count++;
                        cycles(3 + random_below(4));
                    end
                end
                begin
                    @(posedge clk_l2);
                    read_b = core0.read(line_b);
                    write_a = core0.write(line_a, 16'h00FF, random_line());
                    void'(core1.write(line_a, 16'hFF00, random_line(), offset));
                    void'(core1.write(line_b, 16'hFFFF, random_line()));
                    void'(core1.read(line_c));
                    waited = 0;
                    while (!write_a.done && waited < 2000) begin
                        @(posedge clk_l2);
                        waited++;
                    end
                    stop = 1;
                end
            join
            models_wait($sformatf("MC-7 offset %0d", offset), 3000, hung);
            if (hung) begin
                return;
            end
            if (write_a.done) begin
                longint oldest;
                int latency;
                oldest = (read_b.response_cycle > write_a.accept_cycle) ? read_b.response_cycle : write_a.accept_cycle;
                latency = int'(write_a.response_cycle - oldest);
                if (latency > worst) begin
                    worst = latency;
                end
                if (latency > bound) begin
                    fail($sformatf("MC-7 offset %0d: core 0's write of A took %0d cycles as the oldest request, bound %0d",
                                   offset, latency, bound));
                end
            end
        end
        note($sformatf("MC-7 done: worst %0d cycles as the oldest request (bound %0d), %s", worst, bound,
                       models_time(start)));
    endtask

    // Writes on the memory master, in AW order, with the strobes of their two W beats
    bit models_write_logging = 0;
    int models_aw_lines[$];
    bit [7:0] models_w_strobes[$];

    always @(posedge clk_l2) begin
        if (models_write_logging && mem_awvalid && mem_awready) begin
            models_aw_lines.push_back(int'(mem_awaddr[23:4]));
        end
        if (models_write_logging && mem_wvalid && mem_wready) begin
            models_w_strobes.push_back(mem_wstrb);
        end
    end

    // MC-8: two uncached accesses to one line a few cycles apart. Reads are fetched once each, the
    // later one after the earlier one's data. Writes are never merged: each goes out as its own AW
    // with its own strobes, the later one after the earlier one's B, in the order of the responses.
    task automatic models_mc8();
        realtime start;
        bit hung;
        start = $realtime;
        note("MC-8 uncached allocation seen by the lookup one cycle behind");
        models_memory(8);
        models_lock(MODEL_LINE_A);
        models_lock(MODEL_LINE_B);
        for (int write = 0; write < 2; write++) begin
            for (int offset = 0; offset <= 6; offset++) begin
                bit [23:0] addr;
                int reads;
                int writes;
                core_request r0;
                core_request r1;
                core_request first;
                core_request second;
                bit [127:0] expected;
                bit [127:0] actual;
                bit [15:0] strobes[$];
                addr = line_address(12'h500 + write * 8 + offset, MODEL_SET);
                reads = fetched(addr[23:4]);
                writes = written_back(addr[23:4]);
                expected = model.memory_read(model.memory_line(addr[23:4]));
                models_aw_lines.delete();
                models_w_strobes.delete();
                models_write_logging = 1;
                @(posedge clk_l2);
                if (write != 0) begin
                    r0 = core0.write(addr, 16'h00F0, random_line());
                    r1 = core1.write(addr, 16'h0F00, random_line(), offset);
                end else begin
                    r0 = core0.read(addr);
                    r1 = core1.read(addr, offset);
                end
                r0.expect_error = 0;
                r1.expect_error = 0;
                models_wait($sformatf("MC-8 %s offset %0d", write ? "write" : "read", offset), 3000, hung);
                if (hung) begin
                    models_write_logging = 0;
                    return;
                end

                // Let the second write reach memory: it is answered before its AW is sent
                for (int waited = 0; waited < 200 && write != 0 && written_back(addr[23:4]) - writes < 2; waited++) begin
                    @(posedge clk_l2);
                end
                cycles(20);
                wait_memory_idle();
                models_write_logging = 0;
                reads = fetched(addr[23:4]) - reads;
                writes = written_back(addr[23:4]) - writes;

                // Reads: one fetch each
                if (write == 0) begin
                    if (reads != 2 || writes != 0) begin
                        fail($sformatf("MC-8 read offset %0d: %0d ARs and %0d AWs of %06h, expected 2 and 0", offset,
                                       reads, writes, addr));
                    end
                    continue;
                end

                // Writes: two AWs carrying the byte enables of the responses in order
                if (reads != 0 || writes != 2 || models_w_strobes.size() != 2 * models_aw_lines.size()) begin
                    fail($sformatf("MC-8 write offset %0d: %0d ARs and %0d AWs of %06h, expected 0 and 2", offset,
                                   reads, writes, addr));
                    continue;
                end
                foreach (models_aw_lines[i]) begin
                    if (models_aw_lines[i] == int'(addr[23:4])) begin
                        strobes.push_back({models_w_strobes[2 * i + 1], models_w_strobes[2 * i]});
                    end
                end
                first = (r0.response_cycle < r1.response_cycle) ? r0 : r1;
                second = (r0.response_cycle < r1.response_cycle) ? r1 : r0;
                if (r0.response_cycle == r1.response_cycle || strobes.size() != 2 || strobes[0] != first.be ||
                    strobes[1] != second.be) begin
                    fail($sformatf("MC-8 write offset %0d: AW strobes %p, responses of %04h at %0d and %04h at %0d",
                                   offset, strobes, r0.be, r0.response_cycle, r1.be, r1.response_cycle));
                end

                // Memory holds both writes
                for (int b = 0; b < 16; b++) begin
                    if (first.be[b]) begin
                        expected[b*8 +: 8] = first.wdata[b*8 +: 8];
                    end
                    if (second.be[b]) begin
                        expected[b*8 +: 8] = second.wdata[b*8 +: 8];
                    end
                end
                actual = model.memory_read(model.memory_line(addr[23:4]));
                if (actual != expected) begin
                    fail($sformatf("MC-8 write offset %0d: memory holds %032h for %06h, expected %032h", offset,
                                   actual, addr, expected));
                end
                note($sformatf("MC-8 write offset %0d: AWs with strobes %04h then %04h, core %0d answered first",
                               offset, strobes[0], strobes[1], (first == r0) ? 0 : 1));
            end
        end
        models_unlock(MODEL_LINE_A);
        models_unlock(MODEL_LINE_B);
        note($sformatf("MC-8 done: 14 runs, %s", models_time(start)));
    endtask

    // Every model case in order
    task automatic test_models_cases();
        realtime start;
        start = $realtime;
        memory.in_order = 1;
        memory.ar_ready_percent = 70;
        set_ram_ways(2, "model cases");
        models_mc1();
        if (ram_ways != 2) set_ram_ways(2, "model cases");
        models_mc2();
        if (ram_ways != 2) set_ram_ways(2, "model cases");
        models_mc3();
        if (ram_ways != 2) set_ram_ways(2, "model cases");
        models_mc4();
        if (ram_ways != 2) set_ram_ways(2, "model cases");
        models_mc5();
        if (ram_ways != 2) set_ram_ways(2, "model cases");
        models_mc6();
        if (ram_ways != 2) set_ram_ways(2, "model cases");
        models_mc7();
        if (ram_ways != 2) set_ram_ways(2, "model cases");
        models_mc8();
        set_ram_ways(0, "model cases");
        flush_and_check("model cases");
        note($sformatf("model cases done: %s", models_time(start)));
    endtask
