// Lookup lane: TA, TR and HB registers and the HB evaluation

module l2c_lane
    import l2c_pkg::*;
#(
    parameter int BUFFER_ENTRIES = 4
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,

    // TA
    input  logic                      ta_valid,
    input  lane_op_t                  ta_op,
    input  logic [AGE_BITS-1:0]       ta_age,

    // Stage control from the HB outcome
    input  logic                      hb_hold,
    input  logic                      hb_back,

    // TR inputs
    input  logic [63:0]               tag_data,
    input  logic                      write_now_valid,
    input  logic [7:0]                write_now_set,
    input  logic [3:0]                write_now_ways,
    input  logic [15:0]               write_now_entry,
    input  logic                      write_last_valid,
    input  logic [7:0]                write_last_set,
    input  logic [3:0]                write_last_ways,
    input  logic [15:0]               write_last_entry,
    input  logic [BUFFER_ENTRIES-1:0] tr_fill_match,
    input  logic [BUFFER_ENTRIES-1:0] tr_wb_match,
    input  logic [3:0]                tr_fill_busy,
    input  logic [2:0]                tr_plru,

    // Split and maintenance range
    input  logic [2:0]                ram_ways,
    input  logic [3:0]                victim_ways,
    input  logic [LINE_BITS-1:0]      range_first,
    input  logic [LINE_BITS-1:0]      range_last,

    output logic                      tr_valid,
    output lane_op_t                  tr_op,
    output logic [AGE_BITS-1:0]       tr_age,
    output logic                      hb_valid,
    output lane_op_t                  hb_op,
    output logic [AGE_BITS-1:0]       hb_age,
    output logic                      hb_stale,

    // HB evaluation
    output logic                      hit,
    output logic [1:0]                hit_way,
    output logic                      hit_dirty,
    output logic                      target,
    output logic [1:0]                target_way,
    output logic                      target_dirty,
    output logic                      target_lock,
    output logic [TAG_BITS-1:0]       target_tag,
    output logic                      target_tag_parity,
    output logic                      parity_bad,
    output logic [1:0]                parity_way,
    output logic [3:0]                parity_ways,
    output logic                      victim_found,
    output logic [1:0]                victim_way,
    output logic                      victim_valid,
    output logic                      victim_dirty,
    output logic [TAG_BITS-1:0]       victim_tag,
    output logic                      uncached,
    output logic [BUFFER_ENTRIES-1:0] fill_match,
    output logic [BUFFER_ENTRIES-1:0] wb_match
);

    // Apply a tag write to the four entries of one set
    function automatic logic [63:0] forward(input logic [63:0] entries, input logic [7:0] set,
                                            input logic valid, input logic [7:0] write_set,
                                            input logic [3:0] write_ways, input logic [15:0] write_entry);
        logic [63:0] result;
        result = entries;
        for (int way = 0; way < WAYS; way++) begin
            if (valid && write_set == set && write_ways[way]) begin
                result[16*way +: 16] = write_entry;
            end
        end
        return result;
    endfunction

    // Advance the stage registers
    logic                      hb_advance;
    logic [63:0]               hb_tags;
    logic [BUFFER_ENTRIES-1:0] hb_fill_match;
    logic [BUFFER_ENTRIES-1:0] hb_wb_match;
    logic [3:0]                hb_fill_busy;
    logic [2:0]                hb_plru;

    // Let a maintenance step that goes back leave HB like a finished one, so that the core
    // requests behind it in TA and TR go on
    logic hb_clear;

    assign hb_clear = hb_back & ~hb_op.maint;
    assign hb_advance = ~hb_hold & ~hb_clear;

    // Keep the request of TR behind a hold. A request in TA moves into an empty TR, and goes back
    // to its port queue when TR is taken. The kept request's op and age come from copies and its
    // tags from the fresh register, picked by a registered flag, so that the late hold decision
    // reaches only the valid flags.
    logic                tr_keep;
    logic                tr_kept;
    lane_op_t            tr_op_loaded;
    logic [AGE_BITS-1:0] tr_age_loaded;
    lane_op_t            copy_op;
    logic [AGE_BITS-1:0] copy_age;
    logic                copy_clk;

    assign tr_keep = hb_hold & tr_valid;
    assign tr_op = tr_kept ? copy_op : tr_op_loaded;
    assign tr_age = tr_kept ? copy_age : tr_age_loaded;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tr_valid <= 1'b0;
            tr_kept <= 1'b0;
            hb_valid <= 1'b0;
        end else begin
            tr_kept <= tr_keep;
            if (hb_clear) begin
                tr_valid <= 1'b0;
            end else if (hb_hold) begin
                tr_valid <= tr_valid | ta_valid;
            end else begin
                tr_valid <= ta_valid;
            end
            if (hb_clear) begin
                hb_valid <= 1'b0;
            end else if (hb_advance) begin
                hb_valid <= tr_valid;
            end
        end
    end

    l2c_clock_gate u_copy_gate (
        .clk       (clk),
        .enable    (tr_valid),
        .scan_en   (scan_en),
        .gated_clk (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
        copy_op <= tr_op;
        copy_age <= (tr_age == '1) ? tr_age : tr_age + 1'b1;
    end

    // Carry the age of the request along for the order between the lanes. Each stage adds the
    // cycle it spent, because HB ages are compared with the other lane's TA and TR ages. One
    // cycle short, two requests accepted together would each look older than the other and
    // replay each other until both ages saturate.
    always_ff @(posedge clk) begin
        tr_op_loaded <= ta_op;
        tr_age_loaded <= (ta_age == '1) ? ta_age : ta_age + 1'b1;
        if (hb_advance) begin
            hb_age <= (tr_age == '1) ? tr_age : tr_age + 1'b1;
        end else if (hb_age != '1) begin
            hb_age <= hb_age + 1'b1;
        end
        if (hb_advance) begin
            hb_op <= tr_op;
            hb_fill_match <= tr_fill_match;
            hb_wb_match <= tr_wb_match;
            hb_fill_busy <= tr_fill_busy;
            hb_plru <= tr_plru;
        end
    end

    // Keep fresh tag data from the macros and a copy kept current while HB holds. Two registers
    // and a select at the start of HB keep the late hold decision off 64 data inputs. The fresh
    // register also holds the entries of a TR request kept behind a hold.
    logic [63:0] tr_tags;
    logic [63:0] fresh_tags;
    logic [63:0] kept_tags;
    logic        use_kept;
    logic        fresh_clk;
    logic        kept_clk;

    assign tr_tags = forward(forward(tag_data, tr_op.line[7:0], write_last_valid, write_last_set,
                                     write_last_ways, write_last_entry),
                             tr_op.line[7:0], write_now_valid, write_now_set, write_now_ways,
                             write_now_entry);
    assign hb_tags = use_kept ? kept_tags : fresh_tags;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            use_kept <= 1'b0;
        end else begin
            use_kept <= hb_hold;
        end
    end

    l2c_clock_gate u_fresh_gate (
        .clk       (clk),
        .enable    (tr_valid & ~tr_kept),
        .scan_en   (scan_en),
        .gated_clk (fresh_clk)
    );

    always_ff @(posedge fresh_clk) begin
        fresh_tags <= tr_tags;
    end

    // Mark a kept TR request whose set was written while it waited, so that HB replays it
    logic tr_stale;
    logic stale_now;

    assign stale_now = tr_kept & (tr_stale | (write_now_valid & (write_now_set == tr_op.line[7:0])));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tr_stale <= 1'b0;
            hb_stale <= 1'b0;
        end else begin
            tr_stale <= stale_now;
            if (hb_advance) begin
                hb_stale <= stale_now;
            end
        end
    end

    l2c_clock_gate u_kept_gate (
        .clk       (clk),
        .enable    (hb_valid),
        .scan_en   (scan_en),
        .gated_clk (kept_clk)
    );

    always_ff @(posedge kept_clk) begin
        kept_tags <= forward(hb_tags, hb_op.line[7:0], write_now_valid, write_now_set, write_now_ways,
                             write_now_entry);
    end

    // Split the entries into fields
    logic [3:0]                entry_valid;
    logic [3:0]                entry_dirty;
    logic [3:0]                entry_lock;
    logic [3:0][TAG_BITS-1:0]  entry_tag;
    logic [3:0]                entry_bad;
    logic [3:0]                tag_parity;
    logic [3:0]                compare_way;
    logic [3:0]                hit_vector;

    always_comb begin
        for (int way = 0; way < WAYS; way++) begin
            entry_tag[way] = hb_tags[16*way +: 12];
            entry_valid[way] = hb_tags[16*way + 12];
            entry_dirty[way] = hb_tags[16*way + 13];
            entry_lock[way] = hb_tags[16*way + 14];
            entry_bad[way] = ^hb_tags[16*way +: 16];
            tag_parity[way] = ^hb_tags[16*way +: 12];
            compare_way[way] = (3'(way) >= ram_ways);
            hit_vector[way] = entry_valid[way] & compare_way[way] &
                              (entry_tag[way] == hb_op.line[19:8]);
        end
    end

    // Encode hit and way
    always_comb begin
        hit = |hit_vector;
        hit_way = 2'd0;
        for (int way = WAYS - 1; way >= 0; way--) begin
            if (hit_vector[way]) begin
                hit_way = 2'(way);
            end
        end
        hit_dirty = entry_dirty[hit_way];
    end

    // Check parity of the compared ways, or of the walked entry in a set walk
    logic [3:0] checked_bad;

    always_comb begin
        checked_bad = entry_bad & compare_way;
        if (hb_op.by_set) begin
            checked_bad = checked_bad & (4'b0001 << hb_op.way);
        end
        parity_bad = |checked_bad;
        parity_ways = checked_bad;
        parity_way = 2'd0;
        for (int way = WAYS - 1; way >= 0; way--) begin
            if (checked_bad[way]) begin
                parity_way = 2'(way);
            end
        end
    end

    // Find the entry that a maintenance step acts on
    logic [LINE_BITS-1:0] walked_line;
    logic                 walked_in_range;

    assign walked_line = {entry_tag[hb_op.way], hb_op.line[7:0]};
    assign walked_in_range = (walked_line >= range_first) && (walked_line <= range_last);

    always_comb begin
        if (hb_op.by_set) begin
            target = entry_valid[hb_op.way] & compare_way[hb_op.way] &
                     (hb_op.convert | walked_in_range);
            target_way = hb_op.way;
        end else begin
            target = hit;
            target_way = hit_way;
        end
        target_dirty = entry_dirty[target_way];
        target_lock = entry_lock[target_way];
        target_tag = entry_tag[target_way];
        target_tag_parity = tag_parity[target_way];
    end

    // Choose a victim among unlocked cache ways without a fill in flight
    logic [3:0] eligible;

    always_comb begin
        eligible = victim_ways & ~entry_lock & ~hb_fill_busy;
        victim_found = |eligible;
        victim_way = pick_victim(eligible, entry_valid, hb_plru);
        victim_valid = entry_valid[victim_way];
        victim_dirty = entry_dirty[victim_way];
        victim_tag = entry_tag[victim_way];
        uncached = ~|(victim_ways & ~entry_lock);
    end

    // Pass on the buffer matches from TR
    assign fill_match = hb_fill_match;
    assign wb_match = hb_wb_match;

endmodule
