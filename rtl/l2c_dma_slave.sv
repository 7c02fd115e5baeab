// DMA slave

module l2c_dma_slave (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         init_done,
    input  logic [3:0]   window_ways,
    output logic [3:0]   dma_busy_ways,

    // Bank requests
    output logic         dma_bank_valid,
    output logic         dma_bank_write,
    output logic [10:0]  dma_bank_addr,
    output logic [63:0]  dma_bank_wdata,
    output logic [7:0]   dma_bank_wstrb,
    input  logic         dma_bank_grant,
    input  logic         dma_bank_rvalid,
    input  logic [63:0]  dma_bank_rdata,

    // AXI4 write address
    input  logic         dma_awvalid,
    output logic         dma_awready,
    input  logic [3:0]   dma_awid,
    input  logic [23:0]  dma_awaddr,
    input  logic [7:0]   dma_awlen,
    input  logic [2:0]   dma_awsize,
    input  logic [1:0]   dma_awburst,

    // AXI4 write data
    input  logic         dma_wvalid,
    output logic         dma_wready,
    input  logic [63:0]  dma_wdata,
    input  logic [7:0]   dma_wstrb,
    input  logic         dma_wlast,

    // AXI4 write response
    output logic         dma_bvalid,
    input  logic         dma_bready,
    output logic [3:0]   dma_bid,
    output logic [1:0]   dma_bresp,

    // AXI4 read address
    input  logic         dma_arvalid,
    output logic         dma_arready,
    input  logic [3:0]   dma_arid,
    input  logic [23:0]  dma_araddr,
    input  logic [7:0]   dma_arlen,
    input  logic [2:0]   dma_arsize,
    input  logic [1:0]   dma_arburst,

    // AXI4 read data
    output logic         dma_rvalid,
    input  logic         dma_rready,
    output logic [3:0]   dma_rid,
    output logic [63:0]  dma_rdata,
    output logic [1:0]   dma_rresp,
    output logic         dma_rlast
);

    localparam logic [1:0] BURST_FIXED = 2'b00;
    localparam logic [1:0] BURST_WRAP  = 2'b10;
    localparam logic [1:0] RESP_OKAY   = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;
    localparam logic [1:0] RESP_DECERR = 2'b11;

    // Allow as many read beats between the bank queue and the R handshake
    // as the five cycles that one beat spans there, for one beat per cycle
    localparam int READ_CREDITS = 5;

    typedef enum logic [1:0] {
        IDLE,
        WRITE_DATA,
        WRITE_DONE,
        READ_ADDRESS
    } state_t;

    // Hold one write address

    logic        write_held;
    logic [3:0]  write_id;
    logic [23:0] write_addr;
    logic [7:0]  write_len;
    logic [2:0]  write_size;
    logic [1:0]  write_burst;
    logic        write_take;
    logic        write_held_next;

    assign write_held_next = (write_held & ~write_take) | (dma_awvalid & dma_awready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_held <= 1'b0;
            dma_awready <= 1'b0;
        end else begin
            write_held <= write_held_next;
            dma_awready <= init_done & ~write_held_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_id <= '0;
            write_addr <= '0;
            write_len <= '0;
            write_size <= '0;
            write_burst <= '0;
        end else if (dma_awvalid & dma_awready) begin
            write_id <= dma_awid;
            write_addr <= dma_awaddr;
            write_len <= dma_awlen;
            write_size <= dma_awsize;
            write_burst <= dma_awburst;
        end
    end

    // Hold one read address

    logic        read_held;
    logic [3:0]  read_id;
    logic [23:0] read_addr;
    logic [7:0]  read_len;
    logic [2:0]  read_size;
    logic [1:0]  read_burst;
    logic        read_take;
    logic        read_held_next;

    assign read_held_next = (read_held & ~read_take) | (dma_arvalid & dma_arready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_held <= 1'b0;
            dma_arready <= 1'b0;
        end else begin
            read_held <= read_held_next;
            dma_arready <= init_done & ~read_held_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_id <= '0;
            read_addr <= '0;
            read_len <= '0;
            read_size <= '0;
            read_burst <= '0;
        end else if (dma_arvalid & dma_arready) begin
            read_id <= dma_arid;
            read_addr <= dma_araddr;
            read_len <= dma_arlen;
            read_size <= dma_arsize;
            read_burst <= dma_arburst;
        end
    end

    // Pick the next burst, alternating when both are waiting

    state_t      state;
    logic        queue_empty;
    logic        last_was_write;
    logic        start;
    logic        start_write;
    logic [3:0]  start_id;
    logic [23:0] start_addr;
    logic [7:0]  start_len;
    logic [2:0]  start_size;
    logic [1:0]  start_burst;

    assign start = (state == IDLE) & queue_empty & (write_held | read_held);
    assign start_write = write_held & (~read_held | ~last_was_write);
    assign write_take = start & start_write;
    assign read_take = start & ~start_write;

    always_comb begin
        if (start_write) begin
            start_id = write_id;
            start_addr = write_addr;
            start_len = write_len;
            start_size = write_size;
            start_burst = write_burst;
        end else begin
            start_id = read_id;
            start_addr = read_addr;
            start_len = read_len;
            start_size = read_size;
            start_burst = read_burst;
        end
    end

    // Check the burst against the window and the way split

    logic       start_in_window;
    logic       start_illegal;
    logic       start_wrap_length;
    logic [1:0] start_resp;
    logic [6:0] start_wrap_mask;

    assign start_in_window = &start_addr[23:14];
    assign start_wrap_length = (start_len == 8'd1) | (start_len == 8'd3) | (start_len == 8'd7) | (start_len == 8'd15);
    assign start_illegal = start_size[2] | (start_burst == 2'b11) | ((start_burst == BURST_WRAP) & ~start_wrap_length);

    always_comb begin
        if (!start_in_window) begin
            start_resp = RESP_DECERR;
        end else if (start_illegal) begin
            start_resp = RESP_SLVERR;
        end else if (!window_ways[start_addr[13:12]]) begin
            start_resp = RESP_SLVERR;
        end else begin
            start_resp = RESP_OKAY;
        end
    end

    // Size the wrap boundary as beats times beat size, less one
    always_comb begin
        start_wrap_mask = '0;
        case (start_size[1:0])
            2'd0: start_wrap_mask = {3'b000, start_len[3:0]};
            2'd1: start_wrap_mask = {2'b00, start_len[3:0], 1'b1};
            2'd2: start_wrap_mask = {1'b0, start_len[3:0], 2'b11};
            default: start_wrap_mask = {start_len[3:0], 3'b111};
        endcase
    end

    // Load the burst when it starts

    logic [3:0]  burst_id;
    logic [1:0]  burst_way;
    logic [11:0] burst_addr;
    logic [7:0]  burst_left;
    logic [1:0]  burst_size;
    logic [1:0]  burst_type;
    logic [6:0]  burst_wrap_mask;
    logic [1:0]  burst_resp;
    logic        burst_ok;
    logic        beat_step;
    logic        beat_last;

    assign burst_ok = burst_resp == RESP_OKAY;
    assign beat_last = burst_left == 8'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_id <= '0;
            burst_way <= '0;
            burst_size <= '0;
            burst_type <= '0;
            burst_wrap_mask <= '0;
            burst_resp <= RESP_OKAY;
            last_was_write <= 1'b0;
        end else if (start) begin
            burst_id <= start_id;
            burst_way <= start_addr[13:12];
            burst_size <= start_size[1:0];
            burst_type <= start_burst;
            burst_wrap_mask <= start_wrap_mask;
            burst_resp <= start_resp;
            last_was_write <= start_write;
        end
    end

    // Step the beat address

    logic [11:0] beat_increment;
    logic [11:0] beat_aligned;
    logic [11:0] beat_incremented;
    logic [11:0] beat_next;
    logic [11:0] wrap_mask_wide;

    assign beat_increment = 12'd1 << burst_size;
    assign beat_aligned = burst_addr & ~(beat_increment - 12'd1);
    assign beat_incremented = beat_aligned + beat_increment;
    assign wrap_mask_wide = {5'b00000, burst_wrap_mask};

    always_comb begin
        if (burst_type == BURST_FIXED) begin
            beat_next = burst_addr;
        end else if (burst_type == BURST_WRAP) begin
            beat_next = (beat_aligned & ~wrap_mask_wide) | (beat_incremented & wrap_mask_wide);
        end else begin
            beat_next = beat_incremented;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            burst_addr <= '0;
            burst_left <= '0;
        end else if (start) begin
            burst_addr <= start_addr[11:0];
            burst_left <= start_len;
        end else if (beat_step) begin
            burst_addr <= beat_next;
            burst_left <= burst_left - 8'd1;
        end
    end

    // Find the byte lanes of the beat

    logic [7:0] size_lanes;
    logic [7:0] beat_lanes;

    always_comb begin
        case (burst_size)
            2'd0: size_lanes = 8'h01;
            2'd1: size_lanes = 8'h03;
            2'd2: size_lanes = 8'h0F;
            default: size_lanes = 8'hFF;
        endcase
    end

    assign beat_lanes = (size_lanes << beat_aligned[2:0]) & (8'hFF << burst_addr[2:0]);

    // Queue bank requests two deep, head first

    logic        queue_push;
    logic        queue_pop;
    logic [1:0]  queue_count;
    logic [1:0]  queue_count_after_pop;
    logic [1:0]  queue_count_next;
    logic        queue_write [2];
    logic        queue_last [2];
    logic [10:0] queue_addr [2];
    logic [63:0] queue_data [2];
    logic [7:0]  queue_strb [2];
    logic        push_write;
    logic [7:0]  push_strb;

    assign queue_empty = queue_count == 2'd0;
    assign queue_pop = dma_bank_valid & dma_bank_grant;
    assign queue_count_after_pop = queue_count - {1'b0, queue_pop};
    assign queue_count_next = queue_count_after_pop + {1'b0, queue_push};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= '0;
        end else begin
            queue_count <= queue_count_next;
        end
    end

    // Keep the control bits of the queue out of the gated group so they reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write[0] <= 1'b0;
            queue_write[1] <= 1'b0;
            queue_last[0] <= 1'b0;
            queue_last[1] <= 1'b0;
        end else begin
            if (queue_pop) begin
                queue_write[0] <= queue_write[1];
                queue_last[0] <= queue_last[1];
            end
            if (queue_push) begin
                queue_write[queue_count_after_pop[0]] <= push_write;
                queue_last[queue_count_after_pop[0]] <= beat_last;
            end
        end
    end

    logic queue_clk;

    l2c_clock_gate u_queue_gate (
        .clk       (clk),
        .enable    (queue_push | queue_pop),
        .scan_en   (scan_en),
        .gated_clk (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
        if (queue_pop) begin
            queue_addr[0] <= queue_addr[1];
            queue_data[0] <= queue_data[1];
            queue_strb[0] <= queue_strb[1];
        end
        if (queue_push) begin
            queue_addr[queue_count_after_pop[0]] <= {burst_way, burst_addr[11:3]};
            queue_data[queue_count_after_pop[0]] <= dma_wdata;
            queue_strb[queue_count_after_pop[0]] <= push_strb;
        end
    end

    assign dma_bank_valid = ~queue_empty;
    assign dma_bank_write = queue_write[0];
    assign dma_bank_addr = queue_addr[0];
    assign dma_bank_wdata = queue_data[0];
    assign dma_bank_wstrb = queue_strb[0];

    // Accept write beats

    logic write_beat;
    logic write_ready_next;

    assign write_beat = dma_wvalid & dma_wready;
    assign push_strb = dma_wstrb & beat_lanes;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dma_wready <= 1'b0;
        end else begin
            dma_wready <= write_ready_next;
        end
    end

    // Check the master's last flag against the burst length, which alone ends the burst
    always_ff @(posedge clk) begin
        if (rst_n && write_beat) begin
            assert (dma_wlast == beat_last) else $error("dma_wlast does not match dma_awlen");
        end
    end

    // Track read beats until they leave on the R channel

    logic [2:0] read_outstanding;
    logic       read_request;
    logic       error_beat;
    logic       read_leaves;
    logic       return_push;

    assign read_leaves = dma_rvalid & dma_rready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_outstanding <= '0;
        end else begin
            read_outstanding <= read_outstanding + {2'b00, read_request | error_beat} - {2'b00, read_leaves};
        end
    end

    // Carry the ID and last flag of every granted read to its data

    logic       tag_valid [2];
    logic [3:0] tag_id [2];
    logic       tag_last [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid[0] <= 1'b0;
            tag_valid[1] <= 1'b0;
            tag_id[0] <= '0;
            tag_id[1] <= '0;
            tag_last[0] <= 1'b0;
            tag_last[1] <= 1'b0;
        end else begin
            tag_valid[0] <= queue_pop & ~queue_write[0];
            tag_id[0] <= burst_id;
            tag_last[0] <= queue_last[0];
            tag_valid[1] <= tag_valid[0];
            tag_id[1] <= tag_id[0];
            tag_last[1] <= tag_last[0];
        end
    end

    // Step through the burst

    state_t state_next;

    always_comb begin
        state_next = state;
        beat_step = 1'b0;
        queue_push = 1'b0;
        push_write = 1'b0;
        read_request = 1'b0;
        error_beat = 1'b0;
        case (state)
            IDLE: begin
                if (start) begin
                    state_next = start_write ? WRITE_DATA : READ_ADDRESS;
                end
            end
            WRITE_DATA: begin
                if (write_beat) begin
                    beat_step = 1'b1;
                    queue_push = burst_ok;
                    push_write = 1'b1;
                    if (beat_last) begin
                        state_next = WRITE_DONE;
                    end
                end
            end
            WRITE_DONE: begin
                if (queue_empty & ~dma_bvalid) begin
                    state_next = IDLE;
                end
            end
            default: begin
                if (read_outstanding < 3'(READ_CREDITS)) begin
                    if (burst_ok) begin
                        read_request = queue_count_after_pop != 2'd2;
                    end else begin
                        error_beat = queue_empty & ~tag_valid[0] & ~tag_valid[1];
                    end
                end
                queue_push = read_request;
                beat_step = read_request | error_beat;
                if (beat_step & beat_last) begin
                    state_next = IDLE;
                end
            end
        endcase

    end

    // Offer the next write beat only where the queue will have room for it
    assign write_ready_next = (state_next == WRITE_DATA) & (queue_count_next != 2'd2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            state <= state_next;
        end
    end

    // Mark the way of an accepted window burst until its last bank access

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dma_busy_ways <= '0;
        end else if (start) begin
            dma_busy_ways <= (start_resp == RESP_OKAY) ? (4'b0001 << start_addr[13:12]) : 4'b0000;
        end else if ((state == IDLE || state == WRITE_DONE) && queue_empty) begin
            dma_busy_ways <= '0;
        end
    end

    // Send the write response

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dma_bvalid <= 1'b0;
            dma_bid <= '0;
            dma_bresp <= '0;
        end else if (state == WRITE_DONE && queue_empty && !dma_bvalid) begin
            dma_bvalid <= 1'b1;
            dma_bid <= burst_id;
            dma_bresp <= burst_resp;
        end else if (dma_bready) begin
            dma_bvalid <= 1'b0;
        end
    end

    // Queue read beats, with the first entry driving the R channel

    logic [2:0]  return_total;
    logic [2:0]  return_slot;
    logic [2:0]  return_total_next;
    logic [3:0]  return_id_in;
    logic [63:0] return_data_in;
    logic [1:0]  return_resp_in;
    logic        return_last_in;
    logic [3:0]  return_id [READ_CREDITS];
    logic [63:0] return_data [READ_CREDITS];
    logic [1:0]  return_resp [READ_CREDITS];
    logic        return_last [READ_CREDITS];

    assign return_push = dma_bank_rvalid | error_beat;

    // Check that bank data comes exactly two cycles after the grant of a read
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (dma_bank_rvalid == tag_valid[1]) else $error("dma_bank_rvalid out of step with its grant");
        end
    end
    assign return_slot = return_total - {2'b00, read_leaves};
    assign return_total_next = return_slot + {2'b00, return_push};

    always_comb begin
        if (error_beat) begin
            return_id_in = burst_id;
            return_data_in = '0;
            return_resp_in = burst_resp;
            return_last_in = beat_last;
        end else begin
            return_id_in = tag_id[1];
            return_data_in = dma_bank_rdata;
            return_resp_in = RESP_OKAY;
            return_last_in = tag_last[1];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_total <= '0;
            dma_rvalid <= 1'b0;
        end else begin
            return_total <= return_total_next;
            dma_rvalid <= return_total_next != 3'd0;
        end
    end

    logic return_clk;

    // Keep the gate open during reset, so the flops behind it are reset even where
    // the reset input shows no falling edge, as from a random start state in simulation
    l2c_clock_gate u_return_gate (
        .clk       (clk),
        .enable    (return_push | read_leaves | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (return_clk)
    );

    // Shift the queue down on every handshake and write the new beat behind the others
    always_ff @(posedge return_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int slot = 0; slot < READ_CREDITS; slot++) begin
                return_id[slot] <= '0;
                return_resp[slot] <= '0;
                return_last[slot] <= 1'b0;
            end
        end else begin
            for (int slot = 0; slot < READ_CREDITS; slot++) begin
                if (return_push && return_slot == 3'(slot)) begin
                    return_id[slot] <= return_id_in;
                    return_resp[slot] <= return_resp_in;
                    return_last[slot] <= return_last_in;
                end else if (read_leaves && slot < READ_CREDITS - 1) begin
                    return_id[slot] <= return_id[slot + 1];
                    return_resp[slot] <= return_resp[slot + 1];
                    return_last[slot] <= return_last[slot + 1];
                end
            end
        end
    end

    always_ff @(posedge return_clk) begin
        for (int slot = 0; slot < READ_CREDITS; slot++) begin
            if (return_push && return_slot == 3'(slot)) begin
                return_data[slot] <= return_data_in;
            end else if (read_leaves && slot < READ_CREDITS - 1) begin
                return_data[slot] <= return_data[slot + 1];
            end
        end
    end

    assign dma_rid = return_id[0];
    assign dma_rdata = return_data[0];
    assign dma_rresp = return_resp[0];
    assign dma_rlast = return_last[0];

endmodule
