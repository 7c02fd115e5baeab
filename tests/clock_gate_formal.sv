// Clock gate for the formal checks

module l2c_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    output logic gated_clk
);

    // Pass the clock through. Every register behind a gate of the DMA slave loads only under a
    // condition that is part of the gate's enable, so the function is unchanged.
    assign gated_clk = clk;

endmodule
