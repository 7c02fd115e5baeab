// Cache core

module l2c_cache
    import l2c_pkg::*;
#(
    parameter int BUFFER_ENTRIES = 4
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    // Core port 0
    input  logic          core0_req_valid,
    output logic          core0_req_ready,
    input  logic [23:0]   core0_req_addr,
    input  logic          core0_req_write,
    input  logic [15:0]   core0_req_be,
    input  logic [127:0]  core0_req_wdata,
    output logic          core0_rsp_valid,
    output logic [127:0]  core0_rsp_rdata,
    output logic          core0_rsp_error,

    // Core port 1
    input  logic          core1_req_valid,
    output logic          core1_req_ready,
    input  logic [23:0]   core1_req_addr,
    input  logic          core1_req_write,
    input  logic [15:0]   core1_req_be,
    input  logic [127:0]  core1_req_wdata,
    output logic          core1_rsp_valid,
    output logic [127:0]  core1_rsp_rdata,
    output logic          core1_rsp_error,

    // DMA slave as a bank requester
    input  logic          dma_bank_valid,
    input  logic          dma_bank_write,
    input  logic [10:0]   dma_bank_addr,
    input  logic [63:0]   dma_bank_wdata,
    input  logic [7:0]    dma_bank_wstrb,
    output logic          dma_bank_grant,
    output logic          dma_bank_rvalid,
    output logic [63:0]   dma_bank_rdata,
    output logic [3:0]    window_ways,
    input  logic [3:0]    dma_busy_ways,

    // Memory master: fills
    output logic          fill_req_valid,
    input  logic          fill_req_ready,
    output logic [2:0]    fill_req_id,
    output logic [19:0]   fill_req_line,
    input  logic          fill_beat_valid,
    input  logic [2:0]    fill_beat_id,
    input  logic [63:0]   fill_beat_data,
    input  logic          fill_beat_last,
    input  logic          fill_beat_error,

    // Memory master: writebacks
    output logic          wb_req_valid,
    input  logic          wb_req_ready,
    output logic [2:0]    wb_req_id,
    output logic [19:0]   wb_req_line,
    output logic [127:0]  wb_req_data,
    output logic [15:0]   wb_req_strb,
    input  logic          wb_done_valid,
    input  logic [2:0]    wb_done_id,
    input  logic          wb_done_error,

    // Register file
    input  logic          cmd_valid,
    output logic          cmd_ready,
    input  logic          cmd_mode,
    input  logic [2:0]    cmd_ram_ways,
    input  logic [1:0]    cmd_maint,
    input  logic [19:0]   cmd_first_line,
    input  logic [19:0]   cmd_last_line,
    output logic          init_done,
    output logic          converting,
    output logic          maint_busy,
    output logic          maint_done,
    output logic [2:0]    ram_ways,
    output logic          parity_valid,
    output logic [7:0]    parity_set,
    output logic [1:0]    parity_way
);

    // Ports
    logic [1:0]                  next_valid;
    logic [1:0]                  next_window;
    logic [1:0][LINE_BITS-1:0]   next_line;
    logic [1:0]                  next_write;
    logic [1:0][AGE_BITS-1:0]    next_age;
    logic [1:0][15:0]            head_be;
    logic [1:0][127:0]           head_wdata;
    logic [1:0]                  port_issue;
    logic [1:0]                  port_pop;
    logic [1:0]                  port_rewind;
    logic [1:0]                  port_rewind_skip;
    logic [1:0]                  port_rewind_keep;
    logic [1:0]                  rsp_load;
    logic [1:0][127:0]           rsp_load_data;
    logic [1:0]                  rsp_load_error;

    l2c_port u_port0 (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .init_done      (init_done),
        .req_valid      (core0_req_valid),
        .req_ready      (core0_req_ready),
        .req_addr       (core0_req_addr),
        .req_write      (core0_req_write),
        .req_be         (core0_req_be),
        .req_wdata      (core0_req_wdata),
        .rsp_valid      (core0_rsp_valid),
        .rsp_rdata      (core0_rsp_rdata),
        .rsp_error      (core0_rsp_error),
        .next_valid     (next_valid[0]),
        .next_window    (next_window[0]),
        .next_line      (next_line[0]),
        .next_write     (next_write[0]),
        .next_age       (next_age[0]),
        .head_be        (head_be[0]),
        .head_wdata     (head_wdata[0]),
        .issue          (port_issue[0]),
        .pop            (port_pop[0]),
        .rewind         (port_rewind[0]),
        .rewind_skip    (port_rewind_skip[0]),
        .rewind_keep    (port_rewind_keep[0]),
        .rsp_load       (rsp_load[0]),
        .rsp_load_data  (rsp_load_data[0]),
        .rsp_load_error (rsp_load_error[0])
    );

    l2c_port u_port1 (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .init_done      (init_done),
        .req_valid      (core1_req_valid),
        .req_ready      (core1_req_ready),
        .req_addr       (core1_req_addr),
        .req_write      (core1_req_write),
        .req_be         (core1_req_be),
        .req_wdata      (core1_req_wdata),
        .rsp_valid      (core1_rsp_valid),
        .rsp_rdata      (core1_rsp_rdata),
        .rsp_error      (core1_rsp_error),
        .next_valid     (next_valid[1]),
        .next_window    (next_window[1]),
        .next_line      (next_line[1]),
        .next_write     (next_write[1]),
        .next_age       (next_age[1]),
        .head_be        (head_be[1]),
        .head_wdata     (head_wdata[1]),
        .issue          (port_issue[1]),
        .pop            (port_pop[1]),
        .rewind         (port_rewind[1]),
        .rewind_skip    (port_rewind_skip[1]),
        .rewind_keep    (port_rewind_keep[1]),
        .rsp_load       (rsp_load[1]),
        .rsp_load_data  (rsp_load_data[1]),
        .rsp_load_error (rsp_load_error[1])
    );

    // Maintenance engine and way split
    logic                  maint_offer;
    lane_op_t              maint_op;
    logic [AGE_BITS-1:0]   maint_age;
    logic [1:0]            maint_take;
    logic                  maint_lost;
    logic                  maint_parked;
    logic                  maint_finished;
    logic                  maint_behind;
    logic                  maint_park_on_wb;
    logic [BUFFER_ENTRIES-1:0] maint_park_mask;
    logic                  walk_waiting;
    logic [2:0]            split;
    logic [3:0]            victim_ways;
    logic [LINE_BITS-1:0]  range_first;
    logic [LINE_BITS-1:0]  range_last;
    logic [7:0]            walk_set;
    logic                  fill_walk_busy;
    logic                  wb_walk_busy;
    logic [3:0]            fill_ways_in_flight;
    logic                  maint_fills;
    logic                  maint_writebacks;
    logic [3:0]            window_busy_ways;

    // Lanes
    logic [1:0]                        ta_valid;
    lane_op_t [1:0]                    ta_op;
    logic [1:0][AGE_BITS-1:0]          ta_age;
    logic [1:0]                        tr_valid;
    lane_op_t [1:0]                    tr_op;
    logic [1:0][AGE_BITS-1:0]          tr_age;
    logic [1:0]                        hb_valid;
    lane_op_t [1:0]                    hb_op;
    logic [1:0][AGE_BITS-1:0]          hb_age;
    logic [1:0]                        hb_stale;
    logic [1:0]                        hb_done;
    logic [1:0]                        hb_hold;
    logic [1:0]                        hb_back;
    logic [1:0][63:0]                  tag_data;
    logic [1:0][BUFFER_ENTRIES-1:0]    tr_fill_match;
    logic [1:0][BUFFER_ENTRIES-1:0]    tr_wb_match;
    logic [1:0][3:0]                   tr_fill_busy;
    logic [1:0][2:0]                   tr_plru;
    logic [1:0]                        hit;
    logic [1:0][1:0]                   hit_way;
    logic [1:0]                        hit_dirty;
    logic [1:0]                        target;
    logic [1:0][1:0]                   target_way;
    logic [1:0]                        target_dirty;
    logic [1:0]                        target_lock;
    logic [1:0][TAG_BITS-1:0]          target_tag;
    logic [1:0]                        target_tag_parity;
    logic [1:0]                        parity_bad;
    logic [1:0][1:0]                   parity_lane_way;
    logic [1:0][3:0]                   parity_ways;
    logic [1:0]                        victim_found;
    logic [1:0][1:0]                   victim_way;
    logic [1:0]                        victim_valid;
    logic [1:0]                        victim_dirty;
    logic [1:0][TAG_BITS-1:0]          victim_tag;
    logic [1:0]                        uncached;
    logic [1:0][BUFFER_ENTRIES-1:0]    fill_match;
    logic [1:0][BUFFER_ENTRIES-1:0]    wb_match;

    // Tag write forwarding
    logic                  write_now_valid;
    logic [7:0]            write_now_set;
    logic [3:0]            write_now_ways;
    logic [15:0]           write_now_entry;
    logic                  write_last_valid;
    logic [7:0]            write_last_set;
    logic [3:0]            write_last_ways;
    logic [15:0]           write_last_entry;

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
        l2c_lane #(
            .BUFFER_ENTRIES (BUFFER_ENTRIES)
        ) u_lane (
            .clk              (clk),
            .rst_n            (rst_n),
            .scan_en          (scan_en),
            .ta_valid         (ta_valid[lane]),
            .ta_op            (ta_op[lane]),
            .ta_age           (ta_age[lane]),
            .hb_hold          (hb_hold[lane]),
            .hb_back          (hb_back[lane]),
            .tag_data         (tag_data[lane]),
            .write_now_valid  (write_now_valid),
            .write_now_set    (write_now_set),
            .write_now_ways   (write_now_ways),
            .write_now_entry  (write_now_entry),
            .write_last_valid (write_last_valid),
            .write_last_set   (write_last_set),
            .write_last_ways  (write_last_ways),
            .write_last_entry (write_last_entry),
            .tr_fill_match    (tr_fill_match[lane]),
            .tr_wb_match      (tr_wb_match[lane]),
            .tr_fill_busy     (tr_fill_busy[lane]),
            .tr_plru          (tr_plru[lane]),
            .ram_ways         (split),
            .victim_ways      (victim_ways),
            .range_first      (range_first),
            .range_last       (range_last),
            .tr_valid         (tr_valid[lane]),
            .tr_op            (tr_op[lane]),
            .tr_age           (tr_age[lane]),
            .hb_valid         (hb_valid[lane]),
            .hb_op            (hb_op[lane]),
            .hb_age           (hb_age[lane]),
            .hb_stale         (hb_stale[lane]),
            .hit              (hit[lane]),
            .hit_way          (hit_way[lane]),
            .hit_dirty        (hit_dirty[lane]),
            .target           (target[lane]),
            .target_way       (target_way[lane]),
            .target_dirty     (target_dirty[lane]),
            .target_lock      (target_lock[lane]),
            .target_tag       (target_tag[lane]),
            .target_tag_parity (target_tag_parity[lane]),
            .parity_bad       (parity_bad[lane]),
            .parity_way       (parity_lane_way[lane]),
            .parity_ways      (parity_ways[lane]),
            .victim_found     (victim_found[lane]),
            .victim_way       (victim_way[lane]),
            .victim_valid     (victim_valid[lane]),
            .victim_dirty     (victim_dirty[lane]),
            .victim_tag       (victim_tag[lane]),
            .uncached         (uncached[lane]),
            .fill_match       (fill_match[lane]),
            .wb_match         (wb_match[lane])
        );
    end

    // Tag store
    logic [1:0]        read_blocked;
    logic [1:0]        lane_wants_read;
    logic [1:0][7:0]   read_set;
    logic [1:0][7:0]   hb_set;
    logic [1:0]        tag_pending;
    logic              tag_room;
    logic              tag_fill_room;
    logic              tag_write_room;
    logic [1:0]        tag_write_waiting;
    logic [2:0]        tag_push;
    logic [2:0][7:0]   tag_set;
    logic [2:0][3:0]   tag_ways;
    logic [2:0][15:0]  tag_entry;

    assign read_set[0] = ta_op[0].line[7:0];
    assign read_set[1] = ta_op[1].line[7:0];
    assign hb_set[0] = hb_op[0].line[7:0];
    assign hb_set[1] = hb_op[1].line[7:0];

    l2c_tag_store u_tags (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .read_valid       (ta_valid),
        .read_set         (read_set),
        .lane_wants_read  (lane_wants_read),
        .read_blocked     (read_blocked),
        .read_data        (tag_data),
        .push_valid       (tag_push),
        .push_set         (tag_set),
        .push_ways        (tag_ways),
        .push_entry       (tag_entry),
        .queue_room       (tag_room),
        .write_room       (tag_write_room),
        .fill_room        (tag_fill_room),
        .write_waiting    (tag_write_waiting),
        .hb_set           (hb_set),
        .hb_pending       (tag_pending),
        .write_now_valid  (write_now_valid),
        .write_now_set    (write_now_set),
        .write_now_ways   (write_now_ways),
        .write_now_entry  (write_now_entry),
        .write_last_valid (write_last_valid),
        .write_last_set   (write_last_set),
        .write_last_ways  (write_last_ways),
        .write_last_entry (write_last_entry),
        .init_done        (init_done)
    );

    // Fill and writeback buffers
    logic [1:0]                        fill_alloc;
    logic [1:0][LINE_BITS-1:0]         fill_alloc_line;
    logic [1:0][1:0]                   fill_alloc_way;
    logic [1:0]                        fill_alloc_no_way;
    logic [1:0]                        fill_alloc_lock;
    logic [1:0][1:0]                   fill_alloc_owner;
    logic                              fill_free_some;
    logic                              fill_free_more;
    logic [1:0][2:0]                   fill_free_index;
    logic [BUFFER_ENTRIES-1:0]         fill_pending;
    logic [BUFFER_ENTRIES-1:0]         fill_answer;
    logic [BUFFER_ENTRIES-1:0]         fill_failed;
    logic [BUFFER_ENTRIES-1:0][1:0]    fill_owner;
    logic [1:0][BUFFER_ENTRIES-1:0]    answer_mask;
    logic [1:0]                        mark_clear;
    logic [1:0][127:0]                 answer_data;
    logic [1:0]                        answer_take;
    logic [1:0]                        answer_error;
    logic [BUFFER_ENTRIES-1:0]         parked_on_fill;
    logic [1:0]                        release_owner;
    logic                              fill_bank_request;
    logic [LINE_BITS-1:0]              fill_bank_line;
    logic [1:0]                        fill_bank_way;
    logic [127:0]                      fill_bank_data;
    logic [AGE_BITS-1:0]               fill_bank_age;
    logic [1:0]                        wb_alloc;
    logic [1:0][LINE_BITS-1:0]         wb_alloc_line;
    logic [1:0]                        wb_alloc_use_victim;
    logic [1:0]                        wb_alloc_use_target;
    logic [1:0]                        wb_alloc_direct;
    logic [1:0]                        wb_alloc_maint;
    logic [1:0][127:0]                 wb_alloc_data;
    logic [1:0][15:0]                  wb_alloc_strb;
    logic [1:0]                        wb_alloc_data_enable;
    logic                              wb_free_some;
    logic                              wb_free_more;
    logic [1:0][2:0]                   wb_free_index;
    logic [1:0]                        wb_capture_valid;
    logic [1:0][2:0]                   wb_capture_index;
    logic [1:0][127:0]                 wb_capture_data;
    logic [BUFFER_ENTRIES-1:0]         wb_busy;
    logic [1:0][LINE_BITS-1:0]         tr_line;
    logic [REQUESTERS-1:0]             grant;

    assign tr_line[0] = tr_op[0].line;
    assign tr_line[1] = tr_op[1].line;

    l2c_fill_buffer #(
        .BUFFER_ENTRIES (BUFFER_ENTRIES)
    ) u_fill (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .alloc_valid     (fill_alloc),
        .alloc_line      (fill_alloc_line),
        .alloc_way       (fill_alloc_way),
        .alloc_no_way    (fill_alloc_no_way),
        .alloc_lock      (fill_alloc_lock),
        .alloc_owner     (fill_alloc_owner),
        .free_some       (fill_free_some),
        .free_more       (fill_free_more),
        .free_index      (fill_free_index),
        .tr_line         (tr_line),
        .tr_match        (tr_fill_match),
        .tr_busy         (tr_fill_busy),
        .pending         (fill_pending),
        .answer          (fill_answer),
        .failed          (fill_failed),
        .owner           (fill_owner),
        .answer_mask     (answer_mask),
        .answer_data     (answer_data),
        .answer_taken    (answer_take),
        .parked_on       (parked_on_fill),
        .release_owner   (release_owner),
        .clear_valid     (mark_clear),
        .clear_set       (tag_set[1:0]),
        .clear_ways      (tag_ways[1:0]),
        .fill_req_valid  (fill_req_valid),
        .fill_req_ready  (fill_req_ready),
        .fill_req_id     (fill_req_id),
        .fill_req_line   (fill_req_line),
        .fill_beat_valid (fill_beat_valid),
        .fill_beat_id    (fill_beat_id),
        .fill_beat_data  (fill_beat_data),
        .fill_beat_last  (fill_beat_last),
        .fill_beat_error (fill_beat_error),
        .tag_room        (tag_fill_room),
        .bank_request    (fill_bank_request),
        .bank_line       (fill_bank_line),
        .bank_way        (fill_bank_way),
        .bank_data       (fill_bank_data),
        .bank_age        (fill_bank_age),
        .bank_grant      (grant[REQ_FILL]),
        .tag_push        (tag_push[2]),
        .tag_set         (tag_set[2]),
        .tag_entry       (tag_entry[2]),
        .walk_set        (walk_set),
        .walk_set_busy   (fill_walk_busy),
        .ways_in_flight  (fill_ways_in_flight),
        .maint_fills     (maint_fills)
    );

    assign tag_ways[2] = 4'b0001 << fill_bank_way;

    l2c_wb_buffer #(
        .BUFFER_ENTRIES (BUFFER_ENTRIES)
    ) u_wb (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .alloc_valid      (wb_alloc),
        .alloc_line       (wb_alloc_line),
        .alloc_use_victim (wb_alloc_use_victim),
        .alloc_victim_tag (victim_tag),
        .alloc_use_target (wb_alloc_use_target),
        .alloc_target_tag (target_tag),
        .alloc_direct     (wb_alloc_direct),
        .alloc_data       (wb_alloc_data),
        .alloc_strb       (wb_alloc_strb),
        .alloc_maint      (wb_alloc_maint),
        .alloc_data_enable (wb_alloc_data_enable),
        .free_some        (wb_free_some),
        .free_more        (wb_free_more),
        .free_index       (wb_free_index),
        .capture_valid    (wb_capture_valid),
        .capture_index    (wb_capture_index),
        .capture_data     (wb_capture_data),
        .tr_line          (tr_line),
        .tr_match         (tr_wb_match),
        .busy             (wb_busy),
        .wb_req_valid     (wb_req_valid),
        .wb_req_ready     (wb_req_ready),
        .wb_req_id        (wb_req_id),
        .wb_req_line      (wb_req_line),
        .wb_req_data      (wb_req_data),
        .wb_req_strb      (wb_req_strb),
        .wb_done_valid    (wb_done_valid),
        .wb_done_id       (wb_done_id),
        .walk_set         (walk_set),
        .walk_set_busy    (wb_walk_busy),
        .maint_writebacks (maint_writebacks)
    );

    // Pseudo-LRU
    logic [2:0]        touch_valid;
    logic [2:0][7:0]   touch_set;
    logic [2:0][1:0]   touch_way;
    logic [1:0][7:0]   plru_read_set;

    assign touch_valid[2] = tag_push[2];
    assign touch_set[2] = tag_set[2];
    assign touch_way[2] = fill_bank_way;
    assign plru_read_set[0] = tr_op[0].line[7:0];
    assign plru_read_set[1] = tr_op[1].line[7:0];

    l2c_plru u_plru (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .touch_valid (touch_valid),
        .touch_set   (touch_set),
        .touch_way   (touch_way),
        .read_set    (plru_read_set),
        .read_bits   (tr_plru)
    );

    // Issue, parking and re-issue
    logic [1:0]        window_try;
    logic [1:0]        window_go;
    logic [1:0]        park;
    logic [1:0]        park_on_wb;
    logic [1:0][BUFFER_ENTRIES-1:0] park_mask;
    logic [1:0]        port_busy;

    l2c_issue #(
        .BUFFER_ENTRIES (BUFFER_ENTRIES)
    ) u_issue (
        .clk             (clk),
        .rst_n           (rst_n),
        .init_done       (init_done),
        .next_valid      (next_valid),
        .next_window     (next_window),
        .next_line       (next_line),
        .next_write      (next_write),
        .next_age        (next_age),
        .maint_offer     (maint_offer),
        .maint_op        (maint_op),
        .maint_age       (maint_age),
        .maint_take      (maint_take),
        .maint_lost      (maint_lost),
        .maint_parked    (maint_parked),
        .tr_valid        (tr_valid),
        .tr_op           (tr_op),
        .hb_valid        (hb_valid),
        .hb_op           (hb_op),
        .read_blocked    (read_blocked),
        .write_room      (tag_write_room),
        .write_waiting   (tag_write_waiting),
        .lane_wants_read (lane_wants_read),
        .ta_valid        (ta_valid),
        .ta_op           (ta_op),
        .ta_age          (ta_age),
        .window_try      (window_try),
        .window_go       (window_go),
        .hb_done         (hb_done),
        .hb_hold         (hb_hold),
        .hb_back         (hb_back),
        .park            (park),
        .park_on_wb      (park_on_wb),
        .park_mask       (park_mask),
        .fill_pending    (fill_pending),
        .fill_answer     (fill_answer),
        .fill_failed     (fill_failed),
        .fill_owner      (fill_owner),
        .wb_busy         (wb_busy),
        .port_busy       (port_busy),
        .answer_take     (answer_take),
        .answer_error    (answer_error),
        .answer_mask     (answer_mask),
        .parked_on_fill  (parked_on_fill),
        .release_owner   (release_owner),
        .issue           (port_issue),
        .pop             (port_pop),
        .rewind          (port_rewind),
        .rewind_skip     (port_rewind_skip),
        .rewind_keep     (port_rewind_keep)
    );

    // HB decisions
    logic [1:0]        port_request;
    logic [1:0]        port_group;
    logic [1:0][AGE_BITS-1:0] port_age;
    logic [1:0]        port_access;
    logic [1:0]        port_write;
    logic [1:0][8:0]   port_row;
    logic [1:0]        return_valid;
    logic [1:0]        return_read;
    logic [1:0]        return_error;
    logic [1:0]        return_window;
    logic [1:0][1:0]   return_window_way;
    logic [1:0]        port_to_wb;
    logic [1:0][2:0]   port_wb_index;

    l2c_hb_resolve #(
        .BUFFER_ENTRIES (BUFFER_ENTRIES)
    ) u_resolve (
        .clk               (clk),
        .rst_n             (rst_n),
        .ta_valid          (ta_valid),
        .ta_op             (ta_op),
        .ta_age            (ta_age),
        .tr_valid          (tr_valid),
        .tr_op             (tr_op),
        .tr_age            (tr_age),
        .hb_valid          (hb_valid),
        .hb_op             (hb_op),
        .hb_age            (hb_age),
        .hb_stale          (hb_stale),
        .hit               (hit),
        .hit_way           (hit_way),
        .hit_dirty         (hit_dirty),
        .target            (target),
        .target_way        (target_way),
        .target_dirty      (target_dirty),
        .target_lock       (target_lock),
        .target_tag        (target_tag),
        .target_tag_parity (target_tag_parity),
        .parity_bad        (parity_bad),
        .parity_way        (parity_lane_way),
        .parity_ways       (parity_ways),
        .victim_found      (victim_found),
        .victim_way        (victim_way),
        .victim_valid      (victim_valid),
        .victim_dirty      (victim_dirty),
        .uncached          (uncached),
        .fill_match        (fill_match),
        .wb_match          (wb_match),
        .tag_pending       (tag_pending),
        .tag_room          (tag_room),
        .fill_pending      (fill_pending),
        .wb_busy           (wb_busy),
        .fill_free_some    (fill_free_some),
        .fill_free_more    (fill_free_more),
        .fill_free_index   (fill_free_index),
        .wb_free_some      (wb_free_some),
        .wb_free_more      (wb_free_more),
        .wb_free_index     (wb_free_index),
        .walk_waiting      (walk_waiting),
        .walk_set          (walk_set),
        .next_valid        (next_valid),
        .next_window       (next_window),
        .next_line         (next_line),
        .next_age          (next_age),
        .next_issue        (port_issue),
        .window_try        (window_try),
        .window_line       (next_line),
        .window_write      (next_write),
        .window_ways       (window_ways),
        .window_go         (window_go),
        .bank_request      (port_request),
        .bank_group        (port_group),
        .bank_age          (port_age),
        .bank_grant        (grant[REQ_PORT1:REQ_PORT0]),
        .hb_done           (hb_done),
        .hb_hold           (hb_hold),
        .hb_back           (hb_back),
        .park              (park),
        .park_on_wb        (park_on_wb),
        .park_mask         (park_mask),
        .answer_take       (answer_take),
        .maint_done        (maint_finished),
        .maint_behind      (maint_behind),
        .maint_park        (maint_parked),
        .maint_park_on_wb  (maint_park_on_wb),
        .maint_park_mask   (maint_park_mask),
        .bank_access       (port_access),
        .bank_write        (port_write),
        .bank_row          (port_row),
        .return_valid      (return_valid),
        .return_read       (return_read),
        .return_error      (return_error),
        .return_to_wb      (port_to_wb),
        .return_wb_index   (port_wb_index),
        .return_window     (return_window),
        .return_window_way (return_window_way),
        .fill_alloc        (fill_alloc),
        .fill_alloc_line   (fill_alloc_line),
        .fill_alloc_way    (fill_alloc_way),
        .fill_alloc_no_way (fill_alloc_no_way),
        .fill_alloc_lock   (fill_alloc_lock),
        .fill_alloc_owner  (fill_alloc_owner),
        .wb_alloc          (wb_alloc),
        .wb_alloc_line     (wb_alloc_line),
        .wb_alloc_use_victim (wb_alloc_use_victim),
        .wb_alloc_use_target (wb_alloc_use_target),
        .wb_alloc_direct   (wb_alloc_direct),
        .wb_alloc_maint    (wb_alloc_maint),
        .tag_push          (tag_push[1:0]),
        .tag_set           (tag_set[1:0]),
        .tag_ways          (tag_ways[1:0]),
        .tag_entry         (tag_entry[1:0]),
        .touch_valid       (touch_valid[1:0]),
        .touch_set         (touch_set[1:0]),
        .touch_way         (touch_way[1:0]),
        .parity_valid      (parity_valid),
        .parity_set        (parity_set),
        .parity_report_way (parity_way)
    );

    // A tag write that clears a way also drops the mark of a fresh fill in it
    assign mark_clear[0] = tag_push[0] & ~tag_entry[0][12];
    assign mark_clear[1] = tag_push[1] & ~tag_entry[1][12];

    // Partial lines of uncached writes come from the head of the port queue
    assign wb_alloc_data = head_wdata;
    assign wb_alloc_strb = head_be;
    assign wb_alloc_data_enable[0] = hb_valid[0] & hb_op[0].write;
    assign wb_alloc_data_enable[1] = hb_valid[1] & hb_op[1].write;

    // Bank requesters
    logic [REQUESTERS-1:0]                  bank_request;
    logic [REQUESTERS-1:0][BANKS-1:0]       bank_mask;
    logic [REQUESTERS-1:0][AGE_BITS-1:0]    bank_age;
    logic [REQUESTERS-1:0]                  bank_enable;
    logic [REQUESTERS-1:0]                  bank_write;
    logic [REQUESTERS-1:0][8:0]             bank_row;
    logic [REQUESTERS-1:0][BANKS-1:0][31:0] bank_wdata;
    logic [REQUESTERS-1:0][BANKS-1:0][3:0]  bank_wmask;
    logic [AGE_BITS-1:0]                    dma_age;
    logic [BANKS-1:0]                       dma_mask;

    // Count the cycles that the DMA request has waited
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dma_age <= '0;
        end else if (!dma_bank_valid || grant[REQ_DMA]) begin
            dma_age <= '0;
        end else if (dma_age != '1) begin
            dma_age <= dma_age + 1'b1;
        end
    end

    assign dma_mask = 8'b0000_0011 << {dma_bank_addr[1], dma_bank_addr[0], 1'b0};

    always_comb begin
        // Fill writes
        bank_request[REQ_FILL] = fill_bank_request;
        bank_mask[REQ_FILL] = fill_bank_line[0] ? 8'hf0 : 8'h0f;
        bank_age[REQ_FILL] = fill_bank_age;
        bank_enable[REQ_FILL] = 1'b1;
        bank_write[REQ_FILL] = 1'b1;
        bank_row[REQ_FILL] = {fill_bank_way, fill_bank_line[7:1]};

        // DMA beats
        bank_request[REQ_DMA] = dma_bank_valid;
        bank_mask[REQ_DMA] = dma_mask;
        bank_age[REQ_DMA] = dma_age;
        bank_enable[REQ_DMA] = 1'b1;
        bank_write[REQ_DMA] = dma_bank_write;
        bank_row[REQ_DMA] = {dma_bank_addr[10:9], dma_bank_addr[8:2]};

        for (int bank = 0; bank < BANKS; bank++) begin
            bank_wdata[REQ_FILL][bank] = fill_bank_data[32*(bank%4) +: 32];
            bank_wmask[REQ_FILL][bank] = 4'hf;
            bank_wdata[REQ_DMA][bank] = dma_bank_wdata[32*(bank%2) +: 32];
            bank_wmask[REQ_DMA][bank] = dma_bank_wstrb[4*(bank%2) +: 4];
        end

        // Core ports
        for (int lane = 0; lane < 2; lane++) begin
            bank_request[REQ_PORT0+lane] = port_request[lane];
            bank_mask[REQ_PORT0+lane] = port_group[lane] ? 8'hf0 : 8'h0f;
            bank_age[REQ_PORT0+lane] = port_age[lane];
            bank_enable[REQ_PORT0+lane] = port_access[lane];
            bank_write[REQ_PORT0+lane] = port_write[lane];
            bank_row[REQ_PORT0+lane] = port_row[lane];
            for (int bank = 0; bank < BANKS; bank++) begin
                bank_wdata[REQ_PORT0+lane][bank] = head_wdata[lane][32*(bank%4) +: 32];
                bank_wmask[REQ_PORT0+lane][bank] = head_be[lane][4*(bank%4) +: 4];
            end
        end
    end

    assign dma_bank_grant = grant[REQ_DMA];

    l2c_bank_arbiter u_arbiter (
        .request (bank_request),
        .banks   (bank_mask),
        .age     (bank_age),
        .grant   (grant)
    );

    // Banks and return
    logic [BANKS-1:0][31:0] bank_data;
    logic [1:0]             rx_valid;
    logic [1:0][127:0]      rx_data;
    logic [1:0]             rx_error;

    l2c_bank_array u_banks (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .grant     (grant),
        .access    (bank_mask),
        .enable    (bank_enable),
        .write     (bank_write),
        .row       (bank_row),
        .wdata     (bank_wdata),
        .wmask     (bank_wmask),
        .read_data (bank_data)
    );

    l2c_return u_return (
        .clk              (clk),
        .rst_n            (rst_n),
        .port_valid       (return_valid),
        .port_read        (return_read),
        .port_error       (return_error),
        .port_group       (port_group),
        .port_to_wb       (port_to_wb),
        .port_wb_index    (port_wb_index),
        .port_window      (return_window),
        .port_window_way  (return_window_way),
        .dma_read         (grant[REQ_DMA] & ~dma_bank_write),
        .dma_group        (dma_bank_addr[1]),
        .dma_dword        (dma_bank_addr[0]),
        .bank_data        (bank_data),
        .rsp_valid        (rx_valid),
        .rsp_data         (rx_data),
        .rsp_error        (rx_error),
        .wb_valid         (wb_capture_valid),
        .wb_index         (wb_capture_index),
        .wb_data          (wb_capture_data),
        .dma_rvalid       (dma_bank_rvalid),
        .dma_rdata        (dma_bank_rdata),
        .port_busy        (port_busy),
        .window_busy_ways (window_busy_ways)
    );

    // Load the response registers from the return path, or with an answer from a fill entry
    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            rsp_load[lane] = rx_valid[lane] | answer_take[lane];
            rsp_load_data[lane] = rx_valid[lane] ? rx_data[lane] :
                                  (answer_error[lane] ? 128'd0 : answer_data[lane]);
            rsp_load_error[lane] = rx_valid[lane] ? rx_error[lane] : answer_error[lane];
        end
    end

    // Maintenance engine
    l2c_maint #(
        .BUFFER_ENTRIES (BUFFER_ENTRIES)
    ) u_maint (
        .clk                 (clk),
        .rst_n               (rst_n),
        .init_done           (init_done),
        .cmd_valid           (cmd_valid),
        .cmd_ready           (cmd_ready),
        .cmd_mode            (cmd_mode),
        .cmd_ram_ways        (cmd_ram_ways),
        .cmd_maint           (cmd_maint),
        .cmd_first_line      (cmd_first_line),
        .cmd_last_line       (cmd_last_line),
        .converting          (converting),
        .maint_busy          (maint_busy),
        .maint_done          (maint_done),
        .window_count        (ram_ways),
        .split               (split),
        .victim_ways         (victim_ways),
        .window_ways         (window_ways),
        .dma_busy_ways       (dma_busy_ways),
        .window_busy_ways    (window_busy_ways),
        .fill_ways_in_flight (fill_ways_in_flight),
        .range_first         (range_first),
        .range_last          (range_last),
        .walk_set            (walk_set),
        .walk_waiting        (walk_waiting),
        .fill_walk_busy      (fill_walk_busy),
        .wb_walk_busy        (wb_walk_busy),
        .maint_fills         (maint_fills),
        .maint_writebacks    (maint_writebacks),
        .offer               (maint_offer),
        .op                  (maint_op),
        .age                 (maint_age),
        .taken               (maint_take),
        .lost                (maint_lost),
        .done                (maint_finished),
        .behind              (maint_behind),
        .parked              (maint_parked),
        .parked_on_wb        (maint_park_on_wb),
        .parked_mask         (maint_park_mask),
        .fill_pending        (fill_pending),
        .fill_failed         (fill_failed),
        .wb_busy             (wb_busy)
    );

endmodule
