// Ring reset released inside a frame

    localparam int RELEASE_FRAMES = 12;
    localparam int RELEASE_FIRST_OFFSET = 2;
    localparam int RELEASE_OFFSETS = 12;
    localparam int RELEASE_SETTLE = 24;

    // Frames expected at ring_out in order, each as its three flits, and whether it may be lost
    logic [47:0] release_expected[$];
    bit          release_optional[$];

    // Queue frame number of a stream and its forwarded form. The frames cycle through a write for
    // the next node, a read for a node further on and a response of another node. Their data
    // flits 0x8003, 0x8001, 0x8008 and 0x4000 decode as requests for this node (MEM_BASE,
    // L2_MODE, IRQ_ENABLE and L2_ID). Taken as headers, the writes would set MEM_BASE to 0x40 to
    // 0x43 or 0x03, RAM_WAYS to 1 and IRQ_ENABLE to 0. 0x1234 decodes as a header of kind 00.
    function automatic void release_send(int number, bit optional);
        logic [15:0] header;
        logic [15:0] forwarded;
        logic [31:0] data;
        case (number % 3)
            0: begin
                header = {2'b10, 6'd1, 8'(8'h20 + number / 3)};
                forwarded = {2'b10, 6'd0, 8'(8'h20 + number / 3)};
                data = 32'h8003_1234;
            end
            1: begin
                header = {2'b01, 6'd5, 8'(8'h40 + number / 3)};
                forwarded = {2'b01, 6'd4, 8'(8'h40 + number / 3)};
                data = 32'h8001_8008;
            end
            default: begin
                header = {2'b11, 2'b00, 4'h0, 8'(8'h61 + 8 * (number / 3))};
                forwarded = header;
                data = 32'h4000_8003;
            end
        endcase
        ring.send_frame(header[15:14], header[13:8], header[7:0], data);
        release_expected.push_back({forwarded, data});
        release_optional.push_back(optional);
    endfunction

    // Run one trial: twelve frames back to back, one idle cycle, a read of L2_ID for this node and
    // two frames behind it. rst_ring_n falls offset ring edges after the first flit is driven and
    // rises two cycles later, so the third edge after its rise, the first at which the node takes
    // a flit, samples flit offset + 4. Set broken when ring_out breaks a rule.
    task automatic release_trial(int offset, logic [31:0] id_value, output bit broken);
        logic [47:0] response;
        logic [47:0] frame;
        string       what;
        int          first_flit;
        int          next;
        int          run;
        int          responses;
        int          forwarded;

        first_flit = offset + 4;
        what = $sformatf("ring release: node out of reset at flit %0d of frame %0d", first_flit % 3, first_flit / 3);
        response = {2'b11, 2'b00, 4'h0, 8'(REG_ID), id_value};
        release_expected.delete();
        release_optional.delete();

        // Queue the stream
        @(posedge clk_ring);
        #1;
        ring.frames.delete();
        for (int number = 0; number < RELEASE_FRAMES; number++) begin
            release_send(number, 1);
        end
        ring.send_idle(1);
        ring.send_frame(2'b01, 0, REG_ID, 0);
        release_send(RELEASE_FRAMES, 0);
        release_send(RELEASE_FRAMES + 2, 0);
        ring.send_idle(2);

        // Pulse rst_ring_n between edges and record ring_out from its release
        @(posedge clk_ring);
        ring_cycles(offset);
        #(ring_period_ns / 2.0);
        rst_ring_n = 0;
        hold_reset(0);
        rst_ring_n = 1;
        ring.raw_valid.delete();
        ring.raw_flit.delete();
        ring.raw_capture = 1;
        ring.wait_sent();
        ring_cycles(RELEASE_SETTLE);
        ring.raw_capture = 0;

        // Cut ring_out into runs of valid flits and match each three flits to an expected frame
        broken = 0;
        next = 0;
        run = 0;
        responses = 0;
        forwarded = 0;
        frame = 0;
        for (int cycle = 0; cycle <= ring.raw_valid.size() && !broken; cycle++) begin
            if (cycle < ring.raw_valid.size() && ring.raw_valid[cycle]) begin
                frame = {frame[31:0], ring.raw_flit[cycle]};
                run++;
                if (run % 3 == 0) begin
                    int found;
                    found = -1;
                    if (frame == response && responses == 0) begin
                        responses++;
                    end else begin
                        for (int j = next; j < release_expected.size(); j++) begin
                            if (release_expected[j] == frame) begin
                                found = j;
                                break;
                            end
                            if (!release_optional[j]) break;
                        end
                        if (found < 0) begin
                            fail($sformatf("%s: ring_out frame %04h %04h %04h ending %0d cycles after the release is not a forwarded frame in order",
                                           what, frame[47:32], frame[31:16], frame[15:0], cycle + 1));
                            broken = 1;
                        end else begin
                            next = found + 1;
                            forwarded++;
                        end
                    end
                end
            end else begin
                if (run % 3 != 0) begin
                    fail($sformatf("%s: ring_out sends %0d flits back to back up to %0d cycles after the release",
                                   what, run, cycle));
                    broken = 1;
                end
                run = 0;
            end
        end

        // Check the frames after the gap and the answer to the read
        for (int j = next; j < release_expected.size() && !broken; j++) begin
            if (!release_optional[j]) begin
                fail($sformatf("%s: frame %04h %08h sent after the gap did not leave the node", what,
                               release_expected[j][47:32], release_expected[j][31:0]));
                broken = 1;
            end
        end
        if (!broken && responses != 1) begin
            fail($sformatf("%s: the read of L2_ID after the gap got %0d answers", what, responses));
            broken = 1;
        end
        if (!broken) begin
            note($sformatf("%s: %0d of %0d frames forwarded after the release", what, forwarded, RELEASE_FRAMES + 2));
        end
    endtask

    // Read a register back and restore it if it changed
    task automatic release_register(int index, logic [31:0] expected, string name, string what, ref int changed);
        logic [31:0] value;
        reg_read(index, value);
        if (value != expected) begin
            fail($sformatf("%s: %s reads %08h, expected %08h", what, name, value, expected));
            changed++;
            wait_command(what);
            reg_write(index, expected);
            wait_command(what);
        end
    endtask

    // Sweep the release over every flit of the three frame kinds and three more offsets
    task automatic ring_release_cases();
        logic [31:0] id_value;
        logic [31:0] base;
        logic [31:0] enable;
        logic [31:0] mode;
        string       what;
        bit          broken;
        int          failed;
        int          changed;

        reg_read(REG_ID, id_value);
        reg_read(REG_MEM_BASE, base);
        reg_read(REG_IRQ_ENABLE, enable);
        reg_read(REG_MODE, mode);
        failed = 0;
        changed = 0;

        note("ring release: frames in progress at a release of rst_ring_n are lost whole");
        for (int offset = RELEASE_FIRST_OFFSET; offset < RELEASE_FIRST_OFFSET + RELEASE_OFFSETS; offset++) begin
            release_trial(offset, id_value, broken);
            failed += broken;

            // Check that no data flit wrote a register
            what = $sformatf("ring release: node out of reset at flit %0d of frame %0d", (offset + 4) % 3,
                             (offset + 4) / 3);
            release_register(REG_MEM_BASE, base, "MEM_BASE", what, changed);
            release_register(REG_IRQ_ENABLE, enable, "IRQ_ENABLE", what, changed);
            release_register(REG_MODE, mode, "L2_MODE", what, changed);
        end
        note($sformatf("ring release: ring_out broke a rule in %0d of %0d trials, %0d register reads changed",
                       failed, RELEASE_OFFSETS, changed));
    endtask
