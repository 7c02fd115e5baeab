// Tag write queue under a burst of fills

    localparam int TAG_QUEUE_TAG = 12'h5A0;
    localparam int TAG_QUEUE_ROUNDS = 4;
    localparam int TAG_QUEUE_WRITES = 4;
    localparam int TAG_QUEUE_READS = 28;
    localparam int TAG_QUEUE_PRELOAD = 12;

    // Lines of the case: writes of each round, shared read hits, and the full sets of the preloads
    function automatic bit [23:0] tag_queue_write_line(int round, int port, int index);
        return line_address(TAG_QUEUE_TAG, 8'hC0 + round * 8 + index * 2 + port);
    endfunction

    function automatic bit [23:0] tag_queue_read_line(int port, int index);
        return line_address(TAG_QUEUE_TAG + 1, 8'h80 + index * 2 + port);
    endfunction

    function automatic int tag_queue_preload_first(int round);
        return {12'(TAG_QUEUE_TAG + 8), 8'(round * 16)};
    endfunction

    // One round: clean writes and read hits from both cores, started while six preload fills are
    // held at the memory, which then returns them back to back
    task automatic tag_queue_round(int round, int parity);
        int first;
        int waited;
        first = tag_queue_preload_first(round);
        memory.hold_reads = 1;
        fork
            maintenance(MAINT_PRELOAD_LOCK, first, first + TAG_QUEUE_PRELOAD - 1, "preload under a held memory");
            begin
                // Wait until every fill entry holds a preload read
                for (waited = 0; waited < 2000 && memory.reads.size() < buffer_entries; waited++) begin
                    cycles(1);
                end
                if (waited >= 2000) begin
                    fail($sformatf("tag write queue round %0d: %0d of %0d preload reads issued", round,
                                   memory.reads.size(), buffer_entries));
                end

                // Start the streams on a cycle of the given parity, because the lanes swap tag ports
                // every cycle. A delay of three cycles keeps their place against the preload step,
                // which is offered again every third cycle while it waits for a fill entry.
                if (cycles_since_l2_reset % 2 != parity) begin
                    cycles(3);
                end

                // Queue the streams, then let the fills go one cycle later
                for (int i = 0; i < TAG_QUEUE_WRITES + TAG_QUEUE_READS; i++) begin
                    for (int port = 0; port < 2; port++) begin
                        if (i < TAG_QUEUE_WRITES) begin
                            void'(core_push(port, 1, tag_queue_write_line(round, port, i), 16'hFFFF, random_line()));
                        end else begin
                            void'(core_push(port, 0, tag_queue_read_line(port, i - TAG_QUEUE_WRITES), 0, 0));
                        end
                    end
                end
                cycles(1);
                memory.hold_reads = 0;
            end
        join
        wait_idle("clean writes beside a burst of fills");
        note($sformatf("tag write queue round %0d: streams started on a cycle of parity %0d", round, parity));
    endtask

    // Clean writes, read hits and a burst of preload fills, then every written line checked in memory
    task automatic tag_queue_burst();
        int wrong;
        int saved_in_order;
        int saved_min;
        int saved_max;
        int saved_ready[3];
        note("tag write queue: clean writes and read hits from both cores against a burst of fills");
        saved_in_order = memory.in_order;
        saved_min = memory.latency_min;
        saved_max = memory.latency_max;
        saved_ready = '{memory.ar_ready_percent, memory.aw_ready_percent, memory.w_ready_percent};
        memory.in_order = 1;
        memory.ar_ready_percent = 100;
        memory.aw_ready_percent = 100;
        memory.w_ready_percent = 100;
        models_memory(2);

        // Load the written and read lines clean, core 0 in group A and core 1 in group B
        for (int port = 0; port < 2; port++) begin
            for (int round = 0; round < TAG_QUEUE_ROUNDS; round++) begin
                for (int i = 0; i < TAG_QUEUE_WRITES; i++) begin
                    void'(core_push(port, 0, tag_queue_write_line(round, port, i), 0, 0));
                end
            end
            for (int i = 0; i < TAG_QUEUE_READS; i++) begin
                void'(core_push(port, 0, tag_queue_read_line(port, i), 0, 0));
            end
        end

        // Fill every way of the preload sets, so that each preload step evicts a clean line
        for (int round = 0; round < TAG_QUEUE_ROUNDS; round++) begin
            for (int i = 0; i < TAG_QUEUE_PRELOAD; i++) begin
                for (int way = 0; way < 4; way++) begin
                    void'(core_push(way % 2, 0, line_address(TAG_QUEUE_TAG + 16 + way, round * 16 + i), 0, 0));
                end
            end
        end
        wait_idle("tag write queue lines loaded");

        // Run the rounds on both cycle parities, each on its own preload sets
        for (int round = 0; round < TAG_QUEUE_ROUNDS; round++) begin
            tag_queue_round(round, round % 2);
        end

        // Unlock the preloaded lines
        for (int round = 0; round < TAG_QUEUE_ROUNDS; round++) begin
            int first;
            first = tag_queue_preload_first(round);
            maintenance(MAINT_INVALIDATE, first, first + TAG_QUEUE_PRELOAD - 1, "unlock");
            for (int line = first; line < first + TAG_QUEUE_PRELOAD; line++) begin
                model.settle_from_memory(line);
            end
        end

        // Write back and drop the written lines, then compare each with the model
        maintenance(MAINT_CLEAN_INVALIDATE, tag_queue_write_line(0, 0, 0) >> 4,
                    tag_queue_write_line(TAG_QUEUE_ROUNDS - 1, 1, TAG_QUEUE_WRITES - 1) >> 4, "write back the written lines");
        wait_memory_idle();
        wrong = 0;
        for (int round = 0; round < TAG_QUEUE_ROUNDS; round++) begin
            for (int port = 0; port < 2; port++) begin
                for (int i = 0; i < TAG_QUEUE_WRITES; i++) begin
                    int line;
                    bit [127:0] expected;
                    bit [127:0] actual;
                    bit [15:0] known;
                    line = int'(tag_queue_write_line(round, port, i) >> 4);
                    expected = model.final_value(line, known);
                    actual = model.memory_read(model.memory_line(line));
                    if (known != 16'hFFFF || actual != expected) begin
                        wrong++;
                        fail($sformatf("tag write queue round %0d: core %0d write of line %05h is missing in memory after the write back (memory %032h, expected %032h)",
                                       round, port, line, actual, expected));

                        // Settle the line from memory, so that later image checks do not report it again
                        model.settle_from_memory(line);
                    end
                end
            end
        end
        note($sformatf("tag write queue: %0d written lines checked in memory, %0d wrong",
                       TAG_QUEUE_ROUNDS * 2 * TAG_QUEUE_WRITES, wrong));

        memory.in_order = saved_in_order;
        memory.latency_min = saved_min;
        memory.latency_max = saved_max;
        memory.ar_ready_percent = saved_ready[0];
        memory.aw_ready_percent = saved_ready[1];
        memory.w_ready_percent = saved_ready[2];
    endtask
