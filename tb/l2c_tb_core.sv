// Core port driver and response checker

`timescale 1ns/1ps

module l2c_tb_core #(
    parameter int PORT = 0
) (
    input  logic         clk,
    input  logic         rst_n,
    output logic         req_valid,
    input  logic         req_ready,
    output logic [23:0]  req_addr,
    output logic         req_write,
    output logic [15:0]  req_be,
    output logic [127:0] req_wdata,
    input  logic         rsp_valid,
    input  logic [127:0] rsp_rdata,
    input  logic         rsp_error
);

    import l2c_tb_pkg::*;
    import l2c_ref_pkg::*;


    core_request requests[$];
    core_request outstanding[$];
    core_request presented;
    int gap_left;
    int accepted_total = 0;
    int responses_total = 0;
    int read_responses = 0;
    int errors_seen = 0;
    int last_latency = 0;
    int max_latency = 0;
    bit timed_out = 0;

    initial begin
        req_valid = 0;
        req_addr = 0;
        req_write = 0;
        req_be = 0;
        req_wdata = 0;
        presented = null;
        gap_left = 0;
    end


    // Queue a request; writes reserve their bytes until the response
    function automatic core_request push(bit write, bit [23:0] addr, bit [15:0] be, bit [127:0] wdata, int gap);
        core_request r;
        r = l2c_tb_requests::make(PORT, write, addr, be, wdata, gap);
        requests.push_back(r);
        return r;
    endfunction

    function automatic void enqueue(core_request r);
        requests.push_back(r);
    endfunction

    function automatic core_request read(bit [23:0] addr, int gap = 0);
        return push(0, addr, '0, '0, gap);
    endfunction

    function automatic core_request write(bit [23:0] addr, bit [15:0] be, bit [127:0] wdata, int gap = 0);
        return push(1, addr, be, wdata, gap);
    endfunction

    function automatic int pending();
        return requests.size() + outstanding.size() + (req_valid ? 1 : 0);
    endfunction

    function automatic void drop_queued();
        foreach (requests[i]) begin
            if (requests[i].write) begin
                model.release_reservation(PORT, requests[i].line, requests[i].be);
            end
        end
        requests.delete();
    endfunction

    // Check one response against the oldest accepted request
    function automatic void take_response();
        core_request r;
        string why;
        bit allowed;
        r = outstanding.pop_front();
        r.done = 1;
        r.response_cycle = cycle_now();
        r.error = rsp_error;
        r.rdata = rsp_rdata;
        responses_total++;
        last_latency = int'(r.response_cycle - r.accept_cycle);
        if (last_latency > max_latency) begin
            max_latency = last_latency;
        end
        if (rsp_error) begin
            errors_seen++;
            if (rsp_rdata != 0) begin
                fail($sformatf("core %0d %06h: error response with data %032h", PORT, r.addr, rsp_rdata));
            end
        end
        if (!r.write) begin
            read_responses++;
        end

        // Error bit
        if (r.expect_error >= 0) begin
            if (rsp_error != r.expect_error[0]) begin
                fail($sformatf("core %0d %s %06h: error %0d, expected %0d", PORT, r.write ? "write" : "read",
                               r.addr, rsp_error, r.expect_error));
            end
        end else if (in_window(r.addr)) begin
            if (!model.judge_window(int'(r.addr[13:12]), PORT, r.accept_cycle, r.response_cycle, rsp_error,
                                    $sformatf("core %0d access at %06h", PORT, r.addr))) begin
                fail($sformatf("core %0d window %s %06h: error %0d with way %0d in state %0d", PORT,
                               r.write ? "write" : "read", r.addr, rsp_error, r.addr[13:12],
                               model.way_state[r.addr[13:12]]));
            end
        end else if (rsp_error) begin
            allowed = model.error_allowed(r.line, r.accept_cycle, r.response_cycle);
            if (!allowed) begin
                fail($sformatf("core %0d %s %06h: unexpected error response", PORT, r.write ? "write" : "read", r.addr));
            end
        end

        // Data
        if (r.write) begin
            model.finish_write(r.entry, r.response_cycle, rsp_error);
            model.release_reservation(PORT, r.line, r.be);
        end else if (!rsp_error && r.check_data) begin
            if (!model.check_data(PORT, r.line, '1, rsp_rdata, r.accept_cycle, r.response_cycle, why)) begin
                fail($sformatf("core %0d read %06h (accepted %0d): %s", PORT, r.addr, r.accept_cycle, why));
            end
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            // Requests in flight are lost with the reset; writes may or may not have landed
            foreach (outstanding[i]) begin
                if (outstanding[i].write) begin
                    model.release_reservation(PORT, outstanding[i].line, outstanding[i].be);
                end
            end
            outstanding.delete();
        end else begin
            // Check the response
            if (rsp_valid) begin
                if (outstanding.size() == 0) begin
                    fail($sformatf("core %0d response with no request outstanding", PORT));
                end else begin
                    take_response();
                end
            end

            // Take the accepted request
            if (req_valid && req_ready) begin
                core_request r;
                r = presented;
                r.accepted = 1;
                r.accept_cycle = cycle_now();
                if (r.write) begin
                    r.entry = model.add_write(PORT, r.line, r.be, r.wdata, r.accept_cycle);
                end
                outstanding.push_back(r);
                accepted_total++;
                presented = null;
                req_valid <= 0;
            end

            // Present the next request
            if (presented == null) begin
                if (requests.size() > 0 && gap_left == 0) begin
                    if (requests[0].gap > 0) begin
                        gap_left = requests[0].gap;
                        requests[0].gap = 0;
                    end
                end
                if (gap_left > 0) begin
                    gap_left--;
                end else if (requests.size() > 0) begin
                    presented = requests.pop_front();
                    req_valid <= 1;
                    req_addr <= presented.addr;
                    req_write <= presented.write;
                    req_be <= presented.be;
                    req_wdata <= presented.wdata;
                end
            end

            // Time out the oldest request
            if (outstanding.size() > 0 && !timed_out) begin
                if (cycle_now() - outstanding[0].accept_cycle > 3000) begin
                    timed_out = 1;
                    fail($sformatf("core %0d request %06h accepted at cycle %0d has no response", PORT,
                                   outstanding[0].addr, outstanding[0].accept_cycle));
                end
            end
        end
    end

endmodule
