// Two cores on one bank group

    localparam int SHARED_LINES = 32;
    localparam int SHARED_REQUESTS = 600;
    localparam int SHARED_FIRST = 100;
    localparam int SHARED_LAST = 500;
    localparam int SHARED_LIMIT = 4000;

    // Two cores on one group share its four banks and reach four words per cycle together. The
    // figures fail below 3.9, the same 0.1 words per cycle under the rate as the eight-word figure.
    localparam real SHARED_GOAL = 3.9;

    // Core 0 takes sets 0, 4, 8 and on, core 1 sets 2, 6, 10 and on, all in group A
    function automatic bit [23:0] shared_line(int owner, int index);
        return line_address(owner ? 12'h654 : 12'h321, index * 4 + owner * 2);
    endfunction

    // Stream hits from both cores with valid held high, and count the words answered from the
    // cycle in which both ports have given SHARED_FIRST responses to the cycle in which one has
    // given SHARED_LAST
    task automatic shared_stream(bit write, bit same_lines, string figure);
        int base[2];
        int reads_at_start;
        int writes_at_start;
        int earlier;
        int waited;
        longint start;
        real rate;

        base = '{core0.responses_total, core1.responses_total};
        reads_at_start = memory.reads_total;
        writes_at_start = memory.writes_total;
        for (int i = 0; i < SHARED_REQUESTS; i++) begin
            void'(core0.push(write, shared_line(0, i % SHARED_LINES), 16'hFFFF, random_line(), 0));
            void'(core1.push(write, shared_line(same_lines ? 0 : 1, i % SHARED_LINES), 16'hFFFF, random_line(), 0));
        end

        for (waited = 0; waited < SHARED_LIMIT && (core0.responses_total - base[0] < SHARED_FIRST ||
                                                   core1.responses_total - base[1] < SHARED_FIRST); waited++) begin
            @(posedge clk_l2);
        end
        start = cycle_now();
        earlier = core0.responses_total + core1.responses_total;
        for (; waited < SHARED_LIMIT && core0.responses_total - base[0] < SHARED_LAST &&
               core1.responses_total - base[1] < SHARED_LAST; waited++) begin
            @(posedge clk_l2);
        end
        if (waited >= SHARED_LIMIT) begin
            fail($sformatf("%s: %0d and %0d responses after %0d cycles", figure, core0.responses_total - base[0],
                           core1.responses_total - base[1], SHARED_LIMIT));
        end
        rate = 4.0 * real'(core0.responses_total + core1.responses_total - earlier) / real'(cycle_now() - start);
        $display("FIGURE %s %.3f", figure, rate);
        if (rate < SHARED_GOAL) begin
            fail($sformatf("%s: %.3f words per cycle from two cores on one bank group, goal %.1f", figure, rate,
                           SHARED_GOAL));
        end

        wait_idle(figure);
        if (memory.reads_total != reads_at_start || memory.writes_total != writes_at_start) begin
            fail($sformatf("%s: hits made %0d fills and %0d writebacks", figure, memory.reads_total - reads_at_start,
                           memory.writes_total - writes_at_start));
        end
    endtask

    task automatic shared_group_cases();
        note("shared group: load 32 lines per core in bank group A");
        for (int i = 0; i < SHARED_LINES; i++) begin
            void'(core0.read(shared_line(0, i)));
            void'(core1.read(shared_line(1, i)));
        end
        wait_idle("shared group lines");

        note("shared group: both cores stream read hits to their own lines in one bank group");
        shared_stream(0, 0, "shared_group_words_per_cycle");

        note("shared group: both cores stream read hits to the same lines");
        shared_stream(0, 1, "shared_line_words_per_cycle");

        note("shared group: both cores stream writes to their own dirty lines in one bank group");
        for (int i = 0; i < SHARED_LINES; i++) begin
            void'(core0.write(shared_line(0, i), 16'hFFFF, random_line()));
            void'(core1.write(shared_line(1, i), 16'hFFFF, random_line()));
        end
        wait_idle("shared group lines made dirty");
        shared_stream(1, 0, "shared_dirty_write_words_per_cycle");
    endtask
