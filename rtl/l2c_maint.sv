// Maintenance engine and way conversion

module l2c_maint
    import l2c_pkg::*;
#(
    parameter int BUFFER_ENTRIES = 4
) (
    input  logic                        clk,
    input  logic                        rst_n,
    input  logic                        init_done,

    // Commands from the register file
    input  logic                        cmd_valid,
    output logic                        cmd_ready,
    input  logic                        cmd_mode,
    input  logic [2:0]                  cmd_ram_ways,
    input  logic [1:0]                  cmd_maint,
    input  logic [LINE_BITS-1:0]        cmd_first_line,
    input  logic [LINE_BITS-1:0]        cmd_last_line,
    output logic                        converting,
    output logic                        maint_busy,
    output logic                        maint_done,
    output logic [2:0]                  window_count,

    // Way split
    output logic [2:0]                  split,
    output logic [3:0]                  victim_ways,
    output logic [3:0]                  window_ways,
    input  logic [3:0]                  dma_busy_ways,
    input  logic [3:0]                  window_busy_ways,
    input  logic [3:0]                  fill_ways_in_flight,

    // Range of the command, for the set walk compare in HB
    output logic [LINE_BITS-1:0]        range_first,
    output logic [LINE_BITS-1:0]        range_last,

    // Set walk at one set
    output logic [7:0]                  walk_set,
    output logic                        walk_waiting,
    input  logic                        fill_walk_busy,
    input  logic                        wb_walk_busy,

    // Own entries still out
    input  logic                        maint_fills,
    input  logic                        maint_writebacks,

    // Operation offered to the lanes and its outcome
    output logic                        offer,
    output lane_op_t                    op,
    output logic [AGE_BITS-1:0]         age,
    input  logic [1:0]                  taken,
    input  logic                        lost,
    input  logic                        done,
    input  logic                        behind,
    input  logic                        parked,
    input  logic                        parked_on_wb,
    input  logic [BUFFER_ENTRIES-1:0]   parked_mask,
    input  logic [BUFFER_ENTRIES-1:0]   fill_pending,
    input  logic [BUFFER_ENTRIES-1:0]   fill_failed,
    input  logic [BUFFER_ENTRIES-1:0]   wb_busy
);

    typedef enum logic [2:0] {
        IDLE,
        ADDRESS_WALK,
        SET_WALK,
        DRAIN,
        RAISE_WAIT,
        LOWER_WAIT
    } state_t;

    typedef enum logic [1:0] {
        OP_READY,
        OP_OUT,
        OP_PARKED
    } op_state_t;

    state_t               state;
    op_state_t            op_state;
    logic [1:0]           command;
    logic                 convert;
    logic [2:0]           new_split;
    logic [3:0]           entering;
    logic [3:0]           leaving;
    logic [LINE_BITS-1:0] line;
    logic [1:0]           way;
    logic                 set_checked;
    logic                 park_wb;
    logic [BUFFER_ENTRIES-1:0] park_mask;

    // Derive the way masks of the split
    always_comb begin
        for (int index = 0; index < WAYS; index++) begin
            window_ways[index] = (3'(index) < split) & ~leaving[index];
            victim_ways[index] = (3'(index) >= split) & ~entering[index];
        end
        window_count = 3'(window_ways[0]) + 3'(window_ways[1]) + 3'(window_ways[2]) +
                       3'(window_ways[3]);
    end

    assign cmd_ready = init_done & (state == IDLE);
    assign converting = ((state == RAISE_WAIT) | (state == LOWER_WAIT) | (state == SET_WALK) |
                         (state == DRAIN)) & convert;
    assign maint_busy = ((state == ADDRESS_WALK) | (state == SET_WALK) | (state == DRAIN)) & ~convert;
    assign walk_set = line[7:0];

    // Find the ways that the set walk visits
    logic [3:0] walk_ways;
    logic       last_way;
    logic [1:0] first_way;
    logic [1:0] next_way;

    always_comb begin
        walk_ways = convert ? entering : 4'b1111;
        first_way = 2'd0;
        for (int index = WAYS - 1; index >= 0; index--) begin
            if (walk_ways[index]) begin
                first_way = 2'(index);
            end
        end
        next_way = way;
        last_way = 1'b1;
        for (int index = WAYS - 1; index >= 0; index--) begin
            if (walk_ways[index] && 2'(index) > way) begin
                next_way = 2'(index);
                last_way = 1'b0;
            end
        end
    end

    // Build the step on offer
    logic window_line;
    logic range_end;

    assign window_line = &line[19:10];
    assign range_end = (line == range_last);
    assign walk_waiting = (state == SET_WALK) & ~set_checked;

    always_comb begin
        op = '0;
        op.maint = 1'b1;
        op.by_set = (state == SET_WALK);
        op.convert = convert;
        op.command = command;
        op.way = way;
        op.line = line;
        offer = (op_state == OP_READY) & ~behind &
                (((state == ADDRESS_WALK) & ~window_line) | ((state == SET_WALK) & set_checked));
    end

    // Count the cycles that the step has waited
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            age <= '0;
        end else if (!offer || |taken) begin
            age <= '0;
        end else if (age != '1) begin
            age <= age + 1'b1;
        end
    end

    // Follow the step: done moves the walk on, parked waits for the entry
    logic step;
    logic park_over;
    logic park_failed;

    assign park_over = park_wb ? ~|(park_mask & wb_busy) : ~|(park_mask & fill_pending);
    assign park_failed = ~park_wb & |(park_mask & fill_failed);
    assign step = ((state == ADDRESS_WALK) & ((op_state == OP_READY) & window_line)) |
                  ((op_state == OP_OUT) & done) |
                  ((op_state == OP_PARKED) & park_failed);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_state <= OP_READY;
            park_wb <= 1'b0;
            park_mask <= '0;
        end else begin
            case (op_state)
                OP_READY: begin
                    if (|taken && !lost) begin
                        op_state <= OP_OUT;
                    end
                end
                OP_OUT: begin
                    if (done) begin
                        op_state <= OP_READY;
                    end else if (parked) begin
                        op_state <= OP_PARKED;
                        park_wb <= parked_on_wb;
                        park_mask <= parked_mask;
                    end else if (lost) begin
                        op_state <= OP_READY;
                    end
                end
                OP_PARKED: begin
                    // A walk that waited on a failed fill leaves that line as it is
                    if (park_over || park_failed) begin
                        op_state <= OP_READY;
                    end
                end
                default: begin
                    op_state <= OP_READY;
                end
            endcase
        end
    end

    // Run the command and the walk
    logic [LINE_BITS:0] span;

    assign span = {1'b0, cmd_last_line} - {1'b0, cmd_first_line};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            command <= '0;
            convert <= 1'b0;
            split <= '0;
            new_split <= '0;
            entering <= '0;
            leaving <= '0;
            line <= '0;
            way <= '0;
            set_checked <= 1'b0;
            range_first <= '0;
            range_last <= '0;
            maint_done <= 1'b0;
        end else begin
            maint_done <= 1'b0;
            case (state)
                IDLE: begin
                    if (cmd_valid && cmd_ready) begin
                        if (cmd_mode) begin
                            // Run the walk as write back and invalidate, because HB decides every step by its command
                            command <= MAINT_WRITE_BACK_INV;
                            new_split <= cmd_ram_ways;
                            convert <= 1'b1;
                            if (cmd_ram_ways > split) begin
                                for (int index = 0; index < WAYS; index++) begin
                                    entering[index] <= (3'(index) >= split) & (3'(index) < cmd_ram_ways);
                                end
                                state <= RAISE_WAIT;
                            end else begin
                                for (int index = 0; index < WAYS; index++) begin
                                    leaving[index] <= (3'(index) >= cmd_ram_ways) & (3'(index) < split);
                                end
                                state <= LOWER_WAIT;
                            end
                        end else begin
                            command <= cmd_maint;
                            convert <= 1'b0;
                            range_first <= cmd_first_line;
                            range_last <= cmd_last_line;
                            line <= cmd_first_line;
                            way <= 2'd0;
                            set_checked <= 1'b0;
                            if (cmd_last_line < cmd_first_line) begin
                                state <= DRAIN;
                            end else if (cmd_maint == MAINT_PRELOAD_LOCK || span < (LINE_BITS+1)'(1024)) begin
                                state <= ADDRESS_WALK;
                            end else begin
                                line <= '0;
                                state <= SET_WALK;
                            end
                        end
                    end
                end
                ADDRESS_WALK: begin
                    if (step) begin
                        if (range_end) begin
                            state <= DRAIN;
                        end else begin
                            line <= line + 1'b1;
                        end
                    end
                end
                SET_WALK: begin
                    // Wait at each set until the entries already there have retired
                    if (!set_checked) begin
                        if (!fill_walk_busy && !wb_walk_busy) begin
                            set_checked <= 1'b1;
                            way <= first_way;
                        end
                    end else if (step) begin
                        if (!last_way) begin
                            way <= next_way;
                        end else if (line[7:0] == 8'hff) begin
                            state <= DRAIN;
                        end else begin
                            line[7:0] <= line[7:0] + 8'd1;
                            set_checked <= 1'b0;
                        end
                    end
                end
                DRAIN: begin
                    // A conversion takes its new split at once, a command waits for its own entries
                    if (convert) begin
                        split <= new_split;
                        entering <= '0;
                        convert <= 1'b0;
                        state <= IDLE;
                    end else if (!maint_fills && !maint_writebacks) begin
                        maint_done <= 1'b1;
                        state <= IDLE;
                    end
                end
                RAISE_WAIT: begin
                    // Walk the ways only after every fill into them has retired
                    if (!(|(fill_ways_in_flight & entering))) begin
                        line <= '0;
                        way <= 2'd0;
                        set_checked <= 1'b0;
                        state <= SET_WALK;
                    end
                end
                LOWER_WAIT: begin
                    // The ways join victim choice once no window access to them is in flight
                    if (!(|(leaving & (dma_busy_ways | window_busy_ways)))) begin
                        split <= new_split;
                        leaving <= '0;
                        convert <= 1'b0;
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
