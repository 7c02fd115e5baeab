// Ring crossing, main clock side

module l2c_ring_target (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Handshake with the ring node
    input  logic        request_flag,
    input  logic        request_write,
    input  logic [7:0]  request_index,
    input  logic [31:0] request_data,
    output logic        acknowledge_flag,
    output logic        response_error,
    output logic [31:0] response_data,

    // Register access
    output logic        access_valid,
    output logic        access_write,
    output logic [7:0]  access_index,
    output logic [31:0] access_wdata,
    input  logic        access_error,
    input  logic [31:0] access_rdata
);

    // Synchronise the request flag

    logic request_seen;

    l2c_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (request_flag),
        .sync_out (request_seen)
    );

    // Serve a new request once, then hold the acknowledge until the request falls

    logic serve;

    assign serve = request_seen & ~acknowledge_flag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge_flag <= 1'b0;
        end else if (serve) begin
            acknowledge_flag <= 1'b1;
        end else if (!request_seen) begin
            acknowledge_flag <= 1'b0;
        end
    end

    // The held request is stable here because the node loads it only while both flags are low
    assign access_valid = serve;
    assign access_write = request_write;
    assign access_index = request_index;
    assign access_wdata = request_data;

    // Hold the response without reset, so that a reset of this side never changes what the node samples

    logic response_clk;

    l2c_clock_gate u_response_gate (
        .clk       (clk),
        .enable    (serve),
        .scan_en   (scan_en),
        .gated_clk (response_clk)
    );

    always_ff @(posedge response_clk) begin
        response_error <= access_error;
        response_data <= access_rdata;
    end

endmodule
