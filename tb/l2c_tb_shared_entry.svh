// Two uncached accesses against one free entry

    localparam int ENTRY_LOCK_TAG = 12'h5E0;
    localparam int ENTRY_PRELOAD_TAG = 12'h5F0;
    localparam int ENTRY_DIRTY_TAG = 12'h5F1;
    localparam int ENTRY_FIRST_SET = 8'h20;
    localparam int ENTRY_HOLD = 200;
    localparam int ENTRY_LIMIT = 2000;

    // Cycles from the response to the command frame to the two accesses. The preload has then
    // taken its entries and its last line waits, however many entries the design has.
    localparam int ENTRY_FIRST_DELAY = 30;
    localparam int ENTRY_LAST_DELAY = 50;
    localparam int ENTRY_DELAY_STEP = 10;

    // One trial on sets A and A + 1, whose one cache way is locked, so that every other line of
    // them is uncached. Memory holds every address. For writes, core 0 takes all writeback entries
    // but one and a preload takes every fill entry. For reads, core 0 takes every writeback entry
    // and a preload takes all fill entries but one. Either way the preload's last line waits for
    // an entry. Core 0 then accesses set A and core 1 set A + 1 in one cycle.
    task automatic shared_entry_trial(int trial, bit write, int delay);
        int entries;
        int set;
        int first;
        int last;
        int writes_before;
        int preloaded;
        int answered;
        int waited;
        bit [127:0] data[2];
        bit [127:0] stored;
        bit [23:0] addr[2];
        core_request access[2];
        core_request check[2];
        logic [31:0] status;
        string kind;
        string what;

        entries = buffer_entries;
        set = ENTRY_FIRST_SET + 16 * trial;
        if (write) kind = "write";
        else kind = "read";
        what = $sformatf("shared entry: %ss, %0d cycles after the preload", kind, delay);
        for (int port = 0; port < 2; port++) begin
            addr[port] = line_address(ENTRY_LOCK_TAG + 8 + port, set + port);
            data[port] = random_line();
        end

        // Lock the cache way of both sets
        maintenance(MAINT_PRELOAD_LOCK, {12'(ENTRY_LOCK_TAG), 8'(set)}, {12'(ENTRY_LOCK_TAG), 8'(set + 1)},
                    "shared entry lock");

        // Preload range: its last line evicts a dirty line when the reads need a writeback entry held
        first = {12'(ENTRY_PRELOAD_TAG), 8'(set + 2)};
        last = write ? first + entries : first + entries - 1;
        if (!write) begin
            void'(core1.write({12'(ENTRY_DIRTY_TAG), 8'(last[7:0]), 4'h0}, 16'hFFFF, random_line()));
            wait_idle("shared entry dirty victim");
        end

        // Hold every address at the memory
        memory.ar_ready_percent = 0;
        memory.aw_ready_percent = 0;
        cycles(2);
        writes_before = memory.writes_total;

        // Take the writeback entries with uncached writes of set A
        for (int index = 0; index < (write ? entries - 1 : entries); index++) begin
            void'(core0.write(line_address(ENTRY_LOCK_TAG + 1 + index, set), 16'hFFFF, random_line()));
        end
        wait_idle("shared entry writeback entries");

        // Start the preload and make both accesses in one cycle
        reg_write(REG_MAINT_START, first << 4);
        reg_write(REG_MAINT_END, last << 4);
        reg_write(REG_MAINT_CMD, MAINT_PRELOAD_LOCK);
        cycles(delay);
        for (int port = 0; port < 2; port++) begin
            access[port] = core_push(port, write, addr[port], write ? 16'hFFFF : 16'h0, data[port]);
        end
        for (waited = 0; waited < ENTRY_HOLD && !(access[0].accepted && access[1].accepted); waited++) cycles(1);
        if (!access[0].accepted || !access[1].accepted || access[0].accept_cycle != access[1].accept_cycle) begin
            fail($sformatf("bench: %s: the accesses were not accepted in one cycle", what));
        end

        // An uncached write is answered once it is in its writeback entry, and no entry has been
        // sent, so only one of the two can be answered before the memory takes an address
        // (Kinabalu-L2C specification, Misses, fills and writebacks)
        cycles(ENTRY_HOLD);
        answered = access[0].done + access[1].done;
        if (memory.writes_total != writes_before) begin
            fail($sformatf("bench: %s: memory took a write while it held every address", what));
        end
        reg_read(REG_STATUS, status);
        if (!status[2]) fail($sformatf("bench: %s: the preload finished while memory held every address", what));
        if (write && answered > 1) begin
            fail($sformatf("%s: %0d uncached writes answered with %0d writeback entries, none sent to memory",
                           what, entries + 1, entries));
        end else if (write && answered == 0) begin
            fail($sformatf("bench: %s: neither write took the free writeback entry", what));
        end

        // Release the memory but keep the data of core 0's line back. The preload's fills return at
        // once and free their entries, so core 1's read has no cause to wait for core 0's fill,
        // which is of another line (Kinabalu-L2C specification, Misses, fills and writebacks, rules
        // 2 and 8).
        if (!write) memory.hold_read_tag = ENTRY_LOCK_TAG + 8;
        memory.ar_ready_percent = 100;
        memory.aw_ready_percent = 100;
        if (!write) begin
            for (waited = 0; waited < ENTRY_HOLD && !access[1].done; waited++) cycles(1);
            if (!access[1].done) begin
                fail($sformatf("%s: core 1 read of %05h waits for the held fill of core 0 read of %05h, %0d cycles after memory let go of the rest",
                               what, access[1].line, access[0].line, ENTRY_HOLD));
            end
            if (access[0].done) fail($sformatf("bench: %s: core 0 read answered while its data was held", what));
            memory.hold_read_tag = -1;
        end

        // Wait for everything
        for (waited = 0; waited < ENTRY_LIMIT && !(access[0].done && access[1].done); waited++) cycles(1);
        for (int port = 0; port < 2; port++) begin
            if (!access[port].done) begin
                fail($sformatf("%s: core %0d %s of %05h not answered %0d cycles after memory let go", what, port,
                               kind, access[port].line, ENTRY_LIMIT));
            end
        end
        wait_idle(what);
        wait_command(what);
        wait_memory_idle();

        // Each access reached memory on its own
        for (int port = 0; port < 2; port++) begin
            stored = model.memory_read(model.memory_line(access[port].line));
            if (write) begin
                if (written_back(access[port].line) != 1) begin
                    fail($sformatf("%s: core %0d write of %05h sent to memory %0d times", what, port,
                                   access[port].line, written_back(access[port].line)));
                end else if (stored != data[port]) begin
                    fail($sformatf("%s: memory holds %032h for core %0d write of %05h, written %032h", what, stored,
                                   port, access[port].line, data[port]));
                end
            end else begin
                if (fetched(access[port].line) != 1) begin
                    fail($sformatf("%s: core %0d read of %05h fetched %0d times", what, port, access[port].line,
                                   fetched(access[port].line)));
                end
                if (access[port].done && (access[port].error || access[port].rdata != stored)) begin
                    fail($sformatf("%s: core %0d read of %05h returned %032h (error %0d), memory holds %032h", what,
                                   port, access[port].line, access[port].rdata, access[port].error, stored));
                end
            end
        end

        // Read the written lines back from the other core
        if (write) begin
            for (int port = 0; port < 2; port++) begin
                check[port] = core_push(1 - port, 0, addr[port], 16'h0, 0);
            end
            wait_idle(what);
            for (int port = 0; port < 2; port++) begin
                if (check[port].done && check[port].rdata != data[port]) begin
                    fail($sformatf("%s: line %05h reads %032h after core %0d wrote %032h", what, check[port].line,
                                   check[port].rdata, port, data[port]));
                end
            end
        end

        // Count the preload's lines
        preloaded = 0;
        for (int line = first; line <= last; line++) preloaded += (fetched(line) == 1);
        if (preloaded != last - first + 1) begin
            fail($sformatf("%s: the preload fetched %0d of its %0d lines", what, preloaded, last - first + 1));
        end
        note($sformatf("%s: both answered, %0d writebacks and %0d preload fills", what,
                       memory.writes_total - writes_before, preloaded));

        // Unlock both sets and the preloaded lines
        maintenance(MAINT_INVALIDATE, {12'(ENTRY_LOCK_TAG), 8'(set)}, {12'(ENTRY_LOCK_TAG), 8'(set + 1)},
                    "shared entry unlock");
        maintenance(MAINT_INVALIDATE, first, last, "shared entry unlock");
    endtask

    // Two uncached writes, or two uncached reads, in one cycle must each take their own entry
    task automatic shared_entry_cases();
        int saved_in_order;
        int saved_min;
        int saved_max;
        int saved_ready[3];
        int saved_ways;
        int trial;

        note($sformatf("shared entry: two uncached accesses in one cycle with one of %0d entries free",
                       buffer_entries));
        saved_in_order = memory.in_order;
        saved_min = memory.latency_min;
        saved_max = memory.latency_max;
        saved_ready = '{memory.ar_ready_percent, memory.aw_ready_percent, memory.w_ready_percent};
        saved_ways = ram_ways;
        memory.in_order = 0;
        memory.latency_min = 0;
        memory.latency_max = 0;
        memory.ar_ready_percent = 100;
        memory.aw_ready_percent = 100;
        memory.w_ready_percent = 100;
        set_ram_ways(3, "shared entry three RAM ways");

        trial = 0;
        for (int write = 1; write >= 0; write--) begin
            for (int delay = ENTRY_FIRST_DELAY; delay <= ENTRY_LAST_DELAY; delay += ENTRY_DELAY_STEP) begin
                shared_entry_trial(trial, write[0], delay);
                trial++;
            end
        end

        set_ram_ways(saved_ways, "shared entry restore");
        memory.in_order = saved_in_order;
        memory.latency_min = saved_min;
        memory.latency_max = saved_max;
        memory.ar_ready_percent = saved_ready[0];
        memory.aw_ready_percent = saved_ready[1];
        memory.w_ready_percent = saved_ready[2];
    endtask
