// Bank arbiter by age

module l2c_bank_arbiter
    import l2c_pkg::*;
(
    input  logic [REQUESTERS-1:0]               request,
    input  logic [REQUESTERS-1:0][BANKS-1:0]    banks,
    input  logic [REQUESTERS-1:0][AGE_BITS-1:0] age,
    output logic [REQUESTERS-1:0]               grant
);

    // Rank every pair, the lower index winning a tie
    logic [REQUESTERS-1:0][REQUESTERS-1:0] beats;

    always_comb begin
        for (int first = 0; first < REQUESTERS; first++) begin
            for (int second = 0; second < REQUESTERS; second++) begin
                if (first == second) begin
                    beats[first][second] = 1'b0;
                end else if (first < second) begin
                    beats[first][second] = age[first] >= age[second];
                end else begin
                    beats[first][second] = age[first] > age[second];
                end
            end
        end
    end

    // Refuse a requester that shares a bank with any older one, so grants are all or nothing
    always_comb begin
        for (int current = 0; current < REQUESTERS; current++) begin
            grant[current] = request[current];
            for (int other = 0; other < REQUESTERS; other++) begin
                if (request[other] && beats[other][current] && |(banks[other] & banks[current])) begin
                    grant[current] = 1'b0;
                end
            end
        end
    end

endmodule
