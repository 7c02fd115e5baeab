// Clock gate wrapper

module l2c_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gated_clk
);

    // Use the kit's latch-based gate so simulation and layout share one cell
    sky130_fd_sc_hd__sdlclkp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (scan_en),
        .GCLK (gated_clk)
    );

endmodule
