// Four-state check of the outputs after reset

`timescale 1ns/1ps

module reset_x_tb;

    logic clk_l2 = 1'b0;
    logic clk_ring = 1'b0;
    logic rst_l2_n = 1'b0;
    logic rst_ring_n = 1'b0;

    // Inputs held idle and known
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [8:0]   scan_in = '0;
    logic [8:0]   scan_out;
    logic         core0_req_ready;
    logic         core0_rsp_valid;
    logic [127:0] core0_rsp_rdata;
    logic         core0_rsp_error;
    logic         core1_req_ready;
    logic         core1_rsp_valid;
    logic [127:0] core1_rsp_rdata;
    logic         core1_rsp_error;
    logic         core_irq;
    logic         dma_awready;
    logic         dma_wready;
    logic         dma_bvalid;
    logic [3:0]   dma_bid;
    logic [1:0]   dma_bresp;
    logic         dma_arready;
    logic         dma_rvalid;
    logic [3:0]   dma_rid;
    logic [63:0]  dma_rdata;
    logic [1:0]   dma_rresp;
    logic         dma_rlast;
    logic         mem_awvalid;
    logic [2:0]   mem_awid;
    logic [31:0]  mem_awaddr;
    logic [7:0]   mem_awlen;
    logic [2:0]   mem_awsize;
    logic [1:0]   mem_awburst;
    logic [3:0]   mem_awcache;
    logic [2:0]   mem_awprot;
    logic         mem_wvalid;
    logic [63:0]  mem_wdata;
    logic [7:0]   mem_wstrb;
    logic         mem_wlast;
    logic         mem_bready;
    logic         mem_arvalid;
    logic [2:0]   mem_arid;
    logic [31:0]  mem_araddr;
    logic [7:0]   mem_arlen;
    logic [2:0]   mem_arsize;
    logic [1:0]   mem_arburst;
    logic [3:0]   mem_arcache;
    logic [2:0]   mem_arprot;
    logic         mem_rready;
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
        .core0_req_valid (1'b0),
        .core0_req_ready (core0_req_ready),
        .core0_req_addr  (24'd0),
        .core0_req_write (1'b0),
        .core0_req_be    (16'd0),
        .core0_req_wdata (128'd0),
        .core0_rsp_valid (core0_rsp_valid),
        .core0_rsp_rdata (core0_rsp_rdata),
        .core0_rsp_error (core0_rsp_error),
        .core1_req_valid (1'b0),
        .core1_req_ready (core1_req_ready),
        .core1_req_addr  (24'd0),
        .core1_req_write (1'b0),
        .core1_req_be    (16'd0),
        .core1_req_wdata (128'd0),
        .core1_rsp_valid (core1_rsp_valid),
        .core1_rsp_rdata (core1_rsp_rdata),
        .core1_rsp_error (core1_rsp_error),
        .core_irq        (core_irq),
        .dma_awvalid     (1'b0),
        .dma_awready     (dma_awready),
        .dma_awid        (4'd0),
        .dma_awaddr      (24'd0),
        .dma_awlen       (8'd0),
        .dma_awsize      (3'd0),
        .dma_awburst     (2'd0),
        .dma_wvalid      (1'b0),
        .dma_wready      (dma_wready),
        .dma_wdata       (64'd0),
        .dma_wstrb       (8'd0),
        .dma_wlast       (1'b0),
        .dma_bvalid      (dma_bvalid),
        .dma_bready      (1'b1),
        .dma_bid         (dma_bid),
        .dma_bresp       (dma_bresp),
        .dma_arvalid     (1'b0),
        .dma_arready     (dma_arready),
        .dma_arid        (4'd0),
        .dma_araddr      (24'd0),
        .dma_arlen       (8'd0),
        .dma_arsize      (3'd0),
        .dma_arburst     (2'd0),
        .dma_rvalid      (dma_rvalid),
        .dma_rready      (1'b1),
        .dma_rid         (dma_rid),
        .dma_rdata       (dma_rdata),
        .dma_rresp       (dma_rresp),
        .dma_rlast       (dma_rlast),
        .mem_awvalid     (mem_awvalid),
        .mem_awready     (1'b1),
        .mem_awid        (mem_awid),
        .mem_awaddr      (mem_awaddr),
        .mem_awlen       (mem_awlen),
        .mem_awsize      (mem_awsize),
        .mem_awburst     (mem_awburst),
        .mem_awcache     (mem_awcache),
        .mem_awprot      (mem_awprot),
        .mem_wvalid      (mem_wvalid),
        .mem_wready      (1'b1),
        .mem_wdata       (mem_wdata),
        .mem_wstrb       (mem_wstrb),
        .mem_wlast       (mem_wlast),
        .mem_bvalid      (1'b0),
        .mem_bready      (mem_bready),
        .mem_bid         (3'd0),
        .mem_bresp       (2'd0),
        .mem_arvalid     (mem_arvalid),
        .mem_arready     (1'b1),
        .mem_arid        (mem_arid),
        .mem_araddr      (mem_araddr),
        .mem_arlen       (mem_arlen),
        .mem_arsize      (mem_arsize),
        .mem_arburst     (mem_arburst),
        .mem_arcache     (mem_arcache),
        .mem_arprot      (mem_arprot),
        .mem_rvalid      (1'b0),
        .mem_rready      (mem_rready),
        .mem_rid         (3'd0),
        .mem_rdata       (64'd0),
        .mem_rresp       (2'd0),
        .mem_rlast       (1'b0),
        .ring_in_valid   (1'b0),
        .ring_in_flit    (16'd0),
        .ring_out_valid  (ring_out_valid),
        .ring_out_flit   (ring_out_flit)
    );

    always #6.4 clk_l2 = ~clk_l2;
    always #20 clk_ring = ~clk_ring;

    // Gather the control outputs: handshakes, interrupt and ring valid
    logic [19:0] control;
    assign control = {core0_req_ready, core0_rsp_valid, core0_rsp_error, core1_req_ready, core1_rsp_valid,
                      core1_rsp_error, core_irq, dma_awready, dma_wready, dma_bvalid, dma_arready, dma_rvalid,
                      mem_awvalid, mem_wvalid, mem_bready, mem_arvalid, mem_rready, ring_out_valid,
                      scan_out[0], scan_out[8]};

    int unknown_cycles = 0;

    // Count clk_l2 edges after reset with any control output unknown
    initial begin
        $display("reset_x: both resets low for 20 clk_l2 cycles");
        repeat (20) @(posedge clk_l2);
        #3 rst_l2_n = 1'b1;
        rst_ring_n = 1'b1;
        $display("reset_x: resets released, watching the control outputs for 400 cycles");
        repeat (400) begin
            @(posedge clk_l2);
            #1;
            if ($isunknown(control)) begin
                if (unknown_cycles < 5) $display("reset_x: unknown control output %b at %0t", control, $time);
                unknown_cycles++;
            end
        end
        if (unknown_cycles != 0 || !core0_req_ready || !core1_req_ready) begin
            $error("reset_x: %0d cycles with an unknown control output, core ready %b %b", unknown_cycles,
                   core0_req_ready, core1_req_ready);
        end else begin
            $display("reset_x: no control output unknown after reset, both cores ready");
        end
        $finish;
    end

endmodule
