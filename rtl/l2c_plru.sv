// Pseudo-LRU state in flip-flops

module l2c_plru
    import l2c_pkg::*;
(
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    // Ways used in this cycle
    input  logic [2:0]      touch_valid,
    input  logic [2:0][7:0] touch_set,
    input  logic [2:0][1:0] touch_way,

    // Reads for the lanes in TR
    input  logic [1:0][7:0] read_set,
    output logic [1:0][2:0] read_bits
);

    localparam int GROUP_SETS = 16;
    localparam int GROUPS = SETS / GROUP_SETS;

    // Register the updates, so that the HB cycle drives only a few flops
    logic [2:0]      update_valid;
    logic [2:0][7:0] update_set;
    logic [2:0][1:0] update_way;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= '0;
        end else begin
            update_valid <= touch_valid;
        end
    end

    always_ff @(posedge clk) begin
        update_set <= touch_set;
        update_way <= touch_way;
    end

    // Apply every update of this cycle to one row, in source order
    function automatic logic [2:0] apply(input logic [2:0] bits, input logic [7:0] set,
                                         input logic [2:0] valid, input logic [2:0][7:0] sets,
                                         input logic [2:0][1:0] ways);
        logic [2:0] result;
        result = bits;
        for (int source = 0; source < 3; source++) begin
            if (valid[source] && sets[source] == set) begin
                result = plru_touch(result, ways[source]);
            end
        end
        return result;
    endfunction

    logic [SETS-1:0][2:0] rows;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic enable;
        logic group_clk;

        always_comb begin
            enable = 1'b0;
            for (int source = 0; source < 3; source++) begin
                if (update_valid[source] && update_set[source][7:4] == 4'(group)) begin
                    enable = 1'b1;
                end
            end
        end

        // Keep the gate open in reset, so that the rows clear from any start state
        l2c_clock_gate u_gate (
            .clk       (clk),
            .enable    (enable | ~rst_n),
            .scan_en   (scan_en),
            .gated_clk (group_clk)
        );

        for (genvar member = 0; member < GROUP_SETS; member++) begin : g_row
            localparam int SET = group * GROUP_SETS + member;

            logic [2:0] bits;

            always_ff @(posedge group_clk or negedge rst_n) begin
                if (!rst_n) begin
                    bits <= 3'b000;
                end else begin
                    bits <= apply(bits, 8'(SET), update_valid, update_set, update_way);
                end
            end

            assign rows[SET] = bits;
        end
    end

    // Read with the updates of this cycle already applied
    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            read_bits[lane] = apply(rows[read_set[lane]], read_set[lane], update_valid, update_set,
                                    update_way);
        end
    end

endmodule
