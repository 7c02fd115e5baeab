// Younger decisions after a replay

    localparam int GAP_TAG = 12'h6C0;
    localparam int GAP_OFFSETS = 6;
    localparam int GAP_STREAM = 6;

    // The younger write can still take the banks from the oldest request when both come back to
    // HB together, so the case may answer later than its reference by the bank wait bound
    localparam int GAP_BANK_WAIT = 2;

    // Pick the lines of a trial. Slots 0 to 2 are the oldest request and the older and younger
    // writes on its set, slots 3 and 4 the reference and filler writes on another set of the same
    // bank group.
    function automatic bit [23:0] gap_line(int set, int slot);
        return (slot < 3) ? line_address(GAP_TAG + slot, set) : line_address(GAP_TAG + slot - 3, set + 128);
    endfunction

    // Pick read hits on group B, away from every trial set
    function automatic bit [23:0] gap_read_line(int index);
        return line_address(GAP_TAG + 3 + index % 2, 2 * index + 1);
    endfunction

    bit        gap_watch = 0;
    string     gap_seen;
    int        gap_port;
    bit [19:0] gap_oldest_line;
    bit [19:0] gap_younger_line;

    // Run one trial. Port B writes a clean line of set S, whose tag write replays the oldest
    // request R of port A, and then a clean line of another set, whose tag write keeps the queue
    // busy behind it. After some read hits port B writes a clean line of S again, younger than R,
    // and keeps reading. In the reference trial that younger write goes to another set.
    task automatic gap_trial(int port, bit oldest_write, int set, int offset, int behind, bit reference,
                             output int answer);
        int other;
        core_request oldest;
        core_request younger;
        other = 1 - port;

        // Start case and reference on the same cycle parity, so that they meet the same tag port order
        @(posedge clk_l2);
        while (cycle_now() % 2 == port) @(posedge clk_l2);
        gap_port = port;
        gap_oldest_line = gap_line(set, 0) >> 4;
        gap_younger_line = reference ? '1 : gap_line(set, 2) >> 4;
        gap_seen = "";
        gap_watch = 1;

        // Queue the writes and reads of the other port
        void'(core_push(other, 1, gap_line(set, 1), 16'hFFFF, random_line()));
        void'(core_push(other, 1, gap_line(set, 4), 16'hFFFF, random_line()));
        for (int index = 0; index < offset; index++) begin
            void'(core_push(other, 0, gap_read_line(index), '0, '0));
        end
        younger = core_push(other, 1, gap_line(set, reference ? 3 : 2), 16'hFFFF, random_line());
        for (int index = 0; index < GAP_STREAM; index++) begin
            void'(core_push(other, 0, gap_read_line(10 + index), '0, '0));
        end

        // Queue the oldest request one cycle behind a read hit of its own port
        void'(core_push(port, 0, gap_read_line(20), '0, '0));
        oldest = core_push(port, oldest_write, gap_line(set, 0), oldest_write ? 16'hFFFF : '0, random_line(), 1);
        for (int index = 0; index < behind; index++) begin
            void'(core_push(port, 0, gap_read_line(21 + index), '0, '0));
        end

        wait_idle("replay gap trial");
        gap_watch = 0;
        answer = int'(oldest.response_cycle - oldest.accept_cycle);
        if (younger.accept_cycle <= oldest.accept_cycle) begin
            fail($sformatf("replay gap: core %0d's write of %06h was accepted at cycle %0d, not after the oldest request at %0d",
                           other, younger.addr, younger.accept_cycle, oldest.accept_cycle));
        end
    endtask

    task automatic replay_gap_cases();
        int set;
        int worst[2];
        set = 0;
        worst = '{0, 0};
        // Load three lines in every set of group A and two in every set of group B
        note("replay gap: clean the cache and load the trial lines");
        flush_and_check("replay gap start");
        for (int index = 0; index < 256; index++) begin
            for (int slot = 0; slot < 3; slot++) begin
                if (index % 2 == 0) void'(core0.read(line_address(GAP_TAG + slot, index)));
            end
            if (index % 2 == 1) begin
                void'(core0.read(line_address(GAP_TAG + 3, index)));
                void'(core0.read(line_address(GAP_TAG + 4, index)));
            end
            if (core0.requests.size() > 8) cycles(8);
        end
        wait_idle("replay gap lines");

        for (int port = 0; port < 2; port++) begin
            for (int oldest_write = 0; oldest_write < 2; oldest_write++) begin
                for (int behind = 0; behind < 2; behind++) begin
                    for (int offset = 1; offset <= GAP_OFFSETS; offset++) begin
                        int answer;
                        int reference;

                        // Clean the trial sets again when they run out
                        if (set >= 128) begin
                            maintenance(MAINT_WRITE_BACK, {12'(GAP_TAG), 8'h00}, {12'(GAP_TAG + 2), 8'hFF}, "replay gap clean");
                            set = 0;
                        end

                        gap_trial(port, oldest_write, set, offset, behind, 1, reference);
                        gap_trial(port, oldest_write, set + 2, offset, behind, 0, answer);
                        set += 4;
                        note($sformatf("replay gap: core %0d %s, %0d behind, younger write after %0d reads: answered in %0d cycles, %0d with the write on another set%s",
                                       port, oldest_write ? "write" : "read", behind, offset, answer, reference, gap_seen));
                        if (answer - reference > worst[port]) worst[port] = answer - reference;
                        if (answer > reference + GAP_BANK_WAIT) begin
                            fail($sformatf("replay gap: core %0d's oldest %s answered in %0d cycles with a younger write of core %0d on its set, %0d with that write on another set (allowance %0d)",
                                           port, oldest_write ? "write" : "read", answer, 1 - port, reference,
                                           GAP_BANK_WAIT));
                        end
                    end
                end
            end
        end
        // Report the gap cycles met and the worst excess
        gap_report();
        note($sformatf("replay gap: at most %0d and %0d cycles over the reference on cores 0 and 1 (allowance %0d)",
                       worst[0], worst[1], GAP_BANK_WAIT));
    endtask

`ifdef L2C_TB_PROBES
    // Count the younger writes that reach HB in each cycle of the gap after a replay of the oldest
    // request, while that request is in no stage
    longint gap_replay_cycle = -10;
    int     gap_covered[2][2] = '{'{0, 0}, '{0, 0}};

    always @(posedge clk_l2) begin
        if (gap_watch) begin
            int lane;
            int other;
            int after;
            bit oldest_in_ta;
            lane = gap_port;
            other = 1 - gap_port;
            after = int'(cycle_now() - gap_replay_cycle);
            oldest_in_ta = dut.u_cache.ta_valid[lane] && dut.u_cache.ta_op[lane].line == gap_oldest_line;
            if (dut.u_cache.hb_valid[other] && dut.u_cache.hb_op[other].line == gap_younger_line &&
                dut.u_cache.hb_op[other].write && dut.u_cache.u_resolve.hit[other] &&
                !dut.u_cache.u_resolve.hit_dirty[other] && (after == 1 || (after == 2 && !oldest_in_ta))) begin
                gap_covered[lane][after - 1]++;
                gap_seen = (after == 1) ? ", younger write in HB one cycle after a replay" :
                                          ", younger write in HB two cycles after a replay";
            end
            if (dut.u_cache.hb_valid[lane] && dut.u_cache.hb_op[lane].line == gap_oldest_line && dut.u_cache.hb_back[lane]) begin
                gap_replay_cycle = cycle_now();
            end
        end
    end

    function automatic void gap_report();
        for (int lane = 0; lane < 2; lane++) begin
            note($sformatf("replay gap: lane %0d, younger write in HB %0d times one cycle and %0d times two cycles after a replay",
                           lane, gap_covered[lane][0], gap_covered[lane][1]));
            if (gap_covered[lane][0] == 0 || gap_covered[lane][1] == 0) begin
                fail($sformatf("replay gap: lane %0d, a cycle of the gap after a replay was never met", lane));
            end
        end
    endfunction
`else
    function automatic void gap_report();
    endfunction
`endif
