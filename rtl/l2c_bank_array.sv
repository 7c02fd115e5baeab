// Data banks with their address mux and read registers

module l2c_bank_array
    import l2c_pkg::*;
(
    input  logic                                  clk,
    input  logic                                  rst_n,
    input  logic                                  scan_en,

    // Granted requesters and what they do at each bank
    input  logic [REQUESTERS-1:0]                 grant,
    input  logic [REQUESTERS-1:0][BANKS-1:0]      access,
    input  logic [REQUESTERS-1:0]                 enable,
    input  logic [REQUESTERS-1:0]                 write,
    input  logic [REQUESTERS-1:0][8:0]            row,
    input  logic [REQUESTERS-1:0][BANKS-1:0][31:0] wdata,
    input  logic [REQUESTERS-1:0][BANKS-1:0][3:0] wmask,

    output logic [BANKS-1:0][31:0]                read_data
);

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        logic        cs;
        logic        we;
        logic [8:0]  addr;
        logic [31:0] bank_wdata;
        logic [3:0]  bank_wmask;
        logic [31:0] macro_rdata;
        logic        read_last;
        logic        data_clk;

        // Steer address and data by the grant alone, so that only the late enable reaches the chip select
        always_comb begin
            cs = 1'b0;
            we = 1'b0;
            addr = '0;
            bank_wdata = '0;
            bank_wmask = '0;
            for (int source = 0; source < REQUESTERS; source++) begin
                if (grant[source] && access[source][bank]) begin
                    cs = enable[source];
                    we = write[source] & enable[source];
                    addr = row[source];
                    bank_wdata = wdata[source][bank];
                    bank_wmask = wmask[source][bank];
                end
            end
        end

        l2c_sram_data u_data (
            .clk     (clk),
            .scan_en (scan_en),
            .cs      (cs),
            .we      (we),
            .wmask   (bank_wmask),
            .addr    (addr),
            .wdata   (bank_wdata),
            .rdata   (macro_rdata)
        );

        // Capture read data at the end of the cycle after the access
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                read_last <= 1'b0;
            end else begin
                read_last <= cs & ~we;
            end
        end

        l2c_clock_gate u_gate (
            .clk       (clk),
            .enable    (read_last),
            .scan_en   (scan_en),
            .gated_clk (data_clk)
        );

        logic [31:0] held_data;

        always_ff @(posedge data_clk) begin
            held_data <= macro_rdata;
        end

        assign read_data[bank] = held_data;
    end

endmodule
