// Netlist with a fill cell left in and nine of the ten macros
module l2c (clk_l2, core0_req_valid);
  input clk_l2;
  input core0_req_valid;
  wire unused;
  sky130_fd_sc_hd__fill_2 FILLER_0_0 ();
  sky130_fd_sc_hd__buf_4 input1 (.A(core0_req_valid), .X(unused));
  sky130_sram_2kbyte_1rw1r_32x512_8 u_bank0 (.clk0(clk_l2));
  sky130_sram_2kbyte_1rw1r_32x512_8 u_bank1 (.clk0(clk_l2));
  sky130_sram_2kbyte_1rw1r_32x512_8 u_bank2 (.clk0(clk_l2));
  sky130_sram_2kbyte_1rw1r_32x512_8 u_bank3 (.clk0(clk_l2));
  sky130_sram_2kbyte_1rw1r_32x512_8 u_bank4 (.clk0(clk_l2));
  sky130_sram_2kbyte_1rw1r_32x512_8 u_bank5 (.clk0(clk_l2));
  sky130_sram_2kbyte_1rw1r_32x512_8 u_bank6 (.clk0(clk_l2));
  sky130_sram_1kbyte_1rw1r_32x256_8 u_tag0 (.clk0(clk_l2));
  sky130_sram_1kbyte_1rw1r_32x256_8 u_tag1 (.clk0(clk_l2));
endmodule
