// Tag store and tag write queue

module l2c_tag_store
    import l2c_pkg::*;
(
    input  logic                clk,
    input  logic                rst_n,
    input  logic                scan_en,

    // Lookups issued in TA
    input  logic [1:0]          read_valid,
    input  logic [1:0][7:0]     read_set,
    input  logic [1:0]          lane_wants_read,
    output logic [1:0]          read_blocked,
    output logic [1:0][63:0]    read_data,

    // New tag writes
    input  logic [2:0]          push_valid,
    input  logic [2:0][7:0]     push_set,
    input  logic [2:0][3:0]     push_ways,
    input  logic [2:0][15:0]    push_entry,
    output logic                queue_room,
    output logic                write_room,
    output logic                fill_room,
    output logic [1:0]          write_waiting,

    // Pending decisions seen from HB
    input  logic [1:0][7:0]     hb_set,
    output logic [1:0]          hb_pending,

    // Forwarding of the write of this cycle and of the last one
    output logic                write_now_valid,
    output logic [7:0]          write_now_set,
    output logic [3:0]          write_now_ways,
    output logic [15:0]         write_now_entry,
    output logic                write_last_valid,
    output logic [7:0]          write_last_set,
    output logic [3:0]          write_last_ways,
    output logic [15:0]         write_last_entry,

    output logic                init_done
);

    // Toggle the cycle parity
    logic phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 1'b0;
        end else begin
            phase <= ~phase;
        end
    end

    // Clear every row after reset
    logic       clearing;
    logic [7:0] clear_row;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing <= 1'b1;
            clear_row <= 8'd0;
        end else if (clearing) begin
            clear_row <= clear_row + 8'd1;
            if (clear_row == 8'hff) begin
                clearing <= 1'b0;
            end
        end
    end

    assign init_done = ~clearing;

    // Hold the write queue
    localparam int PTR_BITS = $clog2(TAG_QUEUE_DEPTH);

    logic [TAG_QUEUE_DEPTH-1:0]        entry_valid;
    logic [TAG_QUEUE_DEPTH-1:0][7:0]   entry_set;
    logic [TAG_QUEUE_DEPTH-1:0][3:0]   entry_ways;
    logic [TAG_QUEUE_DEPTH-1:0][15:0]  entry_data;
    logic [PTR_BITS-1:0]               head;
    logic [PTR_BITS-1:0]               tail;
    logic [PTR_BITS:0]                 count;
    logic [2:0]                        wait_cycles;
    logic [2:0]                        stage_valid;
    logic [2:0][7:0]                   stage_set;
    logic [2:0][3:0]                   stage_ways;
    logic [2:0][15:0]                  stage_entry;
    logic                              take;

    // Keep room for the staged writes and three new ones
    logic [PTR_BITS:0] staged;

    assign staged = (PTR_BITS+1)'(stage_valid[0]) + (PTR_BITS+1)'(stage_valid[1]) +
                    (PTR_BITS+1)'(stage_valid[2]);
    assign queue_room = (count + staged) <= (PTR_BITS+1)'(TAG_QUEUE_DEPTH - 3);

    // Let new core writes into TA only while the queue is short. A write that hits a clean line
    // needs a tag write, and holding the others back leaves port 0 to the queued writes.
    assign write_room = (count + staged) <= (PTR_BITS+1)'(WRITE_ISSUE_LIMIT);

    // Let a fill write its line only while its tag write fits. Nothing else holds the fill, so
    // without this it could push a ninth entry behind the lanes' last three.
    assign fill_room = (count + staged) <= (PTR_BITS+1)'(TAG_QUEUE_DEPTH - 1);

    // Give port 0 to a write when its lane is idle or the write has waited long enough
    logic port0_lane;
    assign port0_lane = phase;
    assign take = (count != '0) & ~clearing &
                  (~lane_wants_read[port0_lane] | (wait_cycles >= 3'(TAG_WRITE_WAIT)));

    assign read_blocked[0] = take & ~port0_lane;
    assign read_blocked[1] = take & port0_lane;

    // Tell the lane on port 0 that a write waits, so that its own writes leave the port to it
    assign write_waiting[0] = (count != '0) & ~port0_lane;
    assign write_waiting[1] = (count != '0) & port0_lane;

    // Stage new writes for one cycle, so that HB decisions end at a register

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= push_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage_set <= push_set;
        stage_ways <= push_ways;
        stage_entry <= push_entry;
    end

    // Place up to three staged writes in source order
    logic [2:0][PTR_BITS-1:0] push_slot;
    logic [PTR_BITS-1:0]      next_tail;
    logic [PTR_BITS:0]        pushes;

    always_comb begin
        next_tail = tail;
        pushes = '0;
        for (int source = 0; source < 3; source++) begin
            push_slot[source] = next_tail;
            if (stage_valid[source]) begin
                next_tail = next_tail + 1'b1;
                pushes = pushes + 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= '0;
            head <= '0;
            tail <= '0;
            count <= '0;
            wait_cycles <= '0;
        end else begin
            if (take) begin
                entry_valid[head] <= 1'b0;
                head <= head + 1'b1;
            end
            for (int source = 0; source < 3; source++) begin
                if (stage_valid[source]) begin
                    entry_valid[push_slot[source]] <= 1'b1;
                end
            end
            tail <= next_tail;
            count <= count + pushes - {{PTR_BITS{1'b0}}, take};
            if (take || !entry_valid[head]) begin
                wait_cycles <= '0;
            end else if (wait_cycles != 3'd7) begin
                wait_cycles <= wait_cycles + 3'd1;
            end
        end
    end

    // Store the payload
    always_ff @(posedge clk) begin
        for (int source = 0; source < 3; source++) begin
            if (stage_valid[source]) begin
                entry_set[push_slot[source]] <= stage_set[source];
                entry_ways[push_slot[source]] <= stage_ways[source];
                entry_data[push_slot[source]] <= stage_entry[source];
            end
        end
    end

    // Compare the HB sets with every staged and queued write
    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            hb_pending[lane] = 1'b0;
            for (int index = 0; index < TAG_QUEUE_DEPTH; index++) begin
                if (entry_valid[index] && entry_set[index] == hb_set[lane]) begin
                    hb_pending[lane] = 1'b1;
                end
            end
            for (int source = 0; source < 3; source++) begin
                if (stage_valid[source] && stage_set[source] == hb_set[lane]) begin
                    hb_pending[lane] = 1'b1;
                end
            end
        end
    end

    // Forward the write of this cycle and of the last one
    assign write_now_valid = take;
    assign write_now_set = entry_set[head];
    assign write_now_ways = entry_ways[head];
    assign write_now_entry = entry_data[head];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_last_valid <= 1'b0;
        end else begin
            write_last_valid <= take;
        end
    end

    always_ff @(posedge clk) begin
        write_last_set <= entry_set[head];
        write_last_ways <= entry_ways[head];
        write_last_entry <= entry_data[head];
    end

    // Drive the macro ports: lane k reads through port (k + phase) mod 2
    logic [1:0]       cs0;
    logic [1:0]       we0;
    logic [1:0][3:0]  wmask0;
    logic [7:0]       addr0;
    logic [31:0]      wdata0;
    logic [1:0]       cs1;
    logic [7:0]       addr1;
    logic [1:0][31:0] rdata0;
    logic [1:0][31:0] rdata1;
    logic             port1_lane;

    assign port1_lane = ~phase;

    always_comb begin
        for (int macro = 0; macro < 2; macro++) begin
            cs0[macro] = 1'b0;
            we0[macro] = 1'b0;
            wmask0[macro] = 4'b0000;
            cs1[macro] = read_valid[port1_lane];
        end
        addr1 = read_set[port1_lane];
        addr0 = read_set[port0_lane];
        wdata0 = {entry_data[head], entry_data[head]};
        if (clearing) begin
            addr0 = clear_row;
            wdata0 = 32'd0;
            for (int macro = 0; macro < 2; macro++) begin
                cs0[macro] = 1'b1;
                we0[macro] = 1'b1;
                wmask0[macro] = 4'b1111;
            end
        end else if (take) begin
            addr0 = entry_set[head];
            for (int macro = 0; macro < 2; macro++) begin
                cs0[macro] = entry_ways[head][2*macro] | entry_ways[head][2*macro+1];
                we0[macro] = cs0[macro];
                wmask0[macro] = {{2{entry_ways[head][2*macro+1]}}, {2{entry_ways[head][2*macro]}}};
            end
        end else begin
            for (int macro = 0; macro < 2; macro++) begin
                cs0[macro] = read_valid[port0_lane];
            end
        end
    end

    for (genvar macro = 0; macro < 2; macro++) begin : g_macro
        l2c_sram_tag u_tag (
            .clk     (clk),
            .scan_en (scan_en),
            .cs0     (cs0[macro]),
            .we0     (we0[macro]),
            .wmask0  (wmask0[macro]),
            .addr0   (addr0),
            .wdata0  (wdata0),
            .rdata0  (rdata0[macro]),
            .cs1     (cs1[macro]),
            .addr1   (addr1),
            .rdata1  (rdata1[macro])
        );
    end

    // Return to each lane the port that it read through in the last cycle
    assign read_data[0] = phase ? {rdata0[1], rdata0[0]} : {rdata1[1], rdata1[0]};
    assign read_data[1] = phase ? {rdata1[1], rdata1[0]} : {rdata0[1], rdata0[0]};

endmodule
