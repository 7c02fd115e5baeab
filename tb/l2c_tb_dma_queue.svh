// DMA beats queued behind core window traffic

    localparam int DMA_QUEUE_BURSTS = 16;

    // Line of an even set, so that every beat and every core access uses bank group A
    function automatic bit [23:0] dma_queue_line(int way, int index);
        return 24'hFFC000 + way * 24'h1000 + (index % 64) * 32;
    endfunction

    // Both cores keep group A busy with window reads of way 1 while the DMA writes and reads lines of
    // way 0 in the same group. The older core accesses win the banks, so a DMA beat waits while the
    // next beat of its burst is already taken in behind it.
    task automatic dma_queue_behind_cores();
        dma_burst written[$];
        dma_burst b;
        longint start;
        int bursts_before;
        int beats_before;
        int beats_expected;
        int core_reads_before;
        int saved_valid;
        int saved_ready;
        bit running;

        note("dma queue: bursts to group A while both cores stream window reads there");
        if (ram_ways < 2) begin
            fail($sformatf("dma queue: needs two RAM ways, %0d in force", ram_ways));
            return;
        end
        wait_idle("dma queue start");
        start = cycle_now();
        saved_valid = dma.valid_percent;
        saved_ready = dma.ready_percent;
        dma.valid_percent = 100;
        dma.ready_percent = 100;
        bursts_before = dma.bursts_done;
        beats_before = dma.beats_total;
        core_reads_before = core0.read_responses + core1.read_responses;
        beats_expected = 0;
        running = 1;

        fork
            // Stream window reads from both cores
            while (running) begin
                while (core0.requests.size() > 4 || core1.requests.size() > 4) @(posedge clk_l2);
                void'(core0.read(dma_queue_line(1, random_below(64))));
                void'(core1.read(dma_queue_line(1, random_below(64))));
            end

            // Alternate writes and reads of whole lines, in 32-bit and 64-bit beats
            begin
                cycles(8);
                for (int i = 0; i < DMA_QUEUE_BURSTS; i++) begin
                    int size;
                    size = 2 + i % 2;
                    b = l2c_tb_bursts::make(1, i % 16, dma_queue_line(0, i), (16 >> size) - 1, size, 1);
                    if (!l2c_tb_bursts::try_reserve(b)) begin
                        fail($sformatf("dma queue: line %06h already held by a writer", b.addr));
                    end
                    dma.queue_burst(b);
                    written.push_back(b);
                    dma.queue_burst(l2c_tb_bursts::make(0, (i + 8) % 16, dma_queue_line(0, i + 32), (16 >> size) - 1,
                                                        size, 1));
                    beats_expected += 2 * (16 >> size);
                    while (dma.pending() > 2) @(posedge clk_l2);
                end
                while (dma.pending() > 0) @(posedge clk_l2);
                running = 0;
            end
        join
        wait_idle("dma queue behind cores");

        // Read the written lines back with the cores idle
        foreach (written[i]) begin
            dma.queue_burst(l2c_tb_bursts::make(0, i % 16, written[i].addr, 1, 3, 1));
            beats_expected += 2;
        end
        wait_idle("dma queue read back");

        // Count the bursts and beats that came back
        if (dma.bursts_done - bursts_before != 3 * DMA_QUEUE_BURSTS) begin
            fail($sformatf("dma queue: %0d bursts completed, expected %0d", dma.bursts_done - bursts_before,
                           3 * DMA_QUEUE_BURSTS));
        end
        if (dma.beats_total - beats_before != beats_expected) begin
            fail($sformatf("dma queue: %0d beats moved, expected %0d", dma.beats_total - beats_before,
                           beats_expected));
        end
        foreach (written[i]) begin
            if (written[i].resp != 0) begin
                fail($sformatf("dma queue: write of line %06h answered with resp %0d", written[i].addr,
                               written[i].resp));
            end
        end

        dma.valid_percent = saved_valid;
        dma.ready_percent = saved_ready;
        note($sformatf("dma queue: %0d bursts and %0d core reads in %0d cycles", 3 * DMA_QUEUE_BURSTS,
                       core0.read_responses + core1.read_responses - core_reads_before, cycle_now() - start));
    endtask
