// Writeback buffer

module l2c_wb_buffer
    import l2c_pkg::*;
#(
    parameter int BUFFER_ENTRIES = 4
) (
    input  logic                            clk,
    input  logic                            rst_n,
    input  logic                            scan_en,

    // Allocation from HB: lane 0 takes the lowest free entry, lane 1 the highest
    input  logic [1:0]                      alloc_valid,
    input  logic [1:0][LINE_BITS-1:0]       alloc_line,
    input  logic [1:0]                      alloc_use_victim,
    input  logic [1:0][TAG_BITS-1:0]        alloc_victim_tag,
    input  logic [1:0]                      alloc_use_target,
    input  logic [1:0][TAG_BITS-1:0]        alloc_target_tag,
    input  logic [1:0]                      alloc_direct,
    input  logic [1:0][127:0]               alloc_data,
    input  logic [1:0][15:0]                alloc_strb,
    input  logic [1:0]                      alloc_maint,
    input  logic [1:0]                      alloc_data_enable,
    output logic                            free_some,
    output logic                            free_more,
    output logic [1:0][2:0]                 free_index,

    // Victim and maintenance lines read from the banks
    input  logic [1:0]                      capture_valid,
    input  logic [1:0][2:0]                 capture_index,
    input  logic [1:0][127:0]               capture_data,

    // Compares for the lanes in TR
    input  logic [1:0][LINE_BITS-1:0]       tr_line,
    output logic [1:0][BUFFER_ENTRIES-1:0]  tr_match,
    output logic [BUFFER_ENTRIES-1:0]       busy,

    // Memory master
    output logic                            wb_req_valid,
    input  logic                            wb_req_ready,
    output logic [2:0]                      wb_req_id,
    output logic [LINE_BITS-1:0]            wb_req_line,
    output logic [127:0]                    wb_req_data,
    output logic [15:0]                     wb_req_strb,
    input  logic                            wb_done_valid,
    input  logic [2:0]                      wb_done_id,

    // Report to maintenance
    input  logic [7:0]                      walk_set,
    output logic                            walk_set_busy,
    output logic                            maint_writebacks
);

    typedef enum logic [1:0] {
        WB_FREE  = 2'd0,
        WB_DATA  = 2'd1,
        WB_READY = 2'd2,
        WB_SENT  = 2'd3
    } wb_state_t;

    wb_state_t [BUFFER_ENTRIES-1:0]         state;
    logic [BUFFER_ENTRIES-1:0][LINE_BITS-1:0] line;
    logic [BUFFER_ENTRIES-1:0][127:0]       data;
    logic [BUFFER_ENTRIES-1:0][15:0]        strb;
    logic [BUFFER_ENTRIES-1:0]              maint;

    // Stage each allocation for one cycle. The HB decision then only loads these registers, and
    // the entry takes its line, strobes and data in the next cycle. The line is chosen after the
    // register, so that the late choice between request, victim and maintenance line loads a few
    // select bits instead of the whole line.
    logic [1:0][BUFFER_ENTRIES-1:0] stage_take;
    logic [1:0]                     stage_valid;
    logic [1:0][LINE_BITS-1:0]      stage_request_line;
    logic [1:0]                     stage_use_victim;
    logic [1:0][TAG_BITS-1:0]       stage_victim_tag;
    logic [1:0]                     stage_use_target;
    logic [1:0][TAG_BITS-1:0]       stage_target_tag;
    logic [1:0][LINE_BITS-1:0]      stage_line;
    logic [1:0]                     stage_direct;
    logic [1:0]                     stage_maint;
    logic [1:0][127:0]              stage_data;
    logic [1:0][15:0]               stage_strb;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_take <= '0;
        end else begin
            for (int lane = 0; lane < 2; lane++) begin
                for (int index = 0; index < BUFFER_ENTRIES; index++) begin
                    stage_take[lane][index] <= alloc_valid[lane] && free_index[lane] == 3'(index);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        stage_request_line <= alloc_line;
        stage_use_victim <= alloc_use_victim;
        stage_victim_tag <= alloc_victim_tag;
        stage_use_target <= alloc_use_target;
        stage_target_tag <= alloc_target_tag;
        stage_direct <= alloc_direct;
        stage_maint <= alloc_maint;
    end

    for (genvar lane = 0; lane < 2; lane++) begin : g_stage
        logic stage_clk;

        l2c_clock_gate u_gate (
            .clk       (clk),
            .enable    (alloc_data_enable[lane]),
            .scan_en   (scan_en),
            .gated_clk (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            stage_data[lane] <= alloc_data[lane];
            stage_strb[lane] <= alloc_strb[lane];
        end

        assign stage_valid[lane] = |stage_take[lane];

        // Choose the staged line
        always_comb begin
            stage_line[lane] = stage_request_line[lane];
            if (stage_use_victim[lane]) begin
                stage_line[lane][19:8] = stage_victim_tag[lane];
            end else if (stage_use_target[lane]) begin
                stage_line[lane][19:8] = stage_target_tag[lane];
            end
        end
    end

    // Mark an entry held from its allocation to its write response, as the state does, but in a
    // register of its own, so that the free entries come straight from flip-flops.
    logic [BUFFER_ENTRIES-1:0] held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= '0;
        end else begin
            for (int index = 0; index < BUFFER_ENTRIES; index++) begin
                if ((alloc_valid[0] && free_index[0] == 3'(index)) ||
                    (alloc_valid[1] && free_index[1] == 3'(index))) begin
                    held[index] <= 1'b1;
                end else if (wb_done_valid && wb_done_id == 3'(index)) begin
                    held[index] <= 1'b0;
                end
            end
        end
    end

    // Find the free entries
    logic [BUFFER_ENTRIES-1:0] free;

    always_comb begin
        free_some = 1'b0;
        free_more = 1'b0;
        free_index[0] = '0;
        free_index[1] = '0;
        free = ~held;
        for (int index = BUFFER_ENTRIES - 1; index >= 0; index--) begin
            if (free[index]) begin
                free_index[0] = 3'(index);
                free_more = free_more | free_some;
                free_some = 1'b1;
            end
        end
        for (int index = 0; index < BUFFER_ENTRIES; index++) begin
            if (free[index]) begin
                free_index[1] = 3'(index);
            end
        end
    end

    // Keep a copy of each line and its busy flag for the compare with the lanes in TR. The copy
    // can be placed near the lanes, away from the line data and the memory master.
    logic [BUFFER_ENTRIES-1:0][LINE_BITS-1:0] match_line;
    logic [BUFFER_ENTRIES-1:0]                match_busy;

    // Compare the line with the lanes in TR, staged lines included
    logic [1:0][1:0] stage_match;

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            for (int source = 0; source < 2; source++) begin
                stage_match[lane][source] = stage_line[source] == tr_line[lane];
            end
        end
        for (int index = 0; index < BUFFER_ENTRIES; index++) begin
            busy[index] = ~free[index];
            for (int lane = 0; lane < 2; lane++) begin
                tr_match[lane][index] = (match_busy[index] && match_line[index] == tr_line[lane]) ||
                                        (stage_take[0][index] && stage_match[lane][0]) ||
                                        (stage_take[1][index] && stage_match[lane][1]);
            end
        end
    end

    // Request writes to memory, lowest entry first
    logic [BUFFER_ENTRIES-1:0] request_pick;

    always_comb begin
        wb_req_valid = 1'b0;
        wb_req_id = '0;
        wb_req_line = '0;
        wb_req_data = '0;
        wb_req_strb = '0;
        for (int index = 0; index < BUFFER_ENTRIES; index++) begin
            request_pick[index] = (state[index] == WB_READY) & ~wb_req_valid;
            if (request_pick[index]) begin
                wb_req_valid = 1'b1;
                wb_req_id = 3'(index);
                wb_req_line = line[index];
                wb_req_data = data[index];
                wb_req_strb = strb[index];
            end
        end
    end

    for (genvar index = 0; index < BUFFER_ENTRIES; index++) begin : g_entry
        logic [1:0] take;
        logic [1:0] capture;
        logic       load;
        logic       data_clk;

        assign take[0] = stage_take[0][index];
        assign take[1] = stage_take[1][index];
        assign capture[0] = capture_valid[0] && capture_index[0] == 3'(index);
        assign capture[1] = capture_valid[1] && capture_index[1] == 3'(index);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                state[index] <= WB_FREE;
                maint[index] <= 1'b0;
            end else begin
                case (state[index])
                    WB_FREE: begin
                        if (take[0] || take[1]) begin
                            maint[index] <= take[0] ? stage_maint[0] : stage_maint[1];
                            if (take[0] ? stage_direct[0] : stage_direct[1]) begin
                                state[index] <= WB_READY;
                            end else begin
                                state[index] <= WB_DATA;
                            end
                        end
                    end
                    WB_DATA: begin
                        if (capture[0] || capture[1]) begin
                            state[index] <= WB_READY;
                        end
                    end
                    WB_READY: begin
                        if (wb_req_ready && request_pick[index]) begin
                            state[index] <= WB_SENT;
                        end
                    end
                    WB_SENT: begin
                        if (wb_done_valid && wb_done_id == 3'(index)) begin
                            state[index] <= WB_FREE;
                        end
                    end
                    default: begin
                        state[index] <= WB_FREE;
                    end
                endcase
            end
        end

        // Track the compare copy
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                match_busy[index] <= 1'b0;
            end else if (take[0] || take[1]) begin
                match_busy[index] <= 1'b1;
            end else if (wb_done_valid && wb_done_id == 3'(index)) begin
                match_busy[index] <= 1'b0;
            end
        end

        // Store line address and strobes
        always_ff @(posedge clk) begin
            if (take[0] || take[1]) begin
                line[index] <= take[0] ? stage_line[0] : stage_line[1];
                match_line[index] <= take[0] ? stage_line[0] : stage_line[1];
                strb[index] <= (take[0] ? stage_direct[0] : stage_direct[1]) ?
                               (take[0] ? stage_strb[0] : stage_strb[1]) : 16'hffff;
            end
        end

        // Take the line from a partial write or from the banks
        assign load = take[0] | take[1] | capture[0] | capture[1];

        l2c_clock_gate u_gate (
            .clk       (clk),
            .enable    (load),
            .scan_en   (scan_en),
            .gated_clk (data_clk)
        );

        logic [127:0] line_data;

        always_ff @(posedge data_clk) begin
            if (capture[0]) begin
                line_data <= capture_data[0];
            end else if (capture[1]) begin
                line_data <= capture_data[1];
            end else if (take[0]) begin
                line_data <= stage_data[0];
            end else begin
                line_data <= stage_data[1];
            end
        end

        assign data[index] = line_data;

        // Check that B responses and captures meet an entry that expects them
        always_ff @(posedge clk) begin
            if (rst_n) begin
                assert (!(wb_done_valid && wb_done_id == 3'(index)) || state[index] == WB_SENT)
                    else $error("write response for an idle entry");
                assert (!(capture[0] || capture[1]) || state[index] == WB_DATA)
                    else $error("capture into an entry not waiting");
            end
        end
    end

    // Report to maintenance
    always_comb begin
        walk_set_busy = 1'b0;
        maint_writebacks = 1'b0;
        for (int index = 0; index < BUFFER_ENTRIES; index++) begin
            if (state[index] != WB_FREE && line[index][7:0] == walk_set) begin
                walk_set_busy = 1'b1;
            end
            if (state[index] != WB_FREE && maint[index]) begin
                maint_writebacks = 1'b1;
            end
        end
        for (int source = 0; source < 2; source++) begin
            if (stage_valid[source] && stage_line[source][7:0] == walk_set) begin
                walk_set_busy = 1'b1;
            end
            if (stage_valid[source] && stage_maint[source]) begin
                maint_writebacks = 1'b1;
            end
        end
    end

endmodule
