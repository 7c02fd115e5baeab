// Miss and writeback bandwidth

    // Each stream covers 64 sets of each core four times, so that it passes every way of its sets
    localparam int BANDWIDTH_SETS = 64;
    localparam int BANDWIDTH_LINES = 4 * BANDWIDTH_SETS;
    localparam int BANDWIDTH_SETTLE = 16;
    localparam int BANDWIDTH_REALISTIC_LATENCY = 12;

    // Cycles that one core miss holds its port beyond the memory latency, and the extra pass from TA
    // to HB of a miss that evicts a valid line
    localparam int BANDWIDTH_MISS_CYCLES = 11;
    localparam int BANDWIDTH_EVICT_CYCLES = 4;

    // Core 0 takes the even sets and core 1 the odd ones, with the tag stepping after each pass
    function automatic bit [23:0] bandwidth_line(int first_tag, int port, int index);
        return line_address(first_tag + index / BANDWIDTH_SETS, (index % BANDWIDTH_SETS) * 2 + port);
    endfunction

    // Stream misses from both cores and count fills and writebacks between the settled ends
    task automatic bandwidth_stream(bit write, int first_tag, string what, output int fills, output int writebacks,
                                    output longint window);
        longint start;
        int reads_at_start;
        int writes_at_start;
        int target;

        for (int index = 0; index < BANDWIDTH_LINES; index++) begin
            for (int port = 0; port < 2; port++) begin
                void'(core_push(port, write, bandwidth_line(first_tag, port, index), write ? 16'hFFFF : 16'h0,
                                random_line()));
            end
        end

        // Open the window once both cores have settled into their streams
        target = core0.responses_total + core1.responses_total + 2 * BANDWIDTH_SETTLE;
        while (core0.responses_total + core1.responses_total < target) begin
            @(posedge clk_l2);
        end
        start = cycle_now();
        reads_at_start = memory.reads_total;
        writes_at_start = memory.writes_total;

        // Close it before the streams drain
        target += 2 * (BANDWIDTH_LINES - 2 * BANDWIDTH_SETTLE);
        while (core0.responses_total + core1.responses_total < target) begin
            @(posedge clk_l2);
        end
        window = cycle_now() - start;
        fills = memory.reads_total - reads_at_start;
        writebacks = memory.writes_total - writes_at_start;
        note($sformatf("%s: %0d fills and %0d writebacks in the %0d cycles from cycle %0d", what, fills, writebacks,
                       window, start));
        wait_idle(what);
        wait_memory_idle();
    endtask

    // Print a rate and fail it below one line per core every miss_cycles, less one line per core at the window's edges
    function automatic void bandwidth_figure(string figure, int lines, longint window, int miss_cycles);
        real rate;
        real bound;
        rate = real'(lines) / real'(window);
        bound = 2.0 / real'(miss_cycles);
        $display("FIGURE %s %.4f", figure, rate);
        note($sformatf("%s: %0d lines in %0d cycles, bound %.4f (one miss per core every %0d cycles)", figure, lines,
                       window, bound, miss_cycles));
        if ((longint'(lines) + 2) * miss_cycles < 2 * window) begin
            fail($sformatf("%s %.4f is below its bound %.4f", figure, rate, bound));
        end
    endfunction

    // Read misses, then misses that evict dirty lines, at one memory latency
    task automatic bandwidth_at(int latency, int first_tag, string suffix);
        int fills;
        int writebacks;
        longint window;

        memory.latency_min = latency;
        memory.latency_max = latency;

        note($sformatf("bandwidth: read misses from both cores at memory latency %0d", latency));
        bandwidth_stream(0, first_tag, "read misses", fills, writebacks, window);
        $display("FIGURE miss_window_cycles%s %0d", suffix, window);
        bandwidth_figure({"miss_lines_per_cycle", suffix}, fills, window, BANDWIDTH_MISS_CYCLES + latency);
        if (writebacks != 0) begin
            fail($sformatf("bandwidth: read misses over clean lines made %0d writebacks", writebacks));
        end

        note("bandwidth: write misses leave every way of the sets dirty");
        bandwidth_stream(1, first_tag + 4, "write misses", fills, writebacks, window);

        note($sformatf("bandwidth: read misses that evict dirty lines at memory latency %0d", latency));
        bandwidth_stream(0, first_tag + 8, "evicting misses", fills, writebacks, window);
        $display("FIGURE writeback_window_cycles%s %0d", suffix, window);
        bandwidth_figure({"evicting_miss_lines_per_cycle", suffix}, fills, window,
                         BANDWIDTH_MISS_CYCLES + BANDWIDTH_EVICT_CYCLES + latency);
        bandwidth_figure({"writeback_lines_per_cycle", suffix}, writebacks, window,
                         BANDWIDTH_MISS_CYCLES + BANDWIDTH_EVICT_CYCLES + latency);
    endtask

    // Memory at its fastest, then at a typical controller latency
    task automatic test_bandwidth();
        memory.ar_ready_percent = 100;
        memory.aw_ready_percent = 100;
        memory.w_ready_percent = 100;
        bandwidth_at(0, 12'h100, "");
        bandwidth_at(BANDWIDTH_REALISTIC_LATENCY, 12'h200, $sformatf("_latency_%0d", BANDWIDTH_REALISTIC_LATENCY));
        flush_and_check("bandwidth");
        command_rates();
    endtask
