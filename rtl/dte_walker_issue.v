// Block check, block queue and expand stage that drive the issue bus.
module dte_walker_issue #(
    parameter LANES        = 8,
    parameter RESULT_DEPTH = 24,
    parameter QUEUE_DEPTH  = 8
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 test_enable,
    input  wire                 start,
    input  wire                 reduce,
    input  wire                 blk_valid,
    input  wire [63:0]          blk_addr,
    input  wire [47:0]          blk_count,
    input  wire                 blk_wide,
    input  wire                 blk_last,
    input  wire [3:0]           blk_status,
    output wire                 blk_space,
    output wire                 blk_kill,
    input  wire                 fill_drained,
    input  wire                 fill_starved,
    input  wire                 rx_start,
    input  wire                 rx_report_valid,
    input  wire [6:0]           rx_report_bytes,
    input  wire                 rx_report_last,
    input  wire                 res_credit_return,
    output reg                  end_sent,
    output reg  [31:0]          elements,
    output reg                  iss_valid,
    output reg  [LANES-1:0]     iss_lane_valid,
    output reg  [LANES-1:0]     iss_read,
    output reg  [LANES-1:0]     iss_held,
    output reg  [13*LANES-1:0]  iss_word,
    output reg  [LANES-1:0]     iss_half,
    output reg  [LANES-1:0]     iss_wide,
    output reg                  iss_end,
    output reg  [3:0]           iss_status,
    output reg  [3:0]           iss_early_valid,
    output reg  [4*13-1:0]      iss_early_word
);

    localparam RANGE       = 4'd2;
    localparam ALIGN       = 4'd3;
    localparam RX_SHORT    = 4'd5;
    localparam RX_LONG     = 4'd6;
    localparam LANES_EVEN  = LANES - (LANES % 2);
    localparam POINTER     = 3;
    localparam CREDIT_BITS = 8;
    localparam MASK_BITS   = LANES * (LANES - 1) / 2;
    localparam LANE_BITS   = (LANES > 4) ? 3 : 2;

    // Tail length e keeps LANES-e mask bits, from bit mask_offset(e).
    function integer mask_offset;
        input integer tail_units;
        integer k;
        begin
            mask_offset = 0;
            for (k = 1; k < tail_units; k = k + 1)
                mask_offset = mask_offset + LANES - k;
        end
    endfunction

    // CHECK: RANGE, ALIGNMENT, PIECES
    reg         closed;
    wire [14:0] room        = 15'h4000 - {1'b0, blk_addr[15:2]};
    wire [14:0] fit         = blk_wide ? {1'b0, room[14:1]} : room;
    wire        high_zero   = (blk_addr[63:16] == 48'd0);
    wire        misaligned  = (blk_addr[1:0] != 2'd0) || (reduce && blk_wide && blk_addr[2]);
    wire        split       = !reduce && blk_wide && blk_addr[2];
    wire        over        = (blk_count[47:15] != 33'd0) || (blk_count[14:0] > fit);
    wire        has_count   = (blk_count != 48'd0);

    reg  [3:0]  check_status;
    reg  [14:0] check_count;
    reg         check_error;

    always @* begin
        check_error  = 1'b0;
        check_status = blk_status;
        check_count  = blk_count[14:0];
        if (has_count) begin
            if (misaligned) begin
                check_error  = 1'b1;
                check_status = ALIGN;
                check_count  = 15'd0;
            end else if (!high_zero || fit == 15'd0) begin
                check_error  = 1'b1;
                check_status = RANGE;
                check_count  = 15'd0;
            end else if (over) begin
                check_error  = 1'b1;
                check_status = RANGE;
                check_count  = fit;
            end
        end
    end

    wire [15:0] check_units = split ? {check_count, 1'b0} : {1'b0, check_count};
    wire        check_last  = blk_last || check_error;
    wire        check_pass  = blk_valid && !closed && (check_last || check_units != 16'd0);

    assign blk_kill = blk_valid && !closed && check_error;

    reg         c1_valid;
    reg  [15:0] c1_addr;
    reg  [15:0] c1_units;
    reg         c1_wide;
    reg         c1_split;
    reg         c1_last;
    reg  [3:0]  c1_status;

    always @(posedge clk) begin
        if (rst || start) begin
            closed   <= 1'b0;
            c1_valid <= 1'b0;
        end else begin
            c1_valid <= check_pass;
            if (check_pass && check_last)
                closed <= 1'b1;
        end
    end

    always @(posedge clk) begin
        c1_addr   <= blk_addr[15:0];
        c1_units  <= check_units;
        c1_wide   <= blk_wide && !split;
        c1_split  <= split;
        c1_last   <= check_last;
        c1_status <= check_status;
    end

    // UNIT ADDRESSES
    reg         c2_valid;
    reg  [15:0] c2_units;
    reg         c2_wide;
    reg         c2_split;
    reg         c2_last;
    reg  [3:0]  c2_status;
    reg  [15:0] c2_first [0:LANES-1];
    reg  [15:0] c2_end;

    wire [15:0] c1_span = c1_wide ? {c1_units[12:0], 3'd0} : {c1_units[13:0], 2'd0};

    always @(posedge clk) begin
        if (rst || start)
            c2_valid <= 1'b0;
        else
            c2_valid <= c1_valid;
    end

    integer q;
    integer e;
    integer first;

    always @(posedge clk) begin
        c2_units  <= c1_units;
        c2_wide   <= c1_wide;
        c2_split  <= c1_split;
        c2_last   <= c1_last;
        c2_status <= c1_status;
        c2_end    <= c1_addr + c1_span;
        for (first = 0; first < LANES; first = first + 1)
            c2_first[first] <= c1_addr + (c1_wide ? 16'd8 : 16'd4) * first[15:0];
    end

    // PAIR CHECK AGAINST THE PREVIOUS BLOCK
    reg         prev_valid;
    reg         prev_wide;
    reg         prev_split;
    reg         prev_last;
    reg  [15:0] prev_tail [1:LANES-1];
    integer     tail_index;

    reg  [LANES-2:0] clash [1:LANES-1];
    reg  [LANES-2:0] clash_upto;
    reg  [3:0]       pack_limit [1:LANES-1];
    reg  [3:0]       limit_cap;
    reg  [MASK_BITS-1:0] meet_mask;   // head units that meet each tail length

    wire pack_ok = prev_valid && !prev_last && (prev_wide == c2_wide) && (prev_split == c2_split);

    always @* begin
        for (e = 1; e < LANES; e = e + 1)
            for (q = 0; q < LANES - 1; q = q + 1)
                clash[e][q] = (prev_tail[e][7:3] == c2_first[q][7:3]) && (prev_tail[e][15:8] != c2_first[q][15:8]);

        clash_upto = {(LANES-1){1'b0}};
        meet_mask  = {MASK_BITS{1'b0}};
        for (e = 1; e < LANES; e = e + 1) begin
            clash_upto = clash_upto | clash[e];
            for (q = 0; q < LANES - e; q = q + 1)
                meet_mask[mask_offset(e) + q] = clash_upto[q] && (c2_units > q[15:0]);
            limit_cap  = LANES[3:0] - e[3:0];
            if (c2_split)
                limit_cap = {limit_cap[3:1], 1'b0};
            pack_limit[e] = limit_cap;
            for (q = LANES - 2; q >= 0; q = q - 1)
                if (clash_upto[q] && q[3:0] < limit_cap)
                    pack_limit[e] = q[3:0];
            if (c2_split)
                pack_limit[e] = {pack_limit[e][3:1], 1'b0};
            if (c2_units < {12'd0, pack_limit[e]})
                pack_limit[e] = c2_units[3:0];
        end
    end

    always @(posedge clk) begin
        if (rst || start)
            prev_valid <= 1'b0;
        else if (c2_valid)
            prev_valid <= 1'b1;
    end

    always @(posedge clk) begin
        if (c2_valid) begin
            prev_wide  <= c2_wide;
            prev_split <= c2_split;
            prev_last  <= c2_last;
            for (tail_index = 1; tail_index < LANES; tail_index = tail_index + 1)
                prev_tail[tail_index] <= c2_end - (c2_wide ? 16'd8 : 16'd4) * tail_index[15:0];
        end
    end

    // BLOCK QUEUE
    reg  [POINTER-1:0] write_pointer;
    reg  [POINTER-1:0] read_pointer;
    reg  [QUEUE_DEPTH-1:0] next_select; // one-hot of read_pointer + 1
    reg  [POINTER:0]   queue_count;

    localparam LIMIT_BASE = 40 + 14*LANES;
    localparam MASK_BASE  = LIMIT_BASE + 4*(LANES-1);
    localparam ENTRY_BITS = MASK_BASE + MASK_BITS;

    wire [ENTRY_BITS-1:0] queue_entry [0:QUEUE_DEPTH-1];
    reg  [ENTRY_BITS-1:0] queue_in;

    integer field;

    always @* begin
        queue_in[15:0]  = c2_first[0];
        queue_in[31:16] = c2_units;
        queue_in[32]    = c2_wide;
        queue_in[33]    = c2_split;
        queue_in[34]    = c2_last;
        queue_in[38:35] = c2_status;
        queue_in[39]    = pack_ok;
        for (field = 0; field < LANES; field = field + 1)
            queue_in[40 + 14*field +: 14] = c2_first[field][15:2];
        for (field = 1; field < LANES; field = field + 1)
            queue_in[LIMIT_BASE + 4*(field-1) +: 4] = pack_limit[field];
        queue_in[MASK_BASE +: MASK_BITS] = meet_mask;
    end

    wire [POINTER:0] in_flight = queue_count + {3'd0, blk_valid} + {3'd0, c1_valid} + {3'd0, c2_valid};

    assign blk_space = (in_flight < QUEUE_DEPTH);

    genvar g;
    generate
        for (g = 0; g < QUEUE_DEPTH; g = g + 1) begin : g_queue
            wire                  write = c2_valid && (write_pointer == g);
            wire                  gated_clk;
            reg  [ENTRY_BITS-1:0] data;

            dte_clock_gate u_gate (
                .clk         (clk),
                .enable      (write | rst),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk)
                data <= queue_in;

            assign queue_entry[g] = data;
        end
    endgenerate

    // EXPAND
    reg         head_valid;
    reg  [15:0] head_addr;
    reg  [15:0] head_units;
    reg         head_wide;
    reg         head_split;
    reg         head_last;
    reg  [3:0]  head_status;
    reg         running;
    reg         ended;
    reg  [3:0]  issue_count;

    wire [POINTER-1:0] second_pointer = read_pointer + 3'd2;
    wire               next_valid     = (queue_count >= 2);
    wire               second_valid   = (queue_count >= 3);

    // The entry after the head is selected by a one-hot pointer, so no decode stands in front of the take logic.
    reg  [ENTRY_BITS-1:0] next_entry;
    integer               queue_slot;

    always @* begin
        next_entry = {ENTRY_BITS{1'b0}};
        for (queue_slot = 0; queue_slot < QUEUE_DEPTH; queue_slot = queue_slot + 1)
            next_entry = next_entry | ({ENTRY_BITS{next_select[queue_slot]}} & queue_entry[queue_slot]);
    end

    wire [ENTRY_BITS-41:0] next_lanes  = next_entry[ENTRY_BITS-1:40];

    wire        next_pack   = next_entry[39];
    wire        next_last   = next_entry[34];
    wire [15:0] next_total  = next_entry[31:16];

    reg  [11:0] rx_credit;
    reg         rx_last_seen;
    reg  [CREDIT_BITS-1:0] res_credit;
    reg  [5:0]  beat_bytes;
    reg         any_bytes;

    reg  [3:0]  take_head;
    reg  [3:0]  take_next;
    reg  [3:0]  take;
    reg  [3:0]  rx_avail;
    reg  [6:0]  take_bytes;
    reg         do_issue;
    reg         do_end;
    reg  [3:0]  end_status;
    reg         stall;

    reg             early_ready;   // the next pack's meeting head units are in their slots
    reg  [3:0]      early_take;
    reg  [LANES-1:0] early_lanes;

    wire [3:0]  lane_cap   = head_split ? LANES_EVEN[3:0] : LANES[3:0];
    wire        tail       = (head_units <= {12'd0, lane_cap});
    wire [3:0]  plan       = tail ? head_units[3:0] : lane_cap;
    wire        pack       = tail && !head_last && next_valid && next_pack && (plan < LANES[3:0]) && (plan != 4'd0);
    wire [3:0]  next_limit [0:7];

    // The limits are indexed by the tail length, which packs only from 1 to LANES-1 units, so the
    // limits and units past the stored ones are never chosen.
    genvar t;
    generate
        for (t = 0; t < 8; t = t + 1) begin : g_limit
            if (t > 0 && t < LANES) begin : g_stored
                assign next_limit[t] = next_lanes[14*LANES + 4*(t-1) +: 4];
            end else begin : g_unused
                assign next_limit[t] = 4'd0;
            end
        end
    endgenerate

    wire [13:0] next_unit [0:15];

    generate
        for (t = 0; t < 16; t = t + 1) begin : g_next_unit
            if (t < LANES) begin : g_stored
                assign next_unit[t] = next_lanes[14*t +: 14];
            end else begin : g_unused
                assign next_unit[t] = 14'd0;
            end
        end
    endgenerate

    wire [3:0] planned_next = !pack ? 4'd0 : (early_ready ? early_take : next_limit[plan[2:0]]);

    always @* begin
        take_next = planned_next;

        rx_avail = head_wide ? {1'b0, rx_credit[5:3]} : rx_credit[5:2];
        if (rx_credit >= 12'd64 || rx_avail > LANES[3:0])
            rx_avail = LANES[3:0];

        take_head = plan;
        if (reduce && rx_avail < plan + take_next) begin
            if (rx_avail < plan) begin
                take_head = rx_avail;
                take_next = 4'd0;
            end else begin
                take_next = rx_avail - plan;
            end
        end
        take       = take_head + take_next;
        take_bytes = head_wide ? {take, 3'd0} : {1'b0, take, 2'd0};

        stall      = !running || ended || !head_valid || fill_starved || (res_credit == {CREDIT_BITS{1'b0}});
        do_issue   = 1'b0;
        do_end     = 1'b0;
        end_status = head_status;
        if (!stall) begin
            if (head_units != 16'd0) begin
                if (take != 4'd0) begin
                    do_issue = 1'b1;
                end else if (reduce && rx_last_seen) begin
                    do_end     = 1'b1;
                    end_status = RX_SHORT;
                end
            end else if (!reduce || head_status != 4'd0) begin
                do_end = 1'b1;
            end else if (rx_last_seen) begin
                do_end     = 1'b1;
                end_status = (rx_credit != 12'd0) ? RX_LONG : 4'd0;
            end
        end
    end

    wire        head_done   = do_issue && ({12'd0, take_head} == head_units) && !head_last;
    wire [15:0] next_units  = next_total - {12'd0, take_next};
    wire        next_done   = head_done && next_valid && (next_units == 16'd0) && !next_last;
    wire [15:0] head_step   = head_wide ? {9'd0, take_head, 3'd0} : {10'd0, take_head, 2'd0};
    wire        issue_beat  = ({1'b0, beat_bytes} + take_bytes) >= 7'd64;
    wire        end_beat    = (beat_bytes != 6'd0) || !any_bytes;
    wire        credit_take = (do_issue && issue_beat) || (do_end && end_beat);
    wire [1:0]  pops        = next_done ? 2'd2 : (head_done ? 2'd1 : 2'd0);

    always @(posedge clk) begin
        if (rst || start) begin
            write_pointer <= {POINTER{1'b0}};
            read_pointer  <= {POINTER{1'b0}};
            next_select   <= {{(QUEUE_DEPTH-2){1'b0}}, 2'b10};
            queue_count   <= {(POINTER+1){1'b0}};
            head_valid    <= 1'b0;
            running       <= 1'b0;
            ended         <= 1'b0;
            beat_bytes    <= 6'd0;
            any_bytes     <= 1'b0;
            issue_count   <= 4'd0;
            elements      <= 32'd0;
        end else begin
            if (c2_valid)
                write_pointer <= write_pointer + 3'd1;
            read_pointer <= read_pointer + {1'b0, pops};
            if (pops == 2'd2)
                next_select <= {next_select[QUEUE_DEPTH-3:0], next_select[QUEUE_DEPTH-1:QUEUE_DEPTH-2]};
            else if (pops == 2'd1)
                next_select <= {next_select[QUEUE_DEPTH-2:0], next_select[QUEUE_DEPTH-1]};
            queue_count  <= queue_count + {3'd0, c2_valid} - {2'd0, pops};

            if (fill_drained)
                running <= 1'b1;
            if (do_end)
                ended <= 1'b1;

            if (!head_valid) begin
                if (queue_count != 0) begin
                    head_valid <= 1'b1;
                    head_addr  <= queue_entry[read_pointer][15:0];
                    head_units <= queue_entry[read_pointer][31:16];
                    {head_status, head_last, head_split, head_wide} <= queue_entry[read_pointer][38:32];
                end
            end else if (next_done) begin
                head_valid <= second_valid;
                head_addr  <= queue_entry[second_pointer][15:0];
                head_units <= queue_entry[second_pointer][31:16];
                {head_status, head_last, head_split, head_wide} <= queue_entry[second_pointer][38:32];
            end else if (head_done) begin
                head_valid <= next_valid;
                head_addr  <= {next_unit[take_next], 2'b00};
                head_units <= next_units;
                {head_status, head_last, head_split, head_wide} <= next_entry[38:32];
            end else if (do_issue) begin
                head_addr  <= head_addr + head_step;
                head_units <= head_units - {12'd0, take_head};
            end

            if (do_issue) begin
                beat_bytes <= beat_bytes + take_bytes[5:0];
                any_bytes  <= 1'b1;
            end

            // The elements of an issue are counted in the next cycle, which keeps the 32-bit add off the
            // take logic. The walker reads the count once the end marker has gone out, which is later.
            issue_count <= do_issue ? (head_split ? {1'b0, take[3:1]} : take) : 4'd0;
            elements    <= elements + {28'd0, issue_count};
        end
    end

    // EARLY READS
    // The next issue is the rest of a long head block, or the rest of the next block after a
    // pack. Either way it packs with the block after it, whose head units that meet the tail
    // are read now. A cut issue sends none, so the next issue is known from the plan.
    wire [ENTRY_BITS-41:0] second_lanes = queue_entry[second_pointer][ENTRY_BITS-1:40];
    wire        second_pack  = queue_entry[second_pointer][39];
    wire [15:0] second_total = queue_entry[second_pointer][31:16];

    wire        early_long  = !tail && !head_last && next_valid && next_pack;
    wire        early_after = pack && !next_last && second_valid && second_pack;
    wire [15:0] left_units  = early_long ? head_units - {12'd0, lane_cap} : next_total - {12'd0, planned_next};
    wire        left_fits   = (left_units != 16'd0) && (left_units < LANES[15:0]);
    wire [LANE_BITS-1:0] left = left_units[LANE_BITS-1:0];

    wire [ENTRY_BITS-41:0] pair_lanes = early_long ? next_lanes : second_lanes;
    wire [15:0]            pair_total = early_long ? next_total : second_total;

    reg  [LANES-2:0] pair_meet [0:LANES-1];
    reg  [13:0]      pair_unit [0:LANES-2];
    integer tail_length;
    integer head_index;

    always @* begin
        pair_meet[0] = {(LANES-1){1'b0}};
        for (tail_length = 1; tail_length < LANES; tail_length = tail_length + 1) begin
            pair_meet[tail_length] = {(LANES-1){1'b0}};
            for (head_index = 0; head_index < LANES - tail_length; head_index = head_index + 1)
                pair_meet[tail_length][head_index] = pair_lanes[MASK_BASE - 40 + mask_offset(tail_length) + head_index];
        end
        for (head_index = 0; head_index < LANES - 1; head_index = head_index + 1)
            pair_unit[head_index] = pair_lanes[14*head_index +: 14];
    end

    wire [LANES-2:0] meet_left  = pair_meet[left];
    wire [LANES-2:0] meet_inner = pair_meet[left - 1'b1];

    // The tail's first unit shares its word with this issue's last unit when it is an upper
    // half. Then that word is held instead, and the head units that meet it read their bank.
    wire [13:0] tail_unit  = early_long ? head_addr[15:2] + {10'd0, lane_cap} : next_unit[planned_next];
    wire        shared     = !head_wide && tail_unit[0] && (early_long || planned_next != 4'd0);
    wire [LANES-2:0] held_units = shared ? meet_inner : meet_left;

    // After a pack, this issue's head block lanes read a run of banks. An early word in that
    // run could meet one of them at another row, so none is sent.
    wire [4:0]  run_banks  = head_wide ? {1'b0, head_units[3:0] - 4'd1} :
                             (({4'd0, head_addr[2]} + {1'b0, head_units[3:0]} - 5'd1) >> 1);
    reg  [LANES-2:0] in_run;

    always @* begin
        for (head_index = 0; head_index < LANES - 1; head_index = head_index + 1)
            in_run[head_index] = (pair_unit[head_index][5:1] - head_addr[7:3]) <= run_banks;
    end

    wire        third_row  = early_after && ((held_units & in_run) != {(LANES-1){1'b0}});
    wire        issue_cut  = (take_head != plan) || (take_next != planned_next);
    wire        early_go   = do_issue && !issue_cut && (early_long || early_after) && left_fits &&
                             (meet_left != {(LANES-1){1'b0}}) && !third_row;

    // A last lane already held has its word in the slot, which keeps it.
    wire [LANE_BITS-1:0] last_lane = plan[LANE_BITS-1:0] + planned_next[LANE_BITS-1:0] - 1'b1;
    wire        capture    = shared && !(early_ready && early_lanes[last_lane]);

    wire [3:0]  lane_room  = LANES[3:0] - {{(4-LANE_BITS){1'b0}}, left};
    wire [3:0]  early_cap  = head_split ? {lane_room[3:1], 1'b0} : lane_room;
    wire [3:0]  take_later = (pair_total < {12'd0, early_cap}) ? pair_total[3:0] : early_cap;

    reg  [3:0]      slot_valid;
    reg  [4*13-1:0] slot_word;
    integer slot;

    always @* begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            slot_valid[slot]         = capture && (tail_unit[2:1] == slot[1:0]);
            slot_word[13*slot +: 13] = {13{slot_valid[slot]}} & tail_unit[13:1];
            for (head_index = 0; head_index < LANES - 1; head_index = head_index + 1)
                if (held_units[head_index] && pair_unit[head_index][2:1] == slot[1:0]) begin
                    slot_valid[slot]         = 1'b1;
                    slot_word[13*slot +: 13] = slot_word[13*slot +: 13] | pair_unit[head_index][13:1];
                end
        end
    end

    always @(posedge clk) begin
        if (rst || start)
            early_ready <= 1'b0;
        else if (do_issue)
            early_ready <= early_go;
    end

    always @(posedge clk) begin
        if (early_go) begin
            early_take  <= take_later;
            early_lanes <= ({1'b0, held_units} << left) | {{(LANES-1){1'b0}}, shared};
        end
    end

    // CREDITS
    always @(posedge clk) begin
        if (rst) begin
            res_credit <= RESULT_DEPTH[CREDIT_BITS-1:0];
        end else begin
            res_credit <= res_credit + {{(CREDIT_BITS-1){1'b0}}, res_credit_return} - {{(CREDIT_BITS-1){1'b0}}, credit_take};
        end
    end

    always @(posedge clk) begin
        if (rst || rx_start) begin
            rx_credit    <= 12'd0;
            rx_last_seen <= 1'b0;
        end else begin
            rx_credit <= rx_credit + (rx_report_valid ? {5'd0, rx_report_bytes} : 12'd0) - ((do_issue && reduce) ? {5'd0, take_bytes} : 12'd0);
            if (rx_report_valid && rx_report_last)
                rx_last_seen <= 1'b1;
        end
    end

    // ISSUE REGISTER
    integer lane;
    integer valid_lane;
    reg [13:0]          lane_unit;
    reg [13*LANES-1:0]  lane_word;
    reg [LANES-1:0]     lane_half;

    always @* begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (lane[3:0] < take_head)
                lane_unit = head_addr[15:2] + (head_wide ? 14'd2 : 14'd1) * lane[13:0];
            else
                lane_unit = next_unit[lane[3:0] - take_head];
            lane_word[13*lane +: 13] = lane_unit[13:1];
            lane_half[lane]          = lane_unit[0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            iss_valid       <= 1'b0;
            iss_lane_valid  <= {LANES{1'b0}};
            iss_read        <= {LANES{1'b0}};
            iss_held        <= {LANES{1'b0}};
            iss_early_valid <= 4'd0;
            iss_end         <= 1'b0;
            iss_status      <= 4'd0;
            end_sent        <= 1'b0;
        end else begin
            iss_valid       <= do_issue || do_end;
            iss_end         <= do_end;
            iss_status      <= do_end ? end_status : 4'd0;
            iss_early_valid <= early_go ? slot_valid : 4'd0;
            end_sent        <= do_end;
            for (valid_lane = 0; valid_lane < LANES; valid_lane = valid_lane + 1) begin
                iss_lane_valid[valid_lane] <= do_issue && (valid_lane[3:0] < take);
                iss_read[valid_lane]       <= do_issue && (valid_lane[3:0] < take) && !(early_ready && early_lanes[valid_lane]);
                iss_held[valid_lane]       <= do_issue && (valid_lane[3:0] < take) && early_ready && early_lanes[valid_lane];
            end
        end
    end

    always @(posedge clk) begin
        iss_word       <= lane_word;
        iss_half       <= lane_half;
        iss_wide       <= {LANES{head_wide}};
        iss_early_word <= slot_word;
    end

endmodule
