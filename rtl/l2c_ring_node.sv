// Register ring node

module l2c_ring_node (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        l2_reset_n,

    // Ring
    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_flit,
    output logic        ring_out_valid,
    output logic [15:0] ring_out_flit,

    // Handshake with the main clock side
    output logic        request_flag,
    output logic        request_write,
    output logic [7:0]  request_index,
    output logic [31:0] request_data,
    input  logic        acknowledge_flag,
    input  logic        response_error,
    input  logic [31:0] response_data
);

    localparam logic [1:0] KIND_READ     = 2'b01;
    localparam logic [1:0] KIND_WRITE    = 2'b10;
    localparam logic [1:0] KIND_RESPONSE = 2'b11;
    localparam logic [1:0] STATUS_OK     = 2'b00;
    localparam logic [1:0] STATUS_ERROR  = 2'b01;
    localparam logic [1:0] STATUS_BUSY   = 2'b10;

    typedef enum logic [1:0] {
        FORWARD,
        ANSWER,
        CONSUME
    } action_t;

    typedef enum logic [2:0] {
        SERVICE_IDLE,
        SERVICE_RECEIVE,
        SERVICE_LAUNCH,
        SERVICE_REQUEST,
        SERVICE_RELEASE
    } service_t;

    // Synchronise the acknowledge and the main clock reset

    logic acknowledge_seen;
    logic l2_in_reset;
    logic l2_alive;

    // Carry the reset inverted, so that the node takes requests from its first cycle after its own reset
    l2c_sync #(
        .WIDTH (2)
    ) u_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in ({acknowledge_flag, ~l2_reset_n}),
        .sync_out ({acknowledge_seen, l2_in_reset})
    );

    assign l2_alive = ~l2_in_reset;

    // Find the frame boundaries again after a reset
    // A reset released in the middle of a passing frame would take its next data flit for a header.
    // The node drops flits until it has seen valid low, also in the cycle before its release, which
    // a register without reset keeps.

    logic valid_before;
    logic in_step;
    logic aligned;

    always_ff @(posedge clk) begin
        valid_before <= ring_in_valid;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_step <= 1'b0;
        end else if (!ring_in_valid || !valid_before) begin
            in_step <= 1'b1;
        end
    end

    assign aligned = in_step | ~valid_before;

    // Track the flit position inside a frame, dropping a frame that breaks off

    logic [1:0] position;
    action_t    action;
    service_t   service;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= 2'd0;
        end else if (!ring_in_valid || !aligned || position == 2'd2) begin
            position <= 2'd0;
        end else begin
            position <= position + 2'd1;
        end
    end

    // Decide what to do with a frame from its header

    logic [1:0] header_kind;
    logic [5:0] header_hops;
    logic       header_request;
    logic       header_local;
    logic       header_valid;
    action_t    header_action;
    logic [15:0] header_out;

    assign header_kind = ring_in_flit[15:14];
    assign header_hops = ring_in_flit[13:8];
    assign header_request = (header_kind == KIND_READ) | (header_kind == KIND_WRITE);
    assign header_local = header_request & (header_hops == 6'd0);
    assign header_valid = ring_in_valid & aligned & (position == 2'd0);

    always_comb begin
        header_action = FORWARD;
        header_out = ring_in_flit;
        if (header_request & !header_local) begin
            header_out = {header_kind, header_hops - 6'd1, ring_in_flit[7:0]};
        end else if (header_local & !l2_alive) begin
            header_action = ANSWER;
            header_out = {KIND_RESPONSE, STATUS_ERROR, 4'd0, ring_in_flit[7:0]};
        end else if (header_local & ((service != SERVICE_IDLE) | acknowledge_seen)) begin
            header_action = ANSWER;
            header_out = {KIND_RESPONSE, STATUS_BUSY, 4'd0, ring_in_flit[7:0]};
        end else if (header_local) begin
            header_action = CONSUME;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            action <= FORWARD;
        end else if (header_valid) begin
            action <= header_action;
        end
    end

    // Turn every arriving flit into a flit to send, or into nothing

    logic        pass_valid;
    logic [15:0] pass_flit;
    logic        pass_continues;

    always_comb begin
        if (header_valid) begin
            pass_valid = header_action != CONSUME;
            pass_flit = header_out;
        end else begin
            pass_valid = ring_in_valid & aligned & (action != CONSUME);
            pass_flit = (action == ANSWER) ? 16'd0 : ring_in_flit;
        end
    end

    assign pass_continues = pass_valid & ~header_valid;

    // Capture a consumed request while both handshake flags are low

    logic capture_header;
    logic capture_high;
    logic capture_low;

    assign capture_header = header_valid & (header_action == CONSUME);
    assign capture_high = ring_in_valid & (position == 2'd1) & (service == SERVICE_RECEIVE);
    assign capture_low = ring_in_valid & (position == 2'd2) & (service == SERVICE_RECEIVE);

    logic capture_enable;
    logic request_clk;

    // Shut the gate in reset, where the decode sees an idle handshake while the main clock side
    // can still be serving the request that the reset cut
    assign capture_enable = rst_n & (capture_header | capture_high | capture_low);

    l2c_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (capture_enable),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    // Keep the held request without reset, so that a reset of this side never
    // changes what the main clock side samples
    always_ff @(posedge request_clk) begin
        if (capture_header) begin
            request_write <= header_kind == KIND_WRITE;
            request_index <= ring_in_flit[7:0];
        end
        if (capture_high) begin
            request_data[31:16] <= ring_in_flit;
        end
        if (capture_low) begin
            request_data[15:0] <= ring_in_flit;
        end
    end

    // Run one request through the handshake

    logic       response_pending;
    logic       response_sent;
    logic [1:0] response_status;
    logic       response_zero;
    logic       send_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            service <= SERVICE_IDLE;
            request_flag <= 1'b0;
            response_pending <= 1'b0;
            response_status <= STATUS_OK;
            response_zero <= 1'b0;
        end else begin
            if (response_sent) begin
                response_pending <= 1'b0;
            end
            case (service)
                SERVICE_IDLE: begin
                    if (capture_header) begin
                        service <= SERVICE_RECEIVE;
                    end
                end
                SERVICE_RECEIVE: begin
                    if (!ring_in_valid) begin
                        service <= SERVICE_IDLE;
                    end else if (capture_low) begin
                        service <= SERVICE_LAUNCH;
                    end
                end
                SERVICE_LAUNCH: begin
                    if (!l2_alive) begin
                        response_pending <= 1'b1;
                        response_status <= STATUS_ERROR;
                        response_zero <= 1'b1;
                        service <= SERVICE_RELEASE;
                    end else if (!acknowledge_seen) begin
                        request_flag <= 1'b1;
                        service <= SERVICE_REQUEST;
                    end
                end
                SERVICE_REQUEST: begin
                    if (!l2_alive) begin
                        request_flag <= 1'b0;
                        response_pending <= 1'b1;
                        response_status <= STATUS_ERROR;
                        response_zero <= 1'b1;
                        service <= SERVICE_RELEASE;
                    end else if (acknowledge_seen) begin
                        request_flag <= 1'b0;
                        response_pending <= 1'b1;
                        response_status <= response_error ? STATUS_ERROR : STATUS_OK;
                        response_zero <= 1'b0;
                        service <= SERVICE_RELEASE;
                    end
                end
                default: begin
                    if (send_start && !l2_alive) begin
                        response_zero <= 1'b1;
                    end
                    if (!acknowledge_seen && !response_pending) begin
                        service <= SERVICE_IDLE;
                    end
                end
            endcase
        end
    end

    // Send the response when the output is between frames and nothing waits

    logic        send_active;
    logic [1:0]  send_index;
    logic        send_now;
    logic [1:0]  send_flit_index;
    logic [15:0] send_flit;
    logic [1:0]  send_status;
    logic [31:0] send_data;
    logic [1:0]  queue_count;
    logic [1:0]  output_position;

    assign send_start = response_pending & ~send_active & (queue_count == 2'd0) & (output_position == 2'd0) & ~pass_continues;
    assign send_now = send_start | send_active;
    assign send_flit_index = send_active ? send_index : 2'd0;
    assign response_sent = send_now & (send_flit_index == 2'd2);

    // Answer ERROR with data 0 if the main clock side went into reset before the header leaves
    assign send_status = l2_alive ? response_status : STATUS_ERROR;

    // The held response is stable until this node raises its next request
    assign send_data = response_zero ? 32'd0 : response_data;

    always_comb begin
        case (send_flit_index)
            2'd0: send_flit = {KIND_RESPONSE, send_status, 4'd0, request_index};
            2'd1: send_flit = send_data[31:16];
            default: send_flit = send_data[15:0];
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send_active <= 1'b0;
            send_index <= 2'd0;
        end else if (send_now) begin
            send_active <= ~response_sent;
            send_index <= send_flit_index + 2'd1;
        end
    end

    // Queue passing flits behind a response or a held header, three deep

    logic        queue_head;
    logic        pass_head;
    logic        output_gap;
    logic        queue_push;
    logic        queue_pop;
    logic [1:0]  queue_slot;
    logic [15:0] queue_flit [3];
    logic        queue_first [3];

    assign queue_head = ~send_now & (queue_count != 2'd0);
    assign pass_head = ~send_now & (queue_count == 2'd0) & pass_valid;

    // Send valid low instead of a header while the output is inside a frame
    // The next node ends a frame that was cut short upstream only at a gap, so a header sent right
    // after such a frame would be taken as its next flit.
    assign output_gap = (output_position != 2'd0) & (queue_head ? queue_first[0] : pass_head & header_valid);

    assign queue_pop = queue_head & ~output_gap;
    assign queue_push = pass_valid & (send_now | (queue_count != 2'd0) | output_gap);
    assign queue_slot = queue_count - {1'b0, queue_pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 2'd0;
            for (int slot = 0; slot < 3; slot++) begin
                queue_flit[slot] <= '0;
                queue_first[slot] <= 1'b0;
            end
        end else begin
            queue_count <= queue_slot + {1'b0, queue_push};
            for (int slot = 0; slot < 3; slot++) begin
                if (queue_push && queue_slot == 2'(slot)) begin
                    queue_flit[slot] <= pass_flit;
                    queue_first[slot] <= header_valid;
                end else if (queue_pop && slot < 2) begin
                    queue_flit[slot] <= queue_flit[slot + 1];
                    queue_first[slot] <= queue_first[slot + 1];
                end
            end
        end
    end

    // Check that a response never meets a full queue
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(queue_push && !queue_pop && queue_count == 2'd3)) else $error("ring node queue overflow");
        end
    end

    // Pick the output flit

    logic        next_valid;
    logic [15:0] next_flit;

    always_comb begin
        if (send_now) begin
            next_valid = 1'b1;
            next_flit = send_flit;
        end else if (output_gap) begin
            next_valid = 1'b0;
            next_flit = 16'd0;
        end else if (queue_head) begin
            next_valid = 1'b1;
            next_flit = queue_flit[0];
        end else begin
            next_valid = pass_valid;
            next_flit = pass_valid ? pass_flit : 16'd0;
        end
    end

    // Register the output and count its flits as the next node frames them

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out_valid <= 1'b0;
            ring_out_flit <= '0;
            output_position <= 2'd0;
        end else begin
            ring_out_valid <= next_valid;
            ring_out_flit <= next_flit;
            if (!next_valid || output_position == 2'd2) begin
                output_position <= 2'd0;
            end else begin
                output_position <= output_position + 2'd1;
            end
        end
    end

endmodule
