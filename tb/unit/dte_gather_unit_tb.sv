`timescale 1ps/1ps

module dte_gather_unit_tb;

    parameter LANES = 8;

    localparam HALF_PERIOD = 428;

    // CLOCK AND RESET
    logic clk = 1'b0;
    logic rst = 1'b1;
    logic port_close = 1'b1;

    always #HALF_PERIOD clk = ~clk;

    // DUT SIGNALS
    logic                iss_valid = 1'b0;
    logic [LANES-1:0]    iss_lane_valid = '0;
    logic [13*LANES-1:0] iss_word = '0;
    logic [3:0]          iss_early_valid = '0;
    logic [4*13-1:0]     iss_early_word = '0;
    logic [LANES-1:0]    iss_half = '0;
    logic [LANES-1:0]    iss_wide = '0;

    logic [511:0] fill_tdata = '0;
    logic [63:0]  fill_tkeep = '0;
    logic         fill_tlast = 1'b0;
    logic         fill_tvalid = 1'b0;
    wire          fill_tready;
    logic [15:6]  fill_base = '0;
    logic         fill_base_write = 1'b0;

    wire [7:0]       fill_wr_valid;
    wire [8*13-1:0]  fill_wr_word;
    wire [8*64-1:0]  fill_wr_data;
    wire [7:0]       fill_wr_done;
    wire             fill_idle;
    wire             fill_starved;
    wire             fill_dropped;
    wire [32*64-1:0] bank_rdata;

    wire [LANES-1:0]    opa_valid;
    wire [LANES-1:0]    opa_wide;
    wire [64*LANES-1:0] opa_data;

    dte_fill u_fill (
        .clk             (clk),
        .rst             (rst),
        .test_enable     (1'b0),
        .port_close      (port_close),
        .start           (1'b0),
        .fill_tdata      (fill_tdata),
        .fill_tkeep      (fill_tkeep),
        .fill_tlast      (fill_tlast),
        .fill_tvalid     (fill_tvalid),
        .fill_tready     (fill_tready),
        .fill_base       (fill_base),
        .fill_base_write (fill_base_write),
        .fill_wr_done    (fill_wr_done),
        .fill_wr_valid   (fill_wr_valid),
        .fill_wr_word    (fill_wr_word),
        .fill_wr_data    (fill_wr_data),
        .fill_idle       (fill_idle),
        .fill_drained    (),
        .fill_starved    (fill_starved),
        .fill_dropped    (fill_dropped)
    );

    dte_stage_buffer #(.LANES(LANES)) u_stage_buffer (
        .clk            (clk),
        .rst            (rst),
        .test_enable    (1'b0),
        .iss_read       ({LANES{iss_valid}} & iss_lane_valid),
        .iss_word       (iss_word),
        .iss_early_valid(iss_early_valid),
        .iss_early_word (iss_early_word),
        .fill_wr_valid  (fill_wr_valid),
        .fill_wr_word   (fill_wr_word),
        .fill_wr_data   (fill_wr_data),
        .fill_wr_done   (fill_wr_done),
        .bank_rdata     (bank_rdata)
    );

    dte_crossbar #(.LANES(LANES)) u_crossbar (
        .clk            (clk),
        .rst            (rst),
        .test_enable    (1'b0),
        .iss_valid      (iss_valid),
        .iss_lane_valid (iss_lane_valid),
        .iss_word       (iss_word),
        .iss_half       (iss_half),
        .iss_wide       (iss_wide),
        .iss_held       ({LANES{1'b0}}),
        .iss_early_valid(iss_early_valid),
        .iss_early_word (iss_early_word),
        .bank_rdata     (bank_rdata),
        .opa_valid      (opa_valid),
        .opa_wide       (opa_wide),
        .opa_data       (opa_data)
    );

    // SRAM enables, to check that a bank is accessed only when asked
    wire [31:0] bank_enable;
    wire [31:0] bank_write;

    for (genvar b = 0; b < 32; b++) begin : gen_bank_probe
        assign bank_enable[b] = u_stage_buffer.gen_bank[b].req_ce;
        assign bank_write[b]  = u_stage_buffer.gen_bank[b].req_we;
    end

    // RANDOM NUMBERS
    logic [31:0] rng = 32'h1234_5678;

    function automatic logic [31:0] next_random();
        logic [31:0] x;
        x = rng;
        x = x ^ (x << 13);
        x = x ^ (x >> 17);
        x = x ^ (x << 5);
        rng = x;
        return x;
    endfunction

    function automatic int random_below(int limit);
        return int'(next_random() % limit);
    endfunction

    // STAGING BUFFER MODEL
    logic [63:0] model_word [0:8191];
    logic        model_known [0:8191];

    int errors = 0;
    int cycle = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 20)
            $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    // FILL SOURCE QUEUE
    localparam QUEUE_SIZE = 4096;

    logic [511:0] queue_data [0:QUEUE_SIZE-1];
    logic [63:0]  queue_keep [0:QUEUE_SIZE-1];
    logic         queue_last [0:QUEUE_SIZE-1];
    int           queue_base_change [0:QUEUE_SIZE-1];   // 1 before the beat, 2 alongside it
    logic [15:6]  queue_base [0:QUEUE_SIZE-1];
    int           queue_head = 0;
    int           queue_tail = 0;
    int           gap_percent = 0;
    logic         source_enable = 1'b1;
    int           next_base_change = 0;
    logic [15:6]  next_base = '0;

    task automatic push_beat(input logic [511:0] data, input logic [63:0] keep, input logic last);
        queue_data[queue_tail % QUEUE_SIZE] = data;
        queue_keep[queue_tail % QUEUE_SIZE] = keep;
        queue_last[queue_tail % QUEUE_SIZE] = last;
        queue_base_change[queue_tail % QUEUE_SIZE] = next_base_change;
        queue_base[queue_tail % QUEUE_SIZE] = next_base;
        next_base_change = 0;
        queue_tail = queue_tail + 1;
    endtask

    task automatic set_base(input int beat, input int mode);
        next_base = 10'(beat);
        next_base_change = mode;
    endtask

    function automatic logic [511:0] random_beat();
        logic [511:0] data;
        for (int i = 0; i < 16; i++)
            data[32*i +: 32] = next_random();
        return data;
    endfunction

    // Keep modes: 0 all words kept, 1 random mix of kept, empty and partial words
    function automatic logic [63:0] random_keep(input int mode);
        logic [63:0] keep;
        keep = '1;
        if (mode == 1) begin
            for (int w = 0; w < 8; w++) begin
                case (random_below(3))
                    0: keep[8*w +: 8] = 8'hff;
                    1: keep[8*w +: 8] = 8'h00;
                    default: keep[8*w +: 8] = 8'(1 + random_below(254));
                endcase
            end
        end
        return keep;
    endfunction

    // Beats are presented in order. A base change pulses fill_base_write either one cycle before
    // the beat is offered or in the cycle it is first offered, where a beat taken at once still
    // follows the old sequence.
    logic base_written = 1'b0;

    always @(posedge clk) begin
        logic accepted;
        int   slot;
        accepted = fill_tvalid & fill_tready;
        if (accepted) begin
            queue_head = queue_head + 1;
            base_written = 1'b0;
        end
        slot = queue_head % QUEUE_SIZE;
        fill_base_write <= 1'b0;
        if (rst | ~source_enable) begin
            fill_tvalid <= 1'b0;
        end else if (fill_tvalid & ~accepted) begin
            fill_tvalid <= 1'b1;
        end else if (queue_head < queue_tail && queue_base_change[slot] == 1 && !base_written) begin
            fill_tvalid     <= 1'b0;
            fill_base       <= queue_base[slot];
            fill_base_write <= 1'b1;
            base_written = 1'b1;
        end else if (queue_head < queue_tail && random_below(100) >= gap_percent) begin
            fill_tvalid <= 1'b1;
            fill_tdata  <= queue_data[slot];
            fill_tkeep  <= queue_keep[slot];
            fill_tlast  <= queue_last[slot];
            if (queue_base_change[slot] == 2) begin
                fill_base       <= queue_base[slot];
                fill_base_write <= 1'b1;
            end
        end else begin
            fill_tvalid <= 1'b0;
            fill_tdata  <= random_beat();
            fill_tkeep  <= next_random() % 2 == 0 ? '1 : '0;
            fill_tlast  <= next_random() % 2 == 0;
        end
    end

    // ISSUE SOURCE
    // Modes: 0 idle, 1 random elements within a row range, 2 every lane on one bank group
    int   gather_mode = 0;
    int   gather_percent = 100;
    int   row_low = 0;
    int   row_high = 255;
    int   block_group = 0;
    int   block_row = 0;
    logic starve_response = 1'b1;
    int   skipped_issues = 0;
    int   early_percent = 0;

    always @(posedge clk) begin
        logic [LANES-1:0]    lane_valid;
        logic [13*LANES-1:0] words;
        logic [LANES-1:0]    half;
        logic [LANES-1:0]    wide;
        int                  count;
        int                  row;
        int                  bank;
        logic [3:0]          early_valid;
        logic [4*13-1:0]     early_words;
        lane_valid = '0;
        early_valid = '0;
        early_words = {next_random(), next_random()};
        half = LANES'(next_random());
        wide = LANES'(next_random());
        words = '0;
        for (int l = 0; l < LANES; l++)
            words[13*l +: 13] = 13'(next_random());
        if (rst || gather_mode == 0 || random_below(100) >= gather_percent) begin
            iss_valid <= 1'b0;
        end else if (starve_response && fill_starved) begin
            iss_valid <= 1'b0;
            skipped_issues = skipped_issues + 1;
        end else if (gather_mode == 1) begin
            count = random_below(2) == 0 ? LANES : random_below(LANES + 1);
            early_valid = '0;
            for (int l = 0; l < count; l++) begin
                lane_valid[l] = 1'b1;
                row  = row_low + random_below(row_high - row_low + 1);
                bank = random_below(32);
                if (l > 0 && random_below(8) == 0)
                    bank = int'(words[13*random_below(l) +: 5]);
                for (int j = 0; j < l; j++) begin
                    if (int'(words[13*j +: 5]) == bank)
                        row = int'(words[13*j+5 +: 8]);
                end
                words[13*l +: 13] = {8'(row), 5'(bank)};
            end

            // Early reads, one a slot, at the row of any lane in the same bank
            for (int s = 0; s < 4; s++) begin
                if (random_below(100) < early_percent) begin
                    bank = 4 * random_below(8) + s;
                    row  = row_low + random_below(row_high - row_low + 1);
                    for (int j = 0; j < count; j++)
                        if (int'(words[13*j +: 5]) == bank)
                            row = int'(words[13*j+5 +: 8]);
                    early_valid[s] = 1'b1;
                    early_words[13*s +: 13] = {8'(row), 5'(bank)};
                end
            end
            iss_valid <= 1'b1;
        end else begin
            for (int l = 0; l < LANES; l++) begin
                lane_valid[l] = 1'b1;
                words[13*l +: 13] = {8'(block_row), 2'(block_group), 3'(l)};
            end
            iss_valid <= 1'b1;
        end
        iss_lane_valid  <= lane_valid;
        iss_early_valid <= early_valid;
        iss_early_word  <= early_words;
        iss_word        <= words;
        iss_half       <= half;
        iss_wide       <= wide;
    end

    // MONITOR
    logic [LANES-1:0]    expect_valid [0:7];
    logic [LANES-1:0]    expect_wide [0:7];
    logic [LANES-1:0]    expect_known [0:7];
    logic [64*LANES-1:0] expect_data [0:7];
    logic [12:0]         expect_word [0:7][0:LANES-1];

    logic [31:0] lane_bank_seen [0:LANES-1];
    logic [31:0] requested_banks = '0;
    logic [31:0] written_banks = '0;
    int          wait_age [0:7];
    logic        mirror_restart = 1'b1;
    logic [10:0] mirror_next = '0;
    int          drops_expected = 0;
    int          drops_seen = 0;
    int          beats_accepted = 0;
    int          elements_checked = 0;
    int          starved_cycles = 0;
    int          fill_words_written = 0;
    int          yielded_cycles = 0;
    int          skid_cycles = 0;
    int          early_yields = 0;
    logic        accepted_before_edge = 1'b0;

    initial begin
        for (int i = 0; i < 8; i++) begin
            expect_valid[i] = '0;
            wait_age[i] = 0;
        end
        for (int l = 0; l < LANES; l++)
            lane_bank_seen[l] = '0;
        for (int i = 0; i < 8192; i++)
            model_known[i] = 1'b0;
    end

    always @(posedge clk) begin
        int          index;
        int          old_index;
        logic [10:0] beat;
        logic [12:0] word;
        logic [31:0] gathered_banks;
        logic [31:0] lane_banks;
        logic [31:0] filled_banks;
        logic        any_drop;
        logic        starved_expected;
        logic [63:0] element;
        logic [7:0]  keep_byte;

        cycle = cycle + 1;
        index = cycle % 8;
        old_index = (cycle + 3) % 8;

        if (port_close && fill_tready)
            fail("fill_tready high while port_close is high");

        if (rst) begin
            requested_banks = '0;
            written_banks = '0;
            accepted_before_edge = 1'b0;
            for (int i = 0; i < 8; i++) begin
                expect_valid[i] = '0;
                wait_age[i] = 0;
            end
            mirror_restart = 1'b1;
            mirror_next = '0;
        end else begin
            // Operand A, five edges after the issue
            for (int l = 0; l < LANES; l++) begin
                if (opa_valid[l] !== expect_valid[old_index][l]) begin
                    fail($sformatf("lane %0d opa_valid %b, expected %b", l, opa_valid[l], expect_valid[old_index][l]));
                end else if (expect_valid[old_index][l]) begin
                    lane_bank_seen[l][expect_word[old_index][l][4:0]] = 1'b1;
                    elements_checked = elements_checked + 1;
                    if (opa_wide[l] !== expect_wide[old_index][l])
                        fail($sformatf("lane %0d opa_wide wrong", l));
                    if (expect_known[old_index][l] && opa_data[64*l +: 64] !== expect_data[old_index][64*l +: 64])
                        fail($sformatf("lane %0d word %h data %h, expected %h", l, expect_word[old_index][l],
                                       opa_data[64*l +: 64], expect_data[old_index][64*l +: 64]));
                end
            end

            // Record this cycle's issue
            gathered_banks = '0;
            expect_valid[index] = '0;
            expect_known[index] = '0;
            for (int l = 0; l < LANES; l++) begin
                word = iss_word[13*l +: 13];
                expect_word[index][l] = word;
                expect_wide[index][l] = iss_wide[l];
                if (iss_valid && iss_lane_valid[l]) begin
                    expect_valid[index][l] = 1'b1;
                    gathered_banks[word[4:0]] = 1'b1;
                    expect_known[index][l] = model_known[word];
                    element = model_word[word];
                    if (!iss_wide[l])
                        element = {32'd0, iss_half[l] ? element[63:32] : element[31:0]};
                    expect_data[index][64*l +: 64] = element;
                end
            end
            lane_banks = gathered_banks;
            for (int s = 0; s < 4; s++)
                if (iss_early_valid[s])
                    gathered_banks[iss_early_word[13*s +: 5]] = 1'b1;

            // Bank accesses follow the previous cycle's requests
            if (bank_enable !== requested_banks || (bank_write & bank_enable) !== written_banks)
                fail($sformatf("bank enables %h writes %h, expected %h %h", bank_enable, bank_write & bank_enable,
                               requested_banks, written_banks));

            // Fill writes yield bank by bank and wait no longer than needed
            filled_banks = '0;
            for (int w = 0; w < 8; w++) begin
                if (fill_wr_done[w])
                    filled_banks[fill_wr_word[13*w +: 5]] = 1'b1;
                if (fill_wr_valid[w] && fill_wr_word[13*w +: 3] != 3'(w))
                    fail($sformatf("fill word %0d addressed to bank %0d", w, fill_wr_word[13*w +: 5]));
                if (fill_wr_done[w] !== (fill_wr_valid[w] && !gathered_banks[fill_wr_word[13*w +: 5]]))
                    fail($sformatf("fill word %0d done %b with valid %b", w, fill_wr_done[w], fill_wr_valid[w]));
                if (fill_wr_valid[w] && !fill_wr_done[w])
                    yielded_cycles = yielded_cycles + 1;
                if (fill_wr_valid[w] && !lane_banks[fill_wr_word[13*w +: 5]] && gathered_banks[fill_wr_word[13*w +: 5]])
                    early_yields = early_yields + 1;
                if (fill_wr_done[w])
                    fill_words_written = fill_words_written + 1;
            end

            requested_banks = gathered_banks | filled_banks;
            written_banks = filled_banks;

            starved_expected = 1'b0;
            for (int w = 0; w < 8; w++) begin
                if (wait_age[w] >= 16)
                    starved_expected = 1'b1;
            end
            if (fill_starved !== starved_expected)
                fail($sformatf("fill_starved %b, expected %b", fill_starved, starved_expected));
            if (fill_starved)
                starved_cycles = starved_cycles + 1;
            for (int w = 0; w < 8; w++)
                wait_age[w] = (fill_wr_valid[w] && !fill_wr_done[w]) ? wait_age[w] + 1 : 0;

            // Idle only with nothing held
            if (fill_idle && (accepted_before_edge || fill_wr_valid != 8'd0))
                fail("fill_idle high with a beat or word held");
            accepted_before_edge = fill_tvalid && fill_tready;
            if (u_fill.skid_valid)
                skid_cycles = skid_cycles + 1;

            // Beat addressing and the keep rules
            if (fill_dropped)
                drops_seen = drops_seen + 1;
            if (fill_tvalid && fill_tready) begin
                beats_accepted = beats_accepted + 1;
                beat = mirror_restart ? {1'b0, fill_base} : mirror_next;
                any_drop = 1'b0;
                for (int w = 0; w < 8; w++) begin
                    keep_byte = fill_tkeep[8*w +: 8];
                    if (keep_byte == 8'hff && !beat[10]) begin
                        model_word[{beat[9:0], 3'(w)}] = fill_tdata[64*w +: 64];
                        model_known[{beat[9:0], 3'(w)}] = 1'b1;
                    end else if (keep_byte != 8'h00) begin
                        any_drop = 1'b1;
                    end
                end
                if (any_drop)
                    drops_expected = drops_expected + 1;
                mirror_next = beat[10] ? beat : beat + 11'd1;
                mirror_restart = fill_tlast;
            end
            if (fill_base_write)
                mirror_restart = 1'b1;
        end
    end

    // SEQUENCES
    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_fill_done(input int limit);
        int waited;
        waited = 0;
        while ((queue_head < queue_tail || !fill_idle) && waited < limit) begin
            @(posedge clk);
            waited = waited + 1;
        end
        if (waited >= limit)
            fail("fill did not finish");
        wait_cycles(3);
    endtask

    task automatic push_packet(input int beats, input int keep_mode);
        for (int n = 0; n < beats; n++)
            push_beat(random_beat(), random_keep(keep_mode), n == beats - 1);
    endtask

    task automatic gather_phase(input int cycles, input int low, input int high, input int percent);
        row_low = low;
        row_high = high;
        gather_percent = percent;
        gather_mode = 1;
        wait_cycles(cycles);
        gather_mode = 0;
        wait_cycles(8);
    endtask

    task automatic reset_block();
        port_close <= 1'b1;
        wait_cycles(2);
        rst <= 1'b1;
        wait_cycles(8);
        port_close <= 1'b0;
        wait_cycles(2);
        rst <= 1'b0;
    endtask

    int seed;
    int start_cycle;
    int accepted_before;
    int first_accept;
    int last_accept;
    int words_before;
    int starved_before;
    int skipped_before;
    int stall_cycles;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        rng = 32'h9e37_79b9 ^ seed;
        void'(next_random());

        // Reset, then the port opens within four cycles of port_close falling
        wait_cycles(10);
        port_close <= 1'b0;
        start_cycle = cycle;
        wait_cycles(2);
        rst <= 1'b0;
        while (!fill_tready && cycle - start_cycle < 10)
            @(posedge clk);
        if (cycle - start_cycle > 5)
            fail($sformatf("fill port opened %0d cycles after port_close fell", cycle - start_cycle));
        if (!fill_idle)
            fail("fill not idle after reset");

        // Full buffer at one beat a cycle
        set_base(0, 1);
        accepted_before = beats_accepted;
        push_packet(1024, 0);
        first_accept = -1;
        while (beats_accepted < accepted_before + 1024) begin
            @(posedge clk);
            if (first_accept < 0 && beats_accepted > accepted_before)
                first_accept = cycle;
        end
        last_accept = cycle;
        wait_fill_done(100);
        $display("full fill: 1024 beats in %0d cycles", last_accept - first_accept + 1);
        if (last_accept - first_accept + 1 != 1024)
            fail("fill did not take one beat a cycle with the banks free");

        // Random gathers over the whole buffer
        gather_phase(3000, 0, 255, 90);

        // Keep rules, gaps in the source, refills over known data
        gap_percent = 30;
        for (int p = 0; p < 6; p++) begin
            set_base(random_below(1024 - 48), 1);
            push_packet(1 + random_below(40), 1);
        end
        wait_fill_done(2000);
        gap_percent = 0;
        gather_phase(1500, 0, 255, 100);

        // Beats past byte 65535 are dropped, empty ones skipped
        set_base(1021, 1);
        push_beat(random_beat(), '1, 1'b0);
        push_beat(random_beat(), '1, 1'b0);
        push_beat(random_beat(), '1, 1'b0);
        push_beat(random_beat(), '1, 1'b0);
        push_beat(random_beat(), '1, 1'b0);
        push_beat(random_beat(), '0, 1'b0);
        push_beat(random_beat(), 64'h0000_00ff_0000_0000, 1'b0);
        for (int n = 0; n < 1100; n++)
            push_beat(random_beat(), '1, 1'b0);
        push_beat(random_beat(), '1, 1'b1);
        push_packet(2, 0);
        wait_fill_done(2000);
        gather_phase(600, 0, 3, 100);
        gather_phase(600, 252, 255, 100);

        // Base change in the middle of a packet, with and without a beat in the same cycle
        set_base(100, 1);
        push_packet(3, 0);
        for (int n = 0; n < 6; n++) begin
            if (n == 2 || n == 4)
                set_base(200 + 10 * n, n == 2 ? 2 : 1);
            push_beat(random_beat(), '1, n == 5);
        end
        wait_fill_done(200);
        gather_phase(800, 24, 60, 100);

        // Fill yields to gathers in other rows, with the starvation skip answered
        words_before = fill_words_written;
        skipped_before = skipped_issues;
        set_base(512, 1);
        push_packet(200, 0);
        push_packet(200, 1);
        row_low = 0;
        row_high = 127;
        gather_percent = 100;
        early_percent = 40;
        gather_mode = 1;
        wait_fill_done(20000);
        gather_mode = 0;
        early_percent = 0;
        wait_cycles(8);
        $display("fill beside gathers: %0d words, %0d issue cycles skipped, %0d word-cycles yielded, %0d skid cycles",
                 fill_words_written - words_before, skipped_issues - skipped_before, yielded_cycles, skid_cycles);
        $display("fill beside early reads: %0d word-cycles yielded to an early read alone", early_yields);
        if (skid_cycles == 0)
            fail("the skid register was never used");
        if (early_yields == 0)
            fail("no fill word met an early read of its bank");
        gather_phase(1500, 0, 255, 100);

        // Starvation without the skip, then with it
        starve_response = 1'b0;
        block_group = 2;
        block_row = 17;
        gather_mode = 2;
        wait_cycles(4);
        starved_before = starved_cycles;
        set_base(4 * 90 + 2, 1);
        push_packet(1, 0);
        wait_cycles(60);
        if (starved_cycles - starved_before < 30)
            fail("fill_starved not raised while every lane held the fill banks");
        if (fill_idle)
            fail("blocked fill words were written");
        stall_cycles = 0;
        starve_response = 1'b1;
        while (!fill_idle && stall_cycles < 40) begin
            @(posedge clk);
            stall_cycles = stall_cycles + 1;
        end
        if (!fill_idle)
            fail("starvation skip did not free the fill words");
        gather_mode = 0;
        wait_cycles(8);
        gather_phase(800, 88, 92, 100);

        // Reset with fill words pending: they are lost and the buffer keeps the rest
        starve_response = 1'b0;
        block_group = 1;
        block_row = 5;
        gather_mode = 2;
        wait_cycles(4);
        set_base(4 * 40 + 1, 1);
        push_packet(1, 0);
        wait_cycles(12);
        if (fill_idle)
            fail("fill idle with words held back");
        for (int w = 0; w < 8; w++)
            model_known[{10'(4 * 40 + 1), 3'(w)}] = 1'b0;
        source_enable = 1'b0;
        queue_head = queue_tail;
        reset_block();
        gather_mode = 0;
        starve_response = 1'b1;
        source_enable = 1'b1;
        wait_cycles(6);
        if (!fill_idle)
            fail("pending fill words survived the reset");
        gather_phase(1000, 0, 255, 100);

        // Result
        for (int l = 0; l < LANES; l++) begin
            if (lane_bank_seen[l] != '1)
                fail($sformatf("lane %0d never gathered from banks %h", l, ~lane_bank_seen[l]));
        end
        wait_cycles(4);
        if (drops_seen != drops_expected)
            fail($sformatf("%0d fill_dropped pulses, expected %0d", drops_seen, drops_expected));
        $display("FIGURE cycles %0d", cycle);
        $display("elements checked %0d, beats accepted %0d, drops %0d, starved cycles %0d",
                 elements_checked, beats_accepted, drops_seen, starved_cycles);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #(2 * HALF_PERIOD * 200000);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
