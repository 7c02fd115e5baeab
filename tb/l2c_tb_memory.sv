// Memory slave on the external master port

`timescale 1ns/1ps

module l2c_tb_memory (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        awvalid,
    output logic        awready,
    input  logic [2:0]  awid,
    input  logic [31:0] awaddr,
    input  logic [7:0]  awlen,
    input  logic [2:0]  awsize,
    input  logic [1:0]  awburst,
    input  logic [3:0]  awcache,
    input  logic [2:0]  awprot,
    input  logic        wvalid,
    output logic        wready,
    input  logic [63:0] wdata,
    input  logic [7:0]  wstrb,
    input  logic        wlast,
    output logic        bvalid,
    input  logic        bready,
    output logic [2:0]  bid,
    output logic [1:0]  bresp,
    input  logic        arvalid,
    output logic        arready,
    input  logic [2:0]  arid,
    input  logic [31:0] araddr,
    input  logic [7:0]  arlen,
    input  logic [2:0]  arsize,
    input  logic [1:0]  arburst,
    input  logic [3:0]  arcache,
    input  logic [2:0]  arprot,
    output logic        rvalid,
    input  logic        rready,
    output logic [2:0]  rid,
    output logic [63:0] rdata,
    output logic [1:0]  rresp,
    output logic        rlast
);

    import l2c_tb_pkg::*;

    // Behaviour, set by the test
    int ar_ready_percent = 70;
    int aw_ready_percent = 70;
    int w_ready_percent = 80;
    int latency_min = 4;
    int latency_max = 20;
    bit in_order = 0;
    bit hold_reads = 0;
    int hold_read_tag = -1;

    // Error injection, one transfer each, by line of the 24-bit space: beats 1, 2 or 3 (both)
    int read_error_lines[int];
    bit write_error_lines[int];

    // Counts by line of the 24-bit space
    int ar_count[int];
    int aw_count[int];
    int reads_total = 0;
    int writes_total = 0;
    int read_errors_sent = 0;
    int write_errors_sent = 0;

    typedef struct {
        int id;
        int line;
        int unsigned mline;
        longint ready_cycle;
        longint ar_cycle;
        int beat;
        int error_beats;
    } read_t;

    typedef struct {
        int id;
        int line;
        int unsigned mline;
        longint aw_cycle;
    } write_address_t;

    typedef struct {
        logic [63:0] data;
        logic [7:0] strb;
        logic last;
    } write_beat_t;

    typedef struct {
        int id;
        int line;
        longint ready_cycle;
        bit error;
    } response_t;

    read_t reads[$];
    write_address_t write_addresses[$];
    write_beat_t write_beats[$];
    response_t responses[$];
    bit read_id_busy[8];
    bit write_id_busy[8];
    int lines_in_write[int];
    int lines_in_read[int];
    int current_read;
    int current_response;

    initial begin
        awready = 0;
        wready = 0;
        bvalid = 0;
        bid = 0;
        bresp = 0;
        arready = 0;
        rvalid = 0;
        rid = 0;
        rdata = 0;
        rresp = 0;
        rlast = 0;
        current_read = -1;
        current_response = -1;
        foreach (read_id_busy[i]) begin
            read_id_busy[i] = 0;
            write_id_busy[i] = 0;
        end
    end

    function automatic int latency();
        return latency_min + random_below(latency_max - latency_min + 1);
    endfunction

    function automatic int line_of(logic [31:0] address);
        return int'(address[23:4]);
    endfunction

    // Check one address beat against the fixed form of a line transfer
    function automatic void check_address(string channel, logic [2:0] id, logic [31:0] address, logic [7:0] len,
                                          logic [2:0] size, logic [1:0] burst, logic [3:0] cache, logic [2:0] prot,
                                          bit busy);
        if (len != 8'd1 || size != 3'd3 || burst != 2'b01) begin
            fail($sformatf("mem %s: len %0d size %0d burst %0d, expected a two-beat INCR of 8 bytes", channel, len, size, burst));
        end
        if (cache != 4'b0011 || prot != 3'b000) begin
            fail($sformatf("mem %s: cache %b prot %b", channel, cache, prot));
        end
        if (address[3:0] != 0) begin
            fail($sformatf("mem %s: address %08h not aligned to a line", channel, address));
        end
        if (address[31:24] != model.mem_base) begin
            fail($sformatf("mem %s: address %08h outside MEM_BASE %02h", channel, address, model.mem_base));
        end
        if (id >= model.buffer_entries) begin
            fail($sformatf("mem %s: id %0d beyond the %0d buffer entries", channel, id, model.buffer_entries));
        end
        if (busy) begin
            fail($sformatf("mem %s: id %0d reused while outstanding", channel, id));
        end
    endfunction

    // Pair the oldest write address with its two data beats
    function automatic void take_write();
        write_address_t wa;
        write_beat_t beat0;
        write_beat_t beat1;
        logic [127:0] data;
        logic [15:0] strb;
        response_t response;
        string why;
        wa = write_addresses.pop_front();
        beat0 = write_beats.pop_front();
        beat1 = write_beats.pop_front();
        if (beat0.last || !beat1.last) begin
            fail($sformatf("mem W: WLAST %0d %0d on the beats of line %05h", beat0.last, beat1.last, wa.line));
        end
        data = {beat1.data, beat0.data};
        strb = {beat1.strb, beat0.strb};
        writes_total++;
        response.id = wa.id;
        response.line = wa.line;
        response.ready_cycle = cycle_now() + latency();
        response.error = write_error_lines.exists(wa.line);
        if (response.error) begin
            write_error_lines.delete(wa.line);
            write_errors_sent++;
            model.mark_lost(wa.line);
        end else begin
            if (!model.is_window(wa.line) &&
                !model.check_data(3, wa.line, strb, data, wa.aw_cycle - 300, wa.aw_cycle, why)) begin
                fail($sformatf("mem write of line %05h: %s", wa.line, why));
            end
            model.memory_write(wa.mline, data, strb);
        end
        responses.push_back(response);
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            awready <= 0;
            wready <= 0;
            bvalid <= 0;
            arready <= 0;
            rvalid <= 0;
            rlast <= 0;
            reads.delete();
            write_addresses.delete();
            write_beats.delete();
            responses.delete();
            lines_in_write.delete();
            lines_in_read.delete();
            current_read = -1;
            current_response = -1;
            foreach (read_id_busy[i]) begin
                read_id_busy[i] = 0;
                write_id_busy[i] = 0;
            end
        end else begin
            // Take the read address
            if (arvalid && arready) begin
                read_t r;
                check_address("AR", arid, araddr, arlen, arsize, arburst, arcache, arprot, read_id_busy[arid]);
                r.id = arid;
                r.line = line_of(araddr);
                r.mline = araddr[31:4];
                r.ar_cycle = cycle_now();
                r.ready_cycle = cycle_now() + latency();
                r.beat = 0;
                r.error_beats = 0;
                if (read_error_lines.exists(r.line)) begin
                    r.error_beats = read_error_lines[r.line];
                    read_error_lines.delete(r.line);
                end
                if (lines_in_write.exists(r.line)) begin
                    fail($sformatf("mem AR of line %05h while its write has no B response", r.line));
                end
                if (lines_in_read.exists(r.line)) begin
                    fail($sformatf("mem AR of line %05h while a read of it is outstanding", r.line));
                end
                lines_in_read[r.line] = 1;
                read_id_busy[arid] = 1;
                if (verbose) note($sformatf("mem AR id %0d line %05h", arid, r.line));
                reads.push_back(r);
                reads_total++;
                if (ar_count.exists(r.line)) begin
                    ar_count[r.line]++;
                end else begin
                    ar_count[r.line] = 1;
                end
            end
            arready <= chance(ar_ready_percent);

            // Send read data
            if (rvalid && rready) begin
                int k;
                k = current_read;
                if (verbose) note($sformatf("mem R id %0d last %0d beat %0d size %0d current %0d", rid, rlast, reads[k].beat, reads.size(), k));
                if (rlast) begin
                    if (reads[k].error_beats != 0) begin
                        read_errors_sent++;
                        model.allow_read_error(reads[k].line, reads[k].ar_cycle, cycle_now() + 16);
                    end
                    read_id_busy[reads[k].id] = 0;
                    lines_in_read.delete(reads[k].line);
                    reads.delete(k);
                end else begin
                    reads[k].beat++;
                end
                current_read = -1;
                rvalid <= 0;
            end
            if (current_read < 0 && !(rvalid && !rready)) begin
                automatic int ready_list[$];
                foreach (reads[i]) begin
                    if (reads[i].ready_cycle <= cycle_now() && (!in_order || i == 0) && !hold_reads &&
                        reads[i].line[19:8] != hold_read_tag) begin
                        ready_list.push_back(i);
                    end
                end
                if (ready_list.size() > 0) begin
                    int k;
                    logic [127:0] line_data;
                    k = ready_list[random_below(ready_list.size())];
                    current_read = k;
                    line_data = model.memory_read(reads[k].mline);
                    rvalid <= 1;
                    rid <= 3'(reads[k].id);
                    rdata <= (reads[k].beat == 0) ? line_data[63:0] : line_data[127:64];
                    rlast <= (reads[k].beat == 1);
                    rresp <= reads[k].error_beats[reads[k].beat] ? 2'b10 : 2'b00;
                end
            end

            // Take write addresses and data
            if (awvalid && awready) begin
                write_address_t wa;
                check_address("AW", awid, awaddr, awlen, awsize, awburst, awcache, awprot, write_id_busy[awid]);
                wa.id = awid;
                wa.line = line_of(awaddr);
                wa.mline = awaddr[31:4];
                wa.aw_cycle = cycle_now();
                if (lines_in_write.exists(wa.line) || lines_in_read.exists(wa.line)) begin
                    fail($sformatf("mem AW of line %05h while another transaction to it is outstanding", wa.line));
                end
                write_id_busy[awid] = 1;
                if (verbose) note($sformatf("mem AW id %0d line %05h", awid, wa.line));
                write_addresses.push_back(wa);
                if (lines_in_write.exists(wa.line)) begin
                    lines_in_write[wa.line]++;
                end else begin
                    lines_in_write[wa.line] = 1;
                end
                if (aw_count.exists(wa.line)) begin
                    aw_count[wa.line]++;
                end else begin
                    aw_count[wa.line] = 1;
                end
            end
            if (wvalid && wready) begin
                write_beat_t beat;
                beat.data = wdata;
                beat.strb = wstrb;
                beat.last = wlast;
                write_beats.push_back(beat);
            end
            while (write_addresses.size() > 0 && write_beats.size() >= 2) begin
                take_write();
            end
            awready <= chance(aw_ready_percent);
            wready <= chance(w_ready_percent);

            // Send write responses
            if (bvalid && bready) begin
                int k;
                k = current_response;
                write_id_busy[responses[k].id] = 0;
                if (lines_in_write.exists(responses[k].line)) begin
                    lines_in_write[responses[k].line]--;
                    if (lines_in_write[responses[k].line] == 0) begin
                        lines_in_write.delete(responses[k].line);
                    end
                end
                responses.delete(k);
                current_response = -1;
                bvalid <= 0;
            end
            if (current_response < 0 && !(bvalid && !bready)) begin
                automatic int ready_list[$];
                foreach (responses[i]) begin
                    if (responses[i].ready_cycle <= cycle_now() && (!in_order || i == 0)) begin
                        ready_list.push_back(i);
                    end
                end
                if (ready_list.size() > 0) begin
                    int k;
                    k = ready_list[random_below(ready_list.size())];
                    current_response = k;
                    bvalid <= 1;
                    bid <= 3'(responses[k].id);
                    bresp <= responses[k].error ? 2'b10 : 2'b00;
                end
            end
        end
    end

    function automatic int outstanding();
        return reads.size() + write_addresses.size() + responses.size();
    endfunction

endmodule
