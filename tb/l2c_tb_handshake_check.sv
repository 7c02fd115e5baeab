// Handshake rules of one valid and ready channel

`timescale 1ns/1ps

module l2c_tb_handshake_check #(
    parameter int WIDTH = 1,
    parameter string NAME = "channel"
) (
    input logic             clk,
    input logic             rst_n,
    input logic             valid,
    input logic             ready,
    input logic [WIDTH-1:0] payload
);

    // Hold valid and payload until the transfer
    hold_valid: assert property (@(posedge clk) disable iff (!rst_n) valid && !ready |=> valid)
        else $error("%s: valid dropped before ready", NAME);

    hold_payload: assert property (@(posedge clk) disable iff (!rst_n) valid && !ready |=> $stable(payload))
        else $error("%s: payload changed while waiting for ready", NAME);

    // Keep controls known out of reset
    known_valid: assert property (@(posedge clk) disable iff (!rst_n) !$isunknown(valid))
        else $error("%s: valid unknown", NAME);

    known_payload: assert property (@(posedge clk) disable iff (!rst_n) valid |-> !$isunknown(payload))
        else $error("%s: payload unknown while valid", NAME);

endmodule
