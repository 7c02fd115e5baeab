// Ring header during a ring reset

    localparam real HEADER_FLAG_DELAY_NS = 3.0;
    localparam int HEADER_ENABLE_OLD = 7;
    localparam int HEADER_ENABLE_NEW = 6;
    localparam int HEADER_BASE = 8'h80;

    // Round a time in ns to whole picoseconds
    function automatic longint header_ps(real ns);
        real scaled;
        longint whole;
        scaled = ns * 1000.0 + 0.5;
        whole = longint'(scaled);
        return (real'(whole) > scaled) ? whole - 1 : whole;
    endfunction

    function automatic string header_kind(bit read_header);
        if (read_header) return "read";
        return "write";
    endfunction

    // Run one trial. A ring write of IRQ_ENABLE ends with its last flit at ring edge L. At edge
    // L + offset the clk_l2 edges are placed so that the clk_l2 side first samples the request
    // flag sample_ns after that edge, rst_ring_n falls 20 ns after it for its minimum length, and
    // the header of an access to MEM_BASE arrives at the next edge, inside the reset.
    task automatic header_trial(int offset, real sample_ns, bit read_header, output bit base_changed,
                                output bit enable_written);
        realtime queued_edge;
        longint  flag_edge_ps;
        longint  now_ps;
        longint  next_rise_ps;
        longint  first_rise_ps;
        longint  stretch_ps;
        longint  period_ps;
        logic [31:0] base;
        logic [31:0] enable;
        string   what;

        what = $sformatf("reset header: %s header, ring edge %0d after the write, clk_l2 samples the flag %.2f ns after it",
                         header_kind(read_header), offset, sample_ns);
        period_ps = header_ps(period_ns);

        // Queue the write and, offset cycles behind its last flit, the MEM_BASE frame
        @(posedge clk_ring);
        queued_edge = $realtime;
        #1;
        ring.frames.delete();
        ring.send_frame(2'b10, 0, REG_IRQ_ENABLE, HEADER_ENABLE_NEW);
        ring.send_idle(offset);
        ring.send_frame(read_header ? 2'b01 : 2'b10, 0, REG_MEM_BASE, 32'h42);
        ring.send_idle(2);

        // Place the clk_l2 edges by stretching one clk_l2 cycle while the write arrives
        @(posedge clk_l2);
        #1;
        flag_edge_ps = header_ps(queued_edge + (4 + offset) * ring_period_ns);
        now_ps = header_ps($realtime);
        next_rise_ps = header_ps(first_edge_ns);
        next_rise_ps += ((now_ps - next_rise_ps) / period_ps + 1) * period_ps;
        first_rise_ps = next_rise_ps + ((flag_edge_ps - next_rise_ps) / period_ps + 1) * period_ps;
        stretch_ps = header_ps(sample_ns - HEADER_FLAG_DELAY_NS) - (first_rise_ps - flag_edge_ps);
        stretch_ps = ((stretch_ps % period_ps) + period_ps) % period_ps;
        l2_stretch_ns = real'(stretch_ps) / 1000.0;

        // Delay the clk_l2 edge that follows the flag's ring edge by 3 ns. In a zero-delay
        // simulation the request flag reaches the clk_l2 synchroniser at that ring edge, and the
        // later edge lets the synchroniser first sample it 3 to 15.8 ns after the edge, as a 3 ns
        // route from the flag to the synchroniser would. Nothing inside the design is touched.
        repeat (4 + offset) @(posedge clk_ring);
        if (header_ps($realtime) != flag_edge_ps) begin
            fail($sformatf("%s: the bench missed the ring edge of the flag", what));
        end
        l2_stretch_ns = HEADER_FLAG_DELAY_NS;

        // Pulse rst_ring_n so that the next ring edge samples the MEM_BASE header in reset
        #20;
        rst_ring_n = 0;
        hold_reset(0);
        rst_ring_n = 1;
        ring_cycles(3);

        // Read both registers back. The write of IRQ_ENABLE may or may not take effect.
        reg_read(REG_MEM_BASE, base);
        reg_read(REG_IRQ_ENABLE, enable);
        base_changed = base != HEADER_BASE;
        enable_written = enable == HEADER_ENABLE_NEW;
        if (base_changed) begin
            fail($sformatf("%s: MEM_BASE reads %08h, expected %08h, IRQ_ENABLE reads %08h", what, base, HEADER_BASE,
                           enable));
            reg_write(REG_MEM_BASE, HEADER_BASE);
        end
        if (!enable_written && enable != HEADER_ENABLE_OLD) begin
            fail($sformatf("%s: IRQ_ENABLE reads %08h, expected %08h or %08h", what, enable, HEADER_ENABLE_OLD,
                           HEADER_ENABLE_NEW));
        end
        if (enable != HEADER_ENABLE_OLD) reg_write(REG_IRQ_ENABLE, HEADER_ENABLE_OLD);
    endtask

    // Sweep the clk_l2 sampling time over one clk_l2 cycle behind the flag's route delay
    task automatic header_sweep(int offset, int steps, bit read_header, ref int trials, ref int changed);
        bit base_changed;
        bit enable_written;
        int written;
        written = 0;
        for (int step = 0; step < steps; step++) begin
            real sample_ns;
            sample_ns = HEADER_FLAG_DELAY_NS + (step + 0.5) * period_ns / steps;
            header_trial(offset, sample_ns, read_header, base_changed, enable_written);
            trials++;
            changed += base_changed;
            written += enable_written;
        end
        note($sformatf("reset header: %s header at ring edge %0d after the write, IRQ_ENABLE written in %0d of %0d trials",
                       header_kind(read_header), offset, written, steps));
    endtask

    task automatic reset_header_cases();
        int trials;
        int changed;
        trials = 0;
        changed = 0;
        reg_write(REG_MEM_BASE, HEADER_BASE);
        reg_write(REG_IRQ_ENABLE, HEADER_ENABLE_OLD);

        note("reset header: a MEM_BASE header that arrives in a ring reset is lost");
        header_sweep(1, 128, 0, trials, changed);
        header_sweep(0, 16, 0, trials, changed);
        header_sweep(2, 16, 0, trials, changed);
        header_sweep(1, 32, 1, trials, changed);
        note($sformatf("reset header: MEM_BASE changed in %0d of %0d trials", changed, trials));

        // Check the memory master's address after the sweep
        void'(core0.read(line_address(12'h003, 8'h05)));
        wait_idle("after the reset header sweep");
    endtask
