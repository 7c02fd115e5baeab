// Room in the tag write queue at every push

    // Hold the sources of tag writes to the rules that the tag queue proof assumes. The lanes may
    // push only while five or fewer writes are queued or staged, the fill only while seven or
    // fewer are. This file reaches inside the design, so only the project's own bench build
    // includes it. Sign-off runs the bench without it, and its mutant and gate-level runs have no
    // such hierarchy.
    wire [2:0] room_push = dut.u_cache.u_tags.push_valid;
    wire [4:0] room_queued = 5'(dut.u_cache.u_tags.count) + 5'(dut.u_cache.u_tags.staged);

    tag_lane_room: assert property (@(posedge clk_l2) disable iff (!rst_l2_n)
            (room_push[1:0] != 2'b00) |-> dut.u_cache.u_tags.queue_room)
        else $error("a lane pushed a tag write with %0d writes queued or staged", room_queued);

    tag_fill_room: assert property (@(posedge clk_l2) disable iff (!rst_l2_n)
            room_push[2] |-> dut.u_cache.u_tags.fill_room)
        else $error("the fill pushed a tag write with %0d writes queued or staged", room_queued);
