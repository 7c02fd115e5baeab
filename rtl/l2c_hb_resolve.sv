// HB decisions of both lanes and window accesses

module l2c_hb_resolve
    import l2c_pkg::*;
#(
    parameter int BUFFER_ENTRIES = 4
) (
    input  logic                             clk,
    input  logic                             rst_n,

    // Requests in TA and TR, for the order between the lanes
    input  logic [1:0]                       ta_valid,
    input  lane_op_t [1:0]                   ta_op,
    input  logic [1:0][AGE_BITS-1:0]         ta_age,
    input  logic [1:0]                       tr_valid,
    input  lane_op_t [1:0]                   tr_op,
    input  logic [1:0][AGE_BITS-1:0]         tr_age,

    // Lane state in HB
    input  logic [1:0]                       hb_valid,
    input  lane_op_t [1:0]                   hb_op,
    input  logic [1:0][AGE_BITS-1:0]         hb_age,
    input  logic [1:0]                       hb_stale,
    input  logic [1:0]                       hit,
    input  logic [1:0][1:0]                  hit_way,
    input  logic [1:0]                       hit_dirty,
    input  logic [1:0]                       target,
    input  logic [1:0][1:0]                  target_way,
    input  logic [1:0]                       target_dirty,
    input  logic [1:0]                       target_lock,
    input  logic [1:0][TAG_BITS-1:0]         target_tag,
    input  logic [1:0]                       target_tag_parity,
    input  logic [1:0]                       parity_bad,
    input  logic [1:0][1:0]                  parity_way,
    input  logic [1:0][3:0]                  parity_ways,
    input  logic [1:0]                       victim_found,
    input  logic [1:0][1:0]                  victim_way,
    input  logic [1:0]                       victim_valid,
    input  logic [1:0]                       victim_dirty,
    input  logic [1:0]                       uncached,
    input  logic [1:0][BUFFER_ENTRIES-1:0]   fill_match,
    input  logic [1:0][BUFFER_ENTRIES-1:0]   wb_match,

    // Shared resources
    input  logic [1:0]                       tag_pending,
    input  logic                             tag_room,
    input  logic [BUFFER_ENTRIES-1:0]        fill_pending,
    input  logic [BUFFER_ENTRIES-1:0]        wb_busy,
    input  logic                             fill_free_some,
    input  logic                             fill_free_more,
    input  logic [1:0][2:0]                  fill_free_index,
    input  logic                             wb_free_some,
    input  logic                             wb_free_more,
    input  logic [1:0][2:0]                  wb_free_index,
    input  logic                             walk_waiting,
    input  logic [7:0]                       walk_set,

    // Next request of each port, for a replayed request on its way back to TA
    input  logic [1:0]                       next_valid,
    input  logic [1:0]                       next_window,
    input  logic [1:0][LINE_BITS-1:0]        next_line,
    input  logic [1:0][AGE_BITS-1:0]         next_age,
    input  logic [1:0]                       next_issue,

    // Check window accesses against the split
    input  logic [1:0]                       window_try,
    input  logic [1:0][LINE_BITS-1:0]        window_line,
    input  logic [1:0]                       window_write,
    input  logic [3:0]                       window_ways,
    output logic [1:0]                       window_go,

    // Bank arbitration of the two port requesters
    output logic [1:0]                       bank_request,
    output logic [1:0]                       bank_group,
    output logic [1:0][AGE_BITS-1:0]         bank_age,
    input  logic [1:0]                       bank_grant,

    // Lane outcome
    output logic [1:0]                       hb_done,
    output logic [1:0]                       hb_hold,
    output logic [1:0]                       hb_back,
    output logic [1:0]                       park,
    output logic [1:0]                       park_on_wb,
    output logic [1:0][BUFFER_ENTRIES-1:0]   park_mask,
    input  logic [1:0]                       answer_take,

    // Outcome of a maintenance operation in HB
    output logic                             maint_done,
    output logic                             maint_behind,
    output logic                             maint_park,
    output logic                             maint_park_on_wb,
    output logic [BUFFER_ENTRIES-1:0]        maint_park_mask,

    // Bank access of each port requester
    output logic [1:0]                       bank_access,
    output logic [1:0]                       bank_write,
    output logic [1:0][8:0]                  bank_row,

    // Toward the return path
    output logic [1:0]                       return_valid,
    output logic [1:0]                       return_read,
    output logic [1:0]                       return_error,
    output logic [1:0]                       return_to_wb,
    output logic [1:0][2:0]                  return_wb_index,
    output logic [1:0]                       return_window,
    output logic [1:0][1:0]                  return_window_way,

    // New fill and writeback entries
    output logic [1:0]                       fill_alloc,
    output logic [1:0][LINE_BITS-1:0]        fill_alloc_line,
    output logic [1:0][1:0]                  fill_alloc_way,
    output logic [1:0]                       fill_alloc_no_way,
    output logic [1:0]                       fill_alloc_lock,
    output logic [1:0][1:0]                  fill_alloc_owner,
    output logic [1:0]                       wb_alloc,
    output logic [1:0][LINE_BITS-1:0]        wb_alloc_line,
    output logic [1:0]                       wb_alloc_use_victim,
    output logic [1:0]                       wb_alloc_use_target,
    output logic [1:0]                       wb_alloc_direct,
    output logic [1:0]                       wb_alloc_maint,

    // Push tag writes and touch the pseudo-LRU state
    output logic [1:0]                       tag_push,
    output logic [1:0][7:0]                  tag_set,
    output logic [1:0][3:0]                  tag_ways,
    output logic [1:0][15:0]                 tag_entry,
    output logic [1:0]                       touch_valid,
    output logic [1:0][7:0]                  touch_set,
    output logic [1:0][1:0]                  touch_way,

    // Parity reports
    output logic                             parity_valid,
    output logic [7:0]                       parity_set,
    output logic [1:0]                       parity_report_way
);

    localparam int AGENT_MAINT = 2;

    // Compare sets and ages
    logic [1:0][7:0] set;
    logic            same_set;
    logic [1:0]      older;

    assign set[0] = hb_op[0].line[7:0];
    assign set[1] = hb_op[1].line[7:0];
    assign same_set = hb_valid[0] & hb_valid[1] & (set[0] == set[1]);
    assign older[0] = hb_age[0] >= hb_age[1];
    assign older[1] = ~older[0];

    // Add the decisions of the last cycle, which the TR compares did not yet see, and the writes
    // that a request kept in TR missed
    logic [1:0]      decided;
    logic [1:0][7:0] decided_set;
    logic [1:0]      pending;

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            pending[lane] = tag_pending[lane] | hb_stale[lane] |
                            (decided[0] & (decided_set[0] == set[lane])) |
                            (decided[1] & (decided_set[1] == set[lane]));
        end
    end

    // Track the parity report slots
    logic            report_room;
    logic [1:0]      report_valid;
    logic [1:0][7:0] report_set;
    logic [1:0][1:0] report_way;

    assign report_room = ~report_valid[0] & ~report_valid[1];

    // Let waiters allocate in the order in which they began to wait
    logic [2:0]      waiting;
    logic [2:0][2:0] ahead;
    logic [2:0]      behind;
    logic [1:0]      agent_waiting;
    logic [1:0]      agent_behind;
    logic [1:0]      may_allocate;
    logic [1:0]      walk_blocks;
    logic [1:0]      bank_yield;
    logic [1:0]      miss_held;

    // A miss that holds for its victim's banks keeps its turn, so a miss that begins to wait
    // meanwhile lines up behind it
    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            agent_waiting[lane] = hb_op[lane].maint ? waiting[AGENT_MAINT] : waiting[lane];
            agent_behind[lane] = hb_op[lane].maint ? behind[AGENT_MAINT] : behind[lane];
            may_allocate[lane] = ~|waiting | (agent_waiting[lane] & ~agent_behind[lane]) |
                                 (miss_held[lane] & ~hb_op[lane].maint);
            walk_blocks[lane] = walk_waiting & (walk_set == set[lane]);
            bank_yield[lane] = agent_behind[lane];
        end
    end

    // Free entries: with one left, it goes to the lane that may allocate, and to the older one if
    // both may or neither may. Uncached accesses and maintenance write backs take entries whether
    // or not they may allocate, so the choice must name one lane in every case.
    logic [1:0] fill_room;
    logic [1:0] wb_room;

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            logic first;
            first = ~hb_valid[1-lane] | (may_allocate[lane] & ~may_allocate[1-lane]) |
                    ((may_allocate[lane] == may_allocate[1-lane]) & older[lane]);
            fill_room[lane] = fill_free_more | (fill_free_some & first);
            wb_room[lane] = wb_free_more | (wb_free_some & first);
        end
    end

    // Decide each lane on its own
    typedef enum logic [2:0] {
        ACT_NONE,
        ACT_HIT,
        ACT_ERROR,
        ACT_MISS,
        ACT_UNCACHED_READ,
        ACT_UNCACHED_WRITE,
        ACT_MAINT
    } action_t;

    action_t [1:0]   action;
    logic [1:0]      need_banks;
    logic [1:0]      touch;
    logic [1:0]      ready;
    logic [1:0]      go_back;
    logic [1:0]      go_park;
    logic [1:0]      wants_wait;
    logic [1:0]      dirty_set;
    logic [1:0]      maint_write_back;
    logic [1:0]      maint_tag;
    logic [1:0][15:0] maint_entry;
    logic [1:0]      victim_clash;

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            logic dirty_victim;
            logic can_allocate;
            logic command_write_back;
            logic command_invalidate;

            action[lane] = ACT_NONE;
            need_banks[lane] = 1'b0;
            touch[lane] = 1'b0;
            ready[lane] = 1'b0;
            go_back[lane] = 1'b0;
            go_park[lane] = 1'b0;
            wants_wait[lane] = 1'b0;
            dirty_set[lane] = 1'b0;
            maint_write_back[lane] = 1'b0;
            maint_tag[lane] = 1'b0;
            maint_entry[lane] = '0;
            park_on_wb[lane] = 1'b0;
            park_mask[lane] = fill_match[lane];

            // An older request of the other lane on this set must never lose the way that it hits
            victim_clash[lane] = same_set & older[1-lane] & ~hb_op[1-lane].by_set & hit[1-lane] &
                                 (hit_way[1-lane] == victim_way[lane]);
            dirty_victim = victim_valid[lane] & victim_dirty[lane];
            can_allocate = may_allocate[lane] & fill_room[lane] & victim_found[lane] &
                           (~dirty_victim | wb_room[lane]) & (~victim_valid[lane] | tag_room) &
                           ~walk_blocks[lane];
            command_write_back = (hb_op[lane].command == MAINT_WRITE_BACK) |
                                 (hb_op[lane].command == MAINT_WRITE_BACK_INV) | hb_op[lane].convert;
            command_invalidate = (hb_op[lane].command == MAINT_INVALIDATE) |
                                 (hb_op[lane].command == MAINT_WRITE_BACK_INV) | hb_op[lane].convert;

            if (!hb_valid[lane]) begin
                action[lane] = ACT_NONE;
            end else if (pending[lane]) begin
                go_back[lane] = 1'b1;
            end else if (parity_bad[lane]) begin
                // Bad entries are cleared and never written back
                action[lane] = ACT_ERROR;
                touch[lane] = 1'b1;
                ready[lane] = tag_room & report_room;
            end else if (!hb_op[lane].by_set && |wb_match[lane]) begin
                // Hits park here too, so that a line never has two writebacks in flight
                park_on_wb[lane] = 1'b1;
                park_mask[lane] = wb_match[lane];
                go_park[lane] = |(wb_match[lane] & wb_busy);
                go_back[lane] = ~go_park[lane];
            end else if (!hb_op[lane].by_set && |fill_match[lane]) begin
                go_park[lane] = |(fill_match[lane] & fill_pending);
                go_back[lane] = ~go_park[lane];
            end else if (!hb_op[lane].maint && hit[lane]) begin
                action[lane] = ACT_HIT;
                need_banks[lane] = 1'b1;
                dirty_set[lane] = hb_op[lane].write & ~hit_dirty[lane];
                touch[lane] = hb_op[lane].write;
                ready[lane] = bank_grant[lane] & (~dirty_set[lane] | tag_room);
            end else if (!hb_op[lane].maint) begin
                if (uncached[lane] && hb_op[lane].write) begin
                    action[lane] = ACT_UNCACHED_WRITE;
                    touch[lane] = 1'b1;
                    ready[lane] = wb_room[lane] & ~walk_blocks[lane];
                    go_back[lane] = ~ready[lane];
                end else if (uncached[lane]) begin
                    action[lane] = ACT_UNCACHED_READ;
                    park_mask[lane] = BUFFER_ENTRIES'(1) << fill_free_index[lane];
                    touch[lane] = 1'b1;
                    ready[lane] = fill_room[lane] & ~walk_blocks[lane];
                    go_back[lane] = ~ready[lane];
                end else if (victim_clash[lane]) begin
                    go_back[lane] = 1'b1;
                end else begin
                    // Hold for the banks of a dirty victim, so that the miss keeps its place by age
                    action[lane] = ACT_MISS;
                    park_mask[lane] = BUFFER_ENTRIES'(1) << fill_free_index[lane];
                    touch[lane] = can_allocate;
                    need_banks[lane] = dirty_victim;
                    wants_wait[lane] = ~can_allocate;
                    ready[lane] = can_allocate & (~dirty_victim | bank_grant[lane]);
                    go_back[lane] = ~can_allocate;
                end
            end else if (target[lane]) begin
                // Maintenance on a present line
                action[lane] = ACT_MAINT;
                if (hb_op[lane].command == MAINT_PRELOAD_LOCK) begin
                    maint_tag[lane] = ~target_lock[lane];
                    maint_entry[lane] = make_entry_parity(1'b1, target_dirty[lane], 1'b1, target_tag[lane],
                                                          target_tag_parity[lane]);
                end else if (command_invalidate) begin
                    maint_tag[lane] = 1'b1;
                    maint_entry[lane] = '0;
                end else begin
                    maint_tag[lane] = target_dirty[lane];
                    maint_entry[lane] = make_entry_parity(target_lock[lane], 1'b0, 1'b1, target_tag[lane],
                                                          target_tag_parity[lane]);
                end
                maint_write_back[lane] = command_write_back & target_dirty[lane];
                need_banks[lane] = maint_write_back[lane];
                touch[lane] = maint_tag[lane];
                ready[lane] = (~maint_tag[lane] | tag_room) &
                              (~maint_write_back[lane] | (wb_room[lane] & bank_grant[lane]));
                go_back[lane] = ~ready[lane];
            end else if (hb_op[lane].command == MAINT_PRELOAD_LOCK && !hb_op[lane].by_set &&
                         !uncached[lane]) begin
                // Preload of a missing line: fill it, locked, and move on
                if (victim_clash[lane]) begin
                    go_back[lane] = 1'b1;
                end else begin
                    action[lane] = ACT_MISS;
                    touch[lane] = can_allocate;
                    need_banks[lane] = dirty_victim;
                    wants_wait[lane] = ~can_allocate;
                    ready[lane] = can_allocate & (~dirty_victim | bank_grant[lane]);
                    go_back[lane] = ~ready[lane];
                end
            end else begin
                // Nothing to do for this line or entry
                action[lane] = ACT_MAINT;
                ready[lane] = 1'b1;
            end
        end
    end

    // Keep a core request that HB sent back to its queue in sight of the age rule until it enters
    // TA again. In the cycle after the replay the HB registers still hold its line and age, and
    // from then on it is the next request of its port. Without this a younger decision of the
    // other lane could replay it again while it is in no stage.
    logic [1:0] replayed;
    logic [1:0] returning;
    logic [1:0] replay_ahead;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            replayed <= '0;
            returning <= '0;
        end else begin
            for (int lane = 0; lane < 2; lane++) begin
                replayed[lane] <= hb_valid[lane] & ~hb_op[lane].maint & hb_back[lane] & ~park[lane];
                returning[lane] <= replayed[lane] | (returning[lane] & ~next_issue[lane]);
            end
        end
    end

    // Compare the replayed request with the other lane's HB request, strictly older only
    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            logic sent_back;
            logic on_its_way;
            sent_back = replayed[1-lane] & (set[1-lane] == set[lane]) & (hb_age[1-lane] > hb_age[lane]);
            on_its_way = returning[1-lane] & next_valid[1-lane] & ~next_window[1-lane] &
                         (next_line[1-lane][7:0] == set[lane]) & (next_age[1-lane] > hb_age[lane]);
            replay_ahead[lane] = (sent_back | on_its_way) & ~waiting[1-lane];
        end
    end

    // Find an older request of the same set in TA, TR or HB of the other lane. Requests of an
    // agent that waits in the allocation queue do not count, nor does an older miss that cannot
    // allocate now, because each of them may be waiting for this lane to go on. Only a strictly
    // older request in TA or TR counts, because ages saturate and a tie there could block both
    // lanes for good; in HB a tie goes to lane 0.
    // An older lane in HB that takes a set-changing decision in this cycle counts even while it
    // waits, or both lanes could take the parity error of one bad entry.
    logic [1:0] older_ahead;

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            logic ta_older;
            logic tr_older;
            logic ta_waits;
            logic tr_waits;
            logic hb_waits;
            ta_older = ta_age[1-lane] > hb_age[lane];
            tr_older = tr_age[1-lane] > hb_age[lane];
            ta_waits = ta_op[1-lane].maint ? waiting[AGENT_MAINT] : waiting[1-lane];
            tr_waits = tr_op[1-lane].maint ? waiting[AGENT_MAINT] : waiting[1-lane];
            hb_waits = agent_waiting[1-lane] | wants_wait[1-lane];
            older_ahead[lane] = (ta_valid[1-lane] & (ta_op[1-lane].line[7:0] == set[lane]) & ta_older &
                                 ~ta_waits) |
                                (tr_valid[1-lane] & (tr_op[1-lane].line[7:0] == set[lane]) & tr_older &
                                 ~tr_waits) |
                                (same_set & older[1-lane] & (~hb_waits | (touch[1-lane] & ready[1-lane]))) |
                                replay_ahead[lane];
        end
    end

    // Let a lane change a set only when no older request of the other lane is on that set, in
    // flight or in HB. Otherwise the younger one replays. The test uses what each lane wants to
    // do, not whether it gets its banks, so that it stays short, and a miss that may not
    // allocate yet touches nothing.
    logic [1:0] lose_set;
    logic [1:0] execute;

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            lose_set[lane] = touch[lane] & older_ahead[lane];
            execute[lane] = ready[lane] & ~lose_set[lane];
        end
    end

    // Settle the lane outcome. A core miss leaves HB parked on the fill entry that it has just
    // taken.
    logic [1:0] miss_park;

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            logic hold;
            miss_park[lane] = execute[lane] & ~hb_op[lane].maint &
                              ((action[lane] == ACT_MISS) | (action[lane] == ACT_UNCACHED_READ));
            park[lane] = (go_park[lane] & ~hb_op[lane].maint) | miss_park[lane];
            hold = hb_valid[lane] & ~go_back[lane] & ~go_park[lane] & ~execute[lane] & ~lose_set[lane];
            hb_done[lane] = execute[lane] & ~miss_park[lane];
            // A maintenance operation never holds its lane: the engine offers it again
            hb_hold[lane] = hold & ~hb_op[lane].maint;
            hb_back[lane] = go_back[lane] | go_park[lane] | lose_set[lane] | miss_park[lane] |
                            (hold & hb_op[lane].maint);
        end
    end

    // Report the maintenance step, which is in one lane at most. While it waits behind another
    // waiter it is not offered, so that it does not take the lane of the first waiter.
    assign maint_behind = waiting[AGENT_MAINT] & behind[AGENT_MAINT];

    always_comb begin
        maint_done = 1'b0;
        maint_park = 1'b0;
        maint_park_on_wb = 1'b0;
        maint_park_mask = '0;
        for (int lane = 0; lane < 2; lane++) begin
            if (hb_valid[lane] && hb_op[lane].maint) begin
                maint_done = execute[lane];
                maint_park = go_park[lane];
                maint_park_on_wb = park_on_wb[lane];
                maint_park_mask = park_mask[lane];
            end
        end
    end

    // Check window accesses against the split
    logic [1:0][1:0] window_way;
    logic [1:0]      window_allowed;

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            window_way[lane] = window_line[lane][9:8];
            window_allowed[lane] = window_ways[window_way[lane]];
        end
    end

    assign window_go = window_try & (~window_allowed | bank_grant);

    // Request banks from registered state only. A write asks only while the tag write queue has
    // room, because a write hit that must set dirty holds in HB without it, and a granted lane that
    // holds would keep the banks from every younger requester for as long as it waits.
    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            if (hb_valid[lane]) begin
                bank_request[lane] = ~hb_op[lane].write | tag_room;
                bank_group[lane] = set[lane][0];
            end else begin
                bank_request[lane] = window_try[lane] & window_allowed[lane];
                bank_group[lane] = window_line[lane][0];
            end
        end
    end

    // Drive the bank accesses. Row and write come straight from the compare, because only the
    // late enable decides whether the access happens: the target is the hit way of a lookup.
    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            logic [1:0] way;
            way = target[lane] ? target_way[lane] : victim_way[lane];
            if (hb_valid[lane]) begin
                bank_access[lane] = execute[lane] & need_banks[lane];
                bank_write[lane] = hit[lane] & hb_op[lane].write & ~hb_op[lane].maint;
                bank_row[lane] = {way, set[lane][7:1]};
            end else begin
                bank_access[lane] = window_go[lane] & window_allowed[lane];
                bank_write[lane] = window_write[lane];
                bank_row[lane] = {window_way[lane], window_line[lane][7:1]};
            end
        end
    end

    // Count the bank age: the cycles that the oldest request of a port, or the maintenance step,
    // has waited in HB or at the window, kept across replays. A waiter behind another one in the
    // allocation queue bids at the lowest age, so that it never takes the banks that the first
    // waiter needs for its victim.
    // A lane that is granted the banks and leaves HB without using them starts again from zero.
    // Otherwise a maintenance step, which is offered again at once, could come back older than a
    // waiting requester and pass it a second time.
    logic [1:0][AGE_BITS-1:0] port_wait;
    logic [AGE_BITS-1:0]      maint_wait;
    logic [1:0]               grant_left;

    assign grant_left = hb_valid & bank_grant & hb_back;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_wait <= '0;
            maint_wait <= '0;
        end else begin
            for (int lane = 0; lane < 2; lane++) begin
                if ((hb_done[lane] && !hb_op[lane].maint) || window_go[lane] || answer_take[lane] ||
                    (grant_left[lane] && !hb_op[lane].maint)) begin
                    port_wait[lane] <= '0;
                end else if (((hb_valid[lane] && !hb_op[lane].maint) || window_try[lane]) &&
                             port_wait[lane] != '1) begin
                    port_wait[lane] <= port_wait[lane] + 1'b1;
                end
            end
            if (maint_done || (grant_left[0] && hb_op[0].maint) || (grant_left[1] && hb_op[1].maint)) begin
                maint_wait <= '0;
            end else if (((hb_valid[0] && hb_op[0].maint) || (hb_valid[1] && hb_op[1].maint)) &&
                         maint_wait != '1) begin
                maint_wait <= maint_wait + 1'b1;
            end
        end
    end

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            if (hb_valid[lane] && bank_yield[lane]) begin
                bank_age[lane] = '0;
            end else if (hb_valid[lane] && hb_op[lane].maint) begin
                bank_age[lane] = maint_wait;
            end else begin
                bank_age[lane] = port_wait[lane];
            end
        end
    end

    // Send responses, and lines read for a writeback
    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            return_to_wb[lane] = 1'b0;
            return_wb_index[lane] = wb_free_index[lane];
            return_window_way[lane] = window_way[lane];
            if (hb_valid[lane]) begin
                return_valid[lane] = (execute[lane] & ~hb_op[lane].maint &
                                      ((action[lane] == ACT_HIT) | (action[lane] == ACT_ERROR) |
                                       (action[lane] == ACT_UNCACHED_WRITE))) |
                                     (execute[lane] & need_banks[lane]);
                return_to_wb[lane] = need_banks[lane] & (action[lane] != ACT_HIT);
                return_read[lane] = (action[lane] == ACT_HIT) & ~hb_op[lane].write;
                return_error[lane] = (action[lane] == ACT_ERROR) & ~hb_op[lane].maint;
                return_window[lane] = 1'b0;
            end else begin
                return_valid[lane] = window_go[lane];
                return_read[lane] = window_allowed[lane] & ~window_write[lane];
                return_error[lane] = ~window_allowed[lane];
                return_window[lane] = window_allowed[lane];
            end
        end
    end

    // Allocate fill and writeback entries
    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            logic dirty_victim;
            dirty_victim = victim_valid[lane] & victim_dirty[lane];
            fill_alloc[lane] = execute[lane] &
                               ((action[lane] == ACT_MISS) | (action[lane] == ACT_UNCACHED_READ));
            fill_alloc_line[lane] = hb_op[lane].line;
            fill_alloc_way[lane] = victim_way[lane];
            fill_alloc_no_way[lane] = (action[lane] == ACT_UNCACHED_READ);
            fill_alloc_lock[lane] = hb_op[lane].maint;
            fill_alloc_owner[lane] = hb_op[lane].maint ? OWNER_MAINT :
                                     ((lane == 0) ? OWNER_LANE0 : OWNER_LANE1);
            wb_alloc[lane] = execute[lane] &
                             (((action[lane] == ACT_MISS) & dirty_victim) |
                              (action[lane] == ACT_UNCACHED_WRITE) |
                              ((action[lane] == ACT_MAINT) & maint_write_back[lane]));
            wb_alloc_direct[lane] = (action[lane] == ACT_UNCACHED_WRITE);
            wb_alloc_maint[lane] = hb_op[lane].maint;
            wb_alloc_line[lane] = hb_op[lane].line;
            wb_alloc_use_victim[lane] = (action[lane] == ACT_MISS);
            wb_alloc_use_target[lane] = (action[lane] == ACT_MAINT);
        end
    end

    // Push tag writes and touch the pseudo-LRU state. The parity of a new entry is built from the
    // parity of its tag, taken from registers or in parallel with the compare, so that only the
    // lock and dirty bits of the chosen way are left at the end of the cycle.
    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            tag_push[lane] = 1'b0;
            tag_set[lane] = set[lane];
            tag_ways[lane] = 4'b0001 << hit_way[lane];
            tag_entry[lane] = make_entry_parity(target_lock[lane], 1'b1, 1'b1, hb_op[lane].line[19:8],
                                                ^hb_op[lane].line[19:8]);
            if (action[lane] == ACT_ERROR) begin
                tag_push[lane] = execute[lane];
                tag_ways[lane] = parity_ways[lane];
                tag_entry[lane] = '0;
            end else if (action[lane] == ACT_HIT) begin
                tag_push[lane] = execute[lane] & dirty_set[lane];
            end else if (action[lane] == ACT_MISS) begin
                tag_push[lane] = execute[lane] & victim_valid[lane];
                tag_ways[lane] = 4'b0001 << victim_way[lane];
                tag_entry[lane] = '0;
            end else if (action[lane] == ACT_MAINT) begin
                tag_push[lane] = execute[lane] & maint_tag[lane];
                tag_ways[lane] = 4'b0001 << target_way[lane];
                tag_entry[lane] = maint_entry[lane];
            end
            touch_valid[lane] = execute[lane] & (action[lane] == ACT_HIT);
            touch_set[lane] = set[lane];
            touch_way[lane] = hit_way[lane];
        end
    end

    // Remember the sets decided in this cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decided <= '0;
        end else begin
            decided <= execute & touch;
        end
    end

    always_ff @(posedge clk) begin
        decided_set <= set;
    end

    // Update the allocation queue
    logic [2:0] leaving;
    logic [2:0] joining;

    always_comb begin
        leaving = '0;
        joining = '0;
        for (int lane = 0; lane < 2; lane++) begin
            if (hb_valid[lane] && hb_op[lane].maint && (execute[lane] || go_park[lane])) begin
                leaving[AGENT_MAINT] = 1'b1;
            end
            if (hb_valid[lane] && !hb_op[lane].maint && (execute[lane] || go_park[lane])) begin
                leaving[lane] = 1'b1;
            end
            if (hb_valid[lane] && wants_wait[lane] && !lose_set[lane] && !agent_waiting[lane]) begin
                if (hb_op[lane].maint) begin
                    joining[AGENT_MAINT] = 1'b1;
                end else begin
                    joining[lane] = 1'b1;
                end
            end
        end
        leaving[0] = leaving[0] | window_go[0] | answer_take[0];
        leaving[1] = leaving[1] | window_go[1] | answer_take[1];
    end

    // Keep the queue as waiting flags and an order between every two waiters. The order of an
    // agent that has left the queue is stale, so only a waiter can be behind.
    always_comb begin
        for (int current = 0; current < 3; current++) begin
            behind[current] = 1'b0;
            for (int other = 0; other < 3; other++) begin
                if (other != current && waiting[current] && waiting[other] && ahead[other][current]) begin
                    behind[current] = 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= '0;
            ahead <= '0;
        end else begin
            for (int current = 0; current < 3; current++) begin
                if (leaving[current]) begin
                    waiting[current] <= 1'b0;
                end else if (joining[current]) begin
                    waiting[current] <= 1'b1;
                    for (int other = 0; other < 3; other++) begin
                        // A new waiter lines up behind those already waiting. Two that begin
                        // together line up by age, the lanes before the engine.
                        if (other != current) begin
                            if (waiting[other] && !leaving[other]) begin
                                ahead[other][current] <= 1'b1;
                                ahead[current][other] <= 1'b0;
                            end else if (joining[other]) begin
                                ahead[other][current] <= (current == AGENT_MAINT) |
                                                         ((other != AGENT_MAINT) && older[other]);
                                ahead[current][other] <= (other == AGENT_MAINT) |
                                                         ((current != AGENT_MAINT) && older[current]);
                            end
                        end
                    end
                end
            end
        end
    end

    // Mark a core miss that holds for its victim's banks
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            miss_held <= '0;
        end else begin
            for (int lane = 0; lane < 2; lane++) begin
                miss_held[lane] <= hb_hold[lane] & (action[lane] == ACT_MISS);
            end
        end
    end

    // Report parity errors one per cycle, lane 0 first. Each lane has its own slot, loaded
    // whenever both are empty, so that only the valid bits wait for the HB outcome.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_valid <= '0;
        end else if (report_room) begin
            report_valid[0] <= execute[0] & (action[0] == ACT_ERROR);
            report_valid[1] <= execute[1] & (action[1] == ACT_ERROR);
        end else if (report_valid[0]) begin
            report_valid[0] <= 1'b0;
        end else begin
            report_valid[1] <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (report_room) begin
            report_set <= set;
            report_way <= parity_way;
        end
    end

    assign parity_valid = report_valid[0] | report_valid[1];
    assign parity_set = report_valid[0] ? report_set[0] : report_set[1];
    assign parity_report_way = report_valid[0] ? report_way[0] : report_way[1];

    // Check that two new entries never share one free entry
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(fill_alloc[0] && fill_alloc[1]) || fill_free_more)
                else $error("two fills share one free entry");
            assert (!(wb_alloc[0] && wb_alloc[1]) || wb_free_more)
                else $error("two writebacks share one free entry");
        end
    end

endmodule
