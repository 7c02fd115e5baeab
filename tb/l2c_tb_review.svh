// Tag port sharing and writeback staging cases

    localparam int REVIEW_TAG = 12'h700;

    // Note the first B response of each line on the memory master
    bit review_logging = 0;
    int review_aw_line[8];
    longint review_first_b[int];

    always @(posedge clk_l2) begin
        if (review_logging && mem_awvalid && mem_awready) begin
            review_aw_line[mem_awid] = int'(mem_awaddr[23:4]);
        end
        if (review_logging && mem_bvalid && mem_bready && !review_first_b.exists(review_aw_line[mem_bid])) begin
            review_first_b[review_aw_line[mem_bid]] = cycle_now();
        end
    end

    // Compare the bytes of a line in memory under a mask
    task automatic review_memory_expect(bit [23:0] addr, bit [127:0] expected, bit [15:0] mask, string what);
        bit [127:0] actual;
        actual = model.memory_read(model.memory_line(int'(addr[23:4])));
        for (int b = 0; b < 16; b++) begin
            if (mask[b] && actual[b*8 +: 8] != expected[b*8 +: 8]) begin
                fail($sformatf("%s: memory line %06h is %032h, expected %032h under %04h", what, addr, actual, expected,
                               mask));
                return;
            end
        end
    endtask

    // Merge a partial write into a line
    function automatic bit [127:0] review_merge(bit [127:0] old_data, bit [127:0] new_data, bit [15:0] be);
        bit [127:0] merged;
        merged = old_data;
        for (int b = 0; b < 16; b++) begin
            if (be[b]) begin
                merged[b*8 +: 8] = new_data[b*8 +: 8];
            end
        end
        return merged;
    endfunction

    // Both cores write one line of a set whose cache ways are all locked
    task automatic review_uncached_pairs();
        bit [23:0] locked[2];
        note("uncached writes to one line from both cores, 0 to 6 cycles apart, B after 20 cycles");
        models_memory(20);
        set_ram_ways(2, "uncached pairs");
        locked[0] = line_address(REVIEW_TAG + 12'h0F0, 8'h47);
        locked[1] = line_address(REVIEW_TAG + 12'h0F1, 8'h47);
        models_lock(locked[0]);
        models_lock(locked[1]);
        for (int first = 0; first < 2; first++) begin
            for (int offset = 0; offset <= 6; offset++) begin
                bit [23:0] addr;
                core_request early;
                core_request late;
                int writes_before;
                int reads_before;
                longint last_response;
                addr = line_address(REVIEW_TAG + first * 8 + offset, 8'h47);
                writes_before = written_back(addr[23:4]);
                reads_before = fetched(addr[23:4]);

                @(posedge clk_l2);
                early = core_push(first, 1, addr, 16'h00FF, random_line(), 0);
                late = core_push(1 - first, 1, addr, 16'hFF00, random_line(), offset);
                wait_idle("uncached pair");
                wait_memory_idle();

                // Two writebacks, one after the other, and the second write answered after the first B
                if (written_back(addr[23:4]) - writes_before != 2 || fetched(addr[23:4]) != reads_before) begin
                    fail($sformatf("uncached pair %06h, core %0d first, offset %0d: %0d AWs and %0d ARs, expected 2 and 0",
                                   addr, first, offset, written_back(addr[23:4]) - writes_before,
                                   fetched(addr[23:4]) - reads_before));
                end
                last_response = (early.response_cycle > late.response_cycle) ? early.response_cycle : late.response_cycle;
                if (!review_first_b.exists(int'(addr[23:4])) || last_response <= review_first_b[int'(addr[23:4])]) begin
                    fail($sformatf("uncached pair %06h, core %0d first, offset %0d: second write answered at %0d, before the first B",
                                   addr, first, offset, last_response));
                end
            end
        end
        models_unlock(locked[0]);
        models_unlock(locked[1]);
    endtask

    // A dirty victim read again by the other core just behind the miss that evicts it
    task automatic review_victim_refetch();
        int refetched;
        note("dirty victim read by the other core 0 to 6 cycles behind the miss that evicts it");
        models_memory(20);
        set_ram_ways(3, "victim refetch");
        refetched = 0;
        for (int first = 0; first < 2; first++) begin
            for (int offset = 0; offset <= 6; offset++) begin
                bit [23:0] victim;
                bit [23:0] other;
                core_request again;
                int writes_before;
                int reads_before;
                victim = line_address(REVIEW_TAG + 12'h010, 8'h50 + first * 8 + offset);
                other = line_address(REVIEW_TAG + 12'h011, 8'h50 + first * 8 + offset);
                void'(core_push(first, 1, victim, 16'hFFFF, random_line()));
                wait_idle("dirty victim");
                writes_before = written_back(victim[23:4]);
                reads_before = fetched(victim[23:4]);

                @(posedge clk_l2);
                void'(core_push(first, 0, other, 0, 0, 0));
                again = core_push(1 - first, 0, victim, 0, 0, offset);
                wait_idle("victim refetch");
                wait_memory_idle();

                // One writeback of the victim, and a fetch of it only after that write's B
                if (written_back(victim[23:4]) - writes_before != 1) begin
                    fail($sformatf("victim %06h, core %0d first, offset %0d: %0d AWs, expected 1", victim, first, offset,
                                   written_back(victim[23:4]) - writes_before));
                end
                if (fetched(victim[23:4]) - reads_before > 1) begin
                    fail($sformatf("victim %06h, core %0d first, offset %0d: fetched %0d times", victim, first, offset,
                                   fetched(victim[23:4]) - reads_before));
                end
                if (fetched(victim[23:4]) != reads_before) begin
                    refetched++;
                    if (!review_first_b.exists(int'(victim[23:4])) ||
                        again.response_cycle <= review_first_b[int'(victim[23:4])]) begin
                        fail($sformatf("victim %06h, core %0d first, offset %0d: read again before its writeback's B",
                                       victim, first, offset));
                    end
                end
            end
        end
        note($sformatf("victim refetch: 14 runs, %0d with the victim fetched again", refetched));
    endtask

    // Both cores take writeback entries in the same or neighbouring cycles
    task automatic review_double_claims();
        bit [23:0] locked[2];
        note("writeback entries claimed by both cores, -2 to 2 cycles apart");
        models_memory(20);
        set_ram_ways(3, "double claims");

        // Two dirty victims, in opposite bank groups and in one group
        for (int kind = 0; kind < 2; kind++) begin
            for (int offset = -2; offset <= 2; offset++) begin
                bit [23:0] victim[2];
                bit [23:0] other[2];
                bit [127:0] data[2];
                core_request r0;
                core_request r1;
                int writes_before[2];
                for (int port = 0; port < 2; port++) begin
                    int set;
                    set = 8'h80 + (kind * 5 + offset + 2) * 4 + port * (kind == 0 ? 1 : 2);
                    victim[port] = line_address(REVIEW_TAG + 12'h020, set);
                    other[port] = line_address(REVIEW_TAG + 12'h021, set);
                    data[port] = random_line();
                    void'(core_push(port, 1, victim[port], 16'hFFFF, data[port]));
                end
                wait_idle("two dirty victims");
                writes_before[0] = written_back(victim[0][23:4]);
                writes_before[1] = written_back(victim[1][23:4]);
                pair(0, other[0], 0, 0, other[1], 0, offset, r0, r1);
                wait_memory_idle();
                for (int port = 0; port < 2; port++) begin
                    if (written_back(victim[port][23:4]) - writes_before[port] != 1) begin
                        fail($sformatf("double claim, kind %0d, offset %0d: %0d AWs of victim %06h", kind, offset,
                                       written_back(victim[port][23:4]) - writes_before[port], victim[port]));
                    end
                    review_memory_expect(victim[port], data[port], 16'hFFFF,
                                         $sformatf("double claim, kind %0d, offset %0d", kind, offset));
                end
            end
        end

        // Sets B1 and B3 have their only cache way locked, so writes to them go out uncached
        locked[0] = line_address(REVIEW_TAG + 12'h0F2, 8'hB1);
        locked[1] = line_address(REVIEW_TAG + 12'h0F2, 8'hB3);
        models_lock(locked[0]);
        models_lock(locked[1]);

        // A dirty victim against an uncached write
        for (int offset = -2; offset <= 2; offset++) begin
            bit [23:0] victim;
            bit [23:0] other;
            bit [23:0] uncached;
            bit [127:0] data;
            bit [127:0] partial;
            core_request r0;
            core_request r1;
            victim = line_address(REVIEW_TAG + 12'h030, 8'hB4 + offset * 2);
            other = line_address(REVIEW_TAG + 12'h031, 8'hB4 + offset * 2);
            uncached = line_address(REVIEW_TAG + 12'h032 + offset, 8'hB1);
            data = random_line();
            void'(core0.write(victim, 16'hFFFF, data));
            wait_idle("dirty victim");
            @(posedge clk_l2);
            if (offset >= 0) begin
                r0 = core0.read(other);
                r1 = core1.write(uncached, 16'h3C3C, random_line(), offset);
            end else begin
                r1 = core1.write(uncached, 16'h3C3C, random_line());
                r0 = core0.read(other, -offset);
            end
            partial = r1.wdata;
            wait_idle("victim and uncached write");
            wait_memory_idle();
            review_memory_expect(victim, data, 16'hFFFF, $sformatf("victim beside an uncached write, offset %0d", offset));
            review_memory_expect(uncached, partial, 16'h3C3C, $sformatf("uncached write beside a victim, offset %0d", offset));
        end

        // Back-to-back uncached writes of one core to two sets, claimed by one lane in neighbouring cycles
        for (int port = 0; port < 2; port++) begin
            for (int round = 0; round < 3; round++) begin
                bit [23:0] uncached[2];
                core_request r[2];
                for (int k = 0; k < 2; k++) begin
                    uncached[k] = line_address(REVIEW_TAG + 12'h038 + port * 4 + round, 8'hB1 + k * 2);
                    r[k] = core_push(port, 1, uncached[k], 16'hF00F << round, random_line(), 0);
                end
                wait_idle("back-to-back uncached writes");
                wait_memory_idle();
                for (int k = 0; k < 2; k++) begin
                    review_memory_expect(uncached[k], r[k].wdata, r[k].be,
                                         $sformatf("back-to-back uncached writes of core %0d, round %0d", port, round));
                end
            end
        end

        // Two dirty victims with a single free entry and the B responses held
        for (int offset = -2; offset <= 2; offset++) begin
            bit [23:0] victim[2];
            bit [23:0] other[2];
            bit [127:0] data[2];
            core_request r0;
            core_request r1;
            int writes_before[2];
            int out;
            for (int port = 0; port < 2; port++) begin
                victim[port] = line_address(REVIEW_TAG + 12'h040, 8'hC2 + (offset + 2) * 2 + port);
                other[port] = line_address(REVIEW_TAG + 12'h041, 8'hC2 + (offset + 2) * 2 + port);
                data[port] = random_line();
                void'(core_push(port, 1, victim[port], 16'hFFFF, data[port]));
            end
            wait_idle("two dirty victims");
            writes_before[0] = written_back(victim[0][23:4]);
            writes_before[1] = written_back(victim[1][23:4]);
            models_hold(0, 1);
            for (int i = 0; i < buffer_entries - 1; i++) begin
                void'(core1.write(line_address(REVIEW_TAG + 12'h050 + i, 8'hB1), 16'hFFFF, random_line()));
            end
            wait_idle("writeback entries taken");
            @(posedge clk_l2);
            if (offset >= 0) begin
                r0 = core0.read(other[0]);
                r1 = core1.read(other[1], offset);
            end else begin
                r1 = core1.read(other[1]);
                r0 = core0.read(other[0], -offset);
            end
            cycles(60);
            out = written_back(victim[0][23:4]) - writes_before[0] + written_back(victim[1][23:4]) - writes_before[1];
            if (out != 1) begin
                fail($sformatf("one free writeback entry, offset %0d: %0d victims written while the B responses are held",
                               offset, out));
            end
            models_release();
            wait_idle("single free entry");
            wait_memory_idle();
            for (int port = 0; port < 2; port++) begin
                review_memory_expect(victim[port], data[port], 16'hFFFF, $sformatf("single free entry, offset %0d", offset));
            end
        end
        models_unlock(locked[0]);
        models_unlock(locked[1]);
    endtask

    // A one-line write back by the engine against a write hit and against an eviction
    task automatic review_maint_line();
        bit [23:0] line;
        bit [23:0] other;
        int base;
        int writes_before;
        longint start;
        logic [31:0] status;
        note("one-line write back against a write hit and an eviction of the line, B after 20 cycles");
        models_memory(20);
        set_ram_ways(3, "one-line write back");
        line = line_address(REVIEW_TAG + 12'h060, 8'h3A);
        other = line_address(REVIEW_TAG + 12'h061, 8'h3A);
        reg_write(REG_MAINT_START, line);
        reg_write(REG_MAINT_END, line);

        // Find when the command's writeback leaves after the ring write starts
        void'(core0.write(line, 16'hFFFF, random_line()));
        wait_idle("dirty line");
        writes_before = written_back(line[23:4]);
        start = cycle_now();
        fork
            reg_write(REG_MAINT_CMD, MAINT_WRITE_BACK);
            while (written_back(line[23:4]) == writes_before && cycle_now() - start < 400) @(posedge clk_l2);
        join
        base = int'(cycle_now() - start) - 16;
        wait_command("one-line write back");
        note($sformatf("one-line write back: AW %0d cycles after the ring write starts", base + 16));

        // Core 1 writes the line around the step, then core 0 evicts it
        for (int delay = base; delay <= base + 20; delay++) begin
            bit [127:0] first;
            bit [127:0] second;
            core_request r1;
            first = random_line();
            second = random_line();
            void'(core0.write(line, 16'hFFFF, first));
            wait_idle("dirty line");
            fork
                reg_write(REG_MAINT_CMD, MAINT_WRITE_BACK);
                begin
                    cycles(delay);
                    r1 = core1.write(line, 16'h0FF0, second);
                end
            join
            wait_command("write back against a write hit");
            wait_idle("write hit");
            void'(core0.read(other));
            wait_idle("eviction");
            wait_memory_idle();
            review_memory_expect(line, review_merge(first, second, 16'h0FF0), 16'hFFFF,
                                 $sformatf("write hit %0d cycles into a write back", delay));
        end

        // Core 0 evicts the line around the step; the command must wait for its B
        for (int delay = base - 1; delay <= base + 20; delay++) begin
            bit [127:0] data;
            data = random_line();
            void'(core0.write(line, 16'hFFFF, data));
            wait_idle("dirty line");
            writes_before = written_back(line[23:4]);
            models_hold(0, 1);
            start = cycle_now();
            fork
                reg_write(REG_MAINT_CMD, MAINT_WRITE_BACK);
                if (delay >= base) begin
                    cycles(delay);
                    void'(core0.read(other));
                end
            join
            while (written_back(line[23:4]) == writes_before && cycle_now() - start < 400) @(posedge clk_l2);
            cycles(30);
            reg_read(REG_STATUS, status);
            if (status[3:2] == 0) begin
                fail($sformatf("eviction %0d cycles into a write back: the command finished with the line's B held",
                               delay));
            end
            if (written_back(line[23:4]) - writes_before != 1) begin
                fail($sformatf("eviction %0d cycles into a write back: %0d AWs of the line while its B is held", delay,
                               written_back(line[23:4]) - writes_before));
            end
            models_release();
            wait_command("write back against an eviction");
            wait_idle("eviction");
            if (delay < base) begin
                void'(core0.read(other));
                wait_idle("eviction");
            end
            wait_memory_idle();
            review_memory_expect(line, data, 16'hFFFF, $sformatf("eviction %0d cycles into a write back", delay));
        end
    endtask

    // Clean-write streams from both cores with reads and preload fills in between
    task automatic review_tag_queue();
        bit [23:0] lines[2][$];
        note("writes to clean lines from both cores while a preload's fills complete");
        set_ram_ways(0, "tag write queue");
        memory.in_order = 0;
        for (int round = 0; round < 4; round++) begin
            int first;
            models_memory(2 + round * 3);
            first = {REVIEW_TAG + 12'h080 + 12'(round), 8'h00};

            // Load clean lines, core 0 on even sets and core 1 on odd sets
            lines[0].delete();
            lines[1].delete();
            for (int i = 0; i < 48; i++) begin
                lines[0].push_back(line_address(REVIEW_TAG + 12'h070 + round, 8'h40 + i * 2));
                lines[1].push_back(line_address(REVIEW_TAG + 12'h070 + round, 8'h41 + i * 2));
                void'(core0.read(lines[0][i]));
                void'(core1.read(lines[1][i]));
                if (core0.requests.size() > 8) cycles(8);
            end
            wait_idle("clean lines loaded");

            fork
                maintenance(MAINT_PRELOAD_LOCK, first, first + 23, "preload beside clean writes");
                begin
                    cycles(round * 5);
                    for (int i = 0; i < 48; i++) begin
                        void'(core0.write(lines[0][i], 16'hFFFF, random_line()));
                        void'(core1.write(lines[1][i], random_be(), random_line()));
                        if (i % 3 == 2) begin
                            void'(core0.read(lines[0][i - 1]));
                            void'(core1.read(lines[1][i - 2]));
                        end
                    end
                end
            join
            wait_idle("clean writes and preload");
            maintenance(MAINT_INVALIDATE, first, first + 23, "unlock");
            for (int line = first; line <= first + 23; line++) begin
                model.settle_from_memory(line);
            end
        end
        memory.in_order = 1;
    endtask

    // Rates of a core writing clean lines beside a core reading hits
    task automatic review_mixed_rates();
        int reads_done;
        int writes_done;
        longint start;
        real read_rate;
        real write_rate;
        note("core 0 streams read hits in group A while core 1 writes clean lines in group B");
        models_memory(2);
        set_ram_ways(0, "mixed rates");
        for (int i = 0; i < 192; i++) begin
            if (i < 16) void'(core0.read(line_address(REVIEW_TAG + 12'h090, i * 2)));
            void'(core1.read(line_address(REVIEW_TAG + 12'h091 + i / 96, (i % 96) * 2 + 1)));
            if (core1.requests.size() > 8) cycles(8);
        end
        wait_idle("lines loaded");

        for (int i = 0; i < 192; i++) begin
            void'(core0.read(line_address(REVIEW_TAG + 12'h090, (i % 16) * 2)));
            void'(core0.read(line_address(REVIEW_TAG + 12'h090, ((i + 8) % 16) * 2)));
            void'(core1.write(line_address(REVIEW_TAG + 12'h091 + i / 96, (i % 96) * 2 + 1), 16'hFFFF, random_line()));
        end
        cycles(40);
        start = cycle_now();
        reads_done = core0.responses_total;
        writes_done = core1.responses_total;
        cycles(200);
        read_rate = 4.0 * real'(core0.responses_total - reads_done) / real'(cycle_now() - start);
        write_rate = 4.0 * real'(core1.responses_total - writes_done) / real'(cycle_now() - start);
        note($sformatf("mixed rates: reads %.2f and clean writes %.2f words per cycle", read_rate, write_rate));
        if (read_rate < 3.9) fail($sformatf("read hits beside clean writes reach %.2f words per cycle, expected 4", read_rate));
        if (write_rate < 1.9) fail($sformatf("clean writes beside read hits reach %.2f words per cycle, expected 2", write_rate));
        wait_idle("mixed rates");
    endtask

    // Every case in order
    task automatic run_review_cases();
        realtime start;
        start = $realtime;
        review_logging = 1;
        memory.in_order = 1;
        memory.ar_ready_percent = 100;
        memory.aw_ready_percent = 100;
        memory.w_ready_percent = 100;
        review_uncached_pairs();
        review_victim_refetch();
        review_double_claims();
        review_maint_line();
        review_tag_queue();
        review_mixed_rates();
        set_ram_ways(0, "staging cases");
        flush_and_check("staging cases");
        review_logging = 0;
        note($sformatf("staging cases done: %s", models_time(start)));
    endtask
