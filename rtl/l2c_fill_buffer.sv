// Fill buffer

module l2c_fill_buffer
    import l2c_pkg::*;
#(
    parameter int BUFFER_ENTRIES = 4
) (
    input  logic                                  clk,
    input  logic                                  rst_n,
    input  logic                                  scan_en,

    // Allocation from HB: lane 0 takes the lowest free entry, lane 1 the highest
    input  logic [1:0]                            alloc_valid,
    input  logic [1:0][LINE_BITS-1:0]             alloc_line,
    input  logic [1:0][1:0]                       alloc_way,
    input  logic [1:0]                            alloc_no_way,
    input  logic [1:0]                            alloc_lock,
    input  logic [1:0][1:0]                       alloc_owner,
    output logic                                  free_some,
    output logic                                  free_more,
    output logic [1:0][2:0]                       free_index,

    // Compares for the lanes in TR
    input  logic [1:0][LINE_BITS-1:0]             tr_line,
    output logic [1:0][BUFFER_ENTRIES-1:0]        tr_match,
    output logic [1:0][3:0]                       tr_busy,

    // Step each entry for parked requests
    output logic [BUFFER_ENTRIES-1:0]             pending,
    output logic [BUFFER_ENTRIES-1:0]             answer,
    output logic [BUFFER_ENTRIES-1:0]             failed,
    output logic [BUFFER_ENTRIES-1:0][1:0]        owner,
    input  logic [1:0][BUFFER_ENTRIES-1:0]        answer_mask,
    output logic [1:0][127:0]                     answer_data,
    input  logic [1:0]                            answer_taken,
    input  logic [BUFFER_ENTRIES-1:0]             parked_on,
    input  logic [1:0]                            release_owner,

    // Tag writes that clear a way also clear the mark of a fresh fill in it
    input  logic [1:0]                            clear_valid,
    input  logic [1:0][7:0]                       clear_set,
    input  logic [1:0][3:0]                       clear_ways,

    // Memory master
    output logic                                  fill_req_valid,
    input  logic                                  fill_req_ready,
    output logic [2:0]                            fill_req_id,
    output logic [LINE_BITS-1:0]                  fill_req_line,
    input  logic                                  fill_beat_valid,
    input  logic [2:0]                            fill_beat_id,
    input  logic [63:0]                           fill_beat_data,
    input  logic                                  fill_beat_last,
    input  logic                                  fill_beat_error,

    // Bank write of a complete line
    output logic                                  bank_request,
    output logic [LINE_BITS-1:0]                  bank_line,
    output logic [1:0]                            bank_way,
    output logic [127:0]                          bank_data,
    output logic [AGE_BITS-1:0]                   bank_age,
    input  logic                                  bank_grant,

    // Tag write and pseudo-LRU update of that line
    input  logic                                  tag_room,
    output logic                                  tag_push,
    output logic [7:0]                            tag_set,
    output logic [15:0]                           tag_entry,

    // Maintenance and conversion
    input  logic [7:0]                            walk_set,
    output logic                                  walk_set_busy,
    output logic [3:0]                            ways_in_flight,
    output logic                                  maint_fills
);

    fill_state_t [BUFFER_ENTRIES-1:0]                state;
    logic [BUFFER_ENTRIES-1:0][LINE_BITS-1:0]        line;
    logic [BUFFER_ENTRIES-1:0][1:0]                  way;
    logic [BUFFER_ENTRIES-1:0]                       no_way;
    logic [BUFFER_ENTRIES-1:0]                       lock;
    logic [BUFFER_ENTRIES-1:0]                       second_beat;
    logic [BUFFER_ENTRIES-1:0]                       error;
    logic [BUFFER_ENTRIES-1:0][127:0]                data;

    // Find the free entries
    always_comb begin
        free_some = 1'b0;
        free_more = 1'b0;
        free_index[0] = '0;
        free_index[1] = '0;
        for (int index = BUFFER_ENTRIES - 1; index >= 0; index--) begin
            if (state[index] == FILL_FREE) begin
                free_index[0] = 3'(index);
                free_more = free_more | free_some;
                free_some = 1'b1;
            end
        end
        for (int index = 0; index < BUFFER_ENTRIES; index++) begin
            if (state[index] == FILL_FREE) begin
                free_index[1] = 3'(index);
            end
        end
    end

    // Classify the entries
    always_comb begin
        for (int index = 0; index < BUFFER_ENTRIES; index++) begin
            pending[index] = (state[index] == FILL_REQ) || (state[index] == FILL_WAIT) ||
                             (state[index] == FILL_BANK);
            answer[index] = (state[index] == FILL_ANSWER);
            failed[index] = (state[index] == FILL_ERROR);
        end
    end

    // Compare with the lanes in TR: the line, and the ways held in that set
    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            tr_busy[lane] = '0;
            for (int index = 0; index < BUFFER_ENTRIES; index++) begin
                tr_match[lane][index] = pending[index] && line[index] == tr_line[lane];
                if ((pending[index] || state[index] == FILL_HELD) && !no_way[index] &&
                    line[index][7:0] == tr_line[lane][7:0]) begin
                    tr_busy[lane][way[index]] = 1'b1;
                end
            end
        end
    end

    // Request reads from memory, lowest entry first
    logic [BUFFER_ENTRIES-1:0] request_pick;
    logic [BUFFER_ENTRIES-1:0] bank_pick;

    always_comb begin
        fill_req_valid = 1'b0;
        fill_req_id = '0;
        fill_req_line = '0;
        for (int index = 0; index < BUFFER_ENTRIES; index++) begin
            request_pick[index] = (state[index] == FILL_REQ) & ~fill_req_valid;
            if (request_pick[index]) begin
                fill_req_valid = 1'b1;
                fill_req_id = 3'(index);
                fill_req_line = line[index];
            end
        end
    end

    // Request the bank write, lowest entry first
    logic lock_bit;

    always_comb begin
        bank_request = 1'b0;
        bank_line = '0;
        bank_way = '0;
        bank_data = '0;
        lock_bit = 1'b0;
        for (int index = 0; index < BUFFER_ENTRIES; index++) begin
            bank_pick[index] = (state[index] == FILL_BANK) & tag_room & ~bank_request;
            if (bank_pick[index]) begin
                bank_request = 1'b1;
                bank_line = line[index];
                bank_way = way[index];
                bank_data = data[index];
                lock_bit = lock[index];
            end
        end
    end

    assign tag_push = bank_request & bank_grant;
    assign tag_set = bank_line[7:0];
    assign tag_entry = make_entry(lock_bit, 1'b0, 1'b1, bank_line[19:8]);

    // Count the cycles that the bank write has waited
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_age <= '0;
        end else if (!bank_request || bank_grant) begin
            bank_age <= '0;
        end else if (bank_age != '1) begin
            bank_age <= bank_age + 1'b1;
        end
    end

    // Step each entry
    for (genvar index = 0; index < BUFFER_ENTRIES; index++) begin : g_entry
        logic [1:0] take;
        logic       beat;
        logic       data_clk;
        logic       cleared;

        always_comb begin
            cleared = 1'b0;
            for (int lane = 0; lane < 2; lane++) begin
                if (clear_valid[lane] && clear_set[lane] == line[index][7:0] &&
                    clear_ways[lane][way[index]]) begin
                    cleared = 1'b1;
                end
            end
        end

        assign take[0] = alloc_valid[0] && free_index[0] == 3'(index);
        assign take[1] = alloc_valid[1] && free_index[1] == 3'(index);
        assign beat = fill_beat_valid && fill_beat_id == 3'(index);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                state[index] <= FILL_FREE;
                second_beat[index] <= 1'b0;
                error[index] <= 1'b0;
                owner[index] <= OWNER_MAINT;
            end else begin
                case (state[index])
                    FILL_FREE: begin
                        if (take[0] || take[1]) begin
                            state[index] <= FILL_REQ;
                            owner[index] <= take[0] ? alloc_owner[0] : alloc_owner[1];
                            second_beat[index] <= 1'b0;
                            error[index] <= 1'b0;
                        end
                    end
                    FILL_REQ: begin
                        if (fill_req_ready && request_pick[index]) begin
                            state[index] <= FILL_WAIT;
                        end
                    end
                    FILL_WAIT: begin
                        if (beat) begin
                            second_beat[index] <= 1'b1;
                            if (fill_beat_error) begin
                                error[index] <= 1'b1;
                            end
                            if (fill_beat_last) begin
                                if (fill_beat_error || error[index]) begin
                                    state[index] <= FILL_ERROR;
                                end else if (no_way[index]) begin
                                    state[index] <= FILL_ANSWER;
                                end else begin
                                    state[index] <= FILL_BANK;
                                end
                            end
                        end
                    end
                    FILL_BANK: begin
                        if (bank_grant && bank_pick[index]) begin
                            state[index] <= (owner[index] == OWNER_MAINT) ? FILL_FREE : FILL_HELD;
                        end
                    end
                    FILL_HELD: begin
                        if (release_owner[owner[index][0]] || cleared) begin
                            state[index] <= FILL_FREE;
                        end
                    end
                    FILL_ANSWER: begin
                        if (answer_taken[owner[index][0]] && answer_mask[owner[index][0]][index]) begin
                            state[index] <= FILL_FREE;
                        end
                    end
                    FILL_ERROR: begin
                        if (!parked_on[index]) begin
                            state[index] <= FILL_FREE;
                        end
                    end
                    default: begin
                        state[index] <= FILL_FREE;
                    end
                endcase
            end
        end

        // Store the request
        always_ff @(posedge clk) begin
            if (take[0] || take[1]) begin
                line[index] <= take[0] ? alloc_line[0] : alloc_line[1];
                way[index] <= take[0] ? alloc_way[0] : alloc_way[1];
                no_way[index] <= take[0] ? alloc_no_way[0] : alloc_no_way[1];
                lock[index] <= take[0] ? alloc_lock[0] : alloc_lock[1];
            end
        end

        // Collect the line one 64-bit beat at a time
        l2c_clock_gate u_gate (
            .clk       (clk),
            .enable    (beat),
            .scan_en   (scan_en),
            .gated_clk (data_clk)
        );

        logic [127:0] line_data;

        always_ff @(posedge data_clk) begin
            if (second_beat[index]) begin
                line_data[127:64] <= fill_beat_data;
            end else begin
                line_data[63:0] <= fill_beat_data;
            end
        end

        assign data[index] = line_data;

        // Check that beats only arrive for a read in flight
        always_ff @(posedge clk) begin
            if (rst_n) begin
                assert (!beat || state[index] == FILL_WAIT) else $error("fill beat for an idle entry");
            end
        end
    end

    // Answer uncached reads from their entry
    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            answer_data[lane] = '0;
            for (int index = 0; index < BUFFER_ENTRIES; index++) begin
                if (answer_mask[lane][index]) begin
                    answer_data[lane] = answer_data[lane] | data[index];
                end
            end
        end
    end

    // Report to maintenance and conversion
    always_comb begin
        walk_set_busy = 1'b0;
        ways_in_flight = '0;
        maint_fills = 1'b0;
        for (int index = 0; index < BUFFER_ENTRIES; index++) begin
            if (state[index] != FILL_FREE && state[index] != FILL_HELD && line[index][7:0] == walk_set) begin
                walk_set_busy = 1'b1;
            end
            if (pending[index] && !no_way[index]) begin
                ways_in_flight[way[index]] = 1'b1;
            end
            if (state[index] != FILL_FREE && owner[index] == OWNER_MAINT) begin
                maint_fills = 1'b1;
            end
        end
    end

endmodule
