// Return crossbar from the bank read registers

module l2c_return
    import l2c_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst_n,

    // Accesses made in the bank cycle
    input  logic [1:0]            port_valid,
    input  logic [1:0]            port_read,
    input  logic [1:0]            port_error,
    input  logic [1:0]            port_group,
    input  logic [1:0]            port_to_wb,
    input  logic [1:0][2:0]       port_wb_index,
    input  logic [1:0]            port_window,
    input  logic [1:0][1:0]       port_window_way,
    input  logic                  dma_read,
    input  logic                  dma_group,
    input  logic                  dma_dword,

    input  logic [BANKS-1:0][31:0] bank_data,

    // Two cycles after the bank cycle
    output logic [1:0]            rsp_valid,
    output logic [1:0][127:0]     rsp_data,
    output logic [1:0]            rsp_error,
    output logic [1:0]            wb_valid,
    output logic [1:0][2:0]       wb_index,
    output logic [1:0][127:0]     wb_data,
    output logic                  dma_rvalid,
    output logic [63:0]           dma_rdata,

    // Work still in flight behind the banks
    output logic [1:0]            port_busy,
    output logic [3:0]            window_busy_ways
);

    // Carry the destinations through the two cycles of bank latency
    logic [1:0]      dr_valid;
    logic [1:0]      dr_read;
    logic [1:0]      dr_error;
    logic [1:0]      dr_group;
    logic [1:0]      dr_to_wb;
    logic [1:0][2:0] dr_wb_index;
    logic [1:0]      dr_window;
    logic [1:0][1:0] dr_window_way;
    logic            dr_dma;
    logic            dr_dma_group;
    logic            dr_dma_dword;

    logic [1:0]      rx_valid;
    logic [1:0]      rx_read;
    logic [1:0]      rx_error;
    logic [1:0]      rx_group;
    logic [1:0]      rx_to_wb;
    logic [1:0][2:0] rx_wb_index;
    logic [1:0]      rx_window;
    logic [1:0][1:0] rx_window_way;
    logic            rx_dma;
    logic            rx_dma_group;
    logic            rx_dma_dword;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dr_valid <= '0;
            dr_window <= '0;
            dr_dma <= 1'b0;
            rx_valid <= '0;
            rx_window <= '0;
            rx_dma <= 1'b0;
        end else begin
            dr_valid <= port_valid;
            dr_window <= port_valid & port_window;
            dr_dma <= dma_read;
            rx_valid <= dr_valid;
            rx_window <= dr_window;
            rx_dma <= dr_dma;
        end
    end

    always_ff @(posedge clk) begin
        dr_read <= port_read;
        dr_error <= port_error;
        dr_group <= port_group;
        dr_to_wb <= port_to_wb;
        dr_wb_index <= port_wb_index;
        dr_window_way <= port_window_way;
        dr_dma_group <= dma_group;
        dr_dma_dword <= dma_dword;
        rx_read <= dr_read;
        rx_error <= dr_error;
        rx_group <= dr_group;
        rx_to_wb <= dr_to_wb;
        rx_wb_index <= dr_wb_index;
        rx_window_way <= dr_window_way;
        rx_dma_group <= dr_dma_group;
        rx_dma_dword <= dr_dma_dword;
    end

    // Join the words of each group
    logic [1:0][127:0] group_line;

    assign group_line[0] = {bank_data[3], bank_data[2], bank_data[1], bank_data[0]};
    assign group_line[1] = {bank_data[7], bank_data[6], bank_data[5], bank_data[4]};

    always_comb begin
        for (int port = 0; port < 2; port++) begin
            rsp_valid[port] = rx_valid[port] & ~rx_to_wb[port];
            rsp_error[port] = rx_error[port];
            rsp_data[port] = rx_read[port] ? group_line[rx_group[port]] : 128'd0;
            wb_valid[port] = rx_valid[port] & rx_to_wb[port];
            wb_index[port] = rx_wb_index[port];
            wb_data[port] = group_line[rx_group[port]];
        end
        dma_rvalid = rx_dma;
        dma_rdata = rx_dma_dword ? group_line[rx_dma_group][127:64] : group_line[rx_dma_group][63:0];
    end

    // Flag ports with a response still to come and window ways in use
    always_comb begin
        window_busy_ways = '0;
        for (int port = 0; port < 2; port++) begin
            port_busy[port] = (dr_valid[port] & ~dr_to_wb[port]) | (rx_valid[port] & ~rx_to_wb[port]);
            if (dr_window[port]) begin
                window_busy_ways[dr_window_way[port]] = 1'b1;
            end
            if (rx_window[port]) begin
                window_busy_ways[rx_window_way[port]] = 1'b1;
            end
        end
    end

endmodule
