// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

    `include "scan_chains.svh"

    localparam realtime PERIOD = 50.0;
    localparam realtime RING_OFFSET = 17.0;

    // Longest chain, which sets how long every chain is checked after it is full
    function automatic int longest();
        int result = 0;
        foreach (SCAN_CHAIN_LENGTH[k]) result = SCAN_CHAIN_LENGTH[k] > result ? SCAN_CHAIN_LENGTH[k] : result;
        return result;
    endfunction

    localparam int CHECKED_CYCLES = longest();

    logic       clk_l2 = 1'b0;
    logic       clk_ring = 1'b0;
    logic [8:0] scan_in = '0;
    wire  [8:0] scan_out;

    // Shift mode with both resets held inactive
    // test_mode takes the reset synchronisers out, so the reset ports reach the flops directly.
    l2c dut (
        .clk_l2          (clk_l2),
        .rst_l2_n        (1'b1),
        .clk_ring        (clk_ring),
        .rst_ring_n      (1'b1),
        .test_mode       (1'b1),
        .scan_en         (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .core0_req_valid (1'b0),
        .core0_req_ready (),
        .core0_req_addr  (24'd0),
        .core0_req_write (1'b0),
        .core0_req_be    (16'd0),
        .core0_req_wdata (128'd0),
        .core0_rsp_valid (),
        .core0_rsp_rdata (),
        .core0_rsp_error (),
        .core1_req_valid (1'b0),
        .core1_req_ready (),
        .core1_req_addr  (24'd0),
        .core1_req_write (1'b0),
        .core1_req_be    (16'd0),
        .core1_req_wdata (128'd0),
        .core1_rsp_valid (),
        .core1_rsp_rdata (),
        .core1_rsp_error (),
        .core_irq        (),
        .dma_awvalid     (1'b0),
        .dma_awready     (),
        .dma_awid        (4'd0),
        .dma_awaddr      (24'd0),
        .dma_awlen       (8'd0),
        .dma_awsize      (3'd0),
        .dma_awburst     (2'd0),
        .dma_wvalid      (1'b0),
        .dma_wready      (),
        .dma_wdata       (64'd0),
        .dma_wstrb       (8'd0),
        .dma_wlast       (1'b0),
        .dma_bvalid      (),
        .dma_bready      (1'b0),
        .dma_bid         (),
        .dma_bresp       (),
        .dma_arvalid     (1'b0),
        .dma_arready     (),
        .dma_arid        (4'd0),
        .dma_araddr      (24'd0),
        .dma_arlen       (8'd0),
        .dma_arsize      (3'd0),
        .dma_arburst     (2'd0),
        .dma_rvalid      (),
        .dma_rready      (1'b0),
        .dma_rid         (),
        .dma_rdata       (),
        .dma_rresp       (),
        .dma_rlast       (),
        .mem_awvalid     (),
        .mem_awready     (1'b0),
        .mem_awid        (),
        .mem_awaddr      (),
        .mem_awlen       (),
        .mem_awsize      (),
        .mem_awburst     (),
        .mem_awcache     (),
        .mem_awprot      (),
        .mem_wvalid      (),
        .mem_wready      (1'b0),
        .mem_wdata       (),
        .mem_wstrb       (),
        .mem_wlast       (),
        .mem_bvalid      (1'b0),
        .mem_bready      (),
        .mem_bid         (3'd0),
        .mem_bresp       (2'd0),
        .mem_arvalid     (),
        .mem_arready     (1'b0),
        .mem_arid        (),
        .mem_araddr      (),
        .mem_arlen       (),
        .mem_arsize      (),
        .mem_arburst     (),
        .mem_arcache     (),
        .mem_arprot      (),
        .mem_rvalid      (1'b0),
        .mem_rready      (),
        .mem_rid         (3'd0),
        .mem_rdata       (64'd0),
        .mem_rresp       (2'd0),
        .mem_rlast       (1'b0),
        .ring_in_valid   (1'b0),
        .ring_in_flit    (16'd0),
        .ring_out_valid  (),
        .ring_out_flit   ()
    );

    // Both clocks at the shift rate, with no fixed phase between them
    always #(PERIOD / 2) clk_l2 = ~clk_l2;
    initial begin
        #(RING_OFFSET);
        forever #(PERIOD / 2) clk_ring = ~clk_ring;
    end

    int chains_done = 0;
    int chains_failed = 0;

    // Shift a pseudo-random pattern through each chain and compare what comes out
    // The strobe and the next scan input both happen a quarter period after the rising edge,
    // which leaves time for the clock-to-Q of the last flop and for a falling-edge head flop.
    for (genvar k = 0; k < SCAN_CHAIN_COUNT; k++) begin : g_chain
        wire clock = SCAN_CHAIN_CLOCK[k] == "clk_ring" ? clk_ring : clk_l2;

        initial begin
            automatic int length = SCAN_CHAIN_LENGTH[k];
            bit sent [];
            bit expected;
            automatic int unsigned state = 32'h2545_F491 ^ (32'h9E37_79B9 * (k + 1));
            automatic int checked = 0;
            automatic int mismatches = 0;
            automatic int unknown = 0;
            automatic int first_bad = -1;

            sent = new[length + CHECKED_CYCLES];
            for (int cycle = 0; cycle < length + CHECKED_CYCLES; cycle++) begin
                @(posedge clock);
                #(PERIOD / 4);

                // Compare the bit that went in one chain length ago
                if (cycle >= length) begin
                    expected = sent[cycle - length] ^ SCAN_CHAIN_INVERTED[k];
                    checked++;
                    if ($isunknown(scan_out[k])) begin
                        unknown++;
                        if (first_bad < 0) first_bad = cycle;
                    end else if (scan_out[k] !== expected) begin
                        mismatches++;
                        if (first_bad < 0) first_bad = cycle;
                    end
                end

                // Drive the next pattern bit
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                sent[cycle] = state[0];
                scan_in[k] = state[0];
            end

            if (mismatches == 0 && unknown == 0) begin
                $display("scan_shift: chain %0d on %s, %0d flops: %0d bits out after %0d cycles, all as shifted in",
                         k, SCAN_CHAIN_CLOCK[k], length, checked, length);
            end else begin
                $display("scan_shift: chain %0d on %s, %0d flops: %0d of %0d bits wrong and %0d unknown, first at cycle %0d",
                         k, SCAN_CHAIN_CLOCK[k], length, mismatches, checked, unknown, first_bad);
                chains_failed++;
            end
            chains_done++;
        end
    end

    // Wait for every chain and give the verdict
    initial begin
        $display("scan_shift: %0d chains, shifting %0d cycles beyond each chain's length", SCAN_CHAIN_COUNT,
                 CHECKED_CYCLES);
        wait (chains_done == SCAN_CHAIN_COUNT);
        if (chains_failed == 0) begin
            $display("scan_shift: PASS, all %0d chains shift their own length", SCAN_CHAIN_COUNT);
        end else begin
            $error("scan_shift: FAIL, %0d of %0d chains wrong", chains_failed, SCAN_CHAIN_COUNT);
        end
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #((2 * CHECKED_CYCLES + 20) * PERIOD + RING_OFFSET);
        $fatal(1, "scan_shift: FAIL, time-out with %0d of %0d chains done", chains_done, SCAN_CHAIN_COUNT);
    end

endmodule
