// Tag write queue with lines spread over the ways

    localparam int TAG_WAYS_TAG = 12'h6C0;
    localparam int TAG_WAYS_ROUNDS = 8;
    localparam int TAG_WAYS_WRITES = 4;
    localparam int TAG_WAYS_READS = 28;
    localparam int TAG_WAYS_PRELOAD = 12;
    localparam int TAG_WAYS_SEEDS = 5;

    // Turn of the load order and of the start parity, which each seed of the case sets
    int tag_ways_rotate = 0;
    int tag_ways_flip = 0;

    // Lines of the case: writes of each round, shared read hits, set neighbours and preloads
    function automatic bit [23:0] tag_ways_write_line(int round, int port, int index);
        return line_address(TAG_WAYS_TAG, 8'hC0 + round * 8 + index * 2 + port);
    endfunction

    function automatic bit [23:0] tag_ways_read_line(int port, int index);
        return line_address(TAG_WAYS_TAG + 1, 8'h80 + index * 2 + port);
    endfunction

    function automatic bit [23:0] tag_ways_neighbour_line(int set, int slot);
        return line_address(TAG_WAYS_TAG + 2 + slot, set);
    endfunction

    function automatic int tag_ways_preload_first(int round);
        return {12'(TAG_WAYS_TAG + 8), 8'(round * 16)};
    endfunction

    // Load a set with three neighbours and the line itself, one line per pass. Four fills in a row
    // reach four different ways, and the pass of the line moves with the set, so that the written
    // and read lines do not all sit in one way.
    function automatic bit [23:0] tag_ways_load_line(bit [23:0] line, int pass);
        int set;
        int place;
        set = line[11:4];
        place = (set + set / 8 + tag_ways_rotate) % 4;
        if (pass == place) begin
            return line;
        end
        return tag_ways_neighbour_line(set, (pass < place) ? pass : pass - 1);
    endfunction

    // One round: clean writes and read hits from both cores while six preload fills are held at
    // the memory and then returned back to back
    task automatic tag_ways_round(int round, int parity);
        int first;
        int waited;
        first = tag_ways_preload_first(round);
        memory.hold_reads = 1;
        fork
            maintenance(MAINT_PRELOAD_LOCK, first, first + TAG_WAYS_PRELOAD - 1, "preload under a held memory");
            begin
                // Wait for a preload read in every fill entry
                for (waited = 0; waited < 2000 && memory.reads.size() < buffer_entries; waited++) begin
                    cycles(1);
                end
                if (waited >= 2000) begin
                    fail($sformatf("tag write queue ways round %0d: %0d of %0d preload reads issued", round,
                                   memory.reads.size(), buffer_entries));
                end

                // Start on the given cycle parity, three cycles later to keep the preload step's place
                if (cycles_since_l2_reset % 2 != parity) begin
                    cycles(3);
                end

                // Queue the streams, then release the fills
                for (int i = 0; i < TAG_WAYS_WRITES + TAG_WAYS_READS; i++) begin
                    for (int port = 0; port < 2; port++) begin
                        if (i < TAG_WAYS_WRITES) begin
                            void'(core_push(port, 1, tag_ways_write_line(round, port, i), 16'hFFFF, random_line()));
                        end else begin
                            void'(core_push(port, 0, tag_ways_read_line(port, i - TAG_WAYS_WRITES), 0, 0));
                        end
                    end
                end
                cycles(1);
                memory.hold_reads = 0;
            end
        join
        wait_idle("clean writes in mixed ways beside a burst of fills");
        note($sformatf("tag write queue ways round %0d: streams started on a cycle of parity %0d", round, parity));
    endtask

    // Read every line of the case through both cores, so that a tag written to the wrong way shows
    task automatic tag_ways_read_back();
        for (int round = 0; round < TAG_WAYS_ROUNDS; round++) begin
            for (int port = 0; port < 2; port++) begin
                for (int i = 0; i < TAG_WAYS_WRITES; i++) begin
                    for (int pass = 0; pass < 4; pass++) begin
                        void'(core_push(port, 0, tag_ways_load_line(tag_ways_write_line(round, port, i), pass), 0, 0));
                    end
                end
            end
        end
        for (int port = 0; port < 2; port++) begin
            for (int i = 0; i < TAG_WAYS_READS; i++) begin
                for (int pass = 0; pass < 4; pass++) begin
                    void'(core_push(port, 0, tag_ways_load_line(tag_ways_read_line(port, i), pass), 0, 0));
                end
            end
        end
        for (int round = 0; round < TAG_WAYS_ROUNDS; round++) begin
            for (int i = 0; i < TAG_WAYS_PRELOAD; i++) begin
                for (int way = 0; way < 4; way++) begin
                    void'(core_push(way % 2, 0, line_address(TAG_WAYS_TAG + 16 + way, round * 16 + i), 0, 0));
                end
            end
        end
        wait_idle("tag write queue ways read back");
    endtask

    // The burst of the tag write queue again, with the written and read lines spread over the ways,
    // then every line read back and the memory image checked
    task automatic tag_queue_mixed_ways();
        int saved_in_order;
        int saved_min;
        int saved_max;
        int saved_ready[3];
        note($sformatf("tag write queue ways: the fill burst with the lines of both cores in different ways, %s %0d, %s %0d",
                       "load order turned by", tag_ways_rotate, "parity flipped", tag_ways_flip));
        saved_in_order = memory.in_order;
        saved_min = memory.latency_min;
        saved_max = memory.latency_max;
        saved_ready = '{memory.ar_ready_percent, memory.aw_ready_percent, memory.w_ready_percent};
        memory.in_order = 1;
        memory.ar_ready_percent = 100;
        memory.aw_ready_percent = 100;
        memory.w_ready_percent = 100;
        models_memory(2);

        // Load the written and read sets, one line of each set per pass
        for (int pass = 0; pass < 4; pass++) begin
            for (int port = 0; port < 2; port++) begin
                for (int round = 0; round < TAG_WAYS_ROUNDS; round++) begin
                    for (int i = 0; i < TAG_WAYS_WRITES; i++) begin
                        void'(core_push(port, 0, tag_ways_load_line(tag_ways_write_line(round, port, i), pass), 0, 0));
                    end
                end
                for (int i = 0; i < TAG_WAYS_READS; i++) begin
                    void'(core_push(port, 0, tag_ways_load_line(tag_ways_read_line(port, i), pass), 0, 0));
                end
            end
            wait_idle("tag write queue ways lines loaded");
        end

        // Fill every way of the preload sets
        for (int round = 0; round < TAG_WAYS_ROUNDS; round++) begin
            for (int i = 0; i < TAG_WAYS_PRELOAD; i++) begin
                for (int way = 0; way < 4; way++) begin
                    void'(core_push(way % 2, 0, line_address(TAG_WAYS_TAG + 16 + way, round * 16 + i), 0, 0));
                end
            end
        end
        wait_idle("tag write queue ways preload sets loaded");

        // Run the rounds on both cycle parities
        for (int round = 0; round < TAG_WAYS_ROUNDS; round++) begin
            tag_ways_round(round, (round + tag_ways_flip) % 2);
        end

        // Unlock the preloaded lines
        for (int round = 0; round < TAG_WAYS_ROUNDS; round++) begin
            int first;
            first = tag_ways_preload_first(round);
            maintenance(MAINT_INVALIDATE, first, first + TAG_WAYS_PRELOAD - 1, "unlock");
            for (int line = first; line < first + TAG_WAYS_PRELOAD; line++) begin
                model.settle_from_memory(line);
            end
        end

        // Read the lines back, then write back everything and compare memory with the model
        tag_ways_read_back();
        note("tag write queue ways: lines read back");
        flush_and_check("tag write queue ways");

        memory.in_order = saved_in_order;
        memory.latency_min = saved_min;
        memory.latency_max = saved_max;
        memory.ar_ready_percent = saved_ready[0];
        memory.aw_ready_percent = saved_ready[1];
        memory.w_ready_percent = saved_ready[2];
    endtask

    // Run the case on the run's own seed, then on four seeds derived from it. Each derived seed
    // draws new data and turns the load order and the start parity, so that the lines meet the
    // burst in other ways and on other cycles.
    task automatic tag_queue_ways_seeds();
        int unsigned derived;
        for (int pass = 0; pass < TAG_WAYS_SEEDS; pass++) begin
            longint start;
            start = cycle_now();
            if (pass > 0) begin
                derived = hash32(pass, 32'h7A6B);
                void'($urandom(derived));
                tag_ways_rotate = pass % 4;
                tag_ways_flip = derived % 2;
                note($sformatf("tag write queue ways: pass %0d on derived seed %0d", pass, derived));
            end
            tag_queue_mixed_ways();
            note($sformatf("tag write queue ways: pass %0d took %0d cycles", pass, cycle_now() - start));
        end
        tag_ways_rotate = 0;
        tag_ways_flip = 0;
    endtask
