// Register file

module l2c_regfile #(
    parameter int BUFFER_ENTRIES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Register access from the ring
    input  logic        access_valid,
    input  logic        access_write,
    input  logic [7:0]  access_index,
    input  logic [31:0] access_wdata,
    output logic        access_error,
    output logic [31:0] access_rdata,

    // Commands to the cache
    output logic        cmd_valid,
    input  logic        cmd_ready,
    output logic        cmd_mode,
    output logic [2:0]  cmd_ram_ways,
    output logic [1:0]  cmd_maint,
    output logic [19:0] cmd_first_line,
    output logic [19:0] cmd_last_line,

    // Cache status and events
    input  logic        init_done,
    input  logic        converting,
    input  logic        maint_busy,
    input  logic        maint_done,
    input  logic [2:0]  ram_ways,
    input  logic        parity_valid,
    input  logic [7:0]  parity_set,
    input  logic [1:0]  parity_way,

    // Memory errors
    input  logic        read_error_valid,
    input  logic [19:0] read_error_line,
    input  logic [1:0]  read_error_resp,
    input  logic        write_error_valid,
    input  logic [19:0] write_error_line,
    input  logic [1:0]  write_error_resp,

    output logic [7:0]  mem_base,
    output logic        core_irq
);

    localparam logic [7:0] INDEX_ID        = 8'h00;
    localparam logic [7:0] INDEX_MODE      = 8'h01;
    localparam logic [7:0] INDEX_STATUS    = 8'h02;
    localparam logic [7:0] INDEX_MEM_BASE  = 8'h03;
    localparam logic [7:0] INDEX_START     = 8'h04;
    localparam logic [7:0] INDEX_END       = 8'h05;
    localparam logic [7:0] INDEX_MAINT_CMD = 8'h06;
    localparam logic [7:0] INDEX_IRQ       = 8'h07;
    localparam logic [7:0] INDEX_ENABLE    = 8'h08;
    localparam logic [7:0] INDEX_PARITY    = 8'h09;
    localparam logic [7:0] INDEX_MEM_ERROR = 8'h0A;

    // Stored fields

    logic [2:0]  mode_ram_ways;
    logic [19:0] maint_start;
    logic [19:0] maint_end;
    logic [1:0]  maint_cmd;
    logic [3:0]  irq_status;
    logic [3:0]  irq_enable;
    logic        parity_logged;
    logic [7:0]  parity_log_set;
    logic [1:0]  parity_log_way;
    logic [7:0]  parity_count;
    logic        mem_error_logged;
    logic [19:0] mem_error_line;
    logic        mem_error_write;
    logic [1:0]  mem_error_resp;
    logic        command_pending;
    logic        command_is_mode;

    // Decode the access and refuse what the register map does not allow

    logic        write_access;
    logic        mode_refused;
    logic        maint_refused;
    logic        range_refused;
    logic        mode_queued;
    logic        maint_queued;
    logic [31:0] read_data;

    assign write_access = access_valid & access_write;
    assign mode_refused = (access_wdata[2:0] > 3'd4) | command_pending | converting;
    assign maint_refused = command_pending | maint_busy;
    assign range_refused = command_pending & ~command_is_mode;

    always_comb begin
        access_error = 1'b0;
        read_data = '0;
        case (access_index)
            INDEX_ID: begin
                read_data = {16'h4C32, 8'(BUFFER_ENTRIES), 8'h01};
                access_error = access_write;
            end
            INDEX_MODE: begin
                read_data = {29'd0, mode_ram_ways};
                access_error = access_write & mode_refused;
            end
            INDEX_STATUS: begin
                read_data = {25'd0, ram_ways, command_pending, maint_busy, converting, init_done};
                access_error = access_write;
            end
            INDEX_MEM_BASE: begin
                read_data = {24'd0, mem_base};
            end
            INDEX_START: begin
                read_data = {8'd0, maint_start, 4'd0};
                access_error = access_write & range_refused;
            end
            INDEX_END: begin
                read_data = {8'd0, maint_end, 4'd0};
                access_error = access_write & range_refused;
            end
            INDEX_MAINT_CMD: begin
                read_data = {30'd0, maint_cmd};
                access_error = access_write & maint_refused;
            end
            INDEX_IRQ: begin
                read_data = {28'd0, irq_status};
            end
            INDEX_ENABLE: begin
                read_data = {28'd0, irq_enable};
            end
            INDEX_PARITY: begin
                read_data = {parity_logged, 7'd0, parity_count, 6'd0, parity_log_way, parity_log_set};
                access_error = access_write;
            end
            INDEX_MEM_ERROR: begin
                read_data = {mem_error_logged, mem_error_resp, 5'd0, mem_error_line, 3'd0, mem_error_write};
                access_error = access_write;
            end
            default: begin
                access_error = 1'b1;
            end
        endcase
    end

    // Echo the written word, and return zero for a refused read
    assign access_rdata = access_write ? access_wdata : (access_error ? 32'd0 : read_data);

    assign mode_queued = write_access & (access_index == INDEX_MODE) & ~mode_refused;
    assign maint_queued = write_access & (access_index == INDEX_MAINT_CMD) & ~maint_refused;

    // Clock the configuration registers only on ring writes

    logic config_clk;

    // Keep the gate open during reset, so the flops behind it are reset even where
    // the reset input shows no falling edge, as from a random start state in simulation
    l2c_clock_gate u_config_gate (
        .clk       (clk),
        .enable    (write_access | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (config_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_ram_ways <= '0;
            mem_base <= 8'h80;
            maint_start <= '0;
            maint_end <= '0;
            maint_cmd <= '0;
            irq_enable <= 4'b0111;
        end else if (!access_error) begin
            if (access_index == INDEX_MODE) begin
                mode_ram_ways <= access_wdata[2:0];
            end
            if (access_index == INDEX_MEM_BASE) begin
                mem_base <= access_wdata[7:0];
            end
            if (access_index == INDEX_START) begin
                maint_start <= access_wdata[23:4];
            end
            if (access_index == INDEX_END) begin
                maint_end <= access_wdata[23:4];
            end
            if (access_index == INDEX_MAINT_CMD) begin
                maint_cmd <= access_wdata[1:0];
            end
            if (access_index == INDEX_ENABLE) begin
                irq_enable <= access_wdata[3:0];
            end
        end
    end

    // Queue one command and hand it to the cache

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_pending <= 1'b0;
            command_is_mode <= 1'b0;
        end else if (mode_queued | maint_queued) begin
            command_pending <= 1'b1;
            command_is_mode <= mode_queued;
        end else if (cmd_ready) begin
            command_pending <= 1'b0;
        end
    end

    assign cmd_valid = command_pending;
    assign cmd_mode = command_is_mode;
    assign cmd_ram_ways = mode_ram_ways;
    assign cmd_maint = maint_cmd;
    assign cmd_first_line = maint_start;
    assign cmd_last_line = maint_end;

    // Collect interrupt events, where a new event wins over a clear in the same cycle

    logic [3:0] irq_events;
    logic [3:0] irq_clear;

    assign irq_events = {maint_done, write_error_valid, read_error_valid, parity_valid};
    assign irq_clear = (write_access & (access_index == INDEX_IRQ)) ? access_wdata[3:0] : 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= '0;
            core_irq <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_events;
            core_irq <= |(irq_status & irq_enable);
        end
    end

    // Clock the error logs only on their events

    logic log_clk;

    // Keep the gate open during reset, as above
    l2c_clock_gate u_log_gate (
        .clk       (clk),
        .enable    (parity_valid | read_error_valid | write_error_valid | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (log_clk)
    );

    always_ff @(posedge log_clk or negedge rst_n) begin
        if (!rst_n) begin
            parity_logged <= 1'b0;
            parity_log_set <= '0;
            parity_log_way <= '0;
            parity_count <= '0;
        end else if (parity_valid) begin
            parity_logged <= 1'b1;
            parity_log_set <= parity_set;
            parity_log_way <= parity_way;
            if (parity_count != 8'hFF) begin
                parity_count <= parity_count + 8'd1;
            end
        end
    end

    // Keep the write error when both kinds arrive together
    always_ff @(posedge log_clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_error_logged <= 1'b0;
            mem_error_line <= '0;
            mem_error_write <= 1'b0;
            mem_error_resp <= '0;
        end else if (write_error_valid) begin
            mem_error_logged <= 1'b1;
            mem_error_line <= write_error_line;
            mem_error_write <= 1'b1;
            mem_error_resp <= write_error_resp;
        end else if (read_error_valid) begin
            mem_error_logged <= 1'b1;
            mem_error_line <= read_error_line;
            mem_error_write <= 1'b0;
            mem_error_resp <= read_error_resp;
        end
    end

endmodule
