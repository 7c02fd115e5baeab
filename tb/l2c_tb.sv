// L2 controller testbench

`timescale 1ns/1ps

module l2c_tb;

    import l2c_tb_pkg::*;
    import l2c_ref_pkg::*;

    localparam int REG_ID = 8'h00;
    localparam int REG_MODE = 8'h01;
    localparam int REG_STATUS = 8'h02;
    localparam int REG_MEM_BASE = 8'h03;
    localparam int REG_MAINT_START = 8'h04;
    localparam int REG_MAINT_END = 8'h05;
    localparam int REG_MAINT_CMD = 8'h06;
    localparam int REG_IRQ_STATUS = 8'h07;
    localparam int REG_IRQ_ENABLE = 8'h08;
    localparam int REG_PARITY_LOG = 8'h09;
    localparam int REG_MEM_ERROR_LOG = 8'h0A;

    localparam int STATUS_OK = 0;
    localparam int STATUS_ERROR = 1;

    localparam int MAINT_WRITE_BACK = 0;
    localparam int MAINT_INVALIDATE = 1;
    localparam int MAINT_CLEAN_INVALIDATE = 2;
    localparam int MAINT_PRELOAD_LOCK = 3;

    localparam int LAST_CACHEABLE_LINE = 20'hFFBFF;

    // Clocks and resets
    logic clk_l2 = 0;
    logic clk_ring = 0;
    logic rst_l2_n = 1;
    logic rst_ring_n = 1;
    real ring_period_ns = 40.0;
    real l2_stretch_ns = 0.0;
    bit clocks_running = 0;

    // Design ports
    logic         test_mode = 0;
    logic         scan_en = 0;
    logic [8:0]   scan_in = 0;
    logic [8:0]   scan_out;
    logic         core0_req_valid;
    logic         core0_req_ready;
    logic [23:0]  core0_req_addr;
    logic         core0_req_write;
    logic [15:0]  core0_req_be;
    logic [127:0] core0_req_wdata;
    logic         core0_rsp_valid;
    logic [127:0] core0_rsp_rdata;
    logic         core0_rsp_error;
    logic         core1_req_valid;
    logic         core1_req_ready;
    logic [23:0]  core1_req_addr;
    logic         core1_req_write;
    logic [15:0]  core1_req_be;
    logic [127:0] core1_req_wdata;
    logic         core1_rsp_valid;
    logic [127:0] core1_rsp_rdata;
    logic         core1_rsp_error;
    logic         core_irq;
    logic         dma_awvalid;
    logic         dma_awready;
    logic [3:0]   dma_awid;
    logic [23:0]  dma_awaddr;
    logic [7:0]   dma_awlen;
    logic [2:0]   dma_awsize;
    logic [1:0]   dma_awburst;
    logic         dma_wvalid;
    logic         dma_wready;
    logic [63:0]  dma_wdata;
    logic [7:0]   dma_wstrb;
    logic         dma_wlast;
    logic         dma_bvalid;
    logic         dma_bready;
    logic [3:0]   dma_bid;
    logic [1:0]   dma_bresp;
    logic         dma_arvalid;
    logic         dma_arready;
    logic [3:0]   dma_arid;
    logic [23:0]  dma_araddr;
    logic [7:0]   dma_arlen;
    logic [2:0]   dma_arsize;
    logic [1:0]   dma_arburst;
    logic         dma_rvalid;
    logic         dma_rready;
    logic [3:0]   dma_rid;
    logic [63:0]  dma_rdata;
    logic [1:0]   dma_rresp;
    logic         dma_rlast;
    logic         mem_awvalid;
    logic         mem_awready;
    logic [2:0]   mem_awid;
    logic [31:0]  mem_awaddr;
    logic [7:0]   mem_awlen;
    logic [2:0]   mem_awsize;
    logic [1:0]   mem_awburst;
    logic [3:0]   mem_awcache;
    logic [2:0]   mem_awprot;
    logic         mem_wvalid;
    logic         mem_wready;
    logic [63:0]  mem_wdata;
    logic [7:0]   mem_wstrb;
    logic         mem_wlast;
    logic         mem_bvalid;
    logic         mem_bready;
    logic [2:0]   mem_bid;
    logic [1:0]   mem_bresp;
    logic         mem_arvalid;
    logic         mem_arready;
    logic [2:0]   mem_arid;
    logic [31:0]  mem_araddr;
    logic [7:0]   mem_arlen;
    logic [2:0]   mem_arsize;
    logic [1:0]   mem_arburst;
    logic [3:0]   mem_arcache;
    logic [2:0]   mem_arprot;
    logic         mem_rvalid;
    logic         mem_rready;
    logic [2:0]   mem_rid;
    logic [63:0]  mem_rdata;
    logic [1:0]   mem_rresp;
    logic         mem_rlast;
    logic         ring_in_valid;
    logic [15:0]  ring_in_flit;
    logic         ring_out_valid;
    logic [15:0]  ring_out_flit;

    l2c dut (
        .clk_l2          (clk_l2),
        .rst_l2_n        (rst_l2_n),
        .clk_ring        (clk_ring),
        .rst_ring_n      (rst_ring_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .core0_req_valid (core0_req_valid),
        .core0_req_ready (core0_req_ready),
        .core0_req_addr  (core0_req_addr),
        .core0_req_write (core0_req_write),
        .core0_req_be    (core0_req_be),
        .core0_req_wdata (core0_req_wdata),
        .core0_rsp_valid (core0_rsp_valid),
        .core0_rsp_rdata (core0_rsp_rdata),
        .core0_rsp_error (core0_rsp_error),
        .core1_req_valid (core1_req_valid),
        .core1_req_ready (core1_req_ready),
        .core1_req_addr  (core1_req_addr),
        .core1_req_write (core1_req_write),
        .core1_req_be    (core1_req_be),
        .core1_req_wdata (core1_req_wdata),
        .core1_rsp_valid (core1_rsp_valid),
        .core1_rsp_rdata (core1_rsp_rdata),
        .core1_rsp_error (core1_rsp_error),
        .core_irq        (core_irq),
        .dma_awvalid     (dma_awvalid),
        .dma_awready     (dma_awready),
        .dma_awid        (dma_awid),
        .dma_awaddr      (dma_awaddr),
        .dma_awlen       (dma_awlen),
        .dma_awsize      (dma_awsize),
        .dma_awburst     (dma_awburst),
        .dma_wvalid      (dma_wvalid),
        .dma_wready      (dma_wready),
        .dma_wdata       (dma_wdata),
        .dma_wstrb       (dma_wstrb),
        .dma_wlast       (dma_wlast),
        .dma_bvalid      (dma_bvalid),
        .dma_bready      (dma_bready),
        .dma_bid         (dma_bid),
        .dma_bresp       (dma_bresp),
        .dma_arvalid     (dma_arvalid),
        .dma_arready     (dma_arready),
        .dma_arid        (dma_arid),
        .dma_araddr      (dma_araddr),
        .dma_arlen       (dma_arlen),
        .dma_arsize      (dma_arsize),
        .dma_arburst     (dma_arburst),
        .dma_rvalid      (dma_rvalid),
        .dma_rready      (dma_rready),
        .dma_rid         (dma_rid),
        .dma_rdata       (dma_rdata),
        .dma_rresp       (dma_rresp),
        .dma_rlast       (dma_rlast),
        .mem_awvalid     (mem_awvalid),
        .mem_awready     (mem_awready),
        .mem_awid        (mem_awid),
        .mem_awaddr      (mem_awaddr),
        .mem_awlen       (mem_awlen),
        .mem_awsize      (mem_awsize),
        .mem_awburst     (mem_awburst),
        .mem_awcache     (mem_awcache),
        .mem_awprot      (mem_awprot),
        .mem_wvalid      (mem_wvalid),
        .mem_wready      (mem_wready),
        .mem_wdata       (mem_wdata),
        .mem_wstrb       (mem_wstrb),
        .mem_wlast       (mem_wlast),
        .mem_bvalid      (mem_bvalid),
        .mem_bready      (mem_bready),
        .mem_bid         (mem_bid),
        .mem_bresp       (mem_bresp),
        .mem_arvalid     (mem_arvalid),
        .mem_arready     (mem_arready),
        .mem_arid        (mem_arid),
        .mem_araddr      (mem_araddr),
        .mem_arlen       (mem_arlen),
        .mem_arsize      (mem_arsize),
        .mem_arburst     (mem_arburst),
        .mem_arcache     (mem_arcache),
        .mem_arprot      (mem_arprot),
        .mem_rvalid      (mem_rvalid),
        .mem_rready      (mem_rready),
        .mem_rid         (mem_rid),
        .mem_rdata       (mem_rdata),
        .mem_rresp       (mem_rresp),
        .mem_rlast       (mem_rlast),
        .ring_in_valid   (ring_in_valid),
        .ring_in_flit    (ring_in_flit),
        .ring_out_valid  (ring_out_valid),
        .ring_out_flit   (ring_out_flit)
    );

    // Requesters and memory
    l2c_tb_core #(.PORT(0)) core0 (
        .clk       (clk_l2),
        .rst_n     (rst_l2_n),
        .req_valid (core0_req_valid),
        .req_ready (core0_req_ready),
        .req_addr  (core0_req_addr),
        .req_write (core0_req_write),
        .req_be    (core0_req_be),
        .req_wdata (core0_req_wdata),
        .rsp_valid (core0_rsp_valid),
        .rsp_rdata (core0_rsp_rdata),
        .rsp_error (core0_rsp_error)
    );

    l2c_tb_core #(.PORT(1)) core1 (
        .clk       (clk_l2),
        .rst_n     (rst_l2_n),
        .req_valid (core1_req_valid),
        .req_ready (core1_req_ready),
        .req_addr  (core1_req_addr),
        .req_write (core1_req_write),
        .req_be    (core1_req_be),
        .req_wdata (core1_req_wdata),
        .rsp_valid (core1_rsp_valid),
        .rsp_rdata (core1_rsp_rdata),
        .rsp_error (core1_rsp_error)
    );

    l2c_tb_dma dma (
        .clk     (clk_l2),
        .rst_n   (rst_l2_n),
        .awvalid (dma_awvalid),
        .awready (dma_awready),
        .awid    (dma_awid),
        .awaddr  (dma_awaddr),
        .awlen   (dma_awlen),
        .awsize  (dma_awsize),
        .awburst (dma_awburst),
        .wvalid  (dma_wvalid),
        .wready  (dma_wready),
        .wdata   (dma_wdata),
        .wstrb   (dma_wstrb),
        .wlast   (dma_wlast),
        .bvalid  (dma_bvalid),
        .bready  (dma_bready),
        .bid     (dma_bid),
        .bresp   (dma_bresp),
        .arvalid (dma_arvalid),
        .arready (dma_arready),
        .arid    (dma_arid),
        .araddr  (dma_araddr),
        .arlen   (dma_arlen),
        .arsize  (dma_arsize),
        .arburst (dma_arburst),
        .rvalid  (dma_rvalid),
        .rready  (dma_rready),
        .rid     (dma_rid),
        .rdata   (dma_rdata),
        .rresp   (dma_rresp),
        .rlast   (dma_rlast)
    );

    l2c_tb_memory memory (
        .clk     (clk_l2),
        .rst_n   (rst_l2_n),
        .awvalid (mem_awvalid),
        .awready (mem_awready),
        .awid    (mem_awid),
        .awaddr  (mem_awaddr),
        .awlen   (mem_awlen),
        .awsize  (mem_awsize),
        .awburst (mem_awburst),
        .awcache (mem_awcache),
        .awprot  (mem_awprot),
        .wvalid  (mem_wvalid),
        .wready  (mem_wready),
        .wdata   (mem_wdata),
        .wstrb   (mem_wstrb),
        .wlast   (mem_wlast),
        .bvalid  (mem_bvalid),
        .bready  (mem_bready),
        .bid     (mem_bid),
        .bresp   (mem_bresp),
        .arvalid (mem_arvalid),
        .arready (mem_arready),
        .arid    (mem_arid),
        .araddr  (mem_araddr),
        .arlen   (mem_arlen),
        .arsize  (mem_arsize),
        .arburst (mem_arburst),
        .arcache (mem_arcache),
        .arprot  (mem_arprot),
        .rvalid  (mem_rvalid),
        .rready  (mem_rready),
        .rid     (mem_rid),
        .rdata   (mem_rdata),
        .rresp   (mem_rresp),
        .rlast   (mem_rlast)
    );

    l2c_tb_ring ring (
        .clk       (clk_ring),
        .rst_n     (rst_ring_n),
        .in_valid  (ring_in_valid),
        .in_flit   (ring_in_flit),
        .out_valid (ring_out_valid),
        .out_flit  (ring_out_flit)
    );

    // Time since the end of each reset, and the first ready after it
    longint cycles_since_l2_reset = 0;
    int cycles_in_l2_reset = 0;
    int ready_rise_cycles[4];

    // Protocol of the channels that the design drives
    l2c_tb_handshake_check #(.WIDTH(3+32+8+3+2+4+3), .NAME("mem AW")) check_mem_aw (
        .clk (clk_l2), .rst_n (rst_l2_n), .valid (mem_awvalid), .ready (mem_awready),
        .payload ({mem_awid, mem_awaddr, mem_awlen, mem_awsize, mem_awburst, mem_awcache, mem_awprot})
    );

    l2c_tb_handshake_check #(.WIDTH(64+8+1), .NAME("mem W")) check_mem_w (
        .clk (clk_l2), .rst_n (rst_l2_n), .valid (mem_wvalid), .ready (mem_wready),
        .payload ({mem_wdata, mem_wstrb, mem_wlast})
    );

    l2c_tb_handshake_check #(.WIDTH(3+32+8+3+2+4+3), .NAME("mem AR")) check_mem_ar (
        .clk (clk_l2), .rst_n (rst_l2_n), .valid (mem_arvalid), .ready (mem_arready),
        .payload ({mem_arid, mem_araddr, mem_arlen, mem_arsize, mem_arburst, mem_arcache, mem_arprot})
    );

    l2c_tb_handshake_check #(.WIDTH(4+2), .NAME("dma B")) check_dma_b (
        .clk (clk_l2), .rst_n (rst_l2_n), .valid (dma_bvalid), .ready (dma_bready),
        .payload ({dma_bid, dma_bresp})
    );

    l2c_tb_handshake_check #(.WIDTH(4+64+2+1), .NAME("dma R")) check_dma_r (
        .clk (clk_l2), .rst_n (rst_l2_n), .valid (dma_rvalid), .ready (dma_rready),
        .payload ({dma_rid, dma_rdata, dma_rresp, dma_rlast})
    );

    // Quiet outputs while the clk_l2 logic is in reset
    // Judge them at every edge that samples rst_l2_n low, which leaves out an edge in the same time
    // step as the fall. The reset at start-up is judged from its second edge on, because a
    // simulation that starts the reset synchroniser at 0 gives the reset flops no falling edge, so
    // they keep their start values until the first clock edge, which a circuit does not.
    bit l2_reset_released = 0;

    always @(posedge clk_l2) begin
        cycles_in_l2_reset <= rst_l2_n ? 0 : cycles_in_l2_reset + 1;
        if (rst_l2_n && cycles_in_l2_reset > 0) l2_reset_released <= 1;
    end

    quiet_in_reset: assert property (@(posedge clk_l2)
            (!rst_l2_n && (cycles_in_l2_reset >= 1 || l2_reset_released)) |->
            !core0_req_ready && !core1_req_ready && !core0_rsp_valid && !core1_rsp_valid && !core_irq &&
            !dma_awready && !dma_wready && !dma_arready && !dma_bvalid && !dma_rvalid &&
            !mem_awvalid && !mem_wvalid && !mem_arvalid)
        else $error("an output of the clk_l2 domain is active in reset");

    // Ready for responses whenever out of reset
    memory_ready: assert property (@(posedge clk_l2) (rst_l2_n && cycles_since_l2_reset >= 3) |->
            mem_rready && mem_bready)
        else $error("mem_rready or mem_bready low out of reset");

    known_controls: assert property (@(posedge clk_l2) disable iff (!rst_l2_n)
            !$isunknown({core0_req_ready, core1_req_ready, core0_rsp_valid, core1_rsp_valid, core_irq,
                         dma_awready, dma_wready, dma_arready, dma_bvalid, dma_rvalid,
                         mem_awvalid, mem_wvalid, mem_arvalid, mem_rready, mem_bready}))
        else $error("control output unknown out of reset");

    known_ring: assert property (@(posedge clk_ring) disable iff (!rst_ring_n) !$isunknown(ring_out_valid))
        else $error("ring_out_valid unknown out of reset");

    // Clocks
    initial begin
        real phase;
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("seed=%d", seed));
        first_edge_ns = period_ns / 2.0;
        phase = 1.0 + (hash32(seed, 77) % 3700) / 100.0;
        clocks_running = 1;
        fork
            forever begin
                #(period_ns / 2.0);
                // Hold the rising edge back by any stretch that a case asks for, and shift cycle_now() with it.
                // A stretch only lengthens a cycle, so every cycle keeps its full period.
                if (l2_stretch_ns > 0.0) begin
                    #(l2_stretch_ns);
                    first_edge_ns += l2_stretch_ns;
                    l2_stretch_ns = 0.0;
                end
                clk_l2 = 1;
                #(period_ns / 2.0) clk_l2 = 0;
            end
            begin
                #(phase);
                forever begin
                    #(ring_period_ns / 2.0) clk_ring = 1;
                    #(ring_period_ns / 2.0) clk_ring = 0;
                end
            end
        join_none
    end

    // Count cycles out of reset and note the first ready of each port
    always @(posedge clk_l2 or negedge rst_l2_n) begin
        if (!rst_l2_n) begin
            cycles_since_l2_reset <= 0;
            foreach (ready_rise_cycles[i]) begin
                ready_rise_cycles[i] <= -1;
            end
        end else begin
            cycles_since_l2_reset <= cycles_since_l2_reset + 1;
            if (core0_req_ready && ready_rise_cycles[0] < 0) ready_rise_cycles[0] <= int'(cycles_since_l2_reset);
            if (core1_req_ready && ready_rise_cycles[1] < 0) ready_rise_cycles[1] <= int'(cycles_since_l2_reset);
            if (dma_awready && ready_rise_cycles[2] < 0) ready_rise_cycles[2] <= int'(cycles_since_l2_reset);
            if (dma_arready && ready_rise_cycles[3] < 0) ready_rise_cycles[3] <= int'(cycles_since_l2_reset);
        end
    end

    // Fold the scoreboard history now and then
    always @(posedge clk_l2) begin
        if (model != null && cycle_now() % 512 == 0) begin
            model.fold(cycle_now() - 4000);
        end
    end

    // Minimum reset lengths: 16 clk_l2 cycles for rst_l2_n and for both, 2 clk_ring cycles for rst_ring_n
    int reset_l2_min_cycles = 16;
    int reset_ring_min_cycles = 2;
    int ram_ways = 0;
    int buffer_entries = 4;

    task automatic cycles(int count);
        repeat (count) @(posedge clk_l2);
    endtask

    task automatic ring_cycles(int count);
        repeat (count) @(posedge clk_ring);
    endtask

    // Print what is still in flight, for a hang
    task automatic dump_state();
        foreach (core0.outstanding[i]) begin
            note($sformatf("core 0 waits: %s %06h accepted at %0d", core0.outstanding[i].write ? "write" : "read",
                           core0.outstanding[i].addr, core0.outstanding[i].accept_cycle));
        end
        foreach (core1.outstanding[i]) begin
            note($sformatf("core 1 waits: %s %06h accepted at %0d", core1.outstanding[i].write ? "write" : "read",
                           core1.outstanding[i].addr, core1.outstanding[i].accept_cycle));
        end
        note($sformatf("core 0 ready %0d valid %0d, core 1 ready %0d valid %0d", core0_req_ready, core0_req_valid,
                       core1_req_ready, core1_req_valid));
        foreach (dma.write_wait[i]) begin
            note($sformatf("DMA write id %0d at %06h len %0d waits", dma.write_wait[i].id, dma.write_wait[i].addr,
                           dma.write_wait[i].len));
        end
        foreach (dma.read_wait[i]) begin
            note($sformatf("DMA read id %0d at %06h len %0d waits, %0d beats in", dma.read_wait[i].id,
                           dma.read_wait[i].addr, dma.read_wait[i].len, dma.read_wait[i].beats_done));
        end
        note($sformatf("DMA queued: %0d writes, %0d reads; memory outstanding %0d", dma.write_queue.size(),
                       dma.read_queue.size(), memory.outstanding()));
    endtask

    // Print the verdict and stop
    task automatic finish_run();
        wait_report();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    endtask

    // Register access over the ring
    task automatic reg_access(bit write, int index, logic [31:0] data, output int status, output logic [31:0] rdata);
        ring_request r;
        r = new;
        r.write = write;
        r.index = index;
        r.data = data;
        r.done = 0;
        ring_requests.push_back(r);
        while (!r.done) begin
            @(posedge clk_ring);
        end
        status = r.status;
        rdata = r.rdata;
    endtask

    task automatic reg_read(int index, output logic [31:0] value);
        int status;
        reg_access(0, index, 0, status, value);
        if (status != STATUS_OK) begin
            fail($sformatf("ring read of register %02h: status %0d", index, status));
        end
    endtask

    task automatic reg_write(int index, logic [31:0] value, int expect_status = STATUS_OK);
        int status;
        logic [31:0] echo;
        reg_access(1, index, value, status, echo);
        if (status != expect_status) begin
            fail($sformatf("ring write of register %02h with %08h: status %0d, expected %0d", index, value, status,
                           expect_status));
        end
    endtask

    task automatic reg_expect(int index, logic [31:0] expected, logic [31:0] mask, string what);
        logic [31:0] value;
        reg_read(index, value);
        if ((value & mask) != (expected & mask)) begin
            fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, index, value, expected,
                           mask));
        end
    endtask

    // Wait until a command has finished, polling L2_STATUS
    task automatic wait_command(string what, int limit = 4000);
        logic [31:0] status;
        int polls;
        polls = 0;
        do begin
            reg_read(REG_STATUS, status);
            polls++;
        end while (status[3:1] != 0 && polls < limit);
        if (status[3:1] != 0) begin
            fail($sformatf("%s: command still running, status %08h", what, status));
        end
    endtask

    // Wait for both cores and the DMA to have nothing in flight
    task automatic wait_idle(string what, int limit = 40000);
        int waited;
        waited = 0;
        while ((core0.pending() != 0 || core1.pending() != 0 || dma.pending() != 0) && waited < limit) begin
            @(posedge clk_l2);
            waited++;
        end
        if (waited >= limit) begin
            fail($sformatf("%s: requesters not idle after %0d cycles (core0 %0d, core1 %0d, dma %0d)", what, limit,
                           core0.pending(), core1.pending(), dma.pending()));
        end
        cycles(4);
    endtask

    task automatic wait_memory_idle(int limit = 4000);
        int waited;
        waited = 0;
        while (memory.outstanding() != 0 && waited < limit) begin
            @(posedge clk_l2);
            waited++;
        end
    endtask

    // Change the RAM and cache split and judge window accesses made meanwhile
    task automatic set_ram_ways(int ways, string what = "mode");
        logic [31:0] status;
        longint first;
        longint last;
        longint sent;
        int polls;
        int old_ways;
        string why;
        old_ways = ram_ways;
        for (int way = 0; way < 4; way++) begin
            if ((way < ways) != (way < old_ways)) begin
                model.begin_way_change(way, (way < ways) ? WAY_RAM : WAY_CACHE);
            end
        end
        first = cycle_now();
        reg_write(REG_MODE, ways);
        polls = 0;
        do begin
            sent = cycle_now();
            reg_read(REG_STATUS, status);
            if (status[6:4] != ways || status[3:1] != 0) begin
                first = sent;
            end
            polls++;
        end while ((status[6:4] != ways || status[3:1] != 0) && polls < 4000);
        last = cycle_now();
        if (status[6:4] != ways) begin
            fail($sformatf("%s: RAM_WAYS_ACTIVE is %0d after a write of %0d", what, status[6:4], ways));
        end
        for (int way = 0; way < 4; way++) begin
            if ((way < ways) != (way < old_ways)) begin
                if (model.end_way_change(way, first, last, why) != 0) begin
                    fail($sformatf("%s: %s", what, why));
                end
            end
        end
        ram_ways = ways;
        note($sformatf("%s: RAM_WAYS %0d in force, %0d polls", what, ways, polls));
    endtask

    // Run a maintenance command over a line range and wait for it
    task automatic maintenance(int command, int first_line, int last_line, string what = "maintenance");
        reg_write(REG_MAINT_START, first_line << 4);
        reg_write(REG_MAINT_END, last_line << 4);
        reg_write(REG_MAINT_CMD, command);
        if (verbose) note($sformatf("%s: command %0d on lines %05h to %05h", what, command, first_line, last_line));
        wait_command(what, 20000);
        if (verbose) note($sformatf("%s: done", what));
    endtask

    // Write back and drop every cacheable line, then compare memory with the model
    task automatic flush_and_check(string what);
        int checked;
        int wrong;
        wait_idle(what);
        maintenance(MAINT_CLEAN_INVALIDATE, 0, LAST_CACHEABLE_LINE, what);
        wait_memory_idle();
        checked = 0;
        wrong = 0;
        foreach (model.lines[line]) begin
            bit [127:0] expected;
            bit [127:0] actual;
            bit [15:0] known;
            if (!model.is_window(line)) begin
                expected = model.final_value(line, known);
                actual = model.memory_read(model.memory_line(line));
                checked++;
                for (int b = 0; b < 16; b++) begin
                    if (known[b] && expected[b*8 +: 8] != actual[b*8 +: 8]) begin
                        wrong++;
                        if (wrong <= 4) begin
                            fail($sformatf("%s: memory line %05h is %032h, expected %032h (known %04h)", what, line,
                                           actual, expected, known));
                        end
                        break;
                    end
                end
            end
        end
        note($sformatf("%s: memory image checked on %0d lines, %0d wrong", what, checked, wrong));
    endtask

    // Read every line of the RAM ways through core 0 and check it
    task automatic check_window(string what);
        for (int way = 0; way < ram_ways; way++) begin
            for (int line = 0; line < 256; line++) begin
                void'(core0.read(24'hFFC000 + way * 24'h1000 + line * 16));
                if (core0.requests.size() > 8) begin
                    cycles(4);
                end
            end
        end
        wait_idle(what);
        note($sformatf("%s: window of %0d ways read back", what, ram_ways));
    endtask

    // Fill the RAM ways with known data through the DMA
    task automatic load_window(string what);
        dma_burst b;
        for (int way = 0; way < ram_ways; way++) begin
            for (int part = 0; part < 2; part++) begin
                b = l2c_tb_bursts::window_fill(24'hFFC000 + way * 24'h1000 + part * 24'h800);
                if (!l2c_tb_bursts::try_reserve(b)) begin
                    fail("bench: window load overlaps a write in flight");
                end
                dma.queue_burst(b);
            end
        end
        wait_idle(what);
        note($sformatf("%s: %0d RAM ways loaded", what, ram_ways));
    endtask

    // Queue one core request by port number
    function automatic core_request core_push(int port, bit write, bit [23:0] addr, bit [15:0] be, bit [127:0] data,
                                              int gap = 0);
        if (port == 0) begin
            return core0.push(write, addr, be, data, gap);
        end
        return core1.push(write, addr, be, data, gap);
    endfunction

    function automatic int core_queued(int port);
        return (port == 0) ? core0.requests.size() : core1.requests.size();
    endfunction

    function automatic bit [127:0] random_line();
        return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function automatic bit [15:0] random_be();
        return l2c_tb_requests::random_be();
    endfunction

    // Address of a cacheable line from its tag and set
    function automatic bit [23:0] line_address(int tag, int set);
        return {12'(tag), 8'(set), 4'h0};
    endfunction

    // Random requests from one core over a pool of lines
    task automatic traffic(int port, int count, int pool[$], int write_percent, int window_percent, int gap_max,
                           int depth = 4);
        for (int i = 0; i < count; i++) begin
            core_request r;
            while (core_queued(port) >= depth) begin
                @(posedge clk_l2);
            end
            r = l2c_tb_requests::random_request(port, pool, write_percent, window_percent, gap_max, ram_ways);
            if (port == 0) begin
                core0.enqueue(r);
            end else begin
                core1.enqueue(r);
            end
        end
    endtask

    // Random DMA bursts over the RAM ways, with some to cache ways and outside the window
    task automatic dma_traffic(int count, int error_percent, int max_len = 15);
        for (int i = 0; i < count; i++) begin
            while (dma.pending() >= 4) begin
                @(posedge clk_l2);
            end
            dma.queue_burst(l2c_tb_bursts::random_burst(ram_ways, error_percent, max_len));
        end
    endtask

    // Reset both domains and wait for the tag clear
    task automatic startup();
        logic [31:0] value;
        // Assert both resets just after time zero, so that asynchronous resets see an edge
        #1;
        rst_l2_n = 0;
        rst_ring_n = 0;
        wait (clocks_running);
        cycles(20);
        #(period_ns * 0.3);
        rst_ring_n = 1;
        #(period_ns * 1.1);
        rst_l2_n = 1;
        wait_ready("startup");
        ring_cycles(3);
        reg_read(REG_ID, value);
        if (value[31:16] != 16'h4C32 || value[7:0] != 8'h01 || value[15:8] < 2 || value[15:8] > 6) begin
            fail($sformatf("L2_ID reads %08h", value));
        end
        buffer_entries = value[15:8];
        model.buffer_entries = buffer_entries;
        reg_expect(REG_STATUS, 32'h1, 32'hFFFF_FFFF, "status after the tag clear");
        note($sformatf("startup done, %0d buffer entries", buffer_entries));
    endtask

    // Wait for core ready after a reset of clk_l2 and check when it rose
    task automatic wait_ready(string what);
        int waited;
        waited = 0;
        while (!(core0_req_ready && core1_req_ready && dma_awready && dma_arready) && waited < 400) begin
            @(posedge clk_l2);
            waited++;
        end
        cycles(2);
        for (int i = 0; i < 4; i++) begin
            if (ready_rise_cycles[i] < 0 || ready_rise_cycles[i] > 300 || ready_rise_cycles[i] < 256) begin
                fail($sformatf("%s: ready %0d rose %0d cycles after the reset, expected 256 to 300", what, i,
                               ready_rise_cycles[i]));
            end
        end
    endtask

    // Hold the resets for exactly their minimum length; both together take the longer one
    task automatic hold_reset(bit l2);
        #(l2 ? reset_l2_min_cycles * period_ns : reset_ring_min_cycles * ring_period_ns);
    endtask

    // Pulse one or both resets at their minimum length, from a random phase
    task automatic pulse_resets(bit l2, bit ring_domain);
        #(real'(random_below(1000)) / 1000.0 * period_ns);
        if (l2) begin
            core0.drop_queued();
            core1.drop_queued();
            rst_l2_n = 0;
            model.reset_l2();
            ram_ways = 0;
        end
        if (ring_domain) begin
            rst_ring_n = 0;
        end
        hold_reset(l2);
        if (ring_domain) begin
            rst_ring_n = 1;
        end
        if (l2) begin
            rst_l2_n = 1;
        end
        if (verbose) note($sformatf("resets released: clk_l2 %0d, clk_ring %0d", l2, ring_domain));
    endtask

    // A register write just after a reset of clk_l2, while the ring node may still see it
    task automatic reg_write_after_reset(int index, logic [31:0] value);
        int status;
        logic [31:0] echo;
        int tries;
        tries = 0;
        do begin
            reg_access(1, index, value, status, echo);
            tries++;
        end while (status == STATUS_ERROR && tries < 4);
        if (status != STATUS_OK) begin
            fail($sformatf("ring write of register %02h after reset: status %0d after %0d tries", index, status, tries));
        end
    endtask

    // Latency of one request with nothing else in flight
    task automatic isolated(int port, bit write, bit [23:0] addr, output int latency, output core_request r);
        r = core_push(port, write, addr, write ? random_be() : 16'h0, random_line());
        wait_idle("isolated access");
        latency = int'(r.response_cycle - r.accept_cycle);
    endtask

    // Registers, hits, misses, evictions, order and latency
    task automatic test_basic();
        logic [31:0] value;
        int latency;
        int worst;
        int pool[$];
        core_request r;
        core_request first;
        core_request second;

        note("registers: reset values");
        reg_expect(REG_MODE, 0, '1, "L2_MODE reset");
        reg_expect(REG_MEM_BASE, 32'h80, '1, "MEM_BASE reset");
        reg_expect(REG_MAINT_START, 0, '1, "MAINT_START reset");
        reg_expect(REG_MAINT_END, 0, '1, "MAINT_END reset");
        reg_expect(REG_MAINT_CMD, 0, '1, "MAINT_CMD reset");
        reg_expect(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS reset");
        reg_expect(REG_IRQ_ENABLE, 7, '1, "IRQ_ENABLE reset");
        reg_expect(REG_PARITY_LOG, 0, '1, "PARITY_LOG reset");
        reg_expect(REG_MEM_ERROR_LOG, 0, '1, "MEM_ERROR_LOG reset");

        note("registers: unknown indices, read-only and reserved bits");
        for (int i = 0; i < 4; i++) begin
            int status;
            logic [31:0] echo;
            int index;
            index = (i == 0) ? 8'h0B : (i == 1) ? 8'h10 : (i == 2) ? 8'h80 : 8'hFF;
            reg_access(0, index, 0, status, echo);
            if (status != STATUS_ERROR) fail($sformatf("read of index %02h: status %0d", index, status));
            reg_write(index, 32'h1234_5678, STATUS_ERROR);
        end
        reg_write(REG_ID, 32'hFFFF_FFFF, STATUS_ERROR);
        reg_write(REG_STATUS, 32'hFFFF_FFFF, STATUS_ERROR);
        reg_write(REG_PARITY_LOG, 32'hFFFF_FFFF, STATUS_ERROR);
        reg_write(REG_MEM_ERROR_LOG, 32'hFFFF_FFFF, STATUS_ERROR);
        reg_expect(REG_ID, 32'h4C32_0001 | (buffer_entries << 8), '1, "L2_ID after a write");
        reg_write(REG_MEM_BASE, 32'hFFFF_FFFF);
        reg_expect(REG_MEM_BASE, 32'hFF, '1, "MEM_BASE reserved bits");
        reg_write(REG_MEM_BASE, 32'h80);
        model.mem_base = 8'h80;
        reg_write(REG_MAINT_START, 32'hFFFF_FFFF);
        reg_expect(REG_MAINT_START, 32'h00FF_FFF0, '1, "MAINT_START reserved bits");
        reg_write(REG_MAINT_END, 32'hFFFF_FFFF);
        reg_expect(REG_MAINT_END, 32'h00FF_FFF0, '1, "MAINT_END reserved bits");
        reg_write(REG_MAINT_START, 0);
        reg_write(REG_MAINT_END, 0);
        reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFF0);
        reg_expect(REG_IRQ_ENABLE, 0, '1, "IRQ_ENABLE reserved bits");
        reg_write(REG_IRQ_ENABLE, 7);
        reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
        reg_expect(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS after clearing nothing");
        reg_write(REG_MODE, 5, STATUS_ERROR);
        reg_write(REG_MODE, 7, STATUS_ERROR);
        reg_expect(REG_MODE, 0, '1, "L2_MODE after refused writes");
        reg_expect(REG_STATUS, 1, '1, "L2_STATUS after refused writes");

        note("hits and misses: latency without contention");
        worst = 0;
        for (int port = 0; port < 2; port++) begin
            for (int i = 0; i < 4; i++) begin
                bit [23:0] addr;
                addr = line_address(16'h120 + i, 8'h40 + port * 9 + i);
                isolated(port, 0, addr, latency, r);
                if (latency <= 7) fail($sformatf("read miss at %06h returned in %0d cycles", addr, latency));
                repeat (3) begin
                    isolated(port, 0, addr, latency, r);
                    if (latency > worst) worst = latency;
                end
                isolated(port, 1, addr, latency, r);
                note($sformatf("core %0d write hit on a clean line: %0d cycles", port, latency));
                repeat (3) begin
                    isolated(port, 1, addr, latency, r);
                    if (latency > worst) worst = latency;
                    isolated(port, 0, addr, latency, r);
                    if (latency > worst) worst = latency;
                end
            end
        end
        $display("FIGURE hit_latency_cycles %0d", worst);
        if (worst > 7) fail($sformatf("cache hit latency %0d cycles, limit 7", worst));

        note("write with no byte enabled");
        isolated(0, 0, line_address(16'h130, 8'h77), latency, r);
        r = core0.write(line_address(16'h131, 8'h77), 16'h0000, random_line());
        void'(core1.read(line_address(16'h131, 8'h77)));
        wait_idle("empty write");

        note("RAM window: latency without contention");
        set_ram_ways(1, "one RAM way");
        worst = 0;
        for (int port = 0; port < 2; port++) begin
            for (int i = 0; i < 6; i++) begin
                bit [23:0] addr;
                addr = 24'hFFC000 + (port * 64 + i * 5) * 16;
                isolated(port, 1, addr, latency, r);
                if (latency > worst) worst = latency;
                isolated(port, 0, addr, latency, r);
                if (latency > worst) worst = latency;
            end
        end
        $display("FIGURE ram_hit_latency_cycles %0d", worst);
        if (worst > 5) fail($sformatf("RAM window latency %0d cycles, limit 5", worst));

        set_ram_ways(1, "the same split again");

        note("order: a window access behind a miss, and a held hit behind a hit");
        for (int i = 0; i < 4; i++) begin
            first = core_push(0, i[0], line_address(16'h300 + i, 8'h10 + i), 16'hFFFF, random_line());
            second = core_push(0, i[1], 24'hFFC000 + i * 32, 16'h0F0F, random_line());
            void'(core_push(0, 0, line_address(16'h300 + i, 8'h10 + i), 16'h0, 0));
            wait_idle("miss then window");
            if (second.response_cycle <= first.response_cycle) fail("window response overtook a miss");
        end
        for (int i = 0; i < 64; i++) begin
            void'(core_push(1, 0, line_address(16'h120, 8'h40), 0, 0));
            void'(core_push(0, 0, line_address(16'h121, 8'h42), 0, 0));
        end
        wait_idle("hits under bank contention");

        note("evictions with dirty victims");
        for (int set = 8'hA0; set < 8'hA4; set++) begin
            for (int tag = 0; tag < 10; tag++) begin
                void'(core_push(set % 2, 1, line_address(12'h500 + tag, set), 16'hFFFF, random_line()));
            end
        end
        wait_idle("dirty fills");
        for (int set = 8'hA0; set < 8'hA4; set++) begin
            for (int tag = 0; tag < 10; tag++) begin
                void'(core_push(1 - set % 2, 0, line_address(12'h500 + tag, set), 0, 0));
            end
        end
        wait_idle("read back after evictions");
        if (memory.writes_total < 16) fail($sformatf("only %0d writebacks after 40 dirty lines in 4 sets", memory.writes_total));

        note("mixed traffic on a small footprint");
        for (int i = 0; i < 48; i++) begin
            pool.push_back({12'h700 + random_below(12), 8'(random_below(6) * 17)});
        end
        fork
            traffic(0, 1000, pool, 40, 10, 2);
            traffic(1, 1000, pool, 40, 10, 2);
        join
        wait_idle("mixed traffic");
        check_window("window read back");
        flush_and_check("basic");
    endtask

    // Throughput of hits, clean writes and dirty writes, then mixed traffic for activity
    task automatic stream_rate(bit write, int count, string figure, output real rate);
        longint start;
        longint stop;
        int earlier;
        int after;
        int reads_at_start;
        int writes_at_start;
        reads_at_start = memory.reads_total;
        writes_at_start = memory.writes_total;
        for (int i = 0; i < count; i++) begin
            int tag;
            int set;
            tag = (i / 128) % 4;
            set = (i % 128) * 2;
            void'(core0.push(write, line_address(tag, set), 16'hFFFF, random_line(), 0));
            void'(core1.push(write, line_address(tag, set + 1), 16'hFFFF, random_line(), 0));
        end
        wait (core0.accepted_total > 0);
        cycles(40);
        start = cycle_now();
        earlier = core0.responses_total + core1.responses_total;
        cycles(count / 2);
        stop = cycle_now();
        after = core0.responses_total + core1.responses_total;
        rate = 4.0 * real'(after - earlier) / real'(stop - start);
        $display("FIGURE %s %.3f", figure, rate);
        wait_idle(figure);
        if (memory.reads_total != reads_at_start || memory.writes_total != writes_at_start) begin
            fail($sformatf("%s: hits made %0d fills and %0d writebacks", figure, memory.reads_total - reads_at_start,
                           memory.writes_total - writes_at_start));
        end
    endtask

    task automatic test_workload();
        real rate;
        int pool[$];

        note("workload: load 512 lines per core, core 0 on even sets and core 1 on odd sets");
        memory.latency_min = 2;
        memory.latency_max = 6;
        memory.ar_ready_percent = 100;
        memory.aw_ready_percent = 100;
        memory.w_ready_percent = 100;
        for (int i = 0; i < 512; i++) begin
            void'(core0.read(line_address((i / 128) % 4, (i % 128) * 2)));
            void'(core1.read(line_address((i / 128) % 4, (i % 128) * 2 + 1)));
            if (core0.requests.size() > 8) cycles(8);
        end
        wait_idle("load");

        note("workload: both cores stream read hits in opposite bank groups");
        core0.accepted_total = 0;
        stream_rate(0, 1536, "bank_words_per_cycle", rate);
        if (rate < 7.9) fail($sformatf("read hit rate %.3f words per cycle, goal 7.9", rate));

        note("workload: both cores stream writes to clean lines");
        core0.accepted_total = 0;
        stream_rate(1, 512, "clean_write_words_per_cycle", rate);
        if (rate < 3.5) fail($sformatf("clean write rate %.3f words per cycle, expected about four", rate));

        note("workload: both cores stream writes to dirty lines");
        core0.accepted_total = 0;
        stream_rate(1, 1536, "dirty_write_words_per_cycle", rate);
        if (rate < 7.9) fail($sformatf("dirty write rate %.3f words per cycle, expected eight", rate));

        note("workload: core 0 streams read hits while core 1 streams writes to clean lines");
        maintenance(MAINT_WRITE_BACK, 0, 20'h3FFFF, "clean the loaded lines");
        for (int i = 0; i < 512; i++) begin
            void'(core0.read(line_address((i / 128) % 4, (i % 128) * 2)));
            void'(core1.write(line_address((i / 128) % 4, (i % 128) * 2 + 1), 16'hFFFF, random_line()));
        end
        wait_idle("read and clean write streams");
        clean_write_streams();

        note("workload: a write back walk makes progress while both cores stream hits");
        begin
            longint stream_end;
            longint command_end;
            fork
                begin
                    for (int i = 0; i < 3000; i++) begin
                        while (core0.requests.size() > 8) @(posedge clk_l2);
                        void'(core0.read(line_address((i / 128) % 4, (i % 128) * 2)));
                        void'(core1.read(line_address((i / 128) % 4, (i % 128) * 2 + 1)));
                    end
                    wait_idle("hit streams");
                    stream_end = cycle_now();
                end
                begin
                    cycles(100);
                    maintenance(MAINT_WRITE_BACK, 0, 20'h003FF, "write back under streams");
                    command_end = cycle_now();
                end
            join
            if (command_end > stream_end) fail("a write back walk only finished after the core streams stopped");
        end

        note("workload: mixed traffic with misses, evictions, DMA and maintenance");
        memory.latency_min = 4;
        memory.latency_max = 24;
        memory.ar_ready_percent = 80;
        memory.aw_ready_percent = 80;
        memory.w_ready_percent = 90;
        set_ram_ways(1, "workload one RAM way");
        load_window("workload window");
        for (int i = 0; i < 200; i++) begin
            pool.push_back({12'(random_below(24)), 8'(random_below(256))});
        end
        fork
            traffic(0, 4000, pool, 35, 10, 1);
            traffic(1, 4000, pool, 35, 10, 1);
            dma_traffic(150, 10);
            begin
                cycles(500);
                maintenance(MAINT_WRITE_BACK, 0, 20'h17FFF, "workload write back");
                maintenance(MAINT_CLEAN_INVALIDATE, 20'h00100, 20'h00400, "workload clean and invalidate");
            end
        join
        wait_idle("workload mixed traffic");
        check_window("workload window read back");
        flush_and_check("workload");
        shared_group_cases();
    endtask

    // Two requests from the two cores, the second a number of cycles after the first
    task automatic pair(bit write0, bit [23:0] addr0, bit [15:0] be0, bit write1, bit [23:0] addr1, bit [15:0] be1,
                        int offset, output core_request r0, output core_request r1);
        @(posedge clk_l2);
        if (offset >= 0) begin
            r0 = core0.push(write0, addr0, be0, random_line(), 0);
            r1 = core1.push(write1, addr1, be1, random_line(), offset);
        end else begin
            r1 = core1.push(write1, addr1, be1, random_line(), 0);
            r0 = core0.push(write0, addr0, be0, random_line(), -offset);
        end
        wait_idle("pair");
    endtask

    // Accesses that meet on one line or one set, across cores and across time
    task automatic test_collide();
        core_request r0;
        core_request r1;
        int reads_before;
        int tag;
        int set;
        int count;

        memory.latency_min = 8;
        memory.latency_max = 8;
        memory.in_order = 1;

        note("same line, both cores, offsets -2 to 2");
        tag = 12'h200;
        set = 0;
        for (int offset = -2; offset <= 2; offset++) begin
            for (int kind = 0; kind < 6; kind++) begin
                bit [23:0] addr;
                set = (set + 3) % 256;
                tag++;
                addr = line_address(tag, set);
                if (kind >= 3) begin
                    void'(core0.read(addr));
                    wait_idle("line loaded");
                end
                reads_before = memory.reads_total;
                case (kind % 3)
                    0: pair(0, addr, 0, 0, addr, 0, offset, r0, r1);
                    1: pair(1, addr, 16'h00FF, 1, addr, 16'hFF00, offset, r0, r1);
                    default: pair(0, addr, 0, 1, addr, 16'h0FF0, offset, r0, r1);
                endcase
                count = memory.reads_total - reads_before;
                if (count != ((kind >= 3) ? 0 : 1)) begin
                    fail($sformatf("same line %06h, kind %0d, offset %0d: %0d fills", addr, kind, offset, count));
                end
                if (kind % 3 == 0 && r0.rdata != r1.rdata) begin
                    fail($sformatf("same line %06h read by both cores: data differs", addr));
                end
                void'(core0.read(addr));
                void'(core1.read(addr));
                wait_idle("same line read back");
            end
        end

        note("same set, different lines, both missing, offsets -2 to 2");
        for (int offset = -2; offset <= 2; offset++) begin
            for (int kind = 0; kind < 3; kind++) begin
                set = 8'h80 + offset * 3 + kind + 8;
                pair(kind[0], line_address(12'h900, set), 16'hFFFF, kind[1], line_address(12'h901, set), 16'hFFFF,
                     offset, r0, r1);
            end
        end

        note("write hit on a clean line against a miss in the same set");
        for (int offset = -2; offset <= 2; offset++) begin
            set = 8'hC0 + (offset + 2) * 2;
            for (int way = 0; way < 4; way++) begin
                void'(core0.read(line_address(12'hA00 + way, set)));
            end
            wait_idle("set filled with clean lines");
            for (int way = 0; way < 4; way++) begin
                pair(1, line_address(12'hA00 + way, set), 16'hFFFF, 0, line_address(12'hB00 + way, set), 0, offset,
                     r0, r1);
            end
            for (int way = 0; way < 4; way++) begin
                void'(core1.read(line_address(12'hA00 + way, set)));
            end
            wait_idle("clean write against miss");
        end

        note("two misses on one line from both cores and from a preload");
        for (int offset = 0; offset <= 2; offset++) begin
            bit [23:0] addr;
            addr = line_address(12'hC00 + offset, 8'h21);
            reads_before = memory.reads_total;
            fork
                begin
                    cycles(offset);
                    void'(core0.read(addr));
                end
                maintenance(MAINT_PRELOAD_LOCK, addr[23:4], addr[23:4], "preload against a miss");
            join
            wait_idle("preload and miss");
            if (memory.reads_total - reads_before != 1) begin
                fail($sformatf("preload and miss on %06h: %0d fills", addr, memory.reads_total - reads_before));
            end
            maintenance(MAINT_INVALIDATE, addr[23:4], addr[23:4], "unlock");
            model.settle_from_memory(addr[23:4]);
        end

        note("a long preload while both cores miss on one line");
        for (int round = 0; round < 8; round++) begin
            bit [23:0] addr;
            int first;
            addr = line_address(12'hC40 + round, 8'h10 + round);
            first = {12'h880 + 12'(round), 8'hD3 - 8'(round * 16)};
            memory.latency_min = 2 + round * 4;
            memory.latency_max = 10 + round * 4;
            fork
                maintenance(MAINT_PRELOAD_LOCK, first, first + 15, "preload of 16 lines");
                begin
                    cycles(round * 3);
                    void'(core1.read(addr));
                    cycles(round);
                    void'(core0.read(addr));
                end
            join
            wait_idle("preload against two misses");
            maintenance(MAINT_INVALIDATE, first, first + 15, "unlock");
        end
        memory.latency_min = 8;
        memory.latency_max = 8;

        note("secondary miss at every offset from the fill completing, from either core");
        for (int primary = 0; primary < 2; primary++) begin
            for (int offset = 0; offset < 24; offset++) begin
                bit [23:0] addr;
                addr = line_address(12'hD00 + offset + primary * 32, 8'h30 + offset);
                reads_before = memory.reads_total;
                @(posedge clk_l2);
                void'(core_push(primary, 0, addr, 0, 0, 0));
                void'(core_push(1 - primary, offset % 3 == 2, addr, 16'hF000, random_line(), offset));
                if (offset % 4 == 1) begin
                    void'(core_push(1 - primary, 1, addr, 16'h000F, random_line(), 0));
                    void'(core_push(primary, 0, addr, 0, 0, 0));
                end
                wait_idle("secondary miss");
                if (memory.reads_total - reads_before != 1) begin
                    fail($sformatf("secondary miss at offset %0d: %0d fills", offset, memory.reads_total - reads_before));
                end
            end
        end

        note("both cores change one set in one cycle");
        for (int round = 0; round < 4; round++) begin
            set = 8'h60 + round;
            void'(core0.read(line_address(12'hE00, set)));
            void'(core0.read(line_address(12'hE01, set)));
            wait_idle("clean pair");
            pair(1, line_address(12'hE00, set), 16'h00F0, 1, line_address(12'hE01, set), 16'h0F00, round - 1, r0, r1);
        end

        note("misses from both cores on sets with a RAM way and a locked way, against a preload");
        set_ram_ways(1, "one RAM way");
        for (int round = 0; round < 4; round++) begin
            int first;
            set = 8'hE0 + round * 4;
            first = {12'h8A0 + 12'(round), 8'(set) - 8'd2};
            maintenance(MAINT_PRELOAD_LOCK, {12'h8B0, 8'(set)}, {12'h8B0, 8'(set)}, "lock one way");
            fork
                for (int i = 0; i < 24; i++) begin
                    void'(core_push(i % 2, i % 3 == 0, line_address(12'hF80 + i % 8 + round * 8, set), 16'h00FF << (8 * (i % 2)),
                                    random_line()));
                    cycles(random_below(3));
                end
                maintenance(MAINT_PRELOAD_LOCK, first, first + 4, "preload across the set");
            join
            wait_idle("misses on a set with locked and RAM ways");
            maintenance(MAINT_INVALIDATE, {12'h8A0, 8'h00}, {12'h8BF, 8'hFF}, "unlock");
        end
        set_ram_ways(0, "no RAM ways");

        note("fresh fills: a set walk invalidates a fresh line before its request uses it");
        set_ram_ways(2, "two RAM ways");
        for (int offset = 0; offset < 16; offset++) begin
            bit [23:0] locked;
            bit [23:0] fresh;
            int waited;
            set = 8'h00;
            locked = line_address(12'h010 + offset, set);
            fresh = line_address(12'h002 + offset % 5, set);
            maintenance(MAINT_PRELOAD_LOCK, locked[23:4], locked[23:4], "lock one of the two cache ways");

            // Hold the fill of the fresh line until the walk waits for it at set 0, its first set
            reg_write(REG_MAINT_START, 32'h002000);
            reg_write(REG_MAINT_END, 32'h006FF0);
            memory.hold_reads = 1;
            r1 = core1.read(fresh);
            for (waited = 0; waited < 200 && !memory.lines_in_read.exists(fresh[23:4]); waited++) cycles(1);
            if (waited >= 200) fail($sformatf("fresh line %06h: no fill issued", fresh));
            reg_write(REG_MAINT_CMD, MAINT_INVALIDATE);
            cycles(offset);
            memory.hold_reads = 0;

            // Both reads of the fresh line must complete
            for (waited = 0; waited < 2000 && !r1.done; waited++) cycles(1);
            r0 = core0.read(fresh);
            wait_idle("fresh line invalidated");
            if (!r1.done || !r0.done) fail($sformatf("fresh line %06h invalidated at offset %0d: reads hang", fresh, offset));
            wait_command("set walk over a fresh line");
            maintenance(MAINT_INVALIDATE, locked[23:4], locked[23:4], "unlock");
            maintenance(MAINT_INVALIDATE, fresh[23:4], fresh[23:4], "drop the fresh line");
        end
        set_ram_ways(0, "no RAM ways");

        note("fresh fills: both cores miss on new lines of a set with one cache way");
        set_ram_ways(3, "three RAM ways");
        memory.in_order = 0;
        for (int round = 0; round < 8; round++) begin
            memory.latency_min = 1 + round * 3;
            memory.latency_max = 2 + round * 5;
            set = 8'h90 + round;

            // From round 4 on, a preload holds some fill entries, so the cores' misses take the others
            fork
                if (round >= 4) begin
                    maintenance(MAINT_PRELOAD_LOCK, {12'h600, 8'hA0 + 8'(round)}, {12'h600, 8'hA0 + 8'(round)} + round,
                                "preload beside one cache way");
                end
                for (int i = 0; i < 24; i++) begin
                    void'(core0.write(line_address(12'h500 + i, set), random_be(), random_line(), random_below(3)));
                    void'(core1.read(line_address(12'h540 + i, set), random_below(3)));
                end
            join
            wait_idle("one cache way");
            if (round >= 4) begin
                maintenance(MAINT_INVALIDATE, {12'h600, 8'hA0 + 8'(round)}, {12'h600, 8'hA0 + 8'(round)} + round,
                            "unlock");
            end
            for (int i = 0; i < 24; i++) begin
                for (int port = 0; port < 2; port++) begin
                    int line;
                    line = {12'h500 + 12'(i + port * 64), 8'(set)};
                    if (fetched(line) != 1) begin
                        fail($sformatf("one cache way: line %05h requested once and fetched %0d times", line,
                                       fetched(line)));
                    end
                end
            end
        end
        set_ram_ways(0, "no RAM ways");

        note("fresh fills: eight misses on one set from both cores");
        memory.in_order = 0;
        memory.latency_min = 2;
        memory.latency_max = 30;
        for (int round = 0; round < 6; round++) begin
            set = 8'h70 + round;
            for (int i = 0; i < 8; i++) begin
                void'(core_push(i % 2, chance(50), line_address(12'hF00 + i + round * 8, set), random_be(), random_line()));
            end
            wait_idle("fresh fills");
        end

        flush_and_check("collide");
        test_models_cases();
        run_review_cases();
        run_plru_cases();
        tag_queue_burst();
        tag_queue_ways_seeds();
        victim_clash_cases();
        stage_valid_cases();
        held_order_cases();
    endtask

    // Random traffic with evictions and random memory behaviour
    task automatic test_random();
        int pool[$];
        memory.latency_min = 1;
        memory.latency_max = 40;
        memory.ar_ready_percent = 60;
        memory.aw_ready_percent = 60;
        memory.w_ready_percent = 70;
        dma.valid_percent = 70;
        dma.ready_percent = 70;
        set_ram_ways(1, "random one RAM way");
        load_window("random window");
        for (int i = 0; i < 96; i++) begin
            pool.push_back({12'(random_below(16)), 8'(random_below(16) * 16 + random_below(2))});
        end
        note("random traffic on 96 lines over 32 sets");
        fork
            traffic(0, 6000, pool, 45, 8, 3, 6);
            traffic(1, 6000, pool, 45, 8, 3, 6);
            dma_traffic(200, 10);
            begin
                cycles(2000);
                maintenance(MAINT_WRITE_BACK, 0, 20'h10000, "random write back");
                cycles(1000);
                maintenance(MAINT_CLEAN_INVALIDATE, 20'h00000, 20'h00300, "random clean and invalidate");
                for (int round = 0; round < 6; round++) begin
                    int first;
                    cycles(500);
                    first = {12'h800 + 12'(round), 8'(random_below(240))};
                    maintenance(MAINT_PRELOAD_LOCK, first, first + 15, "random preload");
                    cycles(300);
                    maintenance(MAINT_INVALIDATE, first, first + 15, "random unlock");
                end
            end
        join
        wait_idle("random traffic");
        check_window("random window read back");
        flush_and_check("random");
    endtask

    // Window reads and writes to every way, whatever its mode
    task automatic probe_window(int count);
        for (int i = 0; i < count; i++) begin
            bit [23:0] addr;
            bit [15:0] be;
            int port;
            addr = 24'hFFC000 + random_below(4) * 24'h1000 + random_below(256) * 16;
            be = random_be();
            port = random_below(2);
            void'(core_push(port, chance(50) && model.can_write(port, int'(addr[23:4]), be), addr, be, random_line()));
            cycles(5 + random_below(20));
        end
    endtask

    // Way conversion with dirty lines and fills in flight while both cores stream
    task automatic test_convert();
        int pool[$];
        int reads_before;
        int writes_before;
        core_request r;

        memory.latency_min = 20;
        memory.latency_max = 60;
        note("convert: dirty lines in every way of 64 sets");
        for (int set = 0; set < 64; set++) begin
            for (int way = 0; way < 4; way++) begin
                void'(core_push(way % 2, 1, line_address(12'h100 + way, set * 4), 16'hFFFF, random_line()));
                pool.push_back({12'h100 + way, 8'(set * 4)});
            end
            if (core0.requests.size() > 8) cycles(20);
        end
        wait_idle("dirty lines");
        for (int i = 0; i < 64; i++) begin
            pool.push_back({12'h180 + random_below(8), 8'(random_below(64) * 4)});
        end

        note("convert: ways 0 and 1 to RAM while both cores stream");
        fork
            traffic(0, 1200, pool, 40, 15, 2);
            traffic(1, 1200, pool, 40, 15, 2);
            begin
                cycles(100);
                dma_traffic(10, 0);
                fork
                    set_ram_ways(2, "two RAM ways");
                    probe_window(40);
                    dma_traffic(10, 30);
                join
                dma_traffic(20, 10);
                cycles(400);
                fork
                    set_ram_ways(1, "back to one RAM way");
                    probe_window(20);
                    dma_traffic(10, 30);
                join
                fork
                    set_ram_ways(3, "three RAM ways");
                    probe_window(40);
                join
            end
        join
        wait_idle("conversion traffic");
        check_window("window after conversions");

        note("convert: every way RAM, cacheable accesses are not allocated");
        set_ram_ways(4, "four RAM ways");
        for (int i = 0; i < 8; i++) begin
            bit [23:0] addr;
            addr = line_address(12'h100 + i % 4, i * 4);
            reads_before = memory.reads_total;
            void'(core0.read(addr));
            wait_idle("uncached read");
            void'(core1.read(addr));
            wait_idle("uncached read again");
            if (memory.reads_total - reads_before != 2) begin
                fail($sformatf("uncached reads of %06h made %0d fills, expected 2", addr, memory.reads_total - reads_before));
            end
            writes_before = memory.writes_total;
            r = core0.write(addr, 16'h0F0F, random_line());
            wait_idle("uncached write");
            // The write is answered once it is in its writeback entry, so its AW can come later
            for (int waited = 0; waited < 500 && memory.writes_total == writes_before; waited++) cycles(1);
            wait_memory_idle();
            if (memory.writes_total - writes_before != 1) begin
                fail($sformatf("uncached write of %06h made %0d writes, expected 1", addr, memory.writes_total - writes_before));
            end
            void'(core1.read(addr));
            wait_idle("read after uncached write");
        end
        fork
            traffic(0, 300, pool, 40, 30, 2);
            traffic(1, 300, pool, 40, 30, 2);
            dma_traffic(20, 0);
        join
        wait_idle("uncached traffic");

        note("convert: uncached reads and window accesses back to back on each core");
        for (int round = 0; round < 8; round++) begin
            for (int i = 0; i < 6; i++) begin
                void'(core_push(round % 2, 0, line_address(12'h140 + i, 8'(round * 8 + i)), 0, 0));
                void'(core_push(round % 2, i % 2, 24'hFFC000 + random_below(4) * 24'h1000 + random_below(256) * 16,
                                random_be(), random_line()));
            end
            void'(core_push(1 - round % 2, 0, line_address(12'h150 + round, 8'(round)), 0, 0));
            wait_idle("uncached and window mix");
            for (int i = 0; i < 4; i++) begin
                bit [23:0] addr;
                addr = line_address(12'h160 + i, 8'(round * 8 + i));
                void'(core_push(round % 2, 1, addr, random_be(), random_line()));
                void'(core_push(round % 2, 0, addr, 0, 0));
                void'(core_push(round % 2, 0, 24'hFFC000 + random_below(4) * 24'h1000 + random_below(256) * 16, 0, 0));
                void'(core_push(round % 2, 1, addr, random_be(), random_line()));
            end
            wait_idle("uncached writes then reads");
        end

        note("convert: back to cache while DMA bursts run");
        fork
            dma_traffic(20, 0, 63);
            set_ram_ways(0, "no RAM ways");
            traffic(0, 300, pool, 40, 0, 2);
        join
        wait_idle("after conversions");

        note("convert: a way leaves RAM while long DMA writes to it still run");
        set_ram_ways(1, "one RAM way");
        pool.delete();
        for (int i = 0; i < 256; i++) pool.push_back({12'h3A0 + 12'(i % 3), 8'(i)});
        memory.latency_min = 2;
        memory.latency_max = 10;
        dma.valid_percent = 10;
        dma.queue_burst(l2c_tb_bursts::window_fill(24'hFFC000));
        dma.queue_burst(l2c_tb_bursts::window_fill(24'hFFC800));
        while (dma.write_wait.size() == 0) cycles(1);
        fork
            set_ram_ways(0, "way 0 leaves RAM under DMA writes");
            traffic(0, 400, pool, 70, 0, 0);
            traffic(1, 400, pool, 70, 0, 0);
        join
        wait_idle("way left RAM");
        dma.valid_percent = 80;
        flush_and_check("convert");
        convert_preload_cases();
    endtask

    // Make lines dirty with known data
    task automatic dirty_lines(int lines[$]);
        foreach (lines[i]) begin
            void'(core_push(i % 2, 1, {lines[i][19:0], 4'h0}, 16'hFFFF, random_line()));
        end
        wait_idle("dirty lines");
    endtask

    function automatic int written_back(int line);
        return memory.aw_count.exists(line) ? memory.aw_count[line] : 0;
    endfunction

    function automatic int fetched(int line);
        return memory.ar_count.exists(line) ? memory.ar_count[line] : 0;
    endfunction

    // Is the line still in the cache? A read of it must not fetch
    task automatic expect_cached(int line, bit cached, string what);
        int earlier;
        earlier = fetched(line);
        void'(core0.read({line[19:0], 4'h0}));
        wait_idle(what);
        if ((fetched(line) == earlier) != cached) begin
            fail($sformatf("%s: line %05h %s", what, line, cached ? "was fetched again" : "was still cached"));
        end
    endtask

    // Maintenance commands, range edges, both walks, and commands during the tag clear
    task automatic test_maint();
        int lines[$];
        int earlier[int];
        int edge_first;
        int edge_last;
        logic [31:0] value;
        int pool[$];
        longint start;

        memory.latency_min = 4;
        memory.latency_max = 12;

        note("maint: write back over an address walk of 1,024 lines");
        edge_first = 20'h04010;
        edge_last = edge_first + 1023;
        lines = '{edge_first - 1, edge_first, edge_first + 1, edge_first + 517, edge_last - 1, edge_last, edge_last + 1};
        dirty_lines(lines);
        wait_memory_idle();
        foreach (lines[i]) earlier[lines[i]] = written_back(lines[i]);
        maintenance(MAINT_WRITE_BACK, edge_first, edge_last, "write back 1,024 lines");
        foreach (lines[i]) begin
            bit inside_range;
            inside_range = lines[i] >= edge_first && lines[i] <= edge_last;
            if ((written_back(lines[i]) - earlier[lines[i]]) != (inside_range ? 1 : 0)) begin
                fail($sformatf("write back: line %05h written %0d times", lines[i], written_back(lines[i]) - earlier[lines[i]]));
            end
        end
        foreach (lines[i]) expect_cached(lines[i], 1, "after write back");

        note("maint: clean and invalidate over a set walk of 1,025 lines");
        edge_first = 20'h08020;
        edge_last = edge_first + 1024;
        lines = '{edge_first - 1, edge_first, edge_first + 300, edge_last, edge_last + 1};
        dirty_lines(lines);
        wait_memory_idle();
        foreach (lines[i]) earlier[lines[i]] = written_back(lines[i]);
        maintenance(MAINT_CLEAN_INVALIDATE, edge_first, edge_last, "clean and invalidate 1,025 lines");
        foreach (lines[i]) begin
            bit inside_range;
            inside_range = lines[i] >= edge_first && lines[i] <= edge_last;
            if ((written_back(lines[i]) - earlier[lines[i]]) != (inside_range ? 1 : 0)) begin
                fail($sformatf("clean and invalidate: line %05h written %0d times", lines[i],
                               written_back(lines[i]) - earlier[lines[i]]));
            end
            expect_cached(lines[i], !inside_range, "after clean and invalidate");
        end

        note("maint: invalidate drops dirty data in range only");
        edge_first = 20'h0C100;
        edge_last = 20'h0C1FF;
        lines = '{edge_first - 1, edge_first, edge_first + 100, edge_last, edge_last + 1};
        dirty_lines(lines);
        wait_memory_idle();
        foreach (lines[i]) earlier[lines[i]] = written_back(lines[i]);
        maintenance(MAINT_INVALIDATE, edge_first, edge_last, "invalidate 256 lines");
        foreach (lines[i]) begin
            if (lines[i] >= edge_first && lines[i] <= edge_last) begin
                model.settle_from_memory(lines[i]);
            end
            if (written_back(lines[i]) != earlier[lines[i]]) fail($sformatf("invalidate wrote back line %05h", lines[i]));
        end
        foreach (lines[i]) expect_cached(lines[i], !(lines[i] >= edge_first && lines[i] <= edge_last), "after invalidate");

        note("maint: invalidate over a set walk of the whole space");
        lines = '{20'h00001, 20'h7FFFF, LAST_CACHEABLE_LINE};
        dirty_lines(lines);
        wait_memory_idle();
        maintenance(MAINT_INVALIDATE, 0, 20'hFFFFF, "invalidate everything");
        foreach (model.lines[line]) begin
            if (!model.is_window(line)) model.settle_from_memory(line);
        end
        foreach (lines[i]) expect_cached(lines[i], 0, "after invalidating everything");

        note("maint: empty range, and a range in the window");
        lines = '{20'h01234, 20'h01235};
        dirty_lines(lines);
        wait_memory_idle();
        foreach (lines[i]) earlier[lines[i]] = written_back(lines[i]);
        maintenance(MAINT_CLEAN_INVALIDATE, 20'h01235, 20'h01234, "empty range");
        maintenance(MAINT_CLEAN_INVALIDATE, 20'hFFC00, 20'hFFFFF, "window range");
        foreach (lines[i]) begin
            if (written_back(lines[i]) != earlier[lines[i]]) fail($sformatf("empty range wrote back line %05h", lines[i]));
            expect_cached(lines[i], 1, "after an empty range");
        end

        note("maint: preload and lock, then thrash the sets");
        lines.delete();
        for (int i = 0; i < 6; i++) lines.push_back({12'h321, 8'h50 + 8'(i)});
        memory.latency_min = 120;
        memory.latency_max = 160;
        maintenance(MAINT_PRELOAD_LOCK, {12'h321, 8'h50}, {12'h321, 8'h55}, "preload six lines");
        if (memory.outstanding() != 0) fail("preload reported done with its fills outstanding");
        memory.latency_min = 4;
        memory.latency_max = 12;
        foreach (lines[i]) begin
            if (fetched(lines[i]) != 1) fail($sformatf("preload fetched line %05h %0d times", lines[i], fetched(lines[i])));
        end
        for (int round = 0; round < 3; round++) begin
            for (int i = 0; i < 6; i++) begin
                for (int tag = 0; tag < 5; tag++) begin
                    void'(core_push(tag % 2, tag == 2, line_address(12'h400 + tag + round * 5, 8'h50 + i), 16'hFFFF,
                                    random_line()));
                end
            end
            wait_idle("thrash");
        end
        foreach (lines[i]) expect_cached(lines[i], 1, "locked line after thrashing");

        note("maint: a set with every way locked is not allocated");
        maintenance(MAINT_PRELOAD_LOCK, {12'h322, 8'h50}, {12'h322, 8'h50}, "preload a second way");
        maintenance(MAINT_PRELOAD_LOCK, {12'h323, 8'h50}, {12'h323, 8'h50}, "preload a third way");
        maintenance(MAINT_PRELOAD_LOCK, {12'h324, 8'h50}, {12'h324, 8'h50}, "preload a fourth way");
        maintenance(MAINT_PRELOAD_LOCK, {12'h325, 8'h50}, {12'h325, 8'h50}, "preload with no way left");
        expect_cached({12'h325, 8'h50}, 0, "line with no eligible way");
        void'(core0.write(line_address(12'h326, 8'h50), 16'h00FF, random_line()));
        void'(core1.read(line_address(12'h326, 8'h50)));
        wait_idle("uncached write and read");
        expect_cached({12'h326, 8'h50}, 0, "uncached line");

        // Hits in other sets behind an uncached write wait for its response only, never for its B.
        // Earlier writes with their B held keep the lower entries busy, so that every entry is used.
        note("maint: hits right behind an uncached write in each writeback entry, with the B held");
        memory.latency_min = 200;
        memory.latency_max = 200;
        for (int busy = 0; busy < buffer_entries; busy++) begin
            core_request requests[4];
            for (int i = 0; i < busy; i++) begin
                void'(core0.write(line_address(12'h330 + i, 8'h50), 16'hF000, random_line()));
            end
            wait_idle("uncached writes ahead");
            requests[0] = core0.write(line_address(12'h326, 8'h50), 16'h0FF0, random_line());
            for (int i = 1; i < 4; i++) begin
                requests[i] = core0.read(line_address(12'h321, 8'h50 + i));
            end
            wait_idle("hits behind an uncached write");
            for (int i = 1; i < 4; i++) begin
                longint start;
                start = requests[i].accept_cycle;
                if (requests[i - 1].response_cycle > start) start = requests[i - 1].response_cycle;
                if (requests[i].response_cycle - start > 7) begin
                    fail($sformatf("hit %0d behind an uncached write (%0d entries busy) answered %0d cycles after it could go",
                                   i, busy, requests[i].response_cycle - start));
                end
            end
            wait_memory_idle();
        end
        memory.latency_min = 4;
        memory.latency_max = 12;
        maintenance(MAINT_INVALIDATE, {12'h321, 8'h00}, {12'h326, 8'hFF}, "unlock");
        for (int tag = 12'h321; tag <= 12'h325; tag++) begin
            for (int set = 8'h50; set < 8'h56; set++) model.settle_from_memory({12'(tag), 8'(set)});
        end

        note("maint: refused commands and range writes");
        reg_write(REG_MAINT_START, 0);
        reg_write(REG_MAINT_END, LAST_CACHEABLE_LINE << 4);
        reg_write(REG_MAINT_CMD, MAINT_WRITE_BACK);
        reg_write(REG_MAINT_CMD, MAINT_WRITE_BACK, STATUS_ERROR);
        reg_write(REG_MODE, 1);
        reg_write(REG_MODE, 1, STATUS_ERROR);
        reg_write(REG_MAINT_START, 32'h10, STATUS_OK);
        wait_command("queued commands");
        reg_write(REG_MODE, 2);
        reg_write(REG_MAINT_CMD, MAINT_WRITE_BACK);
        reg_write(REG_MAINT_START, 32'h20, STATUS_ERROR);
        reg_write(REG_MAINT_END, 32'h20, STATUS_ERROR);
        reg_write(REG_MAINT_CMD, MAINT_WRITE_BACK, STATUS_ERROR);
        wait_command("maintenance queued behind a conversion");
        reg_expect(REG_MAINT_START, 32'h10, '1, "MAINT_START after refused writes");
        reg_expect(REG_STATUS, 32'h21, '1, "status after the queued commands");
        ram_ways = 2;
        for (int way = 0; way < 2; way++) begin
            string why;
            model.begin_way_change(way, WAY_RAM);
            if (model.end_way_change(way, 0, cycle_now(), why) != 0) fail(why);
        end
        set_ram_ways(0, "no RAM ways");

        note("maint: an address walk parks on lines in the fill and writeback buffers");
        for (int round = 0; round < 4; round++) begin
            int victim;
            int missing;
            victim = {12'h6C0, 8'h70 + 8'(round)};
            missing = {12'h6D0, 8'h74 + 8'(round)};
            void'(core0.write({victim[19:0], 4'h0}, 16'hFFFF, random_line()));
            wait_idle("victim dirty");
            memory.latency_min = 250;
            memory.latency_max = 300;
            if (round == 3) memory.read_error_lines[missing] = 3;
            for (int tag = 1; tag <= 4; tag++) void'(core1.read({12'h6C0 + 12'(tag), 8'h70 + 8'(round), 4'h0}));
            void'(core0.read({missing[19:0], 4'h0}));
            // The victim choice is free, so the wait for the eviction is bounded
            for (int waited = 0; waited < 2000 && !memory.lines_in_write.exists(victim); waited++) cycles(1);
            maintenance(round[0] ? MAINT_CLEAN_INVALIDATE : MAINT_WRITE_BACK, victim - 8, missing + 8,
                        "walk over buffered lines");
            if (memory.lines_in_write.exists(victim)) fail("walk done while a writeback in its range waits for B");
            wait_idle("walk over buffered lines");
            memory.latency_min = 4;
            memory.latency_max = 12;
            if (round == 3) reg_write(REG_IRQ_STATUS, 32'h2);
        end

        note("maint: done interrupt and the walk waiting for buffers");
        reg_write(REG_IRQ_ENABLE, 4'hF);
        lines.delete();
        for (int i = 0; i < 64; i++) lines.push_back({12'h600 + 12'(i % 4), 8'(i * 4)});
        dirty_lines(lines);
        for (int i = 0; i < 64; i++) pool.push_back({12'h640 + 12'(random_below(8)), 8'(random_below(64) * 4)});
        memory.latency_min = 20;
        memory.latency_max = 50;
        fork
            traffic(0, 400, pool, 50, 0, 1);
            traffic(1, 400, pool, 50, 0, 1);
            begin
                cycles(50);
                maintenance(MAINT_CLEAN_INVALIDATE, 0, LAST_CACHEABLE_LINE, "set walk under traffic");
                foreach (lines[i]) begin
                    bit [127:0] expected;
                    bit [15:0] known;
                    expected = model.final_value(lines[i], known);
                    if (memory.lines_in_write.exists(lines[i])) begin
                        fail($sformatf("maintenance done before the B response of line %05h", lines[i]));
                    end
                    if (model.memory_read(model.memory_line(lines[i])) != expected) begin
                        fail($sformatf("set walk left line %05h unwritten", lines[i]));
                    end
                end
            end
        join
        wait_idle("walk under traffic");
        reg_read(REG_IRQ_STATUS, value);
        if (!value[3]) fail($sformatf("IRQ_STATUS %08h without MAINT_DONE", value));
        cycles(2);
        if (!core_irq) fail("core_irq low with MAINT_DONE pending and enabled");
        reg_write(REG_IRQ_STATUS, 32'h8);
        reg_write(REG_IRQ_ENABLE, 4'h7);
        cycles(3);
        if (core_irq) fail("core_irq high after clearing MAINT_DONE");

        note("maint: a command and a mode write in the first cycles after reset");
        flush_and_check("maint before reset");
        dirty_lines('{20'h02000, 20'h02001});
        pulse_resets(1, 0);
        reg_write_after_reset(REG_MAINT_START, 0);
        reg_write(REG_MAINT_END, LAST_CACHEABLE_LINE << 4);
        reg_read(REG_STATUS, value);
        if (value[0]) note("maint: the tag clear ended before the command arrived");
        if (value != 0 && value != 1) fail($sformatf("L2_STATUS %08h around the tag clear", value));
        reg_write(REG_MAINT_CMD, MAINT_CLEAN_INVALIDATE);
        wait_ready("after reset with a command");
        wait_command("command after reset");
        pulse_resets(1, 0);
        start = cycle_now();
        model.begin_way_change(0, WAY_RAM);
        model.begin_way_change(1, WAY_RAM);
        reg_write_after_reset(REG_MODE, 2);
        wait_ready("after reset with a mode write");
        wait_command("mode written during the clear");
        reg_expect(REG_STATUS, 32'h21, '1, "status after a mode write during the clear");
        for (int way = 0; way < 2; way++) begin
            string why;
            if (model.end_way_change(way, start, cycle_now(), why) != 0) fail(why);
        end
        ram_ways = 2;
        wait_memory_idle();
        if (memory.write_errors_sent != 0) fail("bench: unexpected write errors");
        set_ram_ways(0, "no RAM ways");
        flush_and_check("maint");
        answer_latency_cases();
        fresh_clear_cases();
        fresh_older_cases();
        maint_lockout_cases();
        shared_entry_cases();
    endtask

    // DMA bursts of every kind, with responses by address and way state
    task automatic test_dma();
        dma_burst b;
        int pool[$];

        set_ram_ways(2, "two RAM ways");
        note("dma: load ways 0 and 1 with 256-beat bursts");
        load_window("dma window");

        note("dma: fixed bursts, wrapping bursts, narrow and unaligned transfers");
        for (int size = 0; size < 4; size++) begin
            for (int len = 2; len <= 16; len = len * 2) begin
                bit [23:0] addr;
                addr = 24'hFFC100 + size * 24'h100 + len * 16 + (1 << size);
                b = l2c_tb_bursts::make(1, len % 16, addr, len - 1, size, 2);
                if (l2c_tb_bursts::try_reserve(b)) dma.queue_burst(b);
                dma.queue_burst(l2c_tb_bursts::make(0, (len + 1) % 16, addr & ~24'((len << size) - 1), len - 1, size, 2));
            end
            b = l2c_tb_bursts::make(1, 3, 24'hFFD200 + size * 16 + 1, 5, size, 0);
            if (l2c_tb_bursts::try_reserve(b)) dma.queue_burst(b);
            dma.queue_burst(l2c_tb_bursts::make(0, 4, 24'hFFD200 + size * 16 + 1, 3, size, 0));
            b = l2c_tb_bursts::make(1, 5, 24'hFFC7F0 + 3, 20, size, 1);
            if (l2c_tb_bursts::try_reserve(b)) dma.queue_burst(b);
            dma.queue_burst(l2c_tb_bursts::make(0, 6, 24'hFFC7F0 + 1, 20, size, 1));
            wait_idle("burst kinds");
        end

        note("dma: DECERR outside the window, SLVERR on cache ways and bad bursts");
        dma.queue_burst(l2c_tb_bursts::make(1, 1, 24'h000100, 3, 3, 1));
        dma.queue_burst(l2c_tb_bursts::make(0, 2, 24'hFFBFF0, 1, 3, 1));
        dma.queue_burst(l2c_tb_bursts::make(0, 3, 24'h123456, 0, 0, 1));
        dma.queue_burst(l2c_tb_bursts::make(1, 4, 24'hFFE000, 7, 3, 1));
        dma.queue_burst(l2c_tb_bursts::make(0, 5, 24'hFFF800, 255, 3, 1));
        dma.queue_burst(l2c_tb_bursts::make(0, 6, 24'hFFC000, 3, 3, 3));
        dma.queue_burst(l2c_tb_bursts::make(0, 7, 24'hFFC000, 4, 3, 2));
        dma.queue_burst(l2c_tb_bursts::make(1, 8, 24'hFFC000, 2, 3, 2));
        b = l2c_tb_bursts::make(0, 9, 24'hFFC000, 1, 4, 1);
        dma.queue_burst(b);
        wait_idle("error bursts");
        if (dma.decerr_count < 3) fail($sformatf("%0d DECERR responses, expected 3", dma.decerr_count));

        note("dma: reads and writes queued together at full rate");
        dma.valid_percent = 100;
        dma.ready_percent = 100;
        for (int i = 0; i < 160; i++) begin
            dma.queue_burst(l2c_tb_bursts::random_burst(ram_ways, 5, 3));
            while (dma.pending() > 6) cycles(1);
        end
        wait_idle("full rate DMA");
        dma.valid_percent = 80;
        dma.ready_percent = 70;

        note("dma: random bursts against core window and cacheable traffic");
        for (int i = 0; i < 40; i++) pool.push_back({12'(random_below(8)), 8'(random_below(256))});
        fork
            dma_traffic(150, 15, 40);
            traffic(0, 600, pool, 40, 40, 2);
            traffic(1, 600, pool, 40, 40, 2);
        join
        wait_idle("dma against cores");
        check_window("dma window read back");
        note($sformatf("dma: %0d bursts, %0d OKAY, %0d SLVERR, %0d DECERR", dma.bursts_done, dma.okay_count,
                       dma.slverr_count, dma.decerr_count));
        flush_and_check("dma");
        dma_queue_behind_cores();
    endtask

    // Frames through the ring node
    task automatic test_ring();
        ring_frame_t sent[$];
        ring_frame_t frame;
        ring_frame_t busy_frame;
        bit found;
        logic [31:0] value;
        logic [31:0] id_value;
        int responses;
        int forwarded;
        int pool[$];

        reg_read(REG_ID, id_value);

        note("ring: requests with hop counts are forwarded with one hop less");
        for (int i = 0; i < 12; i++) begin
            ring_frame_t f;
            int hops;
            hops = (i == 0) ? 63 : 1 + random_below(62);
            f.header = {(i % 2) ? 2'b10 : 2'b01, 6'(hops), 8'($urandom)};
            f.data = $urandom;
            sent.push_back(f);
        end
        for (int i = 0; i < 4; i++) begin
            ring_frame_t f;
            f.header = {2'b11, 2'(random_below(3)), 4'h0, 8'($urandom)};
            f.data = $urandom;
            sent.push_back(f);
            f.header = {2'b00, 14'($urandom)};
            f.data = $urandom;
            sent.push_back(f);
        end
        ring.frames.delete();
        foreach (sent[i]) begin
            ring.send_frame(sent[i].header[15:14], sent[i].header[13:8], sent[i].header[7:0], sent[i].data);
            if (i % 4 == 3) ring.send_idle(random_below(3));
        end
        foreach (sent[i]) begin
            logic [15:0] expected;
            expected = sent[i].header;
            if (expected[15:14] == 2'b01 || expected[15:14] == 2'b10) expected[13:8] = expected[13:8] - 1;
            ring.next_frame(frame, found);
            if (!found) begin
                fail($sformatf("ring: forwarded frame %0d missing", i));
                break;
            end
            if (frame.header != expected || frame.data != sent[i].data) begin
                fail($sformatf("ring: forwarded frame %0d is %04h %08h, expected %04h %08h", i, frame.header, frame.data,
                               expected, sent[i].data));
            end
        end

        note("ring: a response meets frames passing through");
        for (int gap = 0; gap < 4; gap++) begin
            ring.frames.delete();
            ring.send_frame(2'b01, 0, REG_ID, 0);
            ring.send_idle(gap * 3);
            for (int i = 0; i < 8; i++) ring.send_frame(2'b10, 5, 8'h40 + i, 32'hC0DE_0000 + i);
            responses = 0;
            forwarded = 0;
            for (int i = 0; i < 9; i++) begin
                ring.next_frame(frame, found);
                if (!found) begin
                    fail("ring: frames lost around a response");
                    break;
                end
                if (frame.header[15:14] == 2'b11) begin
                    responses++;
                    if (frame.header != {2'b11, 2'b00, 4'h0, 8'(REG_ID)} || frame.data != id_value) begin
                        fail($sformatf("ring: response %04h %08h", frame.header, frame.data));
                    end
                end else begin
                    if (frame.header != {2'b10, 6'd4, 8'h40 + 8'(forwarded)} || frame.data != 32'hC0DE_0000 + forwarded) begin
                        fail($sformatf("ring: forwarded frame %04h %08h out of order", frame.header, frame.data));
                    end
                    forwarded++;
                end
            end
            if (responses != 1) fail($sformatf("ring: %0d responses to one request", responses));
        end

        note("ring: a second request while one is in service gets BUSY");
        ring.frames.delete();
        ring.send_frame(2'b01, 0, REG_STATUS, 0);
        ring.send_frame(2'b01, 0, REG_ID, 32'hFFFF_FFFF);
        ring.next_frame(busy_frame, found);
        ring.next_frame(frame, found);
        if (busy_frame.header != {2'b11, 2'b10, 4'h0, 8'(REG_ID)} || busy_frame.data != 0) begin
            fail($sformatf("ring: BUSY frame is %04h %08h", busy_frame.header, busy_frame.data));
        end
        if (!found || frame.header != {2'b11, 2'b00, 4'h0, 8'(REG_STATUS)} || frame.data != 1) begin
            fail($sformatf("ring: status response is %04h %08h", frame.header, frame.data));
        end

        note("ring: a frame cut short is dropped");
        ring.frames.delete();
        ring.send_valid.push_back(1);
        ring.send_flit.push_back({2'b10, 6'd0, 8'(REG_MEM_BASE)});
        ring.send_valid.push_back(1);
        ring.send_flit.push_back(16'h0000);
        ring.send_idle(6);
        ring.next_frame(frame, found, 40);
        if (found) fail($sformatf("ring: a cut frame was answered with %04h", frame.header));
        reg_expect(REG_MEM_BASE, 32'h80, '1, "MEM_BASE after a cut frame");

        note("ring: requests while clk_l2 is in reset get ERROR, forwarding goes on");
        rst_l2_n = 0;
        model.reset_l2();
        ram_ways = 0;
        ring_cycles(10);
        for (int i = 0; i < 3; i++) begin
            ring.frames.delete();
            ring.send_frame(2'b01, 0, REG_ID, 32'h1234_5678);
            ring.send_frame(2'b10, 2, REG_MODE, 32'h3);
            ring.next_frame(frame, found);
            if (!found || frame.header != {2'b11, 2'b01, 4'h0, 8'(REG_ID)} || frame.data != 0) begin
                fail($sformatf("ring: request during clk_l2 reset answered %04h %08h", frame.header, frame.data));
            end
            ring.next_frame(frame, found);
            if (!found || frame.header != {2'b10, 6'd1, 8'(REG_MODE)} || frame.data != 3) begin
                fail($sformatf("ring: forwarding during clk_l2 reset gave %04h %08h", frame.header, frame.data));
            end
        end
        rst_l2_n = 1;
        wait_ready("after the ring test reset");

        note("ring: read and write every register");
        for (int i = 0; i < 8; i++) begin
            logic [31:0] pattern;
            pattern = $urandom;
            reg_write(REG_MAINT_START, pattern);
            reg_expect(REG_MAINT_START, pattern & 32'h00FF_FFF0, '1, "MAINT_START");
            pattern = $urandom;
            reg_write(REG_MAINT_END, pattern);
            reg_expect(REG_MAINT_END, pattern & 32'h00FF_FFF0, '1, "MAINT_END");
            pattern = $urandom;
            reg_write(REG_IRQ_ENABLE, pattern);
            reg_expect(REG_IRQ_ENABLE, pattern & 32'hF, '1, "IRQ_ENABLE");
        end
        reg_write(REG_IRQ_ENABLE, 7);
        reg_write(REG_MAINT_START, 0);
        reg_write(REG_MAINT_END, 0);

        note("ring: interrupt enable gates core_irq");
        reg_write(REG_MAINT_CMD, MAINT_WRITE_BACK);
        wait_command("empty write back");
        reg_expect(REG_IRQ_STATUS, 32'h8, '1, "MAINT_DONE after a command");
        cycles(3);
        if (core_irq) fail("core_irq high with MAINT_DONE disabled");
        reg_write(REG_IRQ_ENABLE, 32'hF);
        cycles(3);
        if (!core_irq) fail("core_irq low with MAINT_DONE enabled");
        reg_write(REG_IRQ_ENABLE, 32'h7);
        cycles(3);
        if (core_irq) fail("core_irq high after disabling MAINT_DONE");
        reg_write(REG_IRQ_STATUS, 32'h8);
        reg_expect(REG_IRQ_STATUS, 0, '1, "IRQ_STATUS after clearing");
        reg_expect(REG_MAINT_CMD, MAINT_WRITE_BACK, '1, "MAINT_CMD read back");

        note("ring: MEM_BASE moves the memory master");
        for (int i = 0; i < 24; i++) pool.push_back({12'(random_below(6)), 8'(random_below(32))});
        foreach (pool[i]) void'(core_push(pool[i] % 2, 1, {pool[i][19:0], 4'h0}, 16'hFFFF, random_line()));
        flush_and_check("before MEM_BASE");
        model.lines.delete();
        reg_write(REG_MEM_BASE, 32'h42);
        model.mem_base = 8'h42;
        fork
            traffic(0, 150, pool, 50, 0, 1);
            traffic(1, 150, pool, 50, 0, 1);
        join
        flush_and_check("MEM_BASE 42");
        model.lines.delete();
        reg_write(REG_MEM_BASE, 32'h80);
        model.mem_base = 8'h80;
        reg_expect(REG_MEM_BASE, 32'h80, '1, "MEM_BASE restored");
        traffic(0, 50, pool, 50, 0, 1);
        flush_and_check("ring");
        cut_frame_cases();
    endtask

    // Tag parity upsets injected in the tag macro model
    int parity_count = 0;
    int macro_of_instance[int];

    task automatic inject(int line, bit by_tag, bit [15:0] mask, string what);
        upset_row = line & 8'hFF;
        upset_tag = (line >> 8) & 12'hFFF;
        upset_by_tag = by_tag;
        upset_mask = mask;
        upset_done = 0;
        upset_pending = 1;
        cycles(3);
        if (!upset_done) begin
            upset_pending = 0;
            fail($sformatf("%s: no entry for line %05h in the tag macros", what, line));
        end
    endtask

    // Check the log of one parity report
    task automatic expect_parity_report(int set, string what);
        logic [31:0] value;
        int half;
        int macro;
        parity_count++;
        reg_read(REG_PARITY_LOG, value);
        if (!value[31] || value[7:0] != 8'(set) || value[23:16] != 8'(parity_count)) begin
            fail($sformatf("%s: PARITY_LOG %08h, expected set %02h and count %0d", what, value, set, parity_count));
        end
        half = upset_half;
        macro = (value[9:8] - half) / 2;
        if (value[8] != half[0]) begin
            fail($sformatf("%s: PARITY_LOG way %0d for an upset in bits %0d of a tag macro", what, value[9:8], half * 16));
        end else if (macro_of_instance.exists(upset_macro) && macro_of_instance[upset_macro] != macro) begin
            fail($sformatf("%s: PARITY_LOG way %0d from the other tag macro", what, value[9:8]));
        end
        macro_of_instance[upset_macro] = macro;
        reg_read(REG_IRQ_STATUS, value);
        if (!value[0]) fail($sformatf("%s: IRQ_STATUS %08h without PARITY", what, value));
        if (!core_irq) fail($sformatf("%s: core_irq low after a parity error", what));
        reg_write(REG_IRQ_STATUS, 32'h1);
        cycles(3);
        if (core_irq) fail($sformatf("%s: core_irq high after clearing PARITY", what));
    endtask

    task automatic test_parity();
        int kinds[6] = '{13, 12, 14, 3, 15, 12};
        string names[6] = '{"dirty bit", "valid bit", "lock bit", "tag bit", "parity bit", "valid bit of a free entry"};
        int line;
        int other;
        int ar_before;
        int aw_before[int];
        core_request r;
        core_request r0;
        core_request r1;

        memory.latency_min = 4;
        memory.latency_max = 10;
        for (int k = 0; k < 6; k++) begin
            int set;
            set = 8'h20 + k * 8;
            line = {12'h5A0 + 12'(k), 8'(set)};
            other = line ^ ((1 << kinds[k]) << 8);
            note($sformatf("parity: upset on the %s of line %05h", names[k], line));
            if (k == 1 || k == 2 || k == 5) begin
                void'(core0.read({line[19:0], 4'h0}));
            end else begin
                void'(core0.write({line[19:0], 4'h0}, 16'hFFFF, random_line()));
            end
            wait_idle("parity line loaded");
            wait_memory_idle();
            aw_before[line] = written_back(line);
            aw_before[other] = written_back(other);
            inject(line, k != 5, 16'(1) << kinds[k], names[k]);
            model.allow_parity_error(set, cycle_now(), cycle_now() + 100);
            r = core0.read({line[19:0], 4'h0});
            r.expect_error = 1;
            wait_idle("parity read");
            expect_parity_report(set, names[k]);
            model.close_parity_window(set, cycle_now());
            model.settle_from_memory(line);
            ar_before = fetched(line);
            r = core1.read({line[19:0], 4'h0});
            r.expect_error = 0;
            wait_idle("parity read again");
            if ((fetched(line) != ar_before) != (k != 5)) begin
                fail($sformatf("%s: line %05h fetched %0d times after the report", names[k], line, fetched(line) - ar_before));
            end
            wait_memory_idle();
            if (written_back(line) != aw_before[line] || written_back(other) != aw_before[other]) begin
                fail($sformatf("%s: the bad entry was written back", names[k]));
            end
        end

        note("parity: both cores look up the set of a bad entry");
        for (int offset = 0; offset <= 2; offset++) begin
            int set;
            set = 8'h90 + offset;
            line = {12'h5B0, 8'(set)};
            other = {12'h5B1, 8'(set)};
            void'(core0.write({line[19:0], 4'h0}, 16'hFFFF, random_line()));
            void'(core1.read({other[19:0], 4'h0}));
            wait_idle("parity pair loaded");
            inject(line, 1, 16'h2000, "pair");
            model.allow_parity_error(set, cycle_now(), cycle_now() + 100);
            pair(0, {line[19:0], 4'h0}, 0, 0, {other[19:0], 4'h0}, 0, offset, r0, r1);
            if (r0.error + r1.error != 1 || (r0.accept_cycle <= r1.accept_cycle) != r0.error) begin
                fail($sformatf("parity pair at offset %0d: errors %0d and %0d, accepted at %0d and %0d", offset, r0.error,
                               r1.error, r0.accept_cycle, r1.accept_cycle));
            end
            expect_parity_report(set, "pair");
            model.close_parity_window(set, cycle_now());
            model.settle_from_memory(line);
        end

        note("parity: both lanes report in one cycle, lane 1 is logged last");
        begin
            logic [31:0] value;
            line = {12'h5D0, 8'hC1};
            other = {12'h5D1, 8'hC3};
            void'(core0.read({line[19:0], 4'h0}));
            void'(core1.read({other[19:0], 4'h0}));
            wait_idle("two sets loaded");
            inject(line, 1, 16'h2000, "lane 0");
            inject(other, 1, 16'h2000, "lane 1");
            model.allow_parity_error(8'hC1, cycle_now(), cycle_now() + 100);
            model.allow_parity_error(8'hC3, cycle_now(), cycle_now() + 100);
            pair(0, {line[19:0], 4'h0}, 0, 0, {other[19:0], 4'h0}, 0, 0, r0, r1);
            if (!r0.error || !r1.error) fail("two lanes on two bad sets: both accesses must fail");
            parity_count++;
            expect_parity_report(8'hC3, "two lanes");
            model.close_parity_window(8'hC1, cycle_now());
            model.close_parity_window(8'hC3, cycle_now());
        end

        note("parity: the report count saturates at 255");
        begin
            logic [31:0] value;
            line = {12'h5E0, 8'hD0};
            for (int i = parity_count; i < 258; i++) begin
                void'(core0.read({line[19:0], 4'h0}));
                wait_idle("saturation line loaded");
                inject(line, 1, 16'h4000, "saturation");
                model.allow_parity_error(8'hD0, cycle_now(), cycle_now() + 100);
                r = core1.read({line[19:0], 4'h0});
                r.expect_error = 1;
                wait_idle("saturation read");
                model.close_parity_window(8'hD0, cycle_now());
            end
            reg_read(REG_PARITY_LOG, value);
            if (value[23:16] != 8'd255 || !value[31] || value[7:0] != 8'hD0) begin
                fail($sformatf("PARITY_LOG %08h after more than 255 reports", value));
            end
            parity_count = 254;
            reg_write(REG_IRQ_STATUS, 32'h1);
        end

        note("parity: a maintenance walk finds the bad entry");
        line = {12'h5C0, 8'hB0};
        void'(core0.write({line[19:0], 4'h0}, 16'hFFFF, random_line()));
        wait_idle("walk line loaded");
        wait_memory_idle();
        aw_before[line] = written_back(line);
        inject(line, 1, 16'h0800, "walk");
        maintenance(MAINT_WRITE_BACK, line - 4, line + 4, "walk over a bad entry");
        expect_parity_report(8'hB0, "walk");
        if (written_back(line) != aw_before[line]) fail("walk: the bad entry was written back");
        model.settle_from_memory(line);
        r = core1.read({line[19:0], 4'h0});
        r.expect_error = 0;
        wait_idle("read after the walk");
        flush_and_check("parity");
    endtask

    // Error responses of the external memory
    task automatic expect_memory_error(int line, bit write, string what);
        logic [31:0] value;
        reg_read(REG_MEM_ERROR_LOG, value);
        if (!value[31] || value[30:29] != 2'b10 || value[23:4] != 20'(line) || value[0] != write) begin
            fail($sformatf("%s: MEM_ERROR_LOG %08h for line %05h", what, value, line));
        end
        reg_read(REG_IRQ_STATUS, value);
        if (!value[write ? 2 : 1]) fail($sformatf("%s: IRQ_STATUS %08h", what, value));
        if (!core_irq) fail($sformatf("%s: core_irq low", what));
        reg_write(REG_IRQ_STATUS, 32'h6);
        cycles(3);
        if (core_irq) fail($sformatf("%s: core_irq high after clearing", what));
    endtask

    task automatic test_memerr();
        int line;
        core_request r;
        core_request waiting[$];
        int pool[$];

        memory.latency_min = 30;
        memory.latency_max = 30;
        for (int beats = 1; beats <= 3; beats++) begin
            line = {12'h610 + 12'(beats), 8'h10 + 8'(beats)};
            note($sformatf("memerr: read miss with SLVERR on beats %0d", beats));
            memory.read_error_lines[line] = beats;
            r = core0.read({line[19:0], 4'h0});
            r.expect_error = 1;
            wait_idle("read error");
            expect_memory_error(line, 0, "read error");
            r = core0.read({line[19:0], 4'h0});
            r.expect_error = 0;
            wait_idle("read after read error");
        end

        note("memerr: every request waiting for a failed fill gets an error");
        line = {12'h620, 8'h31};
        memory.read_error_lines[line] = 2;
        r = core0.read({line[19:0], 4'h0});
        r.expect_error = 1;
        waiting.push_back(r);
        cycles(4);
        r = core1.read({line[19:0], 4'h0});
        r.expect_error = 1;
        waiting.push_back(r);
        void'(core1.write({line[19:0], 4'h0}, 16'h0FF0, random_line()));
        void'(core0.write({line[19:0], 4'h0}, 16'hF00F, random_line()));
        wait_idle("waiting requests");
        expect_memory_error(line, 0, "fill error with waiting requests");
        r = core1.read({line[19:0], 4'h0});
        wait_idle("read after fill error");

        note("memerr: write miss with a failed fill is dropped");
        line = {12'h621, 8'h32};
        memory.read_error_lines[line] = 3;
        r = core0.write({line[19:0], 4'h0}, 16'hFFFF, random_line());
        r.expect_error = 1;
        wait_idle("write miss error");
        expect_memory_error(line, 0, "write miss error");
        void'(core1.read({line[19:0], 4'h0}));
        wait_idle("read after dropped write");

        note("memerr: writeback with SLVERR by maintenance and by eviction");
        line = {12'h630, 8'h40};
        void'(core0.write({line[19:0], 4'h0}, 16'hFFFF, random_line()));
        wait_idle("dirty line");
        memory.write_error_lines[line] = 1;
        maintenance(MAINT_WRITE_BACK, line, line, "write back into an error");
        expect_memory_error(line, 1, "maintenance write error");
        line = {12'h640, 8'h41};
        void'(core0.write({line[19:0], 4'h0}, 16'hFFFF, random_line()));
        wait_idle("dirty line");
        memory.write_error_lines[line] = 1;
        for (int tag = 1; tag <= 6; tag++) void'(core1.read({12'h640 + 12'(tag), 8'h41, 4'h0}));
        wait_idle("eviction");
        wait_memory_idle();
        expect_memory_error(line, 1, "eviction write error");

        note("memerr: preload with a failed fill leaves the line out");
        line = {12'h650, 8'h50};
        memory.read_error_lines[line] = 1;
        maintenance(MAINT_PRELOAD_LOCK, line, line, "preload into an error");
        expect_memory_error(line, 0, "preload error");
        expect_cached(line, 0, "line after a failed preload");
        maintenance(MAINT_INVALIDATE, line, line, "unlock");

        // A walk parked on another request's failed fill goes on to its next line
        note("memerr: preload parked on a core's failed fill leaves that line out");
        line = {12'h658, 8'h58};
        memory.latency_min = 300;
        memory.latency_max = 300;
        memory.read_error_lines[line] = 2;
        r = core0.read({line[19:0], 4'h0});
        r.expect_error = 1;
        cycles(20);
        if (fetched(line) != 1) fail($sformatf("no AR of line %05h before the preload", line));
        maintenance(MAINT_PRELOAD_LOCK, line, line + 1, "preload over a failing fill");
        if (!r.done) fail("preload done before the failed fill that it waited for");
        wait_idle("preload over a failing fill");
        if (fetched(line) != 1) fail($sformatf("preload fetched line %05h after its fill failed", line));
        if (fetched(line + 1) != 1) fail($sformatf("preload fetched line %05h %0d times", line + 1, fetched(line + 1)));
        expect_memory_error(line, 0, "preload over a failing fill");
        memory.latency_min = 30;
        memory.latency_max = 30;
        expect_cached(line, 0, "line left out by the preload");
        maintenance(MAINT_INVALIDATE, line, line + 1, "unlock");

        note("memerr: error on the third of four concurrent preload fills");
        memory.latency_min = 10;
        memory.latency_max = 40;
        for (int round = 0; round < 4; round++) begin
            line = {12'h660 + 12'(round), 8'h60};
            memory.read_error_lines[line + 1 + round % 3] = 1 + round % 3;
            maintenance(MAINT_PRELOAD_LOCK, line, line + 3, "preload of four lines");
            expect_memory_error(line + 1 + round % 3, 0, "one preload fill in four");
            maintenance(MAINT_INVALIDATE, line, line + 3, "unlock");
        end

        note("memerr: random errors under traffic");
        memory.latency_min = 2;
        memory.latency_max = 30;
        for (int i = 0; i < 64; i++) pool.push_back({12'h700 + 12'(random_below(8)), 8'(random_below(16))});
        for (int i = 0; i < 12; i++) memory.read_error_lines[pool[random_below(64)]] = 1 + random_below(3);
        fork
            traffic(0, 600, pool, 30, 0, 2);
            traffic(1, 600, pool, 30, 0, 2);
        join
        wait_idle("traffic with errors");
        memory.read_error_lines.delete();
        reg_write(REG_IRQ_STATUS, 32'hF);
        flush_and_check("memerr");

        // Measure the miss and writeback rates on the cleaned cache
        test_bandwidth();
    endtask

    // Waits for the banks under contention from both cores, the DMA and fills
    task automatic contended_hits(int count, int base_latency, int allowance, string what, ref int worst);
        int latency;
        core_request r;
        for (int i = 0; i < count; i++) begin
            r = core0.read(line_address(12'h010 + i % 2, (i % 32) * 2));
            while (!r.done) @(posedge clk_l2);
            latency = int'(r.response_cycle - r.accept_cycle);
            if (latency > worst) worst = latency;
            if (latency > base_latency + allowance) begin
                fail($sformatf("%s: hit took %0d cycles, %0d without contention, line %05h fetched %0d times", what, latency, base_latency, r.line, fetched(r.line)));
            end
            cycles(random_below(3));
        end
    endtask

    task automatic dma_stream(int bursts, int first_beat);
        for (int i = 0; i < bursts; i++) begin
            while (dma.pending() >= 2) @(posedge clk_l2);
            dma.queue_burst(l2c_tb_bursts::make(0, i % 16, 24'hFFC000 + ((first_beat + i * 256) % 4096), 31, 3, 1));
        end
    endtask

    // DMA beat rate on banks 4 and 5 while group A is idle (0), shared by two hit streams (1) or also takes fills (2)
    task automatic group_b_dma_rate(int group_a_load, output real rate);
        longint start;
        int beats_before;
        bit running;
        running = 1;
        fork
            while (running && group_a_load > 0) begin
                while (core0.requests.size() > 4 || core1.requests.size() > 4) @(posedge clk_l2);
                if (group_a_load == 2 && chance(10)) begin
                    void'(core0.read(line_address(12'h400 + random_below(256), 8'h20 + random_below(16) * 2)));
                end else begin
                    void'(core0.read(line_address(12'h010 + random_below(2), random_below(32) * 2)));
                end
                void'(core1.read(line_address(12'h010 + random_below(2), random_below(32) * 2)));
            end
            // Fixed bursts keep every beat on banks 4 and 5
            begin
                for (int i = 0; i < 12; i++) begin
                    while (dma.pending() >= 2) @(posedge clk_l2);
                    dma.queue_burst(l2c_tb_bursts::make(0, i % 16, 24'hFFC010 + (i % 8) * 32, 15, 3, 0));
                    if (i == 2) begin
                        start = cycle_now();
                        beats_before = dma.beats_total;
                    end
                end
                while (dma.pending() > 1) @(posedge clk_l2);
                rate = real'(dma.beats_total - beats_before) / real'(cycle_now() - start);
                running = 0;
            end
        join
        wait_idle("group B DMA");
    endtask

    task automatic test_aging();
        int lines[$];
        int base_latency;
        int base_gap;
        int worst;
        int worst_gap;
        core_request r;

        memory.latency_min = 2;
        memory.latency_max = 8;
        memory.ar_ready_percent = 100;
        dma.valid_percent = 100;
        dma.ready_percent = 100;
        set_ram_ways(1, "aging one RAM way");
        load_window("aging window");
        note("aging: lines for both cores in bank group A");
        for (int i = 0; i < 64; i++) begin
            void'(core0.read(line_address(12'h010 + i % 2, (i % 32) * 2)));
            void'(core1.read(line_address(12'h012 + i % 2, (i % 32) * 2 + 64)));
        end
        wait_idle("aging lines loaded");

        worst = 0;
        contended_hits(16, 0, 100, "no contention", worst);
        base_latency = worst;
        dma.longest_beat_wait = 0;
        dma_stream(4, 0);
        wait_idle("dma alone");
        base_gap = dma.longest_beat_wait;
        note($sformatf("aging: hit %0d cycles and DMA beat gap %0d cycles without contention", base_latency, base_gap));

        note("aging: the DMA reads group B while both cores contend for group A");
        begin
            real alone;
            real beside_hits;
            real beside_fills;
            group_b_dma_rate(0, alone);
            group_b_dma_rate(1, beside_hits);
            group_b_dma_rate(2, beside_fills);
            note($sformatf("aging: DMA beats per cycle on group B: %.3f alone, %.3f beside hits, %.3f beside fills",
                           alone, beside_hits, beside_fills));
            if (beside_hits < alone - 0.02 || beside_fills < alone - 0.02) begin
                fail($sformatf("aging: DMA reads of group B slowed by group A traffic (%.3f and %.3f, %.3f alone)",
                               beside_hits, beside_fills, alone));
            end
        end

        // Load the lines again, since the misses beside group B's DMA reads evict some of core 0's
        for (int i = 0; i < 64; i++) begin
            void'(core0.read(line_address(12'h010 + i % 2, (i % 32) * 2)));
            void'(core1.read(line_address(12'h012 + i % 2, (i % 32) * 2 + 64)));
        end
        wait_idle("aging lines loaded again");

        note("aging: core 1 hits and DMA reads on the same banks");
        worst = 0;
        dma.longest_beat_wait = 0;
        fork
            begin
                for (int i = 0; i < 1200; i++) begin
                    while (core1.requests.size() > 6) @(posedge clk_l2);
                    void'(core1.read(line_address(12'h012 + i % 2, (i % 32) * 2 + 64)));
                end
            end
            dma_stream(12, 8);
            contended_hits(60, base_latency, 4, "hits against hits and DMA", worst);
        join
        wait_idle("contention");
        worst_gap = dma.longest_beat_wait;
        if (worst_gap > base_gap + 4) begin
            fail($sformatf("aging: DMA beats %0d cycles apart under contention, %0d without", worst_gap, base_gap));
        end

        note("aging: core 0 misses while core 1 and the DMA keep the banks busy");
        memory.latency_min = 10;
        memory.latency_max = 10;
        memory.in_order = 1;
        begin
            int miss_base;
            int miss_worst;
            miss_base = 0;
            for (int i = 0; i < 4; i++) begin
                r = core0.read(line_address(12'h200 + i, 8'h40 + i * 2));
                wait_idle("miss without contention");
                if (int'(r.response_cycle - r.accept_cycle) > miss_base) miss_base = int'(r.response_cycle - r.accept_cycle);
            end
            miss_worst = 0;
            fork
                begin
                    for (int i = 0; i < 800; i++) begin
                        while (core1.requests.size() > 6) @(posedge clk_l2);
                        void'(core1.read(line_address(12'h012 + i % 2, (i % 32) * 2 + 64)));
                    end
                end
                dma_stream(8, 24);
                begin
                    for (int i = 0; i < 24; i++) begin
                        r = core0.read(line_address(12'h210 + i, 8'h40 + (i % 8) * 2));
                        while (!r.done) @(posedge clk_l2);
                        if (int'(r.response_cycle - r.accept_cycle) > miss_worst) miss_worst = int'(r.response_cycle - r.accept_cycle);
                    end
                end
            join
            wait_idle("misses under contention");
            note($sformatf("aging: miss %0d cycles without contention, %0d with", miss_base, miss_worst));
            if (miss_worst > miss_base + 12) begin
                fail($sformatf("aging: a miss took %0d cycles under contention, %0d without", miss_worst, miss_base));
            end
        end
        memory.in_order = 0;
        memory.latency_min = 2;
        memory.latency_max = 8;
        fill_wait_cases();

        note("aging: core 1 misses with dirty victims and DMA on the same banks");
        dma.longest_beat_wait = 0;
        fork
            begin
                for (int i = 0; i < 300; i++) begin
                    while (core1.requests.size() > 4) @(posedge clk_l2);
                    void'(core1.write(line_address(12'h100 + i / 16, 8'h80 + (i % 16) * 2), 16'hFFFF, random_line()));
                end
            end
            dma_stream(12, 16);
            contended_hits(60, base_latency, 6, "hits against fills and DMA", worst);
        join
        wait_idle("contention with fills");
        if (dma.longest_beat_wait > worst_gap) worst_gap = dma.longest_beat_wait;
        if (dma.longest_beat_wait > base_gap + 4) begin
            fail($sformatf("aging: DMA beats %0d cycles apart against fills, %0d without", dma.longest_beat_wait, base_gap));
        end
        note("aging: preload fills and writebacks while both cores and the DMA stream on the same banks");
        lines.delete();
        for (int i = 0; i < 16; i++) lines.push_back({12'h300 + 12'(i % 2), 8'h80 + 8'(i) * 2});
        dirty_lines(lines);
        begin
            longint stream_end;
            longint preload_end;
            longint write_back_end;
            fork
                begin
                    for (int i = 0; i < 2500; i++) begin
                        while (core0.requests.size() > 6 || core1.requests.size() > 6) @(posedge clk_l2);
                        void'(core0.read(line_address(12'h010 + i % 2, (i % 32) * 2)));
                        void'(core1.read(line_address(12'h012 + i % 2, (i % 32) * 2 + 64)));
                    end
                    wait_idle("streams against fills");
                    stream_end = cycle_now();
                end
                dma_stream(10, 40);
                begin
                    cycles(50);
                    maintenance(MAINT_PRELOAD_LOCK, {12'h320, 8'hC0}, {12'h320, 8'hC0} + 7, "preload under streams");
                    preload_end = cycle_now();
                    maintenance(MAINT_WRITE_BACK, {12'h300, 8'h80}, {12'h301, 8'hA0}, "write back under streams");
                    write_back_end = cycle_now();
                end
            join
            if (preload_end > stream_end) fail("aging: a preload only finished after the core streams stopped");
            if (write_back_end > stream_end) fail("aging: a write back only finished after the core streams stopped");
            maintenance(MAINT_INVALIDATE, {12'h320, 8'hC0}, {12'h320, 8'hC0} + 7, "unlock");
        end

        $display("FIGURE contended_hit_latency_cycles %0d", worst);
        $display("FIGURE contended_dma_beat_gap_cycles %0d", worst_gap);
        flush_and_check("aging");
        bank_age_cases();
        kept_age_cases();
        stale_order_cases();
    endtask

    // Resets of each domain, alone and together, in traffic and in ring transfers
    task automatic check_reset_registers(string what);
        reg_expect(REG_MODE, 0, '1, what);
        reg_expect(REG_STATUS, 1, '1, what);
        reg_expect(REG_MEM_BASE, 32'h80, '1, what);
        reg_expect(REG_MAINT_START, 0, '1, what);
        reg_expect(REG_IRQ_ENABLE, 7, '1, what);
        reg_expect(REG_PARITY_LOG, 0, '1, what);
        reg_expect(REG_MEM_ERROR_LOG, 0, '1, what);
    endtask

    // Send a frame so that its header is sampled on the third ring edge after the reset ends
    task automatic first_ring_access(string what);
        ring_frame_t frame;
        bit found;
        // Queue the frame just after the first edge, so it is driven at the second and sampled at the third
        @(posedge clk_ring);
        #1;
        ring.frames.delete();
        ring.send_frame(2'b01, 0, REG_ID, 0);
        ring.next_frame(frame, found);
        if (!found || frame.header != {2'b11, 2'b00, 4'h0, 8'(REG_ID)} || frame.data[31:16] != 16'h4C32) begin
            fail($sformatf("%s: first ring access answered %04h %08h", what, frame.header, frame.data));
        end
    endtask

    task automatic reset_in_traffic(bit l2, bit ring_domain, string what);
        int pool[$];
        logic [31:0] marker;
        for (int i = 0; i < 48; i++) pool.push_back({12'(random_below(12)), 8'(random_below(24))});
        marker = {8'h00, 20'($urandom), 4'h0};
        reg_write(REG_MAINT_START, marker);
        if (ram_ways == 0) set_ram_ways(1, what);
        note($sformatf("reset: %s in mid-traffic", what));
        fork
            traffic(0, 400, pool, 40, 10, 1);
            traffic(1, 400, pool, 40, 10, 1);
            dma_traffic(20, 10);
            begin
                cycles(100 + random_below(300));
                pulse_resets(l2, ring_domain);
                if (ring_domain) first_ring_access(what);
                if (l2) begin
                    dma.queue_burst(l2c_tb_bursts::make(0, 1, 24'hFFC000, 3, 3, 1));
                    wait_ready(what);
                end
            end
        join
        wait_idle(what);
        if (l2) begin
            check_reset_registers(what);
        end else begin
            reg_expect(REG_MAINT_START, marker, '1, $sformatf("%s: register kept", what));
        end
        if (core0.accepted_total == 0 || core1.accepted_total == 0) fail($sformatf("%s: no traffic", what));
    endtask

    task automatic reset_in_transfer(bit l2, bit ring_domain, int offset, string what);
        ring_frame_t frame;
        bit found;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] value;
        old_value = 32'h00AA_AAA0;
        new_value = 32'h0055_5550;
        if (verbose) note($sformatf("%s at ring cycle %0d", what, offset));
        reg_write(REG_MAINT_START, old_value);
        ring.frames.delete();
        ring.send_frame(2'b10, 0, REG_MAINT_START, new_value);
        @(posedge clk_ring);
        ring_cycles(offset);
        if (l2) begin
            core0.drop_queued();
            core1.drop_queued();
            rst_l2_n = 0;
            model.reset_l2();
            ram_ways = 0;
        end
        if (ring_domain) rst_ring_n = 0;
        hold_reset(l2);
        rst_ring_n = 1;
        rst_l2_n = 1;
        if (ring_domain) begin
            first_ring_access(what);
        end else begin
            ring.next_frame(frame, found, 20);
            if (!found) begin
                fail($sformatf("%s at ring cycle %0d: the request was not answered", what, offset));
            end else if (!(frame.header[15:14] == 2'b11 && frame.header[13:12] inside {2'b00, 2'b01})) begin
                fail($sformatf("%s at ring cycle %0d: answer %04h", what, offset, frame.header));
            end
        end
        if (l2) wait_ready(what);
        ring_cycles(2);
        reg_read(REG_MAINT_START, value);
        if (l2 ? (value != 0) : (value != old_value && value != new_value)) begin
            fail($sformatf("%s at ring cycle %0d: MAINT_START %08h after the reset", what, offset, value));
        end
    endtask

    task automatic test_reset();
        ring_frame_t frame;
        bit found;
        int transfer;
        longint start;

        memory.latency_min = 2;
        memory.latency_max = 20;
        reset_in_traffic(1, 0, "rst_l2_n alone");
        reset_in_traffic(0, 1, "rst_ring_n alone");
        reset_in_traffic(1, 1, "both resets");

        note("reset: resets from a random start");
        for (int i = 0; i < 4; i++) begin
            int kind;
            kind = 1 + random_below(3);
            reset_in_traffic(kind[0], kind[1], $sformatf("random reset %0d", i));
        end

        note("reset: length of a ring transfer");
        ring.frames.delete();
        start = ring.ring_cycle;
        ring.send_frame(2'b10, 0, REG_MAINT_START, 32'h10);
        ring.next_frame(frame, found);
        transfer = int'(frame.ring_cycle - start);
        note($sformatf("reset: a register write takes %0d ring cycles", transfer));
        for (int offset = 0; offset <= transfer + 1; offset++) begin
            reset_in_transfer(1, 0, offset, "rst_l2_n in a ring transfer");
            reset_in_transfer(0, 1, offset, "rst_ring_n in a ring transfer");
            reset_in_transfer(1, 1, offset, "both resets in a ring transfer");
        end
        note("reset: both resets with test_mode high, which bypasses the synchronisers");
        test_mode = 1;
        pulse_resets(1, 1);
        ring_cycles(2);
        test_mode = 0;
        wait_ready("test_mode reset");
        check_reset_registers("after a reset in test mode");
        void'(core0.read(line_address(12'h001, 8'h01)));
        void'(core1.read(line_address(12'h002, 8'h01)));
        wait_idle("after the reset sweep");
        flush_and_check("reset");
        reset_header_cases();
        ring_release_cases();
    endtask


    `include "tb/l2c_tb_wait.svh"

    // Cases from the protocol and pipeline models
    `include "tb/l2c_tb_models.svh"
    `include "tb/l2c_tb_review.svh"
    `include "tb/l2c_tb_tag_queue.svh"
    `include "tb/l2c_tb_tag_queue_ways.svh"
    `include "tb/l2c_tb_plru.svh"
    `include "tb/l2c_tb_dma_queue.svh"
    `include "tb/l2c_tb_answer_latency.svh"
    `include "tb/l2c_tb_fresh_clear.svh"
    `include "tb/l2c_tb_fill_wait.svh"
`ifdef L2C_TB_PROBES
    `include "tb/l2c_tb_tag_room.svh"
`endif
    `include "tb/l2c_tb_command_rates.svh"
    `include "tb/l2c_tb_bandwidth.svh"
    `include "tb/l2c_tb_replay_gap.svh"
    `include "tb/l2c_tb_fresh_older.svh"
    `include "tb/l2c_tb_convert_preload.svh"
    `include "tb/l2c_tb_maint_lockout.svh"
    `include "tb/l2c_tb_bank_age.svh"
    `include "tb/l2c_tb_kept_age.svh"
    `include "tb/l2c_tb_victim_clash.svh"
    `include "tb/l2c_tb_shared_group.svh"
    `include "tb/l2c_tb_cut_frame.svh"
    `include "tb/l2c_tb_reset_header.svh"
    `include "tb/l2c_tb_ring_release.svh"
    `include "tb/l2c_tb_stage_valid.svh"
    `include "tb/l2c_tb_shared_entry.svh"
    `include "tb/l2c_tb_held_order.svh"
    `include "tb/l2c_tb_stale_order.svh"

    // Test selection
    initial begin
        string test_name;
        longint limit_cycles;
        test_name = "basic";
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        verbose = $test$plusargs("verbose");
        model = new(seed);
        limit_cycles = 400000;
        void'($value$plusargs("limit=%d", limit_cycles));
        note($sformatf("test %s, seed %0d, clk_l2 %.2f ns, clk_ring %.2f ns", test_name, seed, period_ns, ring_period_ns));

        fork
            begin
                wait (clocks_running);
                #(limit_cycles * period_ns);
                fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit_cycles));
                dump_state();
                finish_run();
            end
        join_none

        startup();
        case (test_name)
            "basic": test_basic();
            "workload": test_workload();
            "collide": test_collide();
            "random": test_random();
            "convert": test_convert();
            "maint": test_maint();
            "dma": test_dma();
            "ring": test_ring();
            "parity": test_parity();
            "memerr": test_memerr();
            "aging": begin
                test_aging();
                test_wait();
                replay_gap_cases();
            end
            "reset": test_reset();
            "bandwidth": test_bandwidth();
            "wait": test_wait();
            "replay_gap": replay_gap_cases();
            "fresh_older": fresh_older_cases();
            "convert_preload": convert_preload_cases();
            "maint_lockout": maint_lockout_cases();
            "bank_age": bank_age_cases();
            "kept_age": kept_age_cases();
            "victim_clash": victim_clash_cases();
            "shared_group": shared_group_cases();
            "cut_frame": cut_frame_cases();
            "reset_header": reset_header_cases();
            "ring_release": ring_release_cases();
            "stage_valid": stage_valid_cases();
            "shared_entry": shared_entry_cases();
            "held_order": held_order_cases();
            "stale_order": stale_order_cases();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
