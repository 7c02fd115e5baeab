// Core port queue and response register

module l2c_port
    import l2c_pkg::*;
(
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,
    input  logic                 init_done,

    // Core pins
    input  logic                 req_valid,
    output logic                 req_ready,
    input  logic [23:0]          req_addr,
    input  logic                 req_write,
    input  logic [15:0]          req_be,
    input  logic [127:0]         req_wdata,
    output logic                 rsp_valid,
    output logic [127:0]         rsp_rdata,
    output logic                 rsp_error,

    // Next request to issue
    output logic                 next_valid,
    output logic                 next_window,
    output logic [LINE_BITS-1:0] next_line,
    output logic                 next_write,
    output logic [AGE_BITS-1:0]  next_age,

    // Oldest request, for its bank access
    output logic [15:0]          head_be,
    output logic [127:0]         head_wdata,

    // Queue control
    input  logic                 issue,
    input  logic                 pop,
    input  logic                 rewind,
    input  logic                 rewind_skip,
    input  logic                 rewind_keep,

    // Response
    input  logic                 rsp_load,
    input  logic [127:0]         rsp_load_data,
    input  logic                 rsp_load_error
);

    localparam int PTR_BITS = $clog2(QUEUE_DEPTH);

    // Capture the request beside the pins
    logic                 in_valid;
    logic                 accept;
    logic [LINE_BITS-1:0] in_line;
    logic                 in_window;
    logic                 in_write;
    logic [15:0]          in_be;
    logic [127:0]         in_wdata;
    logic                 in_clk;

    assign accept = req_valid & req_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= accept;
        end
    end

    l2c_clock_gate u_in_gate (
        .clk       (clk),
        .enable    (accept),
        .scan_en   (scan_en),
        .gated_clk (in_clk)
    );

    always_ff @(posedge in_clk) begin
        in_line <= req_addr[23:4];
        in_window <= &req_addr[23:14];
        in_write <= req_write;
        in_be <= req_be;
        in_wdata <= req_wdata;
    end

    // Track the queue pointers
    logic [PTR_BITS:0] head;
    logic [PTR_BITS:0] tail;
    logic [PTR_BITS:0] issue_ptr;
    logic [PTR_BITS:0] count;
    logic [PTR_BITS:0] count_next;
    logic [PTR_BITS:0] head_next;

    logic [PTR_BITS:0] issue_ptr_next;

    assign count = tail - head;

    always_comb begin
        if (rewind && rewind_skip) begin
            issue_ptr_next = rewind_keep ? head + 2'd2 : head + 1'b1;
        end else if (rewind) begin
            issue_ptr_next = pop ? head + 1'b1 : head;
        end else if (issue) begin
            issue_ptr_next = issue_ptr + 1'b1;
        end else begin
            issue_ptr_next = issue_ptr;
        end
    end
    assign head_next = head + {{PTR_BITS{1'b0}}, pop};
    assign count_next = count + {{PTR_BITS{1'b0}}, in_valid} - {{PTR_BITS{1'b0}}, pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= '0;
            tail <= '0;
            issue_ptr <= '0;
            req_ready <= 1'b0;
        end else begin
            head <= head_next;
            if (in_valid) begin
                tail <= tail + 1'b1;
            end
            issue_ptr <= issue_ptr_next;
            // Keep room for a request that may arrive in the next cycle
            req_ready <= init_done &&
                         ((count_next + {{PTR_BITS{1'b0}}, req_ready} + 1'b1) <= (PTR_BITS+1)'(QUEUE_DEPTH));
        end
    end

    // Hold each request in its own gated entry
    logic [QUEUE_DEPTH-1:0][LINE_BITS-1:0] entry_line;
    logic [QUEUE_DEPTH-1:0]                entry_window;
    logic [QUEUE_DEPTH-1:0]                entry_write;
    logic [QUEUE_DEPTH-1:0][15:0]          entry_be;
    logic [QUEUE_DEPTH-1:0][127:0]         entry_wdata;
    logic [QUEUE_DEPTH-1:0][AGE_BITS-1:0]  entry_age;
    logic [QUEUE_DEPTH-1:0][AGE_BITS-1:0]  entry_age_next;
    logic [AGE_BITS-1:0]                   in_age;

    assign in_age = AGE_BITS'(1);

    for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
        logic load;
        logic entry_clk;

        assign load = in_valid && (tail[PTR_BITS-1:0] == PTR_BITS'(index));

        l2c_clock_gate u_gate (
            .clk       (clk),
            .enable    (load),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        logic [LINE_BITS-1:0] line;
        logic                 window;
        logic                 write;
        logic [15:0]          be;
        logic [127:0]         wdata;

        always_ff @(posedge entry_clk) begin
            line <= in_line;
            window <= in_window;
            write <= in_write;
            be <= in_be;
            wdata <= in_wdata;
        end

        assign entry_line[index] = line;
        assign entry_window[index] = window;
        assign entry_write[index] = write;
        assign entry_be[index] = be;
        assign entry_wdata[index] = wdata;

        // Count the age from acceptance
        assign entry_age_next[index] = load ? in_age + 1'b1 :
                                       ((entry_age[index] == '1) ? entry_age[index] :
                                                                   entry_age[index] + 1'b1);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_age[index] <= '0;
            end else begin
                entry_age[index] <= entry_age_next[index];
            end
        end
    end

    // Prepare the next request one cycle ahead, so that issue and window arbitration start at
    // flops. Both outcomes of this cycle's issue are built and picked at the end, and a rewind
    // costs one idle cycle instead, which keeps the HB outcome off these paths.
    typedef struct packed {
        logic                 queued;
        logic [LINE_BITS-1:0] line;
        logic                 window;
        logic                 write;
        logic [AGE_BITS-1:0]  age;
    } candidate_t;

    logic [PTR_BITS:0] tail_next;
    logic [PTR_BITS-1:0] head_slot;
    candidate_t [1:0]  candidate;
    candidate_t        chosen;

    assign tail_next = tail + {{PTR_BITS{1'b0}}, in_valid};
    assign head_slot = head[PTR_BITS-1:0];

    always_comb begin
        for (int step = 0; step < 2; step++) begin
            logic [PTR_BITS:0]   pointer;
            logic [PTR_BITS-1:0] slot;
            pointer = issue_ptr + (PTR_BITS+1)'(step);
            slot = pointer[PTR_BITS-1:0];
            candidate[step].queued = (pointer != tail_next);
            if (!candidate[step].queued) begin
                candidate[step].line = req_addr[23:4];
                candidate[step].window = &req_addr[23:14];
                candidate[step].write = req_write;
                candidate[step].age = in_age;
            end else if (in_valid && slot == tail[PTR_BITS-1:0]) begin
                candidate[step].line = in_line;
                candidate[step].window = in_window;
                candidate[step].write = in_write;
                candidate[step].age = in_age + 1'b1;
            end else begin
                candidate[step].line = entry_line[slot];
                candidate[step].window = entry_window[slot];
                candidate[step].write = entry_write[slot];
                candidate[step].age = entry_age_next[slot];
            end
        end
        chosen = candidate[issue];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_valid <= 1'b0;
        end else begin
            next_valid <= (chosen.queued | accept) & ~rewind;
        end
    end

    always_ff @(posedge clk) begin
        next_line <= chosen.line;
        next_window <= chosen.window;
        next_write <= chosen.write;
        next_age <= chosen.age;
    end

    // Read the head from the queue, or from the input register for a window access
    logic head_in_queue;
    assign head_in_queue = (head != tail);

    assign head_be = head_in_queue ? entry_be[head_slot] : in_be;
    assign head_wdata = head_in_queue ? entry_wdata[head_slot] : in_wdata;

    // Drive the response from registers beside the pins
    logic rsp_clk;

    l2c_clock_gate u_rsp_gate (
        .clk       (clk),
        .enable    (rsp_load),
        .scan_en   (scan_en),
        .gated_clk (rsp_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_valid <= 1'b0;
            rsp_error <= 1'b0;
        end else begin
            rsp_valid <= rsp_load;
            if (rsp_load) begin
                rsp_error <= rsp_load_error;
            end
        end
    end

    always_ff @(posedge rsp_clk) begin
        rsp_rdata <= rsp_load_data;
    end

    // Check the queue bookkeeping
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (count <= (PTR_BITS+1)'(QUEUE_DEPTH)) else $error("port queue overflow");
            assert (!(pop && head == tail && !in_valid)) else $error("port pop from an empty queue");
            assert (!(rewind && pop && rewind_skip)) else $error("port rewind past two requests");
        end
    end

endmodule
