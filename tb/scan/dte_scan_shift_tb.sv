`timescale 1ns/1ps

module dte_scan_shift_tb;

    `include "scan_chains.svh"

    localparam real HALF_PERIOD = 5.0;
    localparam int  EXTRA_CYCLES = 64;
    localparam int  CYCLES = 2 * LONGEST_CHAIN + EXTRA_CYCLES;

    // DEVICE
    logic        core_clk = 1'b0;
    logic        mgmt_clk = 1'b0;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;
    wire         rx_tready, res_tlast, res_tvalid, fill_tready, reg_ack, reg_irq;
    wire [511:0] res_tdata;
    wire [63:0]  res_tkeep;
    wire [31:0]  reg_rdata;

    taniwha_dte dut (
        .core_clk    (core_clk),
        .core_rst_n  (1'b1),
        .mgmt_clk    (mgmt_clk),
        .mgmt_rst_n  (1'b1),
        .rx_tdata    ('0),
        .rx_tkeep    ('0),
        .rx_tlast    (1'b0),
        .rx_tvalid   (1'b0),
        .rx_tready   (rx_tready),
        .res_tdata   (res_tdata),
        .res_tkeep   (res_tkeep),
        .res_tlast   (res_tlast),
        .res_tvalid  (res_tvalid),
        .res_tready  (1'b0),
        .fill_tdata  ('0),
        .fill_tkeep  ('0),
        .fill_tlast  (1'b0),
        .fill_tvalid (1'b0),
        .fill_tready (fill_tready),
        .reg_req     (1'b0),
        .reg_we      (1'b0),
        .reg_addr    ('0),
        .reg_wdata   ('0),
        .reg_rdata   (reg_rdata),
        .reg_ack     (reg_ack),
        .reg_irq     (reg_irq),
        .scan_en     (1'b1),
        .scan_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // STREAMS
    bit [31:0] lfsr [SCAN_CHAINS];
    bit        sent [SCAN_CHAINS][CYCLES];
    int        checked [SCAN_CHAINS];
    int        mismatches [SCAN_CHAINS];
    int        known_from [SCAN_CHAINS];

    function automatic bit next_bit(int chain);
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        return lfsr[chain][0];
    endfunction

    // SHIFT
    // Inputs change and outputs are sampled a quarter period after the falling edge, away from both
    // edges and after the lockup latches have passed their data on.
    initial begin
        int seed;
        int failed;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
            lfsr[chain] = 32'h9e3779b9 * (seed + chain) | 32'h1;
            known_from[chain] = -1;
        end
        $display("shift of %0d cycles, chains of %0d to %0d flops", CYCLES, SHORTEST_CHAIN, LONGEST_CHAIN);

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            #(HALF_PERIOD / 2);
            if (cycle > 0)
                check(cycle - 1);
            for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
                sent[chain][cycle] = next_bit(chain);
                scan_in[chain] = sent[chain][cycle];
            end
            #(HALF_PERIOD / 2);
            {core_clk, mgmt_clk} = 2'b11;
            #(HALF_PERIOD);
            {core_clk, mgmt_clk} = 2'b00;
        end
        #(HALF_PERIOD / 2);
        check(CYCLES - 1);

        failed = 0;
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
            $display("chain %0d: %0d flops, known from cycle %0d, %0d bits checked, %0d mismatches", chain,
                     CHAIN_FLOPS[chain], known_from[chain], checked[chain], mismatches[chain]);
            if (mismatches[chain] != 0 || checked[chain] < CHAIN_FLOPS[chain] + EXTRA_CYCLES)
                failed = 1;
        end
        if (failed)
            $display("SCAN FAIL");
        else
            $display("SCAN PASS");
        $finish;
    end

    // CHECK
    // After the rising edge of a cycle, the last flop of a chain of N holds the bit sent N - 1 cycles before.
    task automatic check(int cycle);
        for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
            int  source_cycle;
            bit  expected;
            if (known_from[chain] < 0 && !$isunknown(scan_out[chain]))
                known_from[chain] = cycle;
            source_cycle = cycle - CHAIN_FLOPS[chain] + 1;
            if (source_cycle >= 0) begin
                expected = sent[chain][source_cycle] ^ CHAIN_INVERTS[chain];
                checked[chain]++;
                if (scan_out[chain] !== expected) begin
                    if (mismatches[chain] == 0)
                        $display("chain %0d: first mismatch in cycle %0d, scan_out is %b, expected %b",
                                 chain, cycle, scan_out[chain], expected);
                    mismatches[chain]++;
                end
            end
        end
    endtask

endmodule
