// Frames cut short around a ring response

    localparam int CUT_SETTLE = 24;
    localparam int CUT_INDEX = 8'h33;
    localparam int CUT_HOPS = 5;
    localparam logic [31:0] CUT_DATA = 32'h1234_5678;
    localparam int BEHIND_INDEX = 8'h21;
    localparam int BEHIND_HOPS = 3;
    localparam logic [31:0] BEHIND_DATA = 32'h9ABC_DEF0;

    // Flits expected to leave the node in order, marking frame starts and the last flit of a cut frame
    logic [15:0] cut_expected[$];
    bit          cut_first[$];
    bit          cut_last[$];

    function automatic void cut_expect(logic [1:0] kind, int hops, int index, logic [31:0] data, int flits);
        logic [15:0] frame_flits[3];
        frame_flits = '{{kind, 6'(hops - 1), 8'(index)}, data[31:16], data[15:0]};
        for (int i = 0; i < flits; i++) begin
            cut_expected.push_back(frame_flits[i]);
            cut_first.push_back(i == 0);
            cut_last.push_back(flits < 3 && i == flits - 1);
        end
    endfunction

    function automatic string behind_text(bit frame_behind);
        if (frame_behind) return "a frame behind";
        return "nothing behind";
    endfunction

    // Run one trial: a read of L2_STATUS for this node, lead idle cycles, a frame for a node
    // further on that stops after cut_flits flits, one idle cycle and, with frame_behind, a whole
    // frame for another node. Set broken when the output breaks a rule.
    task automatic cut_trial(int lead, int cut_flits, bit frame_behind, logic [31:0] status_value, output bit broken);
        logic [15:0] response[3];
        string       what;
        int          next;
        int          response_flits;
        int          responses;
        bit          gap_due;
        logic [15:0] cut_end_flit;

        what = $sformatf("cut frame: lead %0d, cut after flit %0d, %s", lead, cut_flits, behind_text(frame_behind));
        response = '{{2'b11, 2'b00, 4'h0, 8'(REG_STATUS)}, status_value[31:16], status_value[15:0]};
        cut_expected.delete();
        cut_first.delete();
        cut_last.delete();

        // Queue the frames and record the output until the node is quiet
        ring.raw_valid.delete();
        ring.raw_flit.delete();
        ring.raw_capture = 1;
        ring.send_frame(2'b01, 0, REG_STATUS, 0);
        ring.send_idle(lead);
        ring.send_cut(2'b01, CUT_HOPS, CUT_INDEX, CUT_DATA, cut_flits);
        cut_expect(2'b01, CUT_HOPS, CUT_INDEX, CUT_DATA, cut_flits);
        ring.send_idle(1);
        if (frame_behind) begin
            ring.send_frame(2'b10, BEHIND_HOPS, BEHIND_INDEX, BEHIND_DATA);
            cut_expect(2'b10, BEHIND_HOPS, BEHIND_INDEX, BEHIND_DATA, 3);
        end
        ring.wait_sent();
        ring_cycles(CUT_SETTLE);
        ring.raw_capture = 0;

        // Check the forwarded flits and their order, the gap after each cut frame and the response
        broken = 0;
        next = 0;
        response_flits = 0;
        responses = 0;
        gap_due = 0;
        cut_end_flit = 0;
        for (int cycle = 0; cycle < ring.raw_valid.size() && !broken; cycle++) begin
            logic [15:0] flit;
            flit = ring.raw_flit[cycle];
            if (!ring.raw_valid[cycle]) begin
                if (response_flits != 0) begin
                    fail($sformatf("%s: the response breaks off after %0d flits", what, response_flits));
                    broken = 1;
                end else if (next > 0 && next < cut_expected.size() && !cut_first[next]) begin
                    fail($sformatf("%s: a gap splits the forwarded frame before flit %04h", what, cut_expected[next]));
                    broken = 1;
                end
                gap_due = 0;
            end else if (gap_due) begin
                fail($sformatf("%s: ring_out sends %04h in the cycle after the cut frame's last flit %04h, so the gap that ended the cut frame is lost",
                               what, flit, cut_end_flit));
                broken = 1;
            end else if (response_flits != 0) begin
                if (flit != response[response_flits]) begin
                    fail($sformatf("%s: response flit %0d is %04h, expected %04h", what, response_flits, flit,
                                   response[response_flits]));
                    broken = 1;
                end
                response_flits = (response_flits + 1) % 3;
                if (response_flits == 0) responses++;
            end else if (flit == response[0] && responses == 0 && (next == cut_expected.size() || cut_first[next])) begin
                response_flits = 1;
            end else if (next < cut_expected.size() && flit == cut_expected[next]) begin
                gap_due = cut_last[next];
                if (gap_due) cut_end_flit = flit;
                next++;
            end else begin
                fail($sformatf("%s: ring_out flit %04h is neither the response nor the next forwarded flit %04h", what,
                               flit, (next < cut_expected.size()) ? cut_expected[next] : 16'hxxxx));
                broken = 1;
            end
        end

        // Check that nothing went missing
        if (!broken && next != cut_expected.size()) begin
            fail($sformatf("%s: %0d of %0d forwarded flits left the node", what, next, cut_expected.size()));
            broken = 1;
        end
        if (!broken && responses != 1) begin
            fail($sformatf("%s: %0d whole responses to one read", what, responses));
            broken = 1;
        end
    endtask

    // Sweep the lead so that the response starts before, beside and after the cut frame
    task automatic cut_frame_cases();
        logic [31:0] status_value;
        bit broken;
        int trials;
        int failed;

        reg_read(REG_STATUS, status_value);
        trials = 0;
        failed = 0;

        note("cut frame: a frame cut short beside a response keeps its gap at ring_out");
        for (int lead = 0; lead <= 8; lead++) begin
            for (int flits = 1; flits <= 2; flits++) begin
                cut_trial(lead, flits, 0, status_value, broken);
                trials++;
                failed += broken;
            end
        end

        note("cut frame: a cut frame queued behind a response keeps its gap to the frame behind it");
        for (int lead = 0; lead <= 8; lead++) begin
            for (int flits = 1; flits <= 2; flits++) begin
                cut_trial(lead, flits, 1, status_value, broken);
                trials++;
                failed += broken;
            end
        end

        note($sformatf("cut frame: %0d of %0d trials broke a rule at ring_out", failed, trials));
    endtask
