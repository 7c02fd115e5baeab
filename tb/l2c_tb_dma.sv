// DMA master on the AXI slave port

`timescale 1ns/1ps

module l2c_tb_dma (
    input  logic        clk,
    input  logic        rst_n,

    output logic        awvalid,
    input  logic        awready,
    output logic [3:0]  awid,
    output logic [23:0] awaddr,
    output logic [7:0]  awlen,
    output logic [2:0]  awsize,
    output logic [1:0]  awburst,
    output logic        wvalid,
    input  logic        wready,
    output logic [63:0] wdata,
    output logic [7:0]  wstrb,
    output logic        wlast,
    input  logic        bvalid,
    output logic        bready,
    input  logic [3:0]  bid,
    input  logic [1:0]  bresp,
    output logic        arvalid,
    input  logic        arready,
    output logic [3:0]  arid,
    output logic [23:0] araddr,
    output logic [7:0]  arlen,
    output logic [2:0]  arsize,
    output logic [1:0]  arburst,
    input  logic        rvalid,
    output logic        rready,
    input  logic [3:0]  rid,
    input  logic [63:0] rdata,
    input  logic [1:0]  rresp,
    input  logic        rlast
);

    import l2c_tb_pkg::*;
    import l2c_ref_pkg::*;


    // Behaviour, set by the test
    int valid_percent = 80;
    int ready_percent = 80;

    dma_burst write_queue[$];
    dma_burst data_queue[$];
    dma_burst write_wait[$];
    dma_burst read_queue[$];
    dma_burst read_wait[$];
    int write_beat;
    int bursts_done = 0;
    int beats_total = 0;
    int okay_count = 0;
    int slverr_count = 0;
    int decerr_count = 0;
    int longest_beat_wait = 0;

    initial begin
        awvalid = 0;
        awid = 0;
        awaddr = 0;
        awlen = 0;
        awsize = 0;
        awburst = 0;
        wvalid = 0;
        wdata = 0;
        wstrb = 0;
        wlast = 0;
        bready = 0;
        arvalid = 0;
        arid = 0;
        araddr = 0;
        arlen = 0;
        arsize = 0;
        arburst = 0;
        rready = 0;
        write_beat = 0;
    end

    function automatic dma_burst make_burst(bit write, int id, bit [23:0] addr, int len, int size, int burst);
        return l2c_tb_bursts::make(write, id, addr, len, size, burst);
    endfunction

    function automatic void queue_burst(dma_burst b);
        if (b.write) begin
            write_queue.push_back(b);
        end else begin
            read_queue.push_back(b);
        end
    endfunction

    function automatic int pending();
        return write_queue.size() + data_queue.size() + write_wait.size() + read_queue.size() + read_wait.size();
    endfunction

    // Judge a response code against the address and the window state
    function automatic void judge(dma_burst b, logic [1:0] resp, string what);
        int way;
        if (!in_window(b.addr)) begin
            if (resp != 2'b11) begin
                fail($sformatf("DMA %s at %06h outside the window: resp %0d, expected DECERR", what, b.addr, resp));
            end
            return;
        end
        if (resp != 2'b00 && resp != 2'b10) begin
            fail($sformatf("DMA %s at %06h: resp %0d", what, b.addr, resp));
            return;
        end
        if (b.size > 3 || b.burst == 3 || (b.burst == 2 && !(b.len inside {1, 3, 7, 15}))) begin
            if (resp != 2'b10) begin
                fail($sformatf("DMA %s at %06h with size %0d burst %0d len %0d: resp %0d, expected SLVERR", what,
                               b.addr, b.size, b.burst, b.len, resp));
            end
            return;
        end
        way = b.addr[13:12];
        if (!model.judge_window(way, PORT_DMA, b.accept_cycle, cycle_now(), resp == 2'b10,
                                $sformatf("DMA %s at %06h", what, b.addr))) begin
            fail($sformatf("DMA %s at %06h way %0d: resp %0d, way state %0d", what, b.addr, way, resp,
                           model.way_state[way]));
        end
    endfunction

    function automatic void count_resp(logic [1:0] resp);
        case (resp)
            2'b00: okay_count++;
            2'b10: slverr_count++;
            2'b11: decerr_count++;
            default: ;
        endcase
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            awvalid <= 0;
            wvalid <= 0;
            arvalid <= 0;
            bready <= 0;
            rready <= 0;
            write_queue.delete();
            data_queue.delete();
            write_wait.delete();
            read_queue.delete();
            read_wait.delete();
            write_beat = 0;
        end else begin
            // Present the write address
            if (awvalid && awready) begin
                dma_burst b;
                b = write_queue.pop_front();
                b.accept_cycle = cycle_now();
                write_wait.push_back(b);
                awvalid <= 0;
            end
            if ((!awvalid || awready) && write_queue.size() > 0 && chance(valid_percent)) begin
                dma_burst b;
                b = write_queue[0];
                awvalid <= 1;
                awid <= 4'(b.id);
                awaddr <= b.addr;
                awlen <= 8'(b.len);
                awsize <= 3'(b.size);
                awburst <= 2'(b.burst);
                data_queue.push_back(b);
            end

            // Present write data in address order
            if (wvalid && wready) begin
                dma_burst b;
                bit admitted;
                b = data_queue[0];
                admitted = 0;
                foreach (write_wait[i]) begin
                    if (write_wait[i] == b) begin
                        admitted = 1;
                    end
                end
                if (!admitted) begin
                    fail($sformatf("DMA W beat of id %0d taken before its address", b.id));
                end
                if (in_window(b.addr)) begin
                    b.entries[write_beat] = model.add_write(PORT_DMA, b.beat_line[write_beat], b.beat_bytes[write_beat],
                                                           {b.data[write_beat], b.data[write_beat]}, cycle_now());
                end
                beats_total++;
                if (write_beat == b.len) begin
                    void'(data_queue.pop_front());
                    write_beat = 0;
                end else begin
                    write_beat++;
                end
                wvalid <= 0;
            end
            if ((!wvalid || wready) && data_queue.size() > 0 && chance(valid_percent)) begin
                dma_burst b;
                b = data_queue[0];
                wvalid <= 1;
                wdata <= b.data[write_beat];
                wstrb <= b.strb[write_beat];
                wlast <= (write_beat == b.len);
            end

            // Check write responses in order of acceptance
            if (bvalid && bready) begin
                if (write_wait.size() == 0) begin
                    fail($sformatf("DMA B with id %0d and no write outstanding", bid));
                end else if (write_wait[0].id != bid) begin
                    fail($sformatf("DMA B with id %0d, expected id %0d of the oldest write", bid, write_wait[0].id));
                    void'(write_wait.pop_front());
                end else begin
                    dma_burst b;
                    b = write_wait.pop_front();
                    foreach (data_queue[i]) begin
                        if (data_queue[i] == b) begin
                            fail($sformatf("DMA B for id %0d before its last data beat", bid));
                        end
                    end
                    judge(b, bresp, "write");
                    count_resp(bresp);
                    for (int beat = 0; beat <= b.len; beat++) begin
                        if (b.entries[beat] != null) begin
                            model.finish_write(b.entries[beat], cycle_now(), bresp != 2'b00);
                        end
                    end
                    l2c_tb_bursts::release_burst(b);
                    b.resp = bresp;
                    b.done = 1;
                    bursts_done++;
                end
            end
            bready <= chance(ready_percent);

            // Present the read address
            if (arvalid && arready) begin
                dma_burst b;
                b = read_queue.pop_front();
                b.accept_cycle = cycle_now();
                b.last_cycle = cycle_now();
                read_wait.push_back(b);
                arvalid <= 0;
            end
            if ((!arvalid || arready) && read_queue.size() > 0 && chance(valid_percent)) begin
                dma_burst b;
                b = read_queue[0];
                arvalid <= 1;
                arid <= 4'(b.id);
                araddr <= b.addr;
                arlen <= 8'(b.len);
                arsize <= 3'(b.size);
                arburst <= 2'(b.burst);
            end

            // Check read data in order of acceptance
            if (rvalid && rready) begin
                if (read_wait.size() == 0) begin
                    fail($sformatf("DMA R with id %0d and no read outstanding", rid));
                end else if (read_wait[0].id != rid) begin
                    fail($sformatf("DMA R with id %0d, expected id %0d of the oldest read", rid, read_wait[0].id));
                    void'(read_wait.pop_front());
                end else begin
                    dma_burst b;
                    int beat;
                    string why;
                    b = read_wait[0];
                    beat = b.beats_done;
                    if (rlast != (beat == b.len)) begin
                        fail($sformatf("DMA R id %0d beat %0d of %0d: RLAST %0d", rid, beat, b.len + 1, rlast));
                    end
                    if (b.resp_seen >= 0 && rresp != 2'(b.resp_seen)) begin
                        fail($sformatf("DMA R id %0d: resp changed within the burst", rid));
                    end
                    if (b.resp_seen < 0) begin
                        judge(b, rresp, "read");
                        count_resp(rresp);
                    end
                    b.resp_seen = rresp;
                    if (rresp != 2'b00 && rdata != 0) begin
                        fail($sformatf("DMA R id %0d beat %0d: data %016h with an error response", rid, beat, rdata));
                    end
                    if (rresp == 2'b00 && in_window(b.addr)) begin
                        if (!model.check_data(PORT_DMA, b.beat_line[beat], b.beat_bytes[beat], {rdata, rdata},
                                              b.accept_cycle, cycle_now(), why)) begin
                            fail($sformatf("DMA read %06h beat %0d: %s", b.addr, beat, why));
                        end
                    end
                    if (beat > 0 && cycle_now() - b.last_cycle > longest_beat_wait) begin
                        longest_beat_wait = int'(cycle_now() - b.last_cycle);
                    end
                    b.last_cycle = cycle_now();
                    beats_total++;
                    b.beats_done++;
                    if (beat == b.len) begin
                        void'(read_wait.pop_front());
                        b.resp = rresp;
                        b.done = 1;
                        bursts_done++;
                    end
                end
            end
            rready <= chance(ready_percent);
        end
    end

endmodule
