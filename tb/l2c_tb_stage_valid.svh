// Full tag write queue behind an idle stage

    localparam int STAGE_VALID_TAG = 12'h7C0;
    localparam int STAGE_VALID_DELAYS = 6;
    localparam int STAGE_VALID_ROUNDS = 2 * STAGE_VALID_DELAYS;
    localparam int STAGE_VALID_WRITES = 4;
    localparam int STAGE_VALID_READS = 28;
    localparam int STAGE_VALID_PRELOAD = 8;

    // Lines of the case: preload sets and written lines of each round, and the shared read hits
    function automatic bit [23:0] stage_valid_write_line(int round, int port, int index);
        return line_address(STAGE_VALID_TAG, round * 16 + STAGE_VALID_PRELOAD + index * 2 + port);
    endfunction

    function automatic bit [23:0] stage_valid_read_line(int port, int index);
        return line_address(STAGE_VALID_TAG + 1, 8'hC0 + index * 2 + port);
    endfunction

    function automatic int stage_valid_preload_first(int round);
        return {12'(STAGE_VALID_TAG + 8), 8'(round * 16)};
    endfunction

    // One round: clean writes and read hits from both cores, started while the preload fills are
    // held at the memory, which returns them a given number of cycles after the last push
    task automatic stage_valid_round(int round, int parity, int delay);
        int first;
        int waited;
        first = stage_valid_preload_first(round);
        memory.hold_reads = 1;
        fork
            maintenance(MAINT_PRELOAD_LOCK, first, first + STAGE_VALID_PRELOAD - 1, "preload under a held memory");
            begin
                // Wait until every fill entry holds a preload read
                for (waited = 0; waited < 2000 && memory.reads.size() < buffer_entries; waited++) begin
                    cycles(1);
                end
                if (waited >= 2000) begin
                    fail($sformatf("stage valid round %0d: %0d of %0d preload reads issued", round,
                                   memory.reads.size(), buffer_entries));
                end

                // Start on the given cycle parity, three cycles apart to keep the preload step's place
                if (cycles_since_l2_reset % 2 != parity) begin
                    cycles(3);
                end

                // Queue the streams, then release the fills after the delay of the round
                for (int i = 0; i < STAGE_VALID_WRITES + STAGE_VALID_READS; i++) begin
                    for (int port = 0; port < 2; port++) begin
                        if (i < STAGE_VALID_WRITES) begin
                            void'(core_push(port, 1, stage_valid_write_line(round, port, i), 16'hFFFF, random_line()));
                        end else begin
                            void'(core_push(port, 0, stage_valid_read_line(port, i - STAGE_VALID_WRITES), 0, 0));
                        end
                    end
                end
                cycles(1 + delay);
                memory.hold_reads = 0;
            end
        join
        wait_idle("clean writes beside a delayed burst of fills");
        note($sformatf("stage valid round %0d: parity %0d, fills released %0d cycles late", round, parity, delay));
    endtask

    // Clean writes and read hits against fills released at swept delays, then every written line checked in memory
    task automatic stage_valid_cases();
        int wrong;
        int saved_in_order;
        int saved_min;
        int saved_max;
        int saved_ready[3];
        note("stage valid: clean writes and read hits from both cores against fills released at swept delays");
        saved_in_order = memory.in_order;
        saved_min = memory.latency_min;
        saved_max = memory.latency_max;
        saved_ready = '{memory.ar_ready_percent, memory.aw_ready_percent, memory.w_ready_percent};
        memory.in_order = 1;
        memory.ar_ready_percent = 100;
        memory.aw_ready_percent = 100;
        memory.w_ready_percent = 100;
        models_memory(2);

        // Put two other lines into each set of core 1's written lines first, so that those lines take
        // another way than core 0's and a tag write that lands in the wrong way is seen
        for (int round = 0; round < STAGE_VALID_ROUNDS; round++) begin
            for (int i = 0; i < STAGE_VALID_WRITES; i++) begin
                for (int filler = 0; filler < 2; filler++) begin
                    void'(core_push(1, 0, line_address(STAGE_VALID_TAG + 32 + filler,
                                                       round * 16 + STAGE_VALID_PRELOAD + i * 2 + 1), 0, 0));
                end
            end
        end
        wait_idle("stage valid fillers loaded");

        // Load the written and read lines clean, core 0 in group A and core 1 in group B
        for (int port = 0; port < 2; port++) begin
            for (int round = 0; round < STAGE_VALID_ROUNDS; round++) begin
                for (int i = 0; i < STAGE_VALID_WRITES; i++) begin
                    void'(core_push(port, 0, stage_valid_write_line(round, port, i), 0, 0));
                end
            end
            for (int i = 0; i < STAGE_VALID_READS; i++) begin
                void'(core_push(port, 0, stage_valid_read_line(port, i), 0, 0));
            end
        end

        // Fill every way of the preload sets, so that each preload step evicts a clean line
        for (int round = 0; round < STAGE_VALID_ROUNDS; round++) begin
            for (int i = 0; i < STAGE_VALID_PRELOAD; i++) begin
                for (int way = 0; way < 4; way++) begin
                    void'(core_push(way % 2, 0, line_address(STAGE_VALID_TAG + 16 + way, round * 16 + i), 0, 0));
                end
            end
        end
        wait_idle("stage valid lines loaded");

        // Sweep the release delay on both cycle parities, each round on its own sets. The queue
        // reaches eight writes only when a fill's write lands on seven queued or staged lane writes
        // (specification, Tag writes and forwarding), and the delays move the fills across that point.
        for (int round = 0; round < STAGE_VALID_ROUNDS; round++) begin
            stage_valid_round(round, round % 2, round / 2);
        end

        // Unlock the preloaded lines
        for (int round = 0; round < STAGE_VALID_ROUNDS; round++) begin
            int first;
            first = stage_valid_preload_first(round);
            maintenance(MAINT_INVALIDATE, first, first + STAGE_VALID_PRELOAD - 1, "unlock");
            for (int line = first; line < first + STAGE_VALID_PRELOAD; line++) begin
                model.settle_from_memory(line);
            end
        end

        // Write back and drop the written lines, then compare each with the model. Every write hit
        // dirties its line and reaches memory at the write back (interface, Reads and writes).
        maintenance(MAINT_CLEAN_INVALIDATE, {12'(STAGE_VALID_TAG), 8'h00}, {12'(STAGE_VALID_TAG), 8'hBF},
                    "write back the written lines");
        wait_memory_idle();
        wrong = 0;
        for (int round = 0; round < STAGE_VALID_ROUNDS; round++) begin
            for (int port = 0; port < 2; port++) begin
                for (int i = 0; i < STAGE_VALID_WRITES; i++) begin
                    int line;
                    bit [127:0] expected;
                    bit [127:0] actual;
                    bit [15:0] known;
                    line = int'(stage_valid_write_line(round, port, i) >> 4);
                    expected = model.final_value(line, known);
                    actual = model.memory_read(model.memory_line(line));
                    if (known != 16'hFFFF || actual != expected) begin
                        wrong++;
                        fail($sformatf("stage valid round %0d: core %0d write of line %05h is missing in memory after the write back (memory %032h, expected %032h)",
                                       round, port, line, actual, expected));
                        model.settle_from_memory(line);
                    end
                end
            end
        end
        note($sformatf("stage valid: %0d written lines checked in memory, %0d wrong",
                       STAGE_VALID_ROUNDS * 2 * STAGE_VALID_WRITES, wrong));

        memory.in_order = saved_in_order;
        memory.latency_min = saved_min;
        memory.latency_max = saved_max;
        memory.ar_ready_percent = saved_ready[0];
        memory.aw_ready_percent = saved_ready[1];
        memory.w_ready_percent = saved_ready[2];
    endtask
