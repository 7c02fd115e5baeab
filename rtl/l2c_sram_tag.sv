// Tag macro wrapper

module l2c_sram_tag (
    input  logic        clk,
    input  logic        scan_en,
    // Port 0, read and write
    input  logic        cs0,
    input  logic        we0,
    input  logic [3:0]  wmask0,
    input  logic [7:0]  addr0,
    input  logic [31:0] wdata0,
    output logic [31:0] rdata0,
    // Port 1, read only
    input  logic        cs1,
    input  logic [7:0]  addr1,
    output logic [31:0] rdata1
);

    // Hold both chip selects inactive while scan shifts
    logic csb0;
    logic csb1;
    assign csb0 = ~(cs0 & ~scan_en);
    assign csb1 = ~(cs1 & ~scan_en);

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (csb0),
        .web0   (~we0),
        .wmask0 (wmask0),
        .addr0  (addr0),
        .din0   (wdata0),
        .dout0  (rdata0),
        .clk1   (clk),
        .csb1   (csb1),
        .addr1  (addr1),
        .dout1  (rdata1)
    );

endmodule
