// Wait bound under contention

    // Bounds on the wait of the oldest request of a port, from the later of its acceptance and the
    // previous response of its port, while every request in flight hits and no command runs
    localparam int WAIT_BOUND_READ = 99;
    localparam int WAIT_BOUND_WRITE = 97;

    // Quiet margins around a checked wait. A fill that ended before the wait may still write its
    // line and replay its requests, and a miss decided during the wait reaches the memory master
    // a few cycles after its decision.
    localparam int WAIT_QUIET_BEFORE = 40;
    localparam int WAIT_QUIET_AFTER = 16;

    typedef struct {
        int          port;
        bit          write;
        bit [23:0]   addr;
        longint      start;
        longint      finish;
    } wait_record_t;

    longint       wait_disturbed = 0;
    bit           wait_command_running = 0;
    longint       wait_command_cycle = -1;
    longint       wait_status_cycle = -1;
    core_request  wait_head[2];
    longint       wait_start[2];
    longint       wait_last_response[2] = '{-1, -1};
    bit           wait_overdue[2];
    wait_record_t wait_finished[$];
    int           wait_checked[2] = '{0, 0};
    int           wait_skipped[2] = '{0, 0};
    int           wait_worst[2][2] = '{'{0, 0}, '{0, 0}};

    // Note register writes that start a command, and the status read that shows it finished
    int          wait_in_flit = 0;
    int          wait_out_flit = 0;
    logic [15:0] wait_out_header;
    logic [31:0] wait_out_data;

    always @(posedge clk_ring) begin
        if (!rst_ring_n) begin
            wait_in_flit = 0;
            wait_out_flit = 0;
        end else begin
            if (ring_in_valid) begin
                if (wait_in_flit == 0) begin
                    if (ring_in_flit[15:14] == 2'b10 &&
                        (ring_in_flit[7:0] == 8'(REG_MODE) || ring_in_flit[7:0] == 8'(REG_MAINT_CMD))) begin
                        wait_command_running = 1;
                        wait_command_cycle = cycle_now();
                    end
                    if (ring_in_flit[15:14] == 2'b01 && ring_in_flit[7:0] == 8'(REG_STATUS)) begin
                        wait_status_cycle = cycle_now();
                    end
                end
                wait_in_flit = (wait_in_flit + 1) % 3;
            end else begin
                wait_in_flit = 0;
            end

            if (ring_out_valid) begin
                case (wait_out_flit)
                    0: wait_out_header = ring_out_flit;
                    1: wait_out_data[31:16] = ring_out_flit;
                    default: wait_out_data[15:0] = ring_out_flit;
                endcase
                wait_out_flit++;
                if (wait_out_flit == 3) begin
                    wait_out_flit = 0;
                    if (wait_out_header[15:12] == 4'b1100 && wait_out_header[7:0] == 8'(REG_STATUS) &&
                        wait_out_data[3:1] == 0 && wait_status_cycle > wait_command_cycle) begin
                        wait_command_running = 0;
                    end
                end
            end else begin
                wait_out_flit = 0;
            end
        end
    end

    // Mark every cycle in which the bound does not apply
    always @(posedge clk_l2) begin
        if (!rst_l2_n) begin
            wait_command_running = 0;
        end
        if (!rst_l2_n || wait_command_running || mem_arvalid || mem_awvalid || mem_wvalid ||
            memory.outstanding() != 0 || (core0_rsp_valid && core0_rsp_error) ||
            (core1_rsp_valid && core1_rsp_error)) begin
            wait_disturbed = cycle_now();
        end
    end

    function automatic int wait_bound(bit write);
        return write ? WAIT_BOUND_WRITE : WAIT_BOUND_READ;
    endfunction

    // Follow the oldest request of each port, after the port drivers have taken this edge
    function automatic core_request wait_oldest(int port);
        if (port == 0) begin
            return (core0.outstanding.size() > 0) ? core0.outstanding[0] : null;
        end
        return (core1.outstanding.size() > 0) ? core1.outstanding[0] : null;
    endfunction

    always @(negedge clk_l2) begin
        longint now;
        now = cycle_now();
        for (int port = 0; port < 2; port++) begin
            core_request oldest;
            if (!rst_l2_n) begin
                wait_head[port] = null;
                wait_last_response[port] = -1;
                continue;
            end

            // Close the wait of an answered request
            if (wait_head[port] != null && wait_head[port].done) begin
                wait_record_t record;
                record.port = port;
                record.write = wait_head[port].write;
                record.addr = wait_head[port].addr;
                record.start = wait_start[port];
                record.finish = wait_head[port].response_cycle;
                wait_finished.push_back(record);
                wait_last_response[port] = wait_head[port].response_cycle;
                wait_head[port] = null;
            end

            // Open the wait of the next oldest
            oldest = wait_oldest(port);
            if (wait_head[port] == null && oldest != null) begin
                wait_head[port] = oldest;
                wait_start[port] = (oldest.accept_cycle > wait_last_response[port]) ? oldest.accept_cycle :
                                                                                      wait_last_response[port];
                wait_overdue[port] = 0;
            end

            // Fail a request that is still waiting past the bound in quiet conditions
            if (wait_head[port] != null && !wait_overdue[port] &&
                now >= wait_start[port] + wait_bound(wait_head[port].write) + WAIT_QUIET_AFTER &&
                wait_disturbed < wait_start[port] - WAIT_QUIET_BEFORE) begin
                wait_overdue[port] = 1;
                fail($sformatf("wait bound: core %0d %s %06h oldest since cycle %0d, no response after %0d cycles (bound %0d)",
                               port, wait_head[port].write ? "write" : "read", wait_head[port].addr,
                               wait_start[port], now - wait_start[port], wait_bound(wait_head[port].write)));
            end
        end

        // Judge finished waits once the quiet margin after them has passed
        while (wait_finished.size() > 0 && now >= wait_finished[0].finish + WAIT_QUIET_AFTER) begin
            wait_record_t record;
            int waited;
            record = wait_finished.pop_front();
            waited = int'(record.finish - record.start);
            if (wait_disturbed >= record.start - WAIT_QUIET_BEFORE) begin
                wait_skipped[record.port]++;
            end else begin
                wait_checked[record.port]++;
                if (waited > wait_worst[record.port][record.write]) begin
                    wait_worst[record.port][record.write] = waited;
                end
                if (waited > wait_bound(record.write)) begin
                    fail($sformatf("wait bound: core %0d %s %06h waited %0d cycles as the oldest request (cycles %0d to %0d), bound %0d",
                                   record.port, record.write ? "write" : "read", record.addr, waited,
                                   record.start, record.finish, wait_bound(record.write)));
                end
            end
        end
    end

    // Report the waits that were judged
    function automatic void wait_report();
        note($sformatf("wait bound: %0d and %0d waits judged on cores 0 and 1, %0d and %0d skipped, worst read %0d and %0d cycles (bound %0d), worst write %0d and %0d cycles (bound %0d)",
                       wait_checked[0], wait_checked[1], wait_skipped[0], wait_skipped[1],
                       wait_worst[0][0], wait_worst[1][0], WAIT_BOUND_READ, wait_worst[0][1], wait_worst[1][1],
                       WAIT_BOUND_WRITE));
    endfunction

    // Directed worst case: both cores and the DMA on bank group A, clean writes filling the tag
    // write queue, and the oldest request of core 0 on a set that core 1 writes
    localparam int WAIT_TAG = 12'h5A0;
    localparam int WAIT_PHASES = 3;
    localparam int WAIT_ROUNDS = 16;
    localparam int WAIT_FILLERS = 6;
    localparam int WAIT_OWN_FILLERS = 2;
    localparam int WAIT_DMA_BOUND = 2;
    // The fill rounds release preload fills, so a lane can carry a maintenance step, which comes
    // back to HB two cycles after it is sent back and can pass a DMA beat a second time
    localparam int WAIT_DMA_FILL_BOUND = 4;

    // Clean lines written to fill the queue, each used once in a phase
    function automatic bit [23:0] wait_filler_line(int round, int index);
        int number;
        number = round * (WAIT_FILLERS + WAIT_OWN_FILLERS) + index;
        return line_address(WAIT_TAG + number / 64, 8'h80 + (number % 64) * 2);
    endfunction

    // Lines of the set that both cores meet on in a round
    function automatic bit [23:0] wait_set_line(int round, int slot);
        return line_address(WAIT_TAG + slot, round * 2);
    endfunction

    // Read hits on lines that nobody writes
    function automatic bit [23:0] wait_read_line(int index);
        return line_address(WAIT_TAG + 2, 8'h80 + (index % 64) * 2);
    endfunction

    task automatic wait_cores_idle(string what);
        int waited;
        for (waited = 0; waited < 4000 && (core0.pending() != 0 || core1.pending() != 0); waited++) begin
            @(posedge clk_l2);
        end
        if (waited >= 4000) begin
            fail($sformatf("%s: cores not idle", what));
        end
    endtask

    task automatic wait_round(int round);
        int offset;
        int first;
        int second;
        bit oldest_write;
        offset = random_below(12);
        first = random_below(4);
        second = first + 1 + random_below(WAIT_FILLERS - first);
        oldest_write = chance(60);

        // Load the tag write queue from core 1, with two clean writes of the shared set among them
        for (int index = 0; index <= WAIT_FILLERS; index++) begin
            if (index == first) begin
                void'(core1.write(wait_set_line(round, 1), random_be(), random_line()));
            end
            if (index == second) begin
                void'(core1.write(wait_set_line(round, 2), random_be(), random_line()));
            end
            if (index < WAIT_FILLERS) begin
                void'(core1.write(wait_filler_line(round, index), random_be(), random_line()));
            end
            if (chance(30)) begin
                void'(core1.read(wait_read_line(random_below(64))));
            end
        end
        for (int index = 0; index < 4; index++) begin
            void'(core1.read(wait_read_line(random_below(64))));
        end

        // Make core 0 meet the queue at a varying point, with clean writes of its own so that both
        // lanes add tag writes
        cycles(offset);
        for (int index = 0; index < WAIT_OWN_FILLERS; index++) begin
            void'(core0.write(wait_filler_line(round, WAIT_FILLERS + index), random_be(), random_line()));
        end
        if (oldest_write) begin
            void'(core0.write(wait_set_line(round, 0), random_be(), random_line()));
        end else begin
            void'(core0.read(wait_set_line(round, 0)));
        end
        void'(core0.read(wait_set_line(round, 1)));
        void'(core0.read(wait_set_line(round, 2)));
        void'(core0.read(wait_read_line(random_below(64))));
        wait_cores_idle($sformatf("wait round %0d", round));
    endtask

    // Release a burst of preload fills while both cores write clean lines and the DMA reads group A.
    // The fills' tag writes fill the queue, so that clean writes hold in HB for room.
    task automatic wait_fill_round(int round);
        int first;
        int waited;
        first = {12'(WAIT_TAG + 8), 8'(8'h20 + round * 12)};
        memory.hold_reads = 1;
        fork
            maintenance(MAINT_PRELOAD_LOCK, first, first + 11, "wait preload under a held memory");
            begin
                for (waited = 0; waited < 2000 && memory.reads.size() < buffer_entries; waited++) begin
                    cycles(1);
                end
                if (waited >= 2000) begin
                    fail($sformatf("wait fill round %0d: %0d of %0d preload reads issued", round, memory.reads.size(),
                                   buffer_entries));
                end
                for (int index = 0; index < WAIT_FILLERS + WAIT_OWN_FILLERS; index++) begin
                    void'(core0.write(wait_filler_line(round * 2, index), random_be(), random_line()));
                    void'(core1.write(wait_filler_line(round * 2 + 1, index), random_be(), random_line()));
                    void'(core0.read(wait_read_line(random_below(64))));
                    void'(core1.read(wait_read_line(random_below(64))));
                end
                cycles(1 + random_below(4));
                memory.hold_reads = 0;
            end
        join
        wait_cores_idle($sformatf("wait fill round %0d", round));
    endtask

    task automatic test_wait();
        int base_gap;
        int worst_gap;
        int fill_gap;
        int worst;
        int worst_read;
        int worst_write;
        int judged;
        bit running;

        memory.latency_min = 2;
        memory.latency_max = 8;
        dma.valid_percent = 100;
        dma.ready_percent = 100;
        set_ram_ways(1, "wait one RAM way");
        load_window("wait window");

        note("wait: load three clean lines in every set of bank group A");
        for (int set = 0; set < 256; set += 2) begin
            for (int slot = 0; slot < 3; slot++) begin
                void'(core0.read(line_address(WAIT_TAG + slot, set)));
            end
        end
        wait_idle("wait lines loaded");

        note("wait: DMA reads of bank group A alone");
        dma.longest_beat_wait = 0;
        for (int i = 0; i < 4; i++) begin
            dma.queue_burst(l2c_tb_bursts::make(0, i, 24'hFFC000 + (i % 2) * 8, 15, 3, 0));
        end
        wait_idle("DMA alone");
        base_gap = dma.longest_beat_wait;

        worst_gap = 0;
        for (int phase = 0; phase < WAIT_PHASES; phase++) begin
            note($sformatf("wait: phase %0d, %0d rounds of clean writes, a shared set and DMA reads on group A",
                           phase, WAIT_ROUNDS));
            dma.longest_beat_wait = 0;
            running = 1;
            fork
                begin
                    int count;
                    count = 0;
                    while (running) begin
                        while (dma.pending() >= 2 && running) @(posedge clk_l2);
                        dma.queue_burst(l2c_tb_bursts::make(0, count % 16, 24'hFFC000 + (count % 2) * 8, 15, 3, 0));
                        count++;
                    end
                end
                begin
                    for (int round = 0; round < WAIT_ROUNDS; round++) begin
                        wait_round(round);
                    end
                    running = 0;
                end
            join
            wait_idle("wait rounds");
            cycles(WAIT_QUIET_AFTER + 2);
            if (dma.longest_beat_wait > worst_gap) worst_gap = dma.longest_beat_wait;
            wait_report();

            // Clean the written lines again for the next phase
            maintenance(MAINT_WRITE_BACK, {12'(WAIT_TAG), 8'h00}, {12'(WAIT_TAG + 2), 8'hFF}, "wait clean");
        end

        note("wait: preload fills released under clean writes of both cores and DMA reads on group A");
        running = 1;
        dma.longest_beat_wait = 0;
        fork
            begin
                int count;
                count = 0;
                while (running) begin
                    while (dma.pending() >= 2 && running) @(posedge clk_l2);
                    dma.queue_burst(l2c_tb_bursts::make(0, count % 16, 24'hFFC000 + (count % 2) * 8, 15, 3, 0));
                    count++;
                end
            end
            begin
                for (int round = 0; round < 8; round++) begin
                    wait_fill_round(round);
                end
                running = 0;
            end
        join
        wait_idle("wait fill rounds");
        fill_gap = dma.longest_beat_wait;

        judged = wait_checked[0] + wait_checked[1];
        worst_read = (wait_worst[0][0] > wait_worst[1][0]) ? wait_worst[0][0] : wait_worst[1][0];
        worst_write = (wait_worst[0][1] > wait_worst[1][1]) ? wait_worst[0][1] : wait_worst[1][1];
        worst = (worst_read > worst_write) ? worst_read : worst_write;
        note($sformatf("wait: core read waited at most %0d cycles as the oldest request (bound %0d)", worst_read,
                       WAIT_BOUND_READ));
        note($sformatf("wait: core write waited at most %0d cycles as the oldest request (bound %0d)", worst_write,
                       WAIT_BOUND_WRITE));
        note($sformatf("wait: DMA read beats at most %0d cycles apart, %0d alone (bank wait bound %0d)", worst_gap,
                       base_gap, WAIT_DMA_BOUND));
        note($sformatf("wait: DMA read beats at most %0d cycles apart beside fills (bank wait bound %0d)", fill_gap,
                       WAIT_DMA_FILL_BOUND));
        if (judged == 0) begin
            fail("wait: no wait was judged");
        end
        if (worst_read > WAIT_BOUND_READ || worst_write > WAIT_BOUND_WRITE) begin
            fail($sformatf("wait: worst read %0d and write %0d cycles, bounds %0d and %0d", worst_read, worst_write,
                           WAIT_BOUND_READ, WAIT_BOUND_WRITE));
        end
        if (fill_gap - base_gap > WAIT_DMA_FILL_BOUND) begin
            fail($sformatf("wait: a DMA beat waited %0d cycles for its banks beside fills, bound %0d",
                           fill_gap - base_gap, WAIT_DMA_FILL_BOUND));
        end
        if (worst_gap - base_gap > WAIT_DMA_BOUND) begin
            fail($sformatf("wait: a DMA beat waited %0d cycles for its banks, bound %0d", worst_gap - base_gap,
                           WAIT_DMA_BOUND));
        end
        $display("FIGURE worst_wait_cycles %0d", worst);
    endtask
