// Preload fills under three streams on their bank group

    localparam int FILL_WAIT_TAG = 12'h230;
    localparam int FILL_WAIT_ALONE_SET = 8'hB0;
    localparam int FILL_WAIT_SET = 8'hD0;
    localparam int FILL_WAIT_LINES = 8;
    localparam int FILL_WAIT_LIMIT = 1000;

    // The fill waits at most three cycles for its banks and its tag write at most five at the
    // head of the queue
    localparam int FILL_WAIT_ALLOWANCE = 3 + 5;

    // Preload one line and return the cycles from its last read beat to the done interrupt
    task automatic fill_wait_preload(int line, output int delay);
        int waited;

        reg_write(REG_IRQ_STATUS, 32'h8);
        reg_write(REG_MAINT_START, line << 4);
        reg_write(REG_MAINT_END, line << 4);
        reg_write(REG_MAINT_CMD, MAINT_PRELOAD_LOCK);
        for (waited = 0; waited < 2000 && !answer_fill_end.exists(line); waited++) @(posedge clk_l2);
        if (waited >= 2000) begin
            fail($sformatf("fill wait: preload of line %05h fetched nothing", line));
        end
        for (waited = 0; waited < FILL_WAIT_LIMIT && !core_irq; waited++) @(posedge clk_l2);
        delay = int'(cycle_now() - answer_fill_end[line]);
    endtask

    // Both cores stream hits to group A and the DMA reads one bank pair of it, so every cycle
    // some requester of that group has already waited. A fill there is written in time only
    // by the age that it gains while it waits.
    task automatic fill_wait_cases();
        int saved_min;
        int saved_max;
        int quiet;
        int worst;
        int delay;
        bit running;

        note("fill wait: preload fills on group A while both cores and the DMA stream on it");
        saved_min = memory.latency_min;
        saved_max = memory.latency_max;
        memory.latency_min = 6;
        memory.latency_max = 6;
        reg_write(REG_IRQ_STATUS, 32'hF);
        reg_write(REG_IRQ_ENABLE, 4'hF);

        // Load the lines of both streams
        for (int index = 0; index < 32; index++) begin
            void'(core0.read(line_address(12'h010 + index % 2, index * 2)));
            void'(core1.read(line_address(12'h012 + index % 2, 8'h40 + index * 2)));
        end
        wait_idle("fill wait stream lines");

        // Measure without contention
        quiet = 0;
        for (int index = 0; index < 4; index++) begin
            fill_wait_preload({12'(FILL_WAIT_TAG), 8'(FILL_WAIT_ALONE_SET + index * 2)}, delay);
            if (delay > quiet) quiet = delay;
        end
        wait_command("fill wait alone");

        // Repeat under the three streams
        worst = 0;
        running = 1;
        fork
            while (running) begin
                int index;
                while (core0.requests.size() > 6 || core1.requests.size() > 6) @(posedge clk_l2);
                index = random_below(32);
                void'(core0.read(line_address(12'h010 + index % 2, index * 2)));
                index = random_below(32);
                void'(core1.read(line_address(12'h012 + index % 2, 8'h40 + index * 2)));
            end
            begin
                int count;
                count = 0;
                while (running) begin
                    while (dma.pending() >= 2 && running) @(posedge clk_l2);
                    dma.queue_burst(l2c_tb_bursts::make(0, count % 16, 24'hFFC000 + (count % 8) * 32, 255, 3, 0));
                    count++;
                end
            end
            begin
                cycles(20);
                for (int index = 0; index < FILL_WAIT_LINES; index++) begin
                    fill_wait_preload({12'(FILL_WAIT_TAG), 8'(FILL_WAIT_SET + index * 2)}, delay);
                    if (delay > worst) worst = delay;
                    if (delay > quiet + FILL_WAIT_ALLOWANCE) begin
                        fail($sformatf("fill wait: preload of set %02h done %0d cycles after its last read beat, %0d without contention",
                                       FILL_WAIT_SET + index * 2, delay, quiet));
                        break;
                    end
                end
                running = 0;
            end
        join
        wait_command("fill wait under contention");
        wait_idle("fill wait under contention");
        note($sformatf("fill wait: preload done %0d cycles after the last read beat, at most %0d under contention",
                       quiet, worst));

        // Unlock the preloaded lines
        maintenance(MAINT_INVALIDATE, {12'(FILL_WAIT_TAG), 8'(FILL_WAIT_ALONE_SET)},
                    {12'(FILL_WAIT_TAG), 8'(FILL_WAIT_SET + FILL_WAIT_LINES * 2)}, "fill wait unlock");
        reg_write(REG_IRQ_STATUS, 32'h8);
        reg_write(REG_IRQ_ENABLE, 4'h7);
        memory.latency_min = saved_min;
        memory.latency_max = saved_max;
    endtask
