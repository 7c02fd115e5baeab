// Data bank macro wrapper

module l2c_sram_data (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        cs,
    input  logic        we,
    input  logic [3:0]  wmask,
    input  logic [8:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata
);

    logic [31:0] unused_dout1;

    // Hold the chip select inactive while scan shifts, so the array never sees shift data
    logic csb;
    assign csb = ~(cs & ~scan_en);

    // Port 1 is unused on the data banks and stays deselected
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (csb),
        .web0   (~we),
        .wmask0 (wmask),
        .addr0  (addr),
        .din0   (wdata),
        .dout0  (rdata),
        .clk1   (1'b0),
        .csb1   (1'b1),
        .addr1  (9'd0),
        .dout1  (unused_dout1)
    );

endmodule
