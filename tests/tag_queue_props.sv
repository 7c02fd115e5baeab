// Tag write queue bound

module l2c_tag_queue_props
    import l2c_pkg::*;
#(
    parameter int COUNT_BITS = 4
) (
    input logic                  clk,
    input logic                  rst_n,
    input logic                  clearing,
    input logic [2:0]            push_valid,
    input logic                  queue_room,
    input logic                  fill_room,
    input logic [COUNT_BITS-1:0] count,
    input logic [COUNT_BITS-1:0] staged
);

    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end else begin
            assume (rst_n);

            // Hold the sources to their rules
            assume (!clearing || push_valid == 3'b000);
            assume (!push_valid[0] || queue_room);
            assume (!push_valid[1] || queue_room);
`ifndef FILL_UNHELD
            assume (!push_valid[2] || fill_room);
`endif

            // Check the bound
            assert (32'(count) + 32'(staged) <= TAG_QUEUE_DEPTH);
        end
    end

endmodule

bind l2c_tag_store l2c_tag_queue_props #(.COUNT_BITS($bits(count))) u_tag_queue_props (
    .clk        (clk),
    .rst_n      (rst_n),
    .clearing   (clearing),
    .push_valid (push_valid),
    .queue_room (queue_room),
    .fill_room  (fill_room),
    .count      (count),
    .staged     (staged)
);
