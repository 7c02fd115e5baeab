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
    input  logic [1:0]                      alloc_direct,
    input  logic [1:0][127:0]               alloc_data,
    input  logic [1:0][15:0]                alloc_strb,
    input  logic [1:0]                      alloc_maint,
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

    // Find the free entries
    always_comb begin
        free_some = 1'b0;
        free_more = 1'b0;
        free_index[0] = '0;
        free_index[1] = '0;
        for (int index = BUFFER_ENTRIES - 1; index >= 0; index--) begin
            if (state[index] == WB_FREE) begin
                free_index[0] = 3'(index);
                free_more = free_more | free_some;
                free_some = 1'b1;
            end
        end
        for (int index = 0; index < BUFFER_ENTRIES; index++) begin
            if (state[index] == WB_FREE) begin
                free_index[1] = 3'(index);
            end
        end
    end

    // Compare the line with the lanes in TR
    always_comb begin
        for (int index = 0; index < BUFFER_ENTRIES; index++) begin
            busy[index] = (state[index] != WB_FREE);
            for (int lane = 0; lane < 2; lane++) begin
                tr_match[lane][index] = busy[index] && line[index] == tr_line[lane];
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

        assign take[0] = alloc_valid[0] && free_index[0] == 3'(index);
        assign take[1] = alloc_valid[1] && free_index[1] == 3'(index);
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
                            maint[index] <= take[0] ? alloc_maint[0] : alloc_maint[1];
                            if (take[0] ? alloc_direct[0] : alloc_direct[1]) begin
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

        // Store line address and strobes
        always_ff @(posedge clk) begin
            if (take[0] || take[1]) begin
                line[index] <= take[0] ? alloc_line[0] : alloc_line[1];
                strb[index] <= (take[0] ? alloc_direct[0] : alloc_direct[1]) ?
                               (take[0] ? alloc_strb[0] : alloc_strb[1]) : 16'hffff;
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
                line_data <= alloc_data[0];
            end else begin
                line_data <= alloc_data[1];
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
            if (busy[index] && line[index][7:0] == walk_set) begin
                walk_set_busy = 1'b1;
            end
            if (busy[index] && maint[index]) begin
                maint_writebacks = 1'b1;
            end
        end
    end

endmodule
