// DMA slave against a changed copy

module l2c_dma_queue_miter (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         init_done,
    input  logic [3:0]   window_ways,
    input  logic         dma_bank_grant,
    input  logic         dma_bank_rvalid,
    input  logic [63:0]  dma_bank_rdata,
    input  logic         dma_awvalid,
    input  logic [3:0]   dma_awid,
    input  logic [23:0]  dma_awaddr,
    input  logic [7:0]   dma_awlen,
    input  logic [2:0]   dma_awsize,
    input  logic [1:0]   dma_awburst,
    input  logic         dma_wvalid,
    input  logic [63:0]  dma_wdata,
    input  logic [7:0]   dma_wstrb,
    input  logic         dma_wlast,
    input  logic         dma_bready,
    input  logic         dma_arvalid,
    input  logic [3:0]   dma_arid,
    input  logic [23:0]  dma_araddr,
    input  logic [7:0]   dma_arlen,
    input  logic [2:0]   dma_arsize,
    input  logic [1:0]   dma_arburst,
    input  logic         dma_rready
);

    // Outputs of each copy, in the order of the port list
    typedef struct packed {
        logic [3:0]  busy_ways;
        logic        bank_valid;
        logic        bank_write;
        logic [10:0] bank_addr;
        logic [63:0] bank_wdata;
        logic [7:0]  bank_wstrb;
        logic        awready;
        logic        wready;
        logic        bvalid;
        logic [3:0]  bid;
        logic [1:0]  bresp;
        logic        arready;
        logic        rvalid;
        logic [3:0]  rid;
        logic [63:0] rdata;
        logic [1:0]  rresp;
        logic        rlast;
    } slave_out_t;

    slave_out_t design_out;
    slave_out_t changed_out;

    l2c_dma_slave u_design (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .init_done (init_done), .window_ways (window_ways),
        .dma_busy_ways (design_out.busy_ways),
        .dma_bank_valid (design_out.bank_valid), .dma_bank_write (design_out.bank_write),
        .dma_bank_addr (design_out.bank_addr), .dma_bank_wdata (design_out.bank_wdata),
        .dma_bank_wstrb (design_out.bank_wstrb), .dma_bank_grant (dma_bank_grant),
        .dma_bank_rvalid (dma_bank_rvalid), .dma_bank_rdata (dma_bank_rdata),
        .dma_awvalid (dma_awvalid), .dma_awready (design_out.awready), .dma_awid (dma_awid),
        .dma_awaddr (dma_awaddr), .dma_awlen (dma_awlen), .dma_awsize (dma_awsize), .dma_awburst (dma_awburst),
        .dma_wvalid (dma_wvalid), .dma_wready (design_out.wready), .dma_wdata (dma_wdata), .dma_wstrb (dma_wstrb),
        .dma_wlast (dma_wlast),
        .dma_bvalid (design_out.bvalid), .dma_bready (dma_bready), .dma_bid (design_out.bid),
        .dma_bresp (design_out.bresp),
        .dma_arvalid (dma_arvalid), .dma_arready (design_out.arready), .dma_arid (dma_arid),
        .dma_araddr (dma_araddr), .dma_arlen (dma_arlen), .dma_arsize (dma_arsize), .dma_arburst (dma_arburst),
        .dma_rvalid (design_out.rvalid), .dma_rready (dma_rready), .dma_rid (design_out.rid),
        .dma_rdata (design_out.rdata), .dma_rresp (design_out.rresp), .dma_rlast (design_out.rlast)
    );

    l2c_dma_slave_changed u_changed (
        .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .init_done (init_done), .window_ways (window_ways),
        .dma_busy_ways (changed_out.busy_ways),
        .dma_bank_valid (changed_out.bank_valid), .dma_bank_write (changed_out.bank_write),
        .dma_bank_addr (changed_out.bank_addr), .dma_bank_wdata (changed_out.bank_wdata),
        .dma_bank_wstrb (changed_out.bank_wstrb), .dma_bank_grant (dma_bank_grant),
        .dma_bank_rvalid (dma_bank_rvalid), .dma_bank_rdata (dma_bank_rdata),
        .dma_awvalid (dma_awvalid), .dma_awready (changed_out.awready), .dma_awid (dma_awid),
        .dma_awaddr (dma_awaddr), .dma_awlen (dma_awlen), .dma_awsize (dma_awsize), .dma_awburst (dma_awburst),
        .dma_wvalid (dma_wvalid), .dma_wready (changed_out.wready), .dma_wdata (dma_wdata), .dma_wstrb (dma_wstrb),
        .dma_wlast (dma_wlast),
        .dma_bvalid (changed_out.bvalid), .dma_bready (dma_bready), .dma_bid (changed_out.bid),
        .dma_bresp (changed_out.bresp),
        .dma_arvalid (dma_arvalid), .dma_arready (changed_out.arready), .dma_arid (dma_arid),
        .dma_araddr (dma_araddr), .dma_arlen (dma_arlen), .dma_arsize (dma_arsize), .dma_arburst (dma_arburst),
        .dma_rvalid (changed_out.rvalid), .dma_rready (dma_rready), .dma_rid (changed_out.rid),
        .dma_rdata (changed_out.rdata), .dma_rresp (changed_out.rresp), .dma_rlast (changed_out.rlast)
    );

    // Start both copies in reset
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    // Compare every handshake, and each payload only while its valid is high. The cache reads the
    // bank request only with a grant.
    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end else begin
            assert (design_out.busy_ways == changed_out.busy_ways);
            assert (design_out.bank_valid == changed_out.bank_valid);
            if (design_out.bank_valid) begin
                assert (design_out.bank_write == changed_out.bank_write);
                assert (design_out.bank_addr == changed_out.bank_addr);
                assert (design_out.bank_wdata == changed_out.bank_wdata);
                assert (design_out.bank_wstrb == changed_out.bank_wstrb);
            end
            assert (design_out.awready == changed_out.awready);
            assert (design_out.wready == changed_out.wready);
            assert (design_out.bvalid == changed_out.bvalid);
            if (design_out.bvalid) begin
                assert (design_out.bid == changed_out.bid);
                assert (design_out.bresp == changed_out.bresp);
            end
            assert (design_out.arready == changed_out.arready);
            assert (design_out.rvalid == changed_out.rvalid);
            if (design_out.rvalid) begin
                assert (design_out.rid == changed_out.rid);
                assert (design_out.rdata == changed_out.rdata);
                assert (design_out.rresp == changed_out.rresp);
                assert (design_out.rlast == changed_out.rlast);
            end
        end
    end

endmodule
