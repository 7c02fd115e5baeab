// Lane issue, parking and in-order re-issue

module l2c_issue
    import l2c_pkg::*;
#(
    parameter int BUFFER_ENTRIES = 4
) (
    input  logic                             clk,
    input  logic                             rst_n,
    input  logic                             init_done,

    // Next request of each port
    input  logic [1:0]                       next_valid,
    input  logic [1:0]                       next_window,
    input  logic [1:0][LINE_BITS-1:0]        next_line,
    input  logic [1:0]                       next_write,
    input  logic [1:0][AGE_BITS-1:0]         next_age,

    // Maintenance operation on offer
    input  logic                             maint_offer,
    input  lane_op_t                         maint_op,
    input  logic [AGE_BITS-1:0]              maint_age,
    output logic [1:0]                       maint_take,
    output logic                             maint_lost,
    input  logic                             maint_parked,

    // Lane stages
    input  logic [1:0]                       tr_valid,
    input  lane_op_t [1:0]                   tr_op,
    input  logic [1:0]                       hb_valid,
    input  lane_op_t [1:0]                   hb_op,
    input  logic [1:0]                       read_blocked,
    input  logic                             write_room,
    input  logic [1:0]                       write_waiting,
    output logic [1:0]                       lane_wants_read,
    output logic [1:0]                       ta_valid,
    output lane_op_t [1:0]                   ta_op,
    output logic [1:0][AGE_BITS-1:0]         ta_age,

    // Window accesses ready for the banks
    output logic [1:0]                       window_try,
    input  logic [1:0]                       window_go,

    // HB outcome
    input  logic [1:0]                       hb_done,
    input  logic [1:0]                       hb_hold,
    input  logic [1:0]                       hb_back,
    input  logic [1:0]                       park,
    input  logic [1:0]                       park_on_wb,
    input  logic [1:0][BUFFER_ENTRIES-1:0]   park_mask,

    // Buffer state seen by parked requests
    input  logic [BUFFER_ENTRIES-1:0]        fill_pending,
    input  logic [BUFFER_ENTRIES-1:0]        fill_answer,
    input  logic [BUFFER_ENTRIES-1:0]        fill_failed,
    input  logic [BUFFER_ENTRIES-1:0][1:0]   fill_owner,
    input  logic [BUFFER_ENTRIES-1:0]        wb_busy,
    input  logic [1:0]                       port_busy,

    // Answers given straight from a fill entry
    output logic [1:0]                       answer_take,
    output logic [1:0]                       answer_error,
    output logic [1:0][BUFFER_ENTRIES-1:0]   answer_mask,
    output logic [BUFFER_ENTRIES-1:0]        parked_on_fill,
    output logic [1:0]                       release_owner,

    // Port queue control
    output logic [1:0]                       issue,
    output logic [1:0]                       pop,
    output logic [1:0]                       rewind,
    output logic [1:0]                       rewind_skip,
    output logic [1:0]                       rewind_keep
);

    // Park, and leave the park when the entry retires or answers
    logic [1:0]                     parked;
    logic [1:0]                     parked_wb;
    logic [1:0][BUFFER_ENTRIES-1:0] parked_mask;
    logic [1:0]                     unpark;

    always_comb begin
        parked_on_fill = '0;
        for (int lane = 0; lane < 2; lane++) begin
            logic [BUFFER_ENTRIES-1:0] owned;
            for (int index = 0; index < BUFFER_ENTRIES; index++) begin
                owned[index] = (fill_owner[index] == 2'(lane));
            end
            answer_mask[lane] = parked_mask[lane];
            answer_take[lane] = 1'b0;
            answer_error[lane] = 1'b0;
            unpark[lane] = 1'b0;
            if (parked[lane] && parked_wb[lane]) begin
                unpark[lane] = ~|(parked_mask[lane] & wb_busy);
            end else if (parked[lane]) begin
                parked_on_fill = parked_on_fill | parked_mask[lane];
                if (|(parked_mask[lane] & fill_failed)) begin
                    answer_take[lane] = ~port_busy[lane];
                    answer_error[lane] = 1'b1;
                    unpark[lane] = answer_take[lane];
                end else if (|(parked_mask[lane] & fill_answer & owned)) begin
                    answer_take[lane] = ~port_busy[lane];
                    unpark[lane] = answer_take[lane];
                end else if (!(|(parked_mask[lane] & fill_pending))) begin
                    unpark[lane] = 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parked <= '0;
            parked_wb <= '0;
            parked_mask <= '0;
        end else begin
            for (int lane = 0; lane < 2; lane++) begin
                if (park[lane]) begin
                    parked[lane] <= 1'b1;
                    parked_wb[lane] <= park_on_wb[lane];
                    parked_mask[lane] <= park_mask[lane];
                end else if (unpark[lane]) begin
                    parked[lane] <= 1'b0;
                end
            end
        end
    end

    // Skip one issue after a hold in HB, which leaves port 0 to a waiting tag write
    logic [1:0] held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= '0;
        end else begin
            held <= hb_hold;
        end
    end

    // Find what each lane could issue into TA
    logic [1:0] core_ready;
    logic [1:0] maint_fits;

    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            core_ready[lane] = init_done & next_valid[lane] & ~next_window[lane] & ~parked[lane] &
                               ~held[lane] & (~next_write[lane] | (write_room & ~write_waiting[lane]));
            window_try[lane] = init_done & next_valid[lane] & next_window[lane] & ~parked[lane] &
                               ~tr_valid[lane] & ~hb_valid[lane];
            lane_wants_read[lane] = core_ready[lane] | maint_offer;
            maint_fits[lane] = maint_offer & ~read_blocked[lane] & ~window_try[lane] &
                               (~core_ready[lane] | (maint_age > next_age[lane]));
        end
        maint_take[0] = maint_fits[0];
        maint_take[1] = maint_fits[1] & ~maint_fits[0];
    end

    // Issue into TA
    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            ta_age[lane] = maint_take[lane] ? maint_age : next_age[lane];
            ta_op[lane] = maint_op;
            ta_valid[lane] = maint_take[lane];
            if (!maint_take[lane]) begin
                ta_op[lane] = '0;
                ta_op[lane].write = next_write[lane];
                ta_op[lane].line = next_line[lane];
                ta_valid[lane] = core_ready[lane] & ~read_blocked[lane];
            end
        end
    end

    // Steer the port queue from the HB outcome. A hold keeps a core request in TR, either the one
    // there or the one that moves there from TA, and the queue then restarts behind it.
    always_comb begin
        for (int lane = 0; lane < 2; lane++) begin
            issue[lane] = (ta_valid[lane] & ~maint_take[lane]) | window_go[lane];
            pop[lane] = (hb_done[lane] & ~hb_op[lane].maint) | window_go[lane] | answer_take[lane];
            rewind[lane] = hb_hold[lane] | (hb_back[lane] & ~hb_op[lane].maint) | answer_take[lane];
            rewind_skip[lane] = hb_hold[lane] & ~hb_op[lane].maint;
            rewind_keep[lane] = tr_valid[lane] ? ~tr_op[lane].maint : (ta_valid[lane] & ~maint_take[lane]);
            release_owner[lane] = pop[lane];
        end
    end

    // Offer a maintenance step again when a lane squashes it or sends it back. A hold squashes
    // only a step in TA behind a kept TR request.
    always_comb begin
        maint_lost = 1'b0;
        for (int lane = 0; lane < 2; lane++) begin
            if ((hb_back[lane] &&
                 (maint_take[lane] || (tr_valid[lane] && tr_op[lane].maint) ||
                  (hb_valid[lane] && hb_op[lane].maint && !maint_parked))) ||
                (hb_hold[lane] && maint_take[lane] && tr_valid[lane])) begin
                maint_lost = 1'b1;
            end
        end
    end

    // Check that a lane never parks twice
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(park[0] && parked[0])) else $error("lane 0 parked twice");
            assert (!(park[1] && parked[1])) else $error("lane 1 parked twice");
        end
    end

endmodule
