// Register ring master

`timescale 1ns/1ps

module l2c_tb_ring (
    input  logic        clk,
    input  logic        rst_n,
    output logic        in_valid,
    output logic [15:0] in_flit,
    input  logic        out_valid,
    input  logic [15:0] out_flit
);

    import l2c_tb_pkg::*;

    localparam logic [1:0] KIND_READ = 2'b01;
    localparam logic [1:0] KIND_WRITE = 2'b10;
    localparam logic [1:0] KIND_RESPONSE = 2'b11;

    bit send_valid[$];
    logic [15:0] send_flit[$];
    ring_frame_t frames[$];
    longint ring_cycle = 0;
    int flit_index = 0;
    ring_frame_t partial;
    longint tolerate_until = 0;
    int frames_sent = 0;
    int frames_received = 0;
    int timeouts = 0;

    // Cycle-by-cycle record of the output, kept instead of frames while raw_capture is set
    bit raw_capture = 0;
    bit raw_valid[$];
    logic [15:0] raw_flit[$];

    // Sample the reset in the middle of the cycle
    // A reset asserted in the same time step as a rising edge races with the output sampled at
    // that edge, which still shows the value from before the reset, so only a reset already low
    // at the falling edge before is held to a low output.
    bit reset_low_at_fall = 0;

    always @(negedge clk) begin
        reset_low_at_fall <= !rst_n;
    end

    initial begin
        in_valid = 0;
        in_flit = 0;
        partial.header = 0;
        partial.data = 0;
        partial.ring_cycle = 0;
    end

    // Drive queued flits and collect output frames
    always @(posedge clk) begin
        ring_cycle <= ring_cycle + 1;
        if (send_valid.size() > 0) begin
            if (verbose) note($sformatf("ring in %0d %04h rst %0d", send_valid[0], send_flit[0], rst_n));
            in_valid <= send_valid.pop_front();
            in_flit <= send_flit.pop_front();
        end else begin
            in_valid <= 0;
            in_flit <= 16'($urandom);
        end

        if (raw_capture && rst_n) begin
            raw_valid.push_back(out_valid);
            raw_flit.push_back(out_flit);
            flit_index = 0;
        end else if (!rst_n) begin
            if (reset_low_at_fall && out_valid) begin
                fail("ring output valid during ring reset");
            end
            flit_index = 0;
            tolerate_until = ring_cycle + 4;
        end else if (out_valid) begin
            if (verbose) note($sformatf("ring out %04h", out_flit));
            case (flit_index)
                0: begin
                    partial.header = out_flit;
                    partial.ring_cycle = ring_cycle;
                end
                1: partial.data[31:16] = out_flit;
                default: partial.data[15:0] = out_flit;
            endcase
            flit_index++;
            if (flit_index == 3) begin
                frames.push_back(partial);
                frames_received++;
                flit_index = 0;
            end
        end else if (flit_index != 0) begin
            if (ring_cycle > tolerate_until) begin
                fail($sformatf("ring frame broken after %0d flits, header %04h", flit_index, partial.header));
            end
            flit_index = 0;
        end
    end

    // Serve register accesses queued by the test, one at a time
    initial begin
        forever begin
            @(posedge clk);
            if (ring_requests.size() > 0) begin
                ring_request r;
                r = ring_requests.pop_front();
                access(r.write, r.index, r.data, r.status, r.rdata);
                r.done = 1;
            end
        end
    end

    // Reset of the frame parser, around resets of the ring
    always @(negedge rst_n) begin
        flit_index = 0;
    end

    function automatic void send_frame(logic [1:0] kind, int hops, int index, logic [31:0] data);
        send_valid.push_back(1);
        send_flit.push_back({kind, 6'(hops), 8'(index)});
        send_valid.push_back(1);
        send_flit.push_back(data[31:16]);
        send_valid.push_back(1);
        send_flit.push_back(data[15:0]);
        frames_sent++;
    endfunction

    // Send only the first flits of a frame
    function automatic void send_cut(logic [1:0] kind, int hops, int index, logic [31:0] data, int flits);
        logic [15:0] frame_flits[3];
        frame_flits = '{{kind, 6'(hops), 8'(index)}, data[31:16], data[15:0]};
        for (int i = 0; i < flits; i++) begin
            send_valid.push_back(1);
            send_flit.push_back(frame_flits[i]);
        end
    endfunction

    function automatic void send_idle(int count);
        repeat (count) begin
            send_valid.push_back(0);
            send_flit.push_back(16'($urandom));
        end
    endfunction

    task automatic wait_sent();
        while (send_valid.size() > 0) begin
            @(posedge clk);
        end
        @(posedge clk);
    endtask

    // Wait for the next frame out of the ring, or time out
    task automatic next_frame(output ring_frame_t frame, output bit found, input int limit = 200);
        int waited;
        waited = 0;
        found = 0;
        while (frames.size() == 0 && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (frames.size() > 0) begin
            frame = frames.pop_front();
            found = 1;
        end
    endtask

    // One register access addressed to this node
    task automatic access(bit write, int index, logic [31:0] data, output int status, output logic [31:0] rdata);
        ring_frame_t frame;
        bit found;
        frames.delete();
        send_frame(write ? KIND_WRITE : KIND_READ, 0, index, data);
        next_frame(frame, found);
        status = -1;
        rdata = 0;
        if (!found) begin
            timeouts++;
            fail($sformatf("ring %s of register %02h: no response", write ? "write" : "read", index));
        end else if (frame.header[15:14] != KIND_RESPONSE || frame.header[7:0] != 8'(index) || frame.header[11:8] != 0) begin
            fail($sformatf("ring %s of register %02h: frame %04h %08h is not its response", write ? "write" : "read",
                           index, frame.header, frame.data));
        end else begin
            status = frame.header[13:12];
            rdata = frame.data;
            if (write && status == 0 && frame.data != data) begin
                fail($sformatf("ring write of register %02h: echo %08h, written %08h", index, frame.data, data));
            end
        end
    endtask

endmodule
