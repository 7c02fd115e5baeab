// Data macro model

`timescale 1ns/1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input  logic        clk0,
    input  logic        csb0,
    input  logic        web0,
    input  logic [3:0]  wmask0,
    input  logic [8:0]  addr0,
    input  logic [31:0] din0,
    output logic [31:0] dout0,
    input  logic        clk1,
    input  logic        csb1,
    input  logic [8:0]  addr1,
    output logic [31:0] dout1
);

    localparam int DEPTH = 512;

    logic [31:0] mem [0:DEPTH-1];

    logic        csb0_reg;
    logic        web0_reg;
    logic [3:0]  wmask0_reg;
    logic [8:0]  addr0_reg;
    logic [31:0] din0_reg;
    logic        csb1_reg;
    logic [8:0]  addr1_reg;
    int unsigned noise;

    // Fill the array with noise, as after power-up
    initial begin
        int unsigned instance_key;
        csb0_reg = 1'b1;
        csb1_reg = 1'b1;
        web0_reg = 1'b1;
        wmask0_reg = '0;
        addr0_reg = '0;
        din0_reg = '0;
        addr1_reg = '0;
        dout0 = '0;
        dout1 = '0;
        void'($value$plusargs("seed=%d", l2c_tb_pkg::seed));
        instance_key = l2c_tb_pkg::hash32(32'hDA7A, l2c_tb_pkg::macro_count + 100);
        l2c_tb_pkg::macro_count++;
        noise = instance_key | 1;
        for (int row = 0; row < DEPTH; row++) begin
            mem[row] = l2c_tb_pkg::hash32(row, instance_key);
        end
    end

    function automatic logic [31:0] next_noise();
        noise = noise ^ (noise << 13);
        noise = noise ^ (noise >> 17);
        noise = noise ^ (noise << 5);
        return noise;
    endfunction

    // Register inputs at the rising edge; the output is unknown from shortly after it
    always @(posedge clk0) begin
        csb0_reg <= csb0;
        web0_reg <= web0;
        wmask0_reg <= wmask0;
        addr0_reg <= addr0;
        din0_reg <= din0;
        dout0 <= #1 next_noise();
    end

    always @(posedge clk1) begin
        csb1_reg <= csb1;
        addr1_reg <= addr1;
        dout1 <= #1 next_noise();
    end

    // Write, then read, after the falling edge
    always @(negedge clk0) begin
        if (!csb0_reg && !web0_reg) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (wmask0_reg[lane]) begin
                    mem[addr0_reg][lane*8 +: 8] = din0_reg[lane*8 +: 8];
                end
            end
        end
        if (!csb0_reg && web0_reg) begin
            dout0 <= #3 mem[addr0_reg];
        end
    end

    always @(negedge clk1) begin
        if (!csb1_reg) begin
            dout1 <= #3 mem[addr1_reg];
        end
    end

endmodule
