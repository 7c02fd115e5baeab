// Replay marker cells for the routed l2c

module l2c_replay_marker (
    input  logic            clk,
    input  logic            rst_n,

    // Lane and port state, by lane
    input  logic [1:0]      hb_valid,
    input  logic [1:0]      hb_maint,
    input  logic [1:0]      hb_advance,
    input  logic [1:0]      hb_hold,
    input  logic [1:0]      park,
    input  logic [1:0]      issue,
    input  logic [1:0][7:0] hb_set,
    input  logic [1:0][7:0] hb_age,
    input  logic [1:0]      next_valid,
    input  logic [1:0]      next_window,
    input  logic [1:0][7:0] next_set,
    input  logic [1:0][7:0] next_age,
    input  logic [1:0]      waiting,

    // A replayed request of the other lane is ahead in the age rule
    output logic [1:0]      replay_ahead
);

    // Mark a core request that HB sent back to its queue, until it enters TA again
    logic [1:0] replayed;
    logic [1:0] returning;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replayed <= '0;
            returning <= '0;
        end else begin
            for (int lane = 0; lane < 2; lane++) begin
                replayed[lane] <= hb_valid[lane] & ~hb_maint[lane] & ~hb_advance[lane] & ~hb_hold[lane] & ~park[lane];
                returning[lane] <= replayed[lane] | (returning[lane] & ~issue[lane]);
            end
        end
    end

    // Add a strictly older replayed request of the other lane on the same set
    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            logic sent_back;
            logic on_its_way;
            sent_back = replayed[1-lane] & (hb_set[1-lane] == hb_set[lane]) & (hb_age[1-lane] > hb_age[lane]);
            on_its_way = returning[1-lane] & next_valid[1-lane] & ~next_window[1-lane] &
                         (next_set[1-lane] == hb_set[lane]) & (next_age[1-lane] > hb_age[lane]);
            replay_ahead[lane] = (sent_back | on_its_way) & ~waiting[1-lane];
        end
    end

endmodule
