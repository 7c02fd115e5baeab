// Shared L2 memory controller

module l2c #(
    parameter int BUFFER_ENTRIES = 6
) (
    input  logic         clk_l2,
    input  logic         rst_l2_n,
    input  logic         clk_ring,
    input  logic         rst_ring_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out,

    // Core port 0
    input  logic         core0_req_valid,
    output logic         core0_req_ready,
    input  logic [23:0]  core0_req_addr,
    input  logic         core0_req_write,
    input  logic [15:0]  core0_req_be,
    input  logic [127:0] core0_req_wdata,
    output logic         core0_rsp_valid,
    output logic [127:0] core0_rsp_rdata,
    output logic         core0_rsp_error,

    // Core port 1
    input  logic         core1_req_valid,
    output logic         core1_req_ready,
    input  logic [23:0]  core1_req_addr,
    input  logic         core1_req_write,
    input  logic [15:0]  core1_req_be,
    input  logic [127:0] core1_req_wdata,
    output logic         core1_rsp_valid,
    output logic [127:0] core1_rsp_rdata,
    output logic         core1_rsp_error,

    output logic         core_irq,

    // DMA slave
    input  logic         dma_awvalid,
    output logic         dma_awready,
    input  logic [3:0]   dma_awid,
    input  logic [23:0]  dma_awaddr,
    input  logic [7:0]   dma_awlen,
    input  logic [2:0]   dma_awsize,
    input  logic [1:0]   dma_awburst,
    input  logic         dma_wvalid,
    output logic         dma_wready,
    input  logic [63:0]  dma_wdata,
    input  logic [7:0]   dma_wstrb,
    input  logic         dma_wlast,
    output logic         dma_bvalid,
    input  logic         dma_bready,
    output logic [3:0]   dma_bid,
    output logic [1:0]   dma_bresp,
    input  logic         dma_arvalid,
    output logic         dma_arready,
    input  logic [3:0]   dma_arid,
    input  logic [23:0]  dma_araddr,
    input  logic [7:0]   dma_arlen,
    input  logic [2:0]   dma_arsize,
    input  logic [1:0]   dma_arburst,
    output logic         dma_rvalid,
    input  logic         dma_rready,
    output logic [3:0]   dma_rid,
    output logic [63:0]  dma_rdata,
    output logic [1:0]   dma_rresp,
    output logic         dma_rlast,

    // Memory master
    output logic         mem_awvalid,
    input  logic         mem_awready,
    output logic [2:0]   mem_awid,
    output logic [31:0]  mem_awaddr,
    output logic [7:0]   mem_awlen,
    output logic [2:0]   mem_awsize,
    output logic [1:0]   mem_awburst,
    output logic [3:0]   mem_awcache,
    output logic [2:0]   mem_awprot,
    output logic         mem_wvalid,
    input  logic         mem_wready,
    output logic [63:0]  mem_wdata,
    output logic [7:0]   mem_wstrb,
    output logic         mem_wlast,
    input  logic         mem_bvalid,
    output logic         mem_bready,
    input  logic [2:0]   mem_bid,
    input  logic [1:0]   mem_bresp,
    output logic         mem_arvalid,
    input  logic         mem_arready,
    output logic [2:0]   mem_arid,
    output logic [31:0]  mem_araddr,
    output logic [7:0]   mem_arlen,
    output logic [2:0]   mem_arsize,
    output logic [1:0]   mem_arburst,
    output logic [3:0]   mem_arcache,
    output logic [2:0]   mem_arprot,
    input  logic         mem_rvalid,
    output logic         mem_rready,
    input  logic [2:0]   mem_rid,
    input  logic [63:0]  mem_rdata,
    input  logic [1:0]   mem_rresp,
    input  logic         mem_rlast,

    // Register ring
    input  logic         ring_in_valid,
    input  logic [15:0]  ring_in_flit,
    output logic         ring_out_valid,
    output logic [15:0]  ring_out_flit
);

    // Tie the scan outputs until the chains are stitched
    assign scan_out = '0;

    // Release each reset in its own domain

    logic rst_l2_sync_n;
    logic rst_ring_sync_n;

    l2c_reset_sync u_l2_reset (
        .clk       (clk_l2),
        .rst_in_n  (rst_l2_n),
        .test_mode (test_mode),
        .rst_out_n (rst_l2_sync_n)
    );

    l2c_reset_sync u_ring_reset (
        .clk       (clk_ring),
        .rst_in_n  (rst_ring_n),
        .test_mode (test_mode),
        .rst_out_n (rst_ring_sync_n)
    );

    // Connect the cache and the periphery

    logic         dma_bank_valid;
    logic         dma_bank_write;
    logic [10:0]  dma_bank_addr;
    logic [63:0]  dma_bank_wdata;
    logic [7:0]   dma_bank_wstrb;
    logic         dma_bank_grant;
    logic         dma_bank_rvalid;
    logic [63:0]  dma_bank_rdata;
    logic [3:0]   window_ways;
    logic [3:0]   dma_busy_ways;

    logic         fill_req_valid;
    logic         fill_req_ready;
    logic [2:0]   fill_req_id;
    logic [19:0]  fill_req_line;
    logic         fill_beat_valid;
    logic [2:0]   fill_beat_id;
    logic [63:0]  fill_beat_data;
    logic         fill_beat_last;
    logic         fill_beat_error;
    logic         wb_req_valid;
    logic         wb_req_ready;
    logic [2:0]   wb_req_id;
    logic [19:0]  wb_req_line;
    logic [127:0] wb_req_data;
    logic [15:0]  wb_req_strb;
    logic         wb_done_valid;
    logic [2:0]   wb_done_id;
    logic         wb_done_error;

    logic         cmd_valid;
    logic         cmd_ready;
    logic         cmd_mode;
    logic [2:0]   cmd_ram_ways;
    logic [1:0]   cmd_maint;
    logic [19:0]  cmd_first_line;
    logic [19:0]  cmd_last_line;
    logic         init_done;
    logic         converting;
    logic         maint_busy;
    logic         maint_done;
    logic [2:0]   ram_ways;
    logic         parity_valid;
    logic [7:0]   parity_set;
    logic [1:0]   parity_way;

    logic         read_error_valid;
    logic [19:0]  read_error_line;
    logic [1:0]   read_error_resp;
    logic         write_error_valid;
    logic [19:0]  write_error_line;
    logic [1:0]   write_error_resp;
    logic [7:0]   mem_base;

    logic         access_valid;
    logic         access_write;
    logic [7:0]   access_index;
    logic [31:0]  access_wdata;
    logic         access_error;
    logic [31:0]  access_rdata;

    logic         request_flag;
    logic         request_write;
    logic [7:0]   request_index;
    logic [31:0]  request_data;
    logic         acknowledge_flag;
    logic         response_error;
    logic [31:0]  response_data;

    // Cache core

    l2c_cache #(
        .BUFFER_ENTRIES (BUFFER_ENTRIES)
    ) u_cache (
        .clk             (clk_l2),
        .rst_n           (rst_l2_sync_n),
        .scan_en         (scan_en),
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
        .dma_bank_valid  (dma_bank_valid),
        .dma_bank_write  (dma_bank_write),
        .dma_bank_addr   (dma_bank_addr),
        .dma_bank_wdata  (dma_bank_wdata),
        .dma_bank_wstrb  (dma_bank_wstrb),
        .dma_bank_grant  (dma_bank_grant),
        .dma_bank_rvalid (dma_bank_rvalid),
        .dma_bank_rdata  (dma_bank_rdata),
        .window_ways     (window_ways),
        .dma_busy_ways   (dma_busy_ways),
        .fill_req_valid  (fill_req_valid),
        .fill_req_ready  (fill_req_ready),
        .fill_req_id     (fill_req_id),
        .fill_req_line   (fill_req_line),
        .fill_beat_valid (fill_beat_valid),
        .fill_beat_id    (fill_beat_id),
        .fill_beat_data  (fill_beat_data),
        .fill_beat_last  (fill_beat_last),
        .fill_beat_error (fill_beat_error),
        .wb_req_valid    (wb_req_valid),
        .wb_req_ready    (wb_req_ready),
        .wb_req_id       (wb_req_id),
        .wb_req_line     (wb_req_line),
        .wb_req_data     (wb_req_data),
        .wb_req_strb     (wb_req_strb),
        .wb_done_valid   (wb_done_valid),
        .wb_done_id      (wb_done_id),
        .wb_done_error   (wb_done_error),
        .cmd_valid       (cmd_valid),
        .cmd_ready       (cmd_ready),
        .cmd_mode        (cmd_mode),
        .cmd_ram_ways    (cmd_ram_ways),
        .cmd_maint       (cmd_maint),
        .cmd_first_line  (cmd_first_line),
        .cmd_last_line   (cmd_last_line),
        .init_done       (init_done),
        .converting      (converting),
        .maint_busy      (maint_busy),
        .maint_done      (maint_done),
        .ram_ways        (ram_ways),
        .parity_valid    (parity_valid),
        .parity_set      (parity_set),
        .parity_way      (parity_way)
    );

    // DMA slave

    l2c_dma_slave u_dma_slave (
        .clk             (clk_l2),
        .rst_n           (rst_l2_sync_n),
        .scan_en         (scan_en),
        .init_done       (init_done),
        .window_ways     (window_ways),
        .dma_busy_ways   (dma_busy_ways),
        .dma_bank_valid  (dma_bank_valid),
        .dma_bank_write  (dma_bank_write),
        .dma_bank_addr   (dma_bank_addr),
        .dma_bank_wdata  (dma_bank_wdata),
        .dma_bank_wstrb  (dma_bank_wstrb),
        .dma_bank_grant  (dma_bank_grant),
        .dma_bank_rvalid (dma_bank_rvalid),
        .dma_bank_rdata  (dma_bank_rdata),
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
        .dma_rlast       (dma_rlast)
    );

    // Memory master

    l2c_mem_master #(
        .BUFFER_ENTRIES (BUFFER_ENTRIES)
    ) u_mem_master (
        .clk               (clk_l2),
        .rst_n             (rst_l2_sync_n),
        .scan_en           (scan_en),
        .mem_base          (mem_base),
        .fill_req_valid    (fill_req_valid),
        .fill_req_ready    (fill_req_ready),
        .fill_req_id       (fill_req_id),
        .fill_req_line     (fill_req_line),
        .fill_beat_valid   (fill_beat_valid),
        .fill_beat_id      (fill_beat_id),
        .fill_beat_data    (fill_beat_data),
        .fill_beat_last    (fill_beat_last),
        .fill_beat_error   (fill_beat_error),
        .wb_req_valid      (wb_req_valid),
        .wb_req_ready      (wb_req_ready),
        .wb_req_id         (wb_req_id),
        .wb_req_line       (wb_req_line),
        .wb_req_data       (wb_req_data),
        .wb_req_strb       (wb_req_strb),
        .wb_done_valid     (wb_done_valid),
        .wb_done_id        (wb_done_id),
        .wb_done_error     (wb_done_error),
        .read_error_valid  (read_error_valid),
        .read_error_line   (read_error_line),
        .read_error_resp   (read_error_resp),
        .write_error_valid (write_error_valid),
        .write_error_line  (write_error_line),
        .write_error_resp  (write_error_resp),
        .mem_awvalid       (mem_awvalid),
        .mem_awready       (mem_awready),
        .mem_awid          (mem_awid),
        .mem_awaddr        (mem_awaddr),
        .mem_awlen         (mem_awlen),
        .mem_awsize        (mem_awsize),
        .mem_awburst       (mem_awburst),
        .mem_awcache       (mem_awcache),
        .mem_awprot        (mem_awprot),
        .mem_wvalid        (mem_wvalid),
        .mem_wready        (mem_wready),
        .mem_wdata         (mem_wdata),
        .mem_wstrb         (mem_wstrb),
        .mem_wlast         (mem_wlast),
        .mem_bvalid        (mem_bvalid),
        .mem_bready        (mem_bready),
        .mem_bid           (mem_bid),
        .mem_bresp         (mem_bresp),
        .mem_arvalid       (mem_arvalid),
        .mem_arready       (mem_arready),
        .mem_arid          (mem_arid),
        .mem_araddr        (mem_araddr),
        .mem_arlen         (mem_arlen),
        .mem_arsize        (mem_arsize),
        .mem_arburst       (mem_arburst),
        .mem_arcache       (mem_arcache),
        .mem_arprot        (mem_arprot),
        .mem_rvalid        (mem_rvalid),
        .mem_rready        (mem_rready),
        .mem_rid           (mem_rid),
        .mem_rdata         (mem_rdata),
        .mem_rresp         (mem_rresp),
        .mem_rlast         (mem_rlast)
    );

    // Register file

    l2c_regfile #(
        .BUFFER_ENTRIES (BUFFER_ENTRIES)
    ) u_regfile (
        .clk               (clk_l2),
        .rst_n             (rst_l2_sync_n),
        .scan_en           (scan_en),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_index      (access_index),
        .access_wdata      (access_wdata),
        .access_error      (access_error),
        .access_rdata      (access_rdata),
        .cmd_valid         (cmd_valid),
        .cmd_ready         (cmd_ready),
        .cmd_mode          (cmd_mode),
        .cmd_ram_ways      (cmd_ram_ways),
        .cmd_maint         (cmd_maint),
        .cmd_first_line    (cmd_first_line),
        .cmd_last_line     (cmd_last_line),
        .init_done         (init_done),
        .converting        (converting),
        .maint_busy        (maint_busy),
        .maint_done        (maint_done),
        .ram_ways          (ram_ways),
        .parity_valid      (parity_valid),
        .parity_set        (parity_set),
        .parity_way        (parity_way),
        .read_error_valid  (read_error_valid),
        .read_error_line   (read_error_line),
        .read_error_resp   (read_error_resp),
        .write_error_valid (write_error_valid),
        .write_error_line  (write_error_line),
        .write_error_resp  (write_error_resp),
        .mem_base          (mem_base),
        .core_irq          (core_irq)
    );

    // Ring crossing, main clock side

    l2c_ring_target u_ring_target (
        .clk              (clk_l2),
        .rst_n            (rst_l2_sync_n),
        .scan_en          (scan_en),
        .request_flag     (request_flag),
        .request_write    (request_write),
        .request_index    (request_index),
        .request_data     (request_data),
        .acknowledge_flag (acknowledge_flag),
        .response_error   (response_error),
        .response_data    (response_data),
        .access_valid     (access_valid),
        .access_write     (access_write),
        .access_index     (access_index),
        .access_wdata     (access_wdata),
        .access_error     (access_error),
        .access_rdata     (access_rdata)
    );

    // Ring node

    l2c_ring_node u_ring_node (
        .clk              (clk_ring),
        .rst_n            (rst_ring_sync_n),
        .scan_en          (scan_en),
        .l2_reset_n       (rst_l2_sync_n),
        .ring_in_valid    (ring_in_valid),
        .ring_in_flit     (ring_in_flit),
        .ring_out_valid   (ring_out_valid),
        .ring_out_flit    (ring_out_flit),
        .request_flag     (request_flag),
        .request_write    (request_write),
        .request_index    (request_index),
        .request_data     (request_data),
        .acknowledge_flag (acknowledge_flag),
        .response_error   (response_error),
        .response_data    (response_data)
    );

endmodule
