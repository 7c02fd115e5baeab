// External memory master

module l2c_mem_master #(
    parameter int BUFFER_ENTRIES = 4
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [7:0]   mem_base,

    // Fill requests and beats
    input  logic         fill_req_valid,
    output logic         fill_req_ready,
    input  logic [2:0]   fill_req_id,
    input  logic [19:0]  fill_req_line,
    output logic         fill_beat_valid,
    output logic [2:0]   fill_beat_id,
    output logic [63:0]  fill_beat_data,
    output logic         fill_beat_last,
    output logic         fill_beat_error,

    // Writeback requests and completions
    input  logic         wb_req_valid,
    output logic         wb_req_ready,
    input  logic [2:0]   wb_req_id,
    input  logic [19:0]  wb_req_line,
    input  logic [127:0] wb_req_data,
    input  logic [15:0]  wb_req_strb,
    output logic         wb_done_valid,
    output logic [2:0]   wb_done_id,
    output logic         wb_done_error,

    // Error reports
    output logic         read_error_valid,
    output logic [19:0]  read_error_line,
    output logic [1:0]   read_error_resp,
    output logic         write_error_valid,
    output logic [19:0]  write_error_line,
    output logic [1:0]   write_error_resp,

    // AXI4 write address
    output logic         mem_awvalid,
    input  logic         mem_awready,
    output logic [2:0]   mem_awid,
    output logic [31:0]  mem_awaddr,
    output logic [7:0]   mem_awlen,
    output logic [2:0]   mem_awsize,
    output logic [1:0]   mem_awburst,
    output logic [3:0]   mem_awcache,
    output logic [2:0]   mem_awprot,

    // AXI4 write data
    output logic         mem_wvalid,
    input  logic         mem_wready,
    output logic [63:0]  mem_wdata,
    output logic [7:0]   mem_wstrb,
    output logic         mem_wlast,

    // AXI4 write response
    input  logic         mem_bvalid,
    output logic         mem_bready,
    input  logic [2:0]   mem_bid,
    input  logic [1:0]   mem_bresp,

    // AXI4 read address
    output logic         mem_arvalid,
    input  logic         mem_arready,
    output logic [2:0]   mem_arid,
    output logic [31:0]  mem_araddr,
    output logic [7:0]   mem_arlen,
    output logic [2:0]   mem_arsize,
    output logic [1:0]   mem_arburst,
    output logic [3:0]   mem_arcache,
    output logic [2:0]   mem_arprot,

    // AXI4 read data
    input  logic         mem_rvalid,
    output logic         mem_rready,
    input  logic [2:0]   mem_rid,
    input  logic [63:0]  mem_rdata,
    input  logic [1:0]   mem_rresp,
    input  logic         mem_rlast
);

    // Fix every burst at two beats of 8 bytes, normal non-cacheable and bufferable
    assign mem_arlen   = 8'd1;
    assign mem_arsize  = 3'd3;
    assign mem_arburst = 2'b01;
    assign mem_arcache = 4'b0011;
    assign mem_arprot  = 3'b000;
    assign mem_awlen   = 8'd1;
    assign mem_awsize  = 3'd3;
    assign mem_awburst = 2'b01;
    assign mem_awcache = 4'b0011;
    assign mem_awprot  = 3'b000;

    // Raise both response readies after reset

    logic response_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_ready <= 1'b0;
        end else begin
            response_ready <= 1'b1;
        end
    end

    assign mem_rready = response_ready;
    assign mem_bready = response_ready;

    // Issue one fill read at a time

    logic fill_accept;

    assign fill_req_ready = ~mem_arvalid;
    assign fill_accept = fill_req_valid & ~mem_arvalid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_arvalid <= 1'b0;
        end else if (fill_accept) begin
            mem_arvalid <= 1'b1;
        end else if (mem_arready) begin
            mem_arvalid <= 1'b0;
        end
    end

    logic read_clk;

    // Keep the gate open during reset, so the flops behind it are reset even where
    // the reset input shows no falling edge, as from a random start state in simulation
    l2c_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (fill_accept | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_arid <= '0;
            mem_araddr <= '0;
        end else begin
            mem_arid <= fill_req_id;
            mem_araddr <= {mem_base, fill_req_line, 4'b0000};
        end
    end

    // Remember the line of every fill entry for the error log

    logic [19:0] read_line [BUFFER_ENTRIES];

    always_ff @(posedge read_clk) begin
        for (int entry = 0; entry < BUFFER_ENTRIES; entry++) begin
            if (fill_req_id == 3'(entry)) begin
                read_line[entry] <= fill_req_line;
            end
        end
    end

    // Register read data at the pins

    logic        read_beat_valid;
    logic [2:0]  read_beat_id;
    logic [63:0] read_beat_data;
    logic [1:0]  read_beat_resp;
    logic        read_beat_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_beat_valid <= 1'b0;
            read_beat_id <= '0;
            read_beat_resp <= '0;
            read_beat_last <= 1'b0;
        end else begin
            read_beat_valid <= mem_rvalid & response_ready;
            read_beat_id <= mem_rid;
            read_beat_resp <= mem_rresp;
            read_beat_last <= mem_rlast;
        end
    end

    always_ff @(posedge clk) begin
        read_beat_data <= mem_rdata;
    end

    assign fill_beat_valid = read_beat_valid;
    assign fill_beat_id = read_beat_id;
    assign fill_beat_data = read_beat_data;
    assign fill_beat_last = read_beat_last;
    assign fill_beat_error = read_beat_resp != 2'b00;

    // Hold the first error of each fill until its last beat

    logic       read_failed [BUFFER_ENTRIES];
    logic [1:0] read_failed_resp [BUFFER_ENTRIES];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int entry = 0; entry < BUFFER_ENTRIES; entry++) begin
                read_failed[entry] <= 1'b0;
                read_failed_resp[entry] <= '0;
            end
        end else if (read_beat_valid) begin
            for (int entry = 0; entry < BUFFER_ENTRIES; entry++) begin
                if (read_beat_id == 3'(entry)) begin
                    if (read_beat_last) begin
                        read_failed[entry] <= 1'b0;
                    end else if (fill_beat_error && !read_failed[entry]) begin
                        read_failed[entry] <= 1'b1;
                        read_failed_resp[entry] <= read_beat_resp;
                    end
                end
            end
        end
    end

    // Report a failed fill once, at its last beat

    logic [19:0] read_beat_line;
    logic        earlier_failed;
    logic [1:0]  earlier_resp;

    always_comb begin
        read_beat_line = '0;
        earlier_failed = 1'b0;
        earlier_resp = '0;
        for (int entry = 0; entry < BUFFER_ENTRIES; entry++) begin
            if (read_beat_id == 3'(entry)) begin
                read_beat_line = read_line[entry];
                earlier_failed = read_failed[entry];
                earlier_resp = read_failed_resp[entry];
            end
        end
    end

    assign read_error_valid = read_beat_valid & read_beat_last & (fill_beat_error | earlier_failed);
    assign read_error_line = read_beat_line;
    assign read_error_resp = earlier_failed ? earlier_resp : read_beat_resp;

    // Issue a writeback as one address and two beats

    logic        write_accept;
    logic        write_advance;
    logic [63:0] second_data;
    logic [7:0]  second_strb;

    assign wb_req_ready = ~mem_awvalid & ~mem_wvalid;
    assign write_accept = wb_req_valid & wb_req_ready;
    assign write_advance = mem_wvalid & mem_wready & ~mem_wlast;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_awvalid <= 1'b0;
        end else if (write_accept) begin
            mem_awvalid <= 1'b1;
        end else if (mem_awready) begin
            mem_awvalid <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_wvalid <= 1'b0;
        end else if (write_accept) begin
            mem_wvalid <= 1'b1;
        end else if (mem_wready & mem_wlast) begin
            mem_wvalid <= 1'b0;
        end
    end

    logic write_clk;

    // Keep the gate open during reset, as above
    l2c_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (write_accept | write_advance | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    // Load the first beat on accept and the second one after its handshake
    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_awid <= '0;
            mem_awaddr <= '0;
            mem_wstrb <= '0;
            mem_wlast <= 1'b0;
        end else if (write_accept) begin
            mem_awid <= wb_req_id;
            mem_awaddr <= {mem_base, wb_req_line, 4'b0000};
            mem_wstrb <= wb_req_strb[7:0];
            mem_wlast <= 1'b0;
        end else begin
            mem_wstrb <= second_strb;
            mem_wlast <= 1'b1;
        end
    end

    always_ff @(posedge write_clk) begin
        if (write_accept) begin
            mem_wdata <= wb_req_data[63:0];
            second_data <= wb_req_data[127:64];
            second_strb <= wb_req_strb[15:8];
        end else begin
            mem_wdata <= second_data;
        end
    end

    // Remember the line of every writeback entry for the error log

    logic        line_clk;
    logic [19:0] write_line [BUFFER_ENTRIES];

    l2c_clock_gate u_line_gate (
        .clk       (clk),
        .enable    (write_accept),
        .scan_en   (scan_en),
        .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
        for (int entry = 0; entry < BUFFER_ENTRIES; entry++) begin
            if (wb_req_id == 3'(entry)) begin
                write_line[entry] <= wb_req_line;
            end
        end
    end

    // Register write responses at the pins

    logic       response_valid;
    logic [2:0] response_id;
    logic [1:0] response_code;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            response_valid <= 1'b0;
            response_id <= '0;
            response_code <= '0;
        end else begin
            response_valid <= mem_bvalid & response_ready;
            response_id <= mem_bid;
            response_code <= mem_bresp;
        end
    end

    assign wb_done_valid = response_valid;
    assign wb_done_id = response_id;
    assign wb_done_error = response_code != 2'b00;

    // Report write errors

    logic [19:0] response_line;

    always_comb begin
        response_line = '0;
        for (int entry = 0; entry < BUFFER_ENTRIES; entry++) begin
            if (response_id == 3'(entry)) begin
                response_line = write_line[entry];
            end
        end
    end

    assign write_error_valid = response_valid & wb_done_error;
    assign write_error_line = response_line;
    assign write_error_resp = response_code;

endmodule
