`timescale 1ns/1ps

module dte_gather_tb;

    localparam LANES       = 8;
    localparam MAX_LATENCY = 5;
    localparam WATCHDOG    = 200000;
    localparam PIPE_ISSUES = 2000;

    // CLOCK
    real    period_ns;
    integer period_ps;
    reg     clk;
    reg     rst;
    integer cycle;

    // ISSUE BUS AND FILL WRITES
    reg                  iss_valid;
    reg  [LANES-1:0]     iss_lane_valid;
    reg  [13*LANES-1:0]  iss_word;
    reg  [LANES-1:0]     iss_half;
    reg  [LANES-1:0]     iss_wide;
    reg  [LANES-1:0]     iss_held;
    reg  [3:0]           iss_early_valid;
    reg  [4*13-1:0]      iss_early_word;
    reg  [7:0]           fill_wr_valid;
    reg  [8*13-1:0]      fill_wr_word;
    reg  [8*64-1:0]      fill_wr_data;
    wire [7:0]           fill_wr_done;
    wire [32*64-1:0]     bank_rdata;
    wire [LANES-1:0]     opa_valid;
    wire [LANES-1:0]     opa_wide;
    wire [64*LANES-1:0]  opa_data;

    dte_stage_buffer #(
        .LANES (LANES)
    ) u_stage_buffer (
        .clk            (clk),
        .rst            (rst),
        .test_enable    (1'b0),
        .iss_read       ({LANES{iss_valid}} & iss_lane_valid & ~iss_held),
        .iss_word       (iss_word),
        .iss_early_valid(iss_early_valid),
        .iss_early_word (iss_early_word),
        .fill_wr_valid  (fill_wr_valid),
        .fill_wr_word   (fill_wr_word),
        .fill_wr_data   (fill_wr_data),
        .fill_wr_done   (fill_wr_done),
        .bank_rdata     (bank_rdata)
    );

    dte_crossbar #(
        .LANES (LANES)
    ) u_crossbar (
        .clk            (clk),
        .rst            (rst),
        .test_enable    (1'b0),
        .iss_valid      (iss_valid),
        .iss_lane_valid (iss_lane_valid),
        .iss_word       (iss_word),
        .iss_half       (iss_half),
        .iss_wide       (iss_wide),
        .iss_held       (iss_held),
        .iss_early_valid(iss_early_valid),
        .iss_early_word (iss_early_word),
        .bank_rdata     (bank_rdata),
        .opa_valid      (opa_valid),
        .opa_wide       (opa_wide),
        .opa_data       (opa_data)
    );

    // BENCH STATE
    integer    fail_count;
    integer    max_latency;
    reg [31:0] rng_state;
    reg        fill_running;
    reg        fill_rewrite;       // keep writing the same pattern during the issue phases
    integer    fill_count [0:7];   // words written by each fill lane
    integer    fill_total;

    // outstanding issues, oldest first
    localparam QUEUE = 16;
    integer             queue_cycle [0:QUEUE-1];
    reg [LANES-1:0]     queue_mask  [0:QUEUE-1];
    reg [LANES-1:0]     queue_wide  [0:QUEUE-1];
    reg [64*LANES-1:0]  queue_data  [0:QUEUE-1];
    integer             queue_head;
    integer             queue_tail;
    integer             latency_seen;

    // hold slots: the word of the last early read into each, and what the next issue adds
    reg [12:0]          slot_word  [0:3];
    reg [3:0]           slot_valid;
    reg [LANES-1:0]     next_held;
    reg [3:0]           next_early_valid;
    reg [4*13-1:0]      next_early_word;
    integer             held_lanes;
    integer             early_reads;

    task automatic fail(input string message);
        fail_count = fail_count + 1;
        $display("BENCH FAIL %0.3f ns: %0s", $realtime, message);
        if (fail_count >= 10)
            finish_run();
    endtask

    task automatic finish_run();
        $display("FIGURE gather_latency_cycles %0d", max_latency);
        if (fail_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d failures", fail_count);
        $finish;
        forever
            #1000.0;
    endtask

    function automatic [31:0] random_word();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 17);
        rng_state = rng_state ^ (rng_state << 5);
        random_word = rng_state;
    endfunction

    // Every word of the buffer holds a value that names its address in both halves.
    function automatic [63:0] pattern(input [12:0] word);
        pattern = {3'b101, word, 3'b011, ~word, 3'b110, word ^ 13'h0A5A, 3'b001, word ^ 13'h1C3C};
    endfunction

    function automatic [63:0] expected_operand(input [12:0] word, input reg half, input reg wide);
        reg [63:0] value;
        value = pattern(word);
        if (wide)
            expected_operand = value;
        else
            expected_operand = {32'd0, half ? value[63:32] : value[31:0]};
    endfunction

    // CLOCK AND EDGE COUNT
    task automatic run_clock();
        forever begin
            #((period_ps - period_ps / 2) / 1000.0);
            clk = 1'b1;
            cycle = cycle + 1;
            if (cycle > WATCHDOG) begin
                fail("watchdog");
                finish_run();
            end
            #((period_ps / 2) / 1000.0);
            clk = 1'b0;
        end
    endtask

    // FILL WRITE LANES
    // Lane w walks the banks 8g+w, row by row, and holds each word until fill_wr_done takes it.
    task automatic run_fill();
        integer w;
        integer slot;
        reg [7:0]  taken;
        reg [12:0] word;
        taken = 8'd0;
        forever begin
            @(negedge clk);
            for (w = 0; w < 8; w = w + 1) begin
                if (taken[w]) begin
                    fill_count[w] = fill_count[w] + 1;
                    fill_total = fill_total + 1;
                end
                slot = fill_count[w] % 1024;
                word = {slot[9:2], slot[1:0], w[2:0]};
                fill_wr_valid[w] = fill_running && (fill_rewrite || fill_count[w] < 1024);
                fill_wr_word[13*w +: 13] = word;
                fill_wr_data[64*w +: 64] = pattern(word);
            end
            #0.001;
            taken = fill_wr_valid & fill_wr_done;
        end
    endtask

    // OPERAND A MONITOR
    task automatic run_monitor();
        integer slot;
        integer lane;
        integer latency;
        forever begin
            @(negedge clk);
            #0.003;
            if (!rst) begin
                if (opa_valid != 0) begin
                    if (queue_head == queue_tail) begin
                        fail($sformatf("opa_valid %b with no element outstanding", opa_valid));
                    end else begin
                        slot = queue_head % QUEUE;
                        latency = cycle - queue_cycle[slot];
                        latency_seen = latency;
                        if (latency > max_latency)
                            max_latency = latency;
                        if (latency > MAX_LATENCY)
                            fail($sformatf("issue of cycle %0d reached operand A after %0d cycles", queue_cycle[slot], latency));
                        if (opa_valid != queue_mask[slot])
                            fail($sformatf("opa_valid %b, expected %b", opa_valid, queue_mask[slot]));
                        for (lane = 0; lane < LANES; lane = lane + 1)
                            if (queue_mask[slot][lane]) begin
                                if (opa_wide[lane] != queue_wide[slot][lane])
                                    fail($sformatf("lane %0d: opa_wide %0d, expected %0d", lane, opa_wide[lane], queue_wide[slot][lane]));
                                if (opa_data[64*lane +: 64] !== queue_data[slot][64*lane +: 64])
                                    fail($sformatf("lane %0d: opa_data %h, expected %h", lane, opa_data[64*lane +: 64],
                                                   queue_data[slot][64*lane +: 64]));
                            end
                        queue_head = queue_head + 1;
                    end
                end
                if (queue_head != queue_tail && cycle - queue_cycle[queue_head % QUEUE] > MAX_LATENCY) begin
                    fail($sformatf("issue of cycle %0d gave no opa_valid within %0d cycles", queue_cycle[queue_head % QUEUE],
                                   MAX_LATENCY));
                    queue_head = queue_head + 1;
                end
            end
        end
    endtask

    // ISSUE
    // The bus is driven at the falling edge, as if loaded by the walker at the rising edge before (edge 0).
    task automatic issue(input [LANES-1:0] mask, input [13*LANES-1:0] words, input [LANES-1:0] halves,
                         input [LANES-1:0] wides);
        integer lane;
        integer slot;
        @(negedge clk);
        iss_valid = (mask != 0) || (next_early_valid == 4'd0);
        iss_lane_valid = mask;
        iss_word = words;
        iss_half = halves;
        iss_wide = wides;
        iss_held = next_held & mask;
        iss_early_valid = next_early_valid;
        iss_early_word = next_early_word;
        for (slot = 0; slot < 4; slot = slot + 1)
            if (next_early_valid[slot]) begin
                slot_word[slot] = next_early_word[13*slot +: 13];
                slot_valid[slot] = 1'b1;
                early_reads = early_reads + 1;
            end
        held_lanes = held_lanes + $countones(next_held & mask);
        next_held = {LANES{1'b0}};
        next_early_valid = 4'd0;
        if (mask != 0) begin
            slot = queue_tail % QUEUE;
            queue_cycle[slot] = cycle;
            queue_mask[slot] = mask;
            queue_wide[slot] = wides;
            for (lane = 0; lane < LANES; lane = lane + 1)
                queue_data[slot][64*lane +: 64] = expected_operand(words[13*lane +: 13], halves[lane], wides[lane]);
            queue_tail = queue_tail + 1;
        end
    endtask

    task automatic idle(input integer cycles);
        integer i;
        for (i = 0; i < cycles; i = i + 1) begin
            @(negedge clk);
            iss_valid = 1'b0;
            iss_lane_valid = {LANES{1'b0}};
            iss_held = random_word();
            iss_early_valid = 4'd0;
            iss_word = {random_word(), random_word(), random_word(), random_word()};
            iss_half = random_word();
            iss_wide = random_word();
        end
    endtask

    // One issue cycle of random elements that keeps to the bus rules: lanes 0 to k-1, one row a bank
    // among the lanes that are not held and the early reads. A held lane takes the word of its slot.
    task automatic random_issue(input reg lanes_off);
        reg [LANES-1:0]    mask;
        reg [13*LANES-1:0] words;
        reg [LANES-1:0]    halves;
        reg [LANES-1:0]    wides;
        reg [7:0]          bank_row [0:31];
        reg [31:0]         bank_used;
        integer lanes;
        integer lane;
        integer bank;
        integer slot;
        reg [12:0] word;
        lanes = lanes_off ? 0 : random_word() % (LANES + 1);
        mask = (lanes == LANES) ? {LANES{1'b1}} : ((1 << lanes) - 1);
        bank_used = 32'd0;
        words = {random_word(), random_word(), random_word(), random_word()};
        halves = random_word();
        if (random_word() % 2 == 0)
            wides = {LANES{random_word() % 2 == 0}};
        else
            wides = random_word();
        next_held = {LANES{1'b0}};
        for (lane = 0; lane < lanes; lane = lane + 1) begin
            slot = random_word() % 4;
            if (slot_valid[slot] && random_word() % 4 == 0) begin
                words[13*lane +: 13] = slot_word[slot];
                next_held[lane] = 1'b1;
            end else if (lane > 0 && !next_held[lane-1] && random_word() % 4 == 0) begin
                // two 4-byte elements in one word, or a second element in a bank already open
                word = words[13*(lane-1) +: 13];
                words[13*lane +: 13] = word;
                halves[lane] = ~halves[lane-1];
            end else begin
                bank = random_word() % 32;
                if (!bank_used[bank]) begin
                    bank_row[bank] = random_word();
                    bank_used[bank] = 1'b1;
                end
                words[13*lane +: 13] = {bank_row[bank], bank[4:0]};
            end
        end
        next_early_valid = 4'd0;
        if (random_word() % 2 == 0)
            for (slot = 0; slot < 4; slot = slot + 1)
                if (random_word() % 2 == 0) begin
                    bank = 4 * (random_word() % 8) + slot;
                    if (!bank_used[bank]) begin
                        bank_row[bank] = random_word();
                        bank_used[bank] = 1'b1;
                    end
                    next_early_valid[slot] = 1'b1;
                    next_early_word[13*slot +: 13] = {bank_row[bank], bank[4:0]};
                end
        issue(mask, words, halves, wides);
    endtask

    // MAIN
    initial begin : main
        integer bank;
        integer lane;
        integer w;
        integer i;
        integer row;
        integer bank_latency [0:LANES-1];
        reg [13*LANES-1:0] words;
        reg [LANES-1:0]    halves;
        reg [LANES-1:0]    wides;
        string line;

        clk = 1'b0;
        rst = 1'b1;
        cycle = 0;
        fail_count = 0;
        max_latency = 0;
        latency_seen = 0;
        fill_running = 1'b0;
        fill_rewrite = 1'b0;
        fill_total = 0;
        for (w = 0; w < 8; w = w + 1)
            fill_count[w] = 0;
        queue_head = 0;
        queue_tail = 0;
        for (i = 0; i < QUEUE; i = i + 1) begin
            queue_cycle[i] = 0;
            queue_mask[i] = {LANES{1'b0}};
            queue_wide[i] = {LANES{1'b0}};
            queue_data[i] = {64*LANES{1'b0}};
        end
        iss_valid = 1'b0;
        iss_lane_valid = {LANES{1'b0}};
        iss_word = {13*LANES{1'b0}};
        iss_half = {LANES{1'b0}};
        iss_wide = {LANES{1'b0}};
        iss_held = {LANES{1'b0}};
        iss_early_valid = 4'd0;
        iss_early_word = {4*13{1'b0}};
        slot_valid = 4'd0;
        next_held = {LANES{1'b0}};
        next_early_valid = 4'd0;
        next_early_word = {4*13{1'b0}};
        held_lanes = 0;
        early_reads = 0;
        fill_wr_valid = 8'd0;
        fill_wr_word = {8*13{1'b0}};
        fill_wr_data = {8*64{1'b0}};
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.855;
        if (!$value$plusargs("seed=%d", i))
            i = 1;
        rng_state = 32'h2545F491 ^ i;
        period_ps = $rtoi(period_ns * 1000.0 + 0.5);

        fork
            run_clock();
            run_fill();
            run_monitor();
        join_none

        repeat (8)
            @(negedge clk);
        rst = 1'b0;
        repeat (4)
            @(negedge clk);

        // FILL EVERY WORD
        fill_running = 1'b1;
        while (fill_total < 8192)
            @(negedge clk);
        fill_running = 1'b0;
        $display("fill: 8192 words written in %0d cycles", cycle);
        idle(8);

        // ONE ELEMENT A BANK AND LANE
        for (bank = 0; bank < 32; bank = bank + 1) begin
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                row = (bank * 7 + lane * 37) % 256;
                words = {random_word(), random_word(), random_word(), random_word()};
                words[13*lane +: 13] = {row[7:0], bank[4:0]};
                halves = random_word();
                wides = random_word();
                issue(1 << lane, words, halves, wides);
                idle(MAX_LATENCY + 2);
                bank_latency[lane] = latency_seen;
                latency_seen = -1;
            end
            line = "";
            for (lane = 0; lane < LANES; lane = lane + 1)
                line = {line, $sformatf(" %0d", bank_latency[lane])};
            $display("bank %2d: latency by lane%0s", bank, line);
        end

        // BACK TO BACK, WITH FILL WRITES TO THE OTHER BANKS
        fill_rewrite = 1'b1;
        fill_running = 1'b1;
        i = fill_total;
        for (w = 0; w < PIPE_ISSUES; w = w + 1) begin
            random_issue(random_word() % 16 == 0);
        end
        idle(MAX_LATENCY + 4);
        $display("pipelined: %0d issue cycles, %0d fill words written beside them, %0d early reads, %0d held lanes",
                 PIPE_ISSUES, fill_total - i, early_reads, held_lanes);
        if (held_lanes == 0 || early_reads == 0)
            fail("no lane took its word from a hold slot");
        fill_running = 1'b0;
        if (fill_total == i)
            fail("no fill word was written while the lanes read");
        if (queue_head != queue_tail)
            fail($sformatf("%0d issues never reached operand A", queue_tail - queue_head));
        finish_run();
    end

endmodule
