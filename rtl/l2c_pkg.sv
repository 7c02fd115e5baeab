// Cache constants, types and functions

package l2c_pkg;

    // Address fields
    localparam int LINE_BITS = 20;
    localparam int TAG_BITS  = 12;
    localparam int WAYS      = 4;
    localparam int BANKS     = 8;
    localparam int SETS      = 256;

    // Port request queue and ages
    localparam int QUEUE_DEPTH = 4;
    localparam int AGE_BITS    = 8;

    // Tag write queue
    localparam int TAG_QUEUE_DEPTH = 8;
    localparam int TAG_WRITE_WAIT  = 4;
    localparam int WRITE_ISSUE_LIMIT = 3;

    // Bank requesters, in tie-break order
    localparam int REQ_FILL  = 0;
    localparam int REQ_DMA   = 1;
    localparam int REQ_PORT0 = 2;
    localparam int REQ_PORT1 = 3;
    localparam int REQUESTERS = 4;

    // Maintenance commands
    localparam logic [1:0] MAINT_WRITE_BACK     = 2'd0;
    localparam logic [1:0] MAINT_INVALIDATE     = 2'd1;
    localparam logic [1:0] MAINT_WRITE_BACK_INV = 2'd2;
    localparam logic [1:0] MAINT_PRELOAD_LOCK   = 2'd3;

    // Fill entry states
    typedef enum logic [2:0] {
        FILL_FREE   = 3'd0,
        FILL_REQ    = 3'd1,
        FILL_WAIT   = 3'd2,
        FILL_BANK   = 3'd3,
        FILL_HELD   = 3'd4,
        FILL_ANSWER = 3'd5,
        FILL_ERROR  = 3'd6
    } fill_state_t;

    // Fill entry owners
    localparam logic [1:0] OWNER_LANE0 = 2'd0;
    localparam logic [1:0] OWNER_LANE1 = 2'd1;
    localparam logic [1:0] OWNER_MAINT = 2'd2;

    // One operation in a lookup lane: a core request or a maintenance step
    typedef struct packed {
        logic                 maint;
        logic                 by_set;
        logic                 convert;
        logic [1:0]           command;
        logic [1:0]           way;
        logic                 write;
        logic [LINE_BITS-1:0] line;
    } lane_op_t;

    // Tag entry layout: {parity, lock, dirty, valid, tag}
    function automatic logic [15:0] make_entry(input logic lock, input logic dirty,
                                               input logic valid, input logic [TAG_BITS-1:0] tag);
        logic [14:0] body;
        body = {lock, dirty, valid, tag};
        return {^body, body};
    endfunction

    // Same entry, with the parity of the tag already known
    function automatic logic [15:0] make_entry_parity(input logic lock, input logic dirty,
                                                      input logic valid, input logic [TAG_BITS-1:0] tag,
                                                      input logic tag_parity);
        return {lock ^ dirty ^ valid ^ tag_parity, lock, dirty, valid, tag};
    endfunction

    // Pick an invalid eligible way, else walk the tree past ineligible ways
    function automatic logic [1:0] pick_victim(input logic [3:0] eligible, input logic [3:0] valid,
                                               input logic [2:0] plru);
        logic [3:0] empty;
        logic       left_ok;
        logic       right_ok;
        logic       go_right;
        logic [1:0] way;
        empty = eligible & ~valid;
        left_ok = eligible[0] | eligible[1];
        right_ok = eligible[2] | eligible[3];
        go_right = (plru[0] & right_ok) | ~left_ok;
        if (go_right) begin
            way[1] = 1'b1;
            way[0] = (plru[2] & eligible[3]) | ~eligible[2];
        end else begin
            way[1] = 1'b0;
            way[0] = (plru[1] & eligible[1]) | ~eligible[0];
        end
        if (empty[0]) begin
            way = 2'd0;
        end else if (empty[1]) begin
            way = 2'd1;
        end else if (empty[2]) begin
            way = 2'd2;
        end else if (empty[3]) begin
            way = 2'd3;
        end
        return way;
    endfunction

    // Point the tree away from the way just used
    function automatic logic [2:0] plru_touch(input logic [2:0] plru, input logic [1:0] way);
        logic [2:0] next;
        next = plru;
        next[0] = ~way[1];
        if (way[1]) begin
            next[2] = ~way[0];
        end else begin
            next[1] = ~way[0];
        end
        return next;
    endfunction

endpackage
