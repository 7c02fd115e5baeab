// Way conversion after a preload

    localparam int PRELOAD_SET = 8'h5C;
    localparam int PRELOAD_TAG = 12'hA10;

    // Four dirty lines fill set S, a preload runs, way 0 becomes RAM and is written through the
    // window, then returns to the cache. The conversion must write back and invalidate the line
    // that was in way 0, so every read returns the line's own data and never the window data.
    task automatic convert_preload_trial(bit empty_range, int trial);
        int set;
        int preload_line;
        int lines[4];
        bit [127:0] written[4];
        bit [127:0] window_data;
        int writes_before[4];
        int converted;
        core_request reads[4];
        core_request window_write;
        string what;

        if (empty_range) what = "conversion after a preload of an empty range";
        else what = "conversion after a preload of one line";
        set = PRELOAD_SET + trial;
        preload_line = {12'(PRELOAD_TAG + 8), 8'(set + 1)};
        note($sformatf("%s: set %02h", what, set));

        // Start from reset, so every way of the set is empty and in cache mode
        pulse_resets(1, 0);
        wait_ready(what);
        memory.latency_min = 2;
        memory.latency_max = 6;

        // Dirty all four ways of set S
        for (int i = 0; i < 4; i++) begin
            lines[i] = {12'(PRELOAD_TAG + i), 8'(set)};
            written[i] = random_line();
            writes_before[i] = written_back(lines[i]);
            void'(core_push(i % 2, 1, {lines[i][19:0], 4'h0}, 16'hFFFF, written[i]));
        end
        wait_idle("four dirty lines");
        wait_memory_idle();
        foreach (lines[i]) begin
            if (written_back(lines[i]) != writes_before[i]) begin
                fail($sformatf("%s: line %05h written back before the conversion", what, lines[i]));
            end
        end

        // Preload and lock one line, or an empty range
        if (empty_range) begin
            maintenance(MAINT_PRELOAD_LOCK, preload_line + 1, preload_line, what);
        end else begin
            maintenance(MAINT_PRELOAD_LOCK, preload_line, preload_line, what);
        end

        // Convert way 0 to RAM, which must write back exactly the line of S that it holds
        converted = 0;
        foreach (lines[i]) converted -= written_back(lines[i]);
        set_ram_ways(1, what);
        wait_memory_idle();
        foreach (lines[i]) converted += written_back(lines[i]);
        if (converted != 1) begin
            fail($sformatf("%s: way 0 became RAM with %0d of the four dirty lines of set %02h written back, expected 1",
                           what, converted, set));
        end

        // Write the window line of way 0 that shares the set's bank rows
        window_data = random_line();
        window_write = core0.write(24'hFFC000 + 24'(set * 16), 16'hFFFF, window_data);
        wait_idle("window write");
        if (window_write.error) fail($sformatf("%s: window write to way 0 got an error", what));
        set_ram_ways(0, what);

        // Read the four lines back
        for (int i = 0; i < 4; i++) begin
            reads[i] = core_push(i % 2, 0, {lines[i][19:0], 4'h0}, 16'h0, 0);
            reads[i].check_data = 0;
        end
        wait_idle("read back");
        foreach (reads[i]) begin
            if (reads[i].error) begin
                fail($sformatf("%s: read of line %05h got an error", what, lines[i]));
            end else if (reads[i].rdata == window_data) begin
                fail($sformatf("%s: read of line %05h returned the window data %032h", what, lines[i], window_data));
            end else if (reads[i].rdata != written[i]) begin
                fail($sformatf("%s: read of line %05h returned %032h, written %032h", what, lines[i], reads[i].rdata,
                               written[i]));
            end
        end

        // Write everything back and compare the memory image
        flush_and_check(what);
        foreach (lines[i]) begin
            int count;
            count = written_back(lines[i]) - writes_before[i];
            if (count != 1) fail($sformatf("%s: line %05h written back %0d times, expected once", what, lines[i], count));
            if (model.memory_read(model.memory_line(lines[i])) != written[i]) begin
                fail($sformatf("%s: memory holds %032h for line %05h, written %032h", what,
                               model.memory_read(model.memory_line(lines[i])), lines[i], written[i]));
            end
        end
    endtask

    task automatic convert_preload_cases();
        int saved_min;
        int saved_max;

        note("conversion after a preload: the lines of a way that becomes RAM are written back and invalidated");
        saved_min = memory.latency_min;
        saved_max = memory.latency_max;
        convert_preload_trial(0, 0);
        convert_preload_trial(1, 1);
        memory.latency_min = saved_min;
        memory.latency_max = saved_max;
    endtask
