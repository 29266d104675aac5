`timescale 1ps/1ps

module dte_walker_tb;

    localparam LANES        = 8;
    localparam RESULT_DEPTH = 24;
    localparam PERIOD       = 855;

    // CLOCK AND DUT
    logic clk = 1'b0;
    always #(PERIOD/2) clk = ~clk;

    logic                rst = 1'b1;
    logic                start = 1'b0;
    logic [2:0]          op = 3'd0;
    logic [1:0]          etype = 2'd0;
    logic [7:0]          root = 8'd0;
    logic [23:0]         count = 24'd0;
    logic [31:0]         base = 32'd0;
    logic                win_req = 1'b0;
    logic                win_we = 1'b0;
    logic                win_disp = 1'b0;
    logic [9:0]          win_index = 10'd0;
    logic [31:0]         win_wdata = 32'd0;
    logic                fill_drained = 1'b1;
    logic                fill_starved = 1'b0;
    logic                rx_report_valid = 1'b0;
    logic [6:0]          rx_report_bytes = 7'd0;
    logic                rx_report_last = 1'b0;
    logic                res_credit_return = 1'b0;
    logic                res_packet_done = 1'b0;
    logic                rx_packet_done = 1'b0;

    wire                 busy;
    wire                 done;
    wire [3:0]           status;
    wire [31:0]          elements;
    wire                 win_ack;
    wire [31:0]          win_rdata;
    wire                 rx_start;
    wire                 iss_valid;
    wire [LANES-1:0]     iss_lane_valid;
    wire [LANES-1:0]     iss_read;
    wire [LANES-1:0]     iss_held;
    wire [13*LANES-1:0]  iss_word;
    wire [LANES-1:0]     iss_half;
    wire [LANES-1:0]     iss_wide;
    wire                 iss_end;
    wire [3:0]           iss_status;
    wire [3:0]           iss_early_valid;
    wire [4*13-1:0]      iss_early_word;
    wire [2:0]           cfg_op;
    wire [1:0]           cfg_etype;
    wire                 cfg_reduce;

    dte_walker #(.LANES(LANES), .RESULT_DEPTH(RESULT_DEPTH)) dut (
        .clk               (clk),
        .rst               (rst),
        .test_enable       (1'b0),
        .start             (start),
        .op                (op),
        .etype             (etype),
        .root              (root),
        .count             (count),
        .base              (base),
        .win_req           (win_req),
        .win_we            (win_we),
        .win_disp          (win_disp),
        .win_index         (win_index),
        .win_wdata         (win_wdata),
        .fill_drained      (fill_drained),
        .fill_starved      (fill_starved),
        .rx_report_valid   (rx_report_valid),
        .rx_report_bytes   (rx_report_bytes),
        .rx_report_last    (rx_report_last),
        .res_credit_return (res_credit_return),
        .res_packet_done   (res_packet_done),
        .rx_packet_done    (rx_packet_done),
        .busy              (busy),
        .done              (done),
        .status            (status),
        .elements          (elements),
        .win_ack           (win_ack),
        .win_rdata         (win_rdata),
        .rx_start          (rx_start),
        .iss_valid         (iss_valid),
        .iss_lane_valid    (iss_lane_valid),
        .iss_read          (iss_read),
        .iss_held          (iss_held),
        .iss_word          (iss_word),
        .iss_half          (iss_half),
        .iss_wide          (iss_wide),
        .iss_end           (iss_end),
        .iss_status        (iss_status),
        .iss_early_valid   (iss_early_valid),
        .iss_early_word    (iss_early_word),
        .cfg_op            (cfg_op),
        .cfg_etype         (cfg_etype),
        .cfg_reduce        (cfg_reduce)
    );

    // DESCRIPTOR MIRROR
    int unsigned d_kind [256];
    int unsigned d_leaf [256];
    int unsigned d_ltype [256];
    int unsigned d_child [256];
    int unsigned d_count [256];
    int unsigned d_blocklen [256];
    int          d_offset [256];
    int unsigned d_extent [256];
    int          d_disp [1024];

    int failures = 0;
    int cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(string text);
        failures++;
        $display("BENCH FAIL at cycle %0d: %s", cycle, text);
    endtask

    // WINDOW ACCESS
    task automatic win_access(bit write, bit disp, int index, logic [31:0] data, output logic [31:0] rdata);
        int wait_cycles = 0;
        @(negedge clk);
        win_req   = 1'b1;
        win_we    = write;
        win_disp  = disp;
        win_index = index[9:0];
        win_wdata = data;
        @(negedge clk);
        win_req = 1'b0;
        while (!win_ack) begin
            @(negedge clk);
            wait_cycles++;
            if (wait_cycles > 20) begin
                fail("window access without acknowledge");
                break;
            end
        end
        rdata = win_rdata;
        @(negedge clk);
        if (win_ack)
            fail("acknowledge longer than one cycle");
    endtask

    task automatic win_write(bit disp, int index, logic [31:0] data);
        logic [31:0] unused;
        win_access(1'b1, disp, index, data, unused);
    endtask

    task automatic set_desc(int e, int kind, int leaf, int ltype, int child, int cnt, int blocklen, int offset, int extent);
        logic [63:0] word0;
        logic [63:0] word1;
        word0 = {blocklen[23:0], cnt[23:0], child[7:0], 2'b00, ltype[1:0], leaf[0], kind[2:0]};
        word1 = {extent[31:0], offset[31:0]};
        win_write(1'b0, 4*e + 0, word0[31:0]);
        win_write(1'b0, 4*e + 1, word0[63:32]);
        win_write(1'b0, 4*e + 2, word1[31:0]);
        win_write(1'b0, 4*e + 3, word1[63:32]);
        d_kind[e]     = kind;
        d_leaf[e]     = leaf;
        d_ltype[e]    = ltype;
        d_child[e]    = child;
        d_count[e]    = cnt;
        d_blocklen[e] = blocklen;
        d_offset[e]   = offset;
        d_extent[e]   = extent;
    endtask

    task automatic vector(int e, int cnt, int blocklen, int stride, int extent, int leaf, int ltype_or_child);
        set_desc(e, 1, leaf, leaf ? ltype_or_child : 0, leaf ? 0 : ltype_or_child, cnt, blocklen, stride, extent);
    endtask

    task automatic set_disp(int i, int value);
        win_write(1'b1, i, value);
        d_disp[i] = value;
    endtask

    // REFERENCE WALK
    longint exp_addr [$];
    int     exp_size [$];
    int     ref_error;
    bit     ref_reduce;
    int     ref_etype;

    function automatic int leaf_size(int ltype);
        return (ltype % 2 == 1) ? 8 : 4;
    endfunction

    function automatic void ref_element(longint addr, int ltype);
        int size = leaf_size(ltype);
        if (ref_error != 0)
            return;
        if (ref_reduce && ltype != ref_etype)
            ref_error = 7;
        else if ((addr & 3) != 0 || (ref_reduce && size == 8 && (addr & 7) != 0))
            ref_error = 3;
        else if (addr < 0 || addr + size > 65536)
            ref_error = 2;
        else begin
            exp_addr.push_back(addr);
            exp_size.push_back(size);
        end
    endfunction

    function automatic void ref_children(int leaf, int ltype, int child, int blocklen, longint addr, int level);
        for (int k = 0; k < blocklen; k++) begin
            if (ref_error != 0)
                return;
            if (leaf != 0)
                ref_element(addr + longint'(k) * leaf_size(ltype), ltype);
            else
                ref_type(child, addr + longint'(k) * longint'(d_extent[child]), level + 1);
        end
    endfunction

    function automatic void ref_type(int t, longint addr, int level);
        int kind;
        if (ref_error != 0)
            return;
        if (level > 8) begin
            ref_error = 1;
            return;
        end
        kind = d_kind[t];
        if (kind < 1 || kind > 3) begin
            ref_error = 4;
            return;
        end
        for (int j = 0; j < d_count[t]; j++) begin
            if (ref_error != 0)
                return;
            if (kind == 1)
                ref_children(d_leaf[t], d_ltype[t], d_child[t], d_blocklen[t], addr + longint'(j) * longint'(d_offset[t]), level);
            else if (kind == 2)
                ref_children(d_leaf[t], d_ltype[t], d_child[t], d_blocklen[t], addr + longint'(d_disp[(d_offset[t] + j) % 1024]), level);
            else begin
                int field = (d_offset[t] + j) % 256;
                if (d_kind[field] != 4) begin
                    ref_error = 4;
                    return;
                end
                ref_children(d_leaf[field], d_ltype[field], d_child[field], d_blocklen[field], addr + longint'(d_offset[field]), level);
            end
        end
    endfunction

    // ISSUE MONITOR
    longint got_addr [$];
    int     got_size [$];
    int     issue_cycles;
    int     issued_bytes;
    int     outstanding;
    int     returns [$];
    int     return_delay;
    int     end_count;
    int     end_status;
    int     end_cycle;
    longint reported_bytes;
    longint claimed_bytes;
    bit     idle_seen;
    bit     expect_reduce_size8;
    int     mark_lanes;
    int     mark_cycle;
    int     burst_lanes;   // lanes from the first issue to the first cycle without one
    bit     burst_open;

    // hold slots as the crossbar keeps them: the word of the last early read into each
    bit [12:0] slot_word [4];
    bit        slot_filled [4];
    int        early_reads;
    int        held_lanes;
    int        shared_holds;
    int        op_early_reads;
    int        op_held_lanes;

    function automatic void take_credit();
        outstanding++;
        returns.push_back(cycle + return_delay);
    endfunction

    always @(negedge clk) begin
        if (!rst) begin
            if (iss_valid && !idle_seen)
                fail("issue before fill_drained");
            if (iss_valid != ((|iss_lane_valid) || iss_end))
                fail("iss_valid does not match the lanes and the end marker");
            if (iss_end && (|iss_lane_valid))
                fail("end marker shares a cycle with elements");
            if ((|iss_early_valid) && !(iss_valid && !iss_end))
                fail("early reads without an issue");
            if ((iss_read | iss_held) != (iss_valid ? iss_lane_valid : {LANES{1'b0}}))
                fail("read and held lanes do not match the valid lanes");
            if (iss_end) begin
                end_count++;
                end_status = iss_status;
                end_cycle  = cycle;
                if (issued_bytes % 64 != 0 || issued_bytes == 0)
                    take_credit();
            end
            if (burst_open && !(iss_valid && !iss_end) && issue_cycles > 0)
                burst_open = 1'b0;
            if (iss_valid && !iss_end) begin
                int lanes;
                int bytes;
                longint addr;
                lanes = 0;
                bytes = 0;
                issue_cycles++;
                for (int i = 0; i < LANES; i++) begin
                    if (iss_lane_valid[i]) begin
                        addr = longint'(iss_word[13*i +: 13]) * 8 + (iss_wide[i] ? 0 : 4 * iss_half[i]);
                        if (i != lanes)
                            fail("lanes are not filled from lane 0");
                        lanes++;
                        bytes += iss_wide[i] ? 8 : 4;
                        if (cfg_reduce && iss_wide[i] != expect_reduce_size8)
                            fail("reduce lane of the wrong size");
                        if (iss_read[i] == iss_held[i])
                            fail($sformatf("lane %0d read %b held %b", i, iss_read[i], iss_held[i]));
                        for (int k = 0; k < i; k++)
                            if (iss_read[k] && iss_read[i] && iss_word[13*k + 0 +: 5] == iss_word[13*i + 0 +: 5] && iss_word[13*k + 5 +: 8] != iss_word[13*i + 5 +: 8])
                                fail($sformatf("lanes %0d and %0d read two rows of bank %0d", k, i, iss_word[13*i +: 5]));
                        for (int s = 0; s < 4; s++)
                            if (iss_read[i] && iss_early_valid[s] && iss_early_word[13*s +: 5] == iss_word[13*i +: 5] &&
                                iss_early_word[13*s + 5 +: 8] != iss_word[13*i + 5 +: 8])
                                fail($sformatf("lane %0d and early read %0d read two rows of bank %0d", i, s, iss_word[13*i +: 5]));
                        if (iss_held[i]) begin
                            held_lanes++;
                            op_held_lanes++;
                            if (i == 0)
                                shared_holds++;
                            if (!slot_filled[iss_word[13*i +: 2]] || slot_word[iss_word[13*i +: 2]] != iss_word[13*i +: 13])
                                fail($sformatf("held lane %0d word %h, slot %0d has %h", i, iss_word[13*i +: 13],
                                               iss_word[13*i +: 2], slot_word[iss_word[13*i +: 2]]));
                        end
                        got_addr.push_back(addr);
                        got_size.push_back(iss_wide[i] ? 8 : 4);
                    end
                end
                for (int s = 0; s < 4; s++) begin
                    if (iss_early_valid[s] && iss_early_word[13*s +: 2] != s)
                        fail($sformatf("early read %0d of bank %0d", s, iss_early_word[13*s +: 5]));
                    for (int k = 0; k < s; k++)
                        if (iss_early_valid[s] && iss_early_valid[k] && iss_early_word[13*k +: 5] == iss_early_word[13*s +: 5] &&
                            iss_early_word[13*k + 5 +: 8] != iss_early_word[13*s + 5 +: 8])
                            fail($sformatf("early reads %0d and %0d read two rows", k, s));
                end
                for (int s = 0; s < 4; s++)
                    if (iss_early_valid[s]) begin
                        slot_word[s]   = iss_early_word[13*s +: 13];
                        slot_filled[s] = 1'b1;
                        early_reads++;
                        op_early_reads++;
                    end
                if (burst_open)
                    burst_lanes += lanes;
                if (mark_lanes > 0 && mark_cycle < 0 && got_addr.size() >= mark_lanes)
                    mark_cycle = cycle;
                if ((issued_bytes % 64) + bytes >= 64)
                    take_credit();
                issued_bytes += bytes;
                if (cfg_reduce) begin
                    claimed_bytes += bytes;
                    if (claimed_bytes > reported_bytes)
                        fail("reduce issue without receive credit");
                end
            end
            if (outstanding > RESULT_DEPTH)
                fail("result credit overdrawn");
            res_credit_return = 1'b0;
            if (returns.size() > 0 && returns[0] <= cycle) begin
                void'(returns.pop_front());
                outstanding--;
                res_credit_return = 1'b1;
            end
        end
    end

    // RANDOM TYPES
    int next_entry;
    int random_ltype;
    int random_step;
    bit random_long;   // leaf blocks of 5 to 16 at gaps that meet in a bank

    function automatic int random_multiple(int low, int high, int step);
        return low + step * $urandom_range((high - low) / step);
    endfunction

    task automatic random_children(int level, output int leaf, output int ltype_or_child);
        leaf = (level >= 3 || next_entry > 236 || $urandom_range(99) < 40);
        if (leaf)
            ltype_or_child = (random_ltype >= 0) ? random_ltype : $urandom_range(3);
        else
            random_type(level + 1, ltype_or_child);
    endtask

    function automatic int random_blocklen();
        return random_long ? 5 + $urandom_range(11) : 1 + $urandom_range(2);
    endfunction

    // A gap of 25 to 31 words modulo 32 after a block of leaves, so that heads meet tails.
    function automatic int meeting_stride(int blocklen, int ltype);
        return blocklen * leaf_size(ltype) + 8 * (25 + $urandom_range(6) + 32 * $urandom_range(1));
    endfunction

    task automatic random_type(int level, output int entry);
        int kind;
        int cnt;
        int leaf;
        int child;
        int blocklen;
        entry = next_entry++;
        kind  = 1 + $urandom_range(2);
        cnt   = random_long ? 2 + $urandom_range(6) : 1 + $urandom_range(2);
        if (kind == 3) begin
            int first = next_entry;
            next_entry += cnt;
            for (int f = 0; f < cnt; f++) begin
                random_children(level, leaf, child);
                set_desc(first + f, 4, leaf, leaf ? child : 0, leaf ? 0 : child, 0, leaf ? random_blocklen() : 1 + $urandom_range(2),
                         random_multiple(0, 256, random_step), 0);
            end
            set_desc(entry, 3, 0, 0, 0, cnt, 0, first, random_multiple(64, 512, 8));
        end else begin
            random_children(level, leaf, child);
            if (kind == 2) begin
                int first = $urandom_range(1023);
                for (int j = 0; j < cnt; j++)
                    set_disp((first + j) % 1024, random_multiple(-64, 512, random_step));
                set_desc(entry, 2, leaf, leaf ? child : 0, leaf ? 0 : child, cnt, 1 + $urandom_range(2), first,
                         random_multiple(64, 512, 8));
            end else if (random_long && leaf) begin
                blocklen = random_blocklen();
                set_desc(entry, 1, 1, child, 0, cnt, blocklen, meeting_stride(blocklen, child),
                         random_multiple(64, 512, 8));
            end else begin
                set_desc(entry, 1, leaf, leaf ? child : 0, leaf ? 0 : child, cnt, 1 + $urandom_range(2),
                         random_multiple(-64, 256, random_step), random_multiple(64, 512, 8));
            end
        end
    endtask

    // OPERATION DRIVER
    int max_walk_cycles;
    int max_tail_cycles;
    int expect_burst_lanes;
    int starve_percent;
    int idle_delay;
    int rx_gap;
    int rx_chunk;

    task automatic run_op(string name, int op_code, int etype_code, int root_index, int root_count, int root_base,
                          int rx_bytes, int expect_units_per_cycle);
        int       exp_status;
        int       exp_elements;
        longint   exp_units_addr [$];
        int       exp_units_size [$];
        int       total_bytes;
        int       watchdog;
        int       next_report;
        int       rx_left;
        int       first_issue;
        int       start_cycle;
        bit       reduce;
        bit       saw_done;
        bit       res_pulsed;

        reduce     = (op_code != 0 && op_code != 7);
        ref_reduce = reduce;
        ref_etype  = etype_code;
        ref_error  = 0;
        exp_addr.delete();
        exp_size.delete();
        if (reduce && op_code >= 4 && op_code <= 6 && etype_code >= 2)
            ref_error = 7;
        else
            for (int r = 0; r < root_count; r++)
                ref_type(root_index, longint'(root_base) + longint'(r) * longint'(d_extent[root_index]), 1);

        exp_status   = ref_error;
        exp_elements = exp_addr.size();
        if (reduce && exp_status != 7) begin
            int need = 0;
            for (int i = 0; i < exp_addr.size(); i++) begin
                if (need + exp_size[i] > rx_bytes) begin
                    exp_elements = i;
                    exp_status   = 5;
                    break;
                end
                need += exp_size[i];
            end
            if (exp_status == 0 && rx_bytes > need)
                exp_status = 6;
        end
        for (int i = 0; i < exp_elements; i++) begin
            if (!reduce && exp_size[i] == 8 && (exp_addr[i] & 7) == 4) begin
                exp_units_addr.push_back(exp_addr[i]);
                exp_units_size.push_back(4);
                exp_units_addr.push_back(exp_addr[i] + 4);
                exp_units_size.push_back(4);
            end else begin
                exp_units_addr.push_back(exp_addr[i]);
                exp_units_size.push_back(exp_size[i]);
            end
        end

        got_addr.delete();
        got_size.delete();
        for (int s = 0; s < 4; s++)
            slot_filled[s] = 1'b0;
        op_early_reads      = 0;
        op_held_lanes       = 0;
        mark_cycle          = -1;
        burst_lanes         = 0;
        burst_open          = 1'b1;
        issue_cycles        = 0;
        issued_bytes        = 0;
        end_count           = 0;
        reported_bytes      = 0;
        claimed_bytes       = 0;
        expect_reduce_size8 = etype_code[0];
        idle_seen           = (idle_delay == 0);
        fill_drained           = (idle_delay == 0);

        @(negedge clk);
        start_cycle = cycle;
        start = 1'b1;
        op    = op_code[2:0];
        etype = etype_code[1:0];
        root  = root_index[7:0];
        count = root_count[23:0];
        base  = root_base;
        @(negedge clk);
        start = 1'b0;
        if (!busy)
            fail("busy low after start");

        watchdog    = 0;
        next_report = -1;
        rx_left     = rx_bytes;
        first_issue = -1;
        saw_done    = 1'b0;
        res_pulsed  = 1'b0;
        while (!saw_done) begin
            if (rx_start) begin
                if (!reduce)
                    fail("rx_start in a copy");
                next_report = cycle + 3;
            end
            if (first_issue < 0 && iss_valid)
                first_issue = cycle - 1;
            rx_report_valid = 1'b0;
            rx_report_last  = 1'b0;
            if (next_report >= 0 && cycle >= next_report) begin
                int bytes = (rx_left > rx_chunk) ? rx_chunk : rx_left;
                rx_report_valid = 1'b1;
                rx_report_bytes = bytes[6:0];
                rx_report_last  = (rx_left <= rx_chunk);
                reported_bytes += bytes;
                rx_left        -= bytes;
                next_report     = rx_report_last ? -1 : cycle + rx_gap;
            end
            res_packet_done = (end_count == 1 && cycle >= end_cycle + 12 && returns.size() == 0 && !res_pulsed);
            if (res_packet_done)
                res_pulsed = 1'b1;
            rx_packet_done  = reduce && (end_count == 1 && cycle == end_cycle + 8);
            if (idle_delay != 0 && cycle > first_issue && watchdog == idle_delay) begin
                fill_drained = 1'b1;
            end
            fill_starved = ($urandom_range(99) < starve_percent);
            @(negedge clk);
            if (fill_starved && iss_valid)
                fail("issue in the cycle after fill_starved");
            if (fill_drained)
                idle_seen = 1'b1;
            if (done) begin
                saw_done = 1'b1;
                if (busy)
                    fail("busy high with done");
            end
            watchdog++;
            if (watchdog > 20000) begin
                fail({name, ": watchdog"});
                break;
            end
        end
        fill_starved    = 1'b0;
        rx_report_valid = 1'b0;
        res_packet_done = 1'b0;
        rx_packet_done  = 1'b0;
        fill_drained       = 1'b1;

        if (end_count != 1)
            fail($sformatf("%s: %0d end markers", name, end_count));
        if (end_status != exp_status || status != exp_status)
            fail($sformatf("%s: status %0d (marker %0d), expected %0d", name, status, end_status, exp_status));
        if (elements != exp_elements)
            fail($sformatf("%s: elements %0d, expected %0d", name, elements, exp_elements));
        if (got_addr.size() != exp_units_addr.size())
            fail($sformatf("%s: %0d lanes issued, expected %0d", name, got_addr.size(), exp_units_addr.size()));
        for (int i = 0; i < got_addr.size() && i < exp_units_addr.size(); i++) begin
            if (got_addr[i] != exp_units_addr[i] || got_size[i] != exp_units_size[i]) begin
                fail($sformatf("%s: lane item %0d at %0d size %0d, expected %0d size %0d", name, i,
                               got_addr[i], got_size[i], exp_units_addr[i], exp_units_size[i]));
                break;
            end
        end
        if (expect_units_per_cycle > 0 && issue_cycles > 0 &&
            got_addr.size() < expect_units_per_cycle * issue_cycles)
            fail($sformatf("%s: %0d lanes in %0d issue cycles, below %0d a cycle", name, got_addr.size(),
                           issue_cycles, expect_units_per_cycle));
        if (max_walk_cycles > 0 && end_cycle - first_issue > max_walk_cycles)
            fail($sformatf("%s: %0d cycles from the first issue to the end marker, above %0d", name,
                           end_cycle - first_issue, max_walk_cycles));
        max_walk_cycles = 0;
        if (mark_lanes > 0) begin
            $display("RATE %-30s %0d cycles from lane %0d to the end marker", name, end_cycle - mark_cycle, mark_lanes);
            if (max_tail_cycles > 0 && (mark_cycle < 0 || end_cycle - mark_cycle > max_tail_cycles))
                fail($sformatf("%s: %0d cycles from lane %0d to the end marker, above %0d", name,
                               end_cycle - mark_cycle, mark_lanes, max_tail_cycles));
        end
        mark_lanes      = 0;
        max_tail_cycles = 0;
        if (expect_burst_lanes > 0 && burst_lanes != expect_burst_lanes)
            fail($sformatf("%s: %0d lanes before the first cycle without an issue, expected %0d", name, burst_lanes,
                           expect_burst_lanes));
        expect_burst_lanes = 0;
        $display("RESULT %-28s status %0d elements %5d lanes %5d issue_cycles %4d walk_cycles %4d first_issue %0d lanes_per_cycle %0.2f early %0d held %0d",
                 name, status, elements, got_addr.size(), issue_cycles, end_cycle - first_issue, first_issue - start_cycle,
                 issue_cycles == 0 ? 0.0 : real'(got_addr.size()) / real'(issue_cycles), op_early_reads, op_held_lanes);
        repeat (3) @(negedge clk);
    endtask

    // CORE RESET DURING A WALK
    int group_resets = 0;

    task automatic reset_during(string name, int root_index, int root_count, int root_base, int after);
        @(negedge clk);
        start = 1'b1;
        op    = 3'd0;
        etype = 2'd0;
        root  = root_index[7:0];
        count = root_count[23:0];
        base  = root_base;
        @(negedge clk);
        start = 1'b0;
        repeat (after) @(negedge clk);
        if (dut.w_groups != 24'd0)
            group_resets++;
        rst = 1'b1;
        repeat (8) @(negedge clk);
        rst = 1'b0;
        returns.delete();
        outstanding       = 0;
        res_credit_return = 1'b0;
        @(negedge clk);
        if (busy || iss_valid)
            fail({name, ": busy or issuing after the reset"});
        repeat (2) @(negedge clk);
        run_op(name, 0, 0, root_index, root_count, root_base, 0, 0);
    endtask

    // TESTS
    initial begin : main
        logic [31:0] value;

        max_walk_cycles = 0;
        max_tail_cycles = 0;
        mark_lanes      = 0;
        expect_burst_lanes = 0;
        starve_percent  = 0;
        idle_delay      = 0;
        rx_gap         = 1;
        rx_chunk       = 64;
        return_delay   = 14;
        for (int i = 0; i < 256; i++)
            d_kind[i] = 0;
        repeat (10) @(negedge clk);
        rst = 1'b0;
        repeat (3) @(negedge clk);

        // window read-modify-write keeps the other half
        win_write(1'b1, 10'h005, 32'h11112222);
        win_write(1'b1, 10'h007, 32'h33334444);
        win_access(1'b0, 1'b1, 10'h005, 0, value);
        if (value != 32'h11112222)
            fail($sformatf("displacement 5 reads %h", value));
        win_access(1'b0, 1'b1, 10'h007, 0, value);
        if (value != 32'h33334444)
            fail($sformatf("displacement 7 reads %h", value));
        win_write(1'b0, 10'h3fd, 32'hcafef00d);
        win_write(1'b0, 10'h3fc, 32'h01234567);
        win_access(1'b0, 1'b0, 10'h3fd, 0, value);
        if (value != 32'hcafef00d)
            fail($sformatf("descriptor word reads %h", value));

        // contiguous vectors
        vector(1, 64, 1, 4, 256, 1, 0);
        run_op("contiguous int32", 0, 0, 1, 1, 0, 0, 8);
        vector(2, 8, 8, 64, 512, 1, 1);
        run_op("contiguous int64 merged", 0, 0, 2, 1, 1024, 0, 8);
        run_op("contiguous root repeat", 0, 0, 1, 6, 4096, 0, 8);

        // blocks of 9 and 12 at collision-free gaps
        vector(3, 32, 9, 96, 32 * 96, 1, 1);
        run_op("blocks of 9 int64", 0, 0, 3, 1, 0, 0, 7);
        vector(4, 32, 12, 64, 32 * 64, 1, 0);
        run_op("blocks of 12 int32", 0, 0, 4, 1, 256, 0, 7);

        // merged counts around the size of the buffer
        vector(104, 100, 150, 600, 60000, 1, 0);
        run_op("merged 15000 fits", 0, 0, 104, 1, 0, 0, 8);
        vector(105, 200, 200, 800, 160000, 1, 0);
        run_op("merged 40000 cut", 0, 0, 105, 1, 0, 0, 8);
        vector(106, 256, 256, 1024, 262144, 1, 0);
        run_op("merged 256 by 256 cut", 0, 0, 106, 1, 4096, 0, 8);
        vector(107, 3, 65536, 262144, 786432, 1, 0);
        run_op("merged long blocks cut", 0, 0, 107, 1, 0, 0, 8);
        vector(108, 1048576, 1, 4, 4194304, 1, 0);
        run_op("merged 2^20 by 1 cut", 0, 0, 108, 1, 65532, 0, 0);
        vector(109, 200, 100, 800, 160000, 1, 1);
        run_op("merged int64 cut", 0, 0, 109, 1, 0, 0, 8);
        vector(110, 5000, 0, 0, 64, 1, 0);
        run_op("merged empty blocks", 0, 0, 110, 2, 0, 0, 0);

        // colliding gaps with blocks of 8 or more: held lanes fill every issue but where one bank
        // holds three rows within two issues
        vector(8, 32, 9, 320, 32 * 320, 1, 1);
        run_op("blocks of 9 int64 gap 31", 0, 0, 8, 1, 0, 0, 8);
        vector(8, 32, 12, 344, 32 * 344, 1, 1);
        run_op("blocks of 12 int64 gap 31", 0, 0, 8, 1, 0, 0, 8);
        vector(8, 32, 9, 272, 32 * 272, 1, 1);
        run_op("blocks of 9 int64 gap 25", 0, 0, 8, 1, 0, 0, 7);
        vector(8, 32, 10, 272, 32 * 272, 1, 0);
        run_op("blocks of 10 int32 gap 29", 0, 0, 8, 1, 0, 0, 7);
        vector(8, 32, 9, 284, 32 * 284, 1, 0);
        run_op("blocks of 9 int32 gap 31 words", 0, 0, 8, 1, 4, 0, 8);
        vector(8, 24, 9, 328, 24 * 328, 1, 1);
        run_op("blocks of 9 int64 pieces gap 31", 0, 0, 8, 1, 4, 0, 8);
        vector(8, 32, 9, 320, 32 * 320, 1, 1);
        rx_gap = 3;
        run_op("sum blocks of 9 int64 slow receive", 1, 1, 8, 1, 0, 32 * 72, 0);
        rx_chunk = 40;
        run_op("sum blocks of 9 int64 cut issues", 1, 1, 8, 1, 0, 32 * 72, 0);
        vector(8, 32, 9, 284, 32 * 284, 1, 0);
        rx_chunk = 20;
        rx_gap = 2;
        run_op("sum blocks of 9 int32 cut issues", 1, 0, 8, 1, 4, 32 * 36, 0);
        rx_chunk = 64;
        rx_gap = 1;
        vector(8, 32, 9, 320, 32 * 320, 1, 1);
        starve_percent = 20;
        run_op("blocks of 9 int64 fill starved", 0, 0, 8, 1, 0, 0, 0);
        starve_percent = 0;
        return_delay = 60;
        run_op("blocks of 9 int64 credit stall", 0, 0, 8, 2, 0, 0, 0);
        return_delay = 14;

        // colliding gaps between short blocks
        for (int gap = 24; gap <= 32; gap++) begin
            vector(5, 64, 4, 8 * (gap + 4), 64 * 8 * (gap + 4), 1, 1);
            run_op($sformatf("blocks of 4 int64 gap %0d", gap), 0, 0, 5, 1, 0, 0, 0);
        end

        // indexed
        for (int i = 0; i < 16; i++)
            set_disp(100 + i, 2048 - 128 * i);
        set_desc(6, 2, 1, 0, 0, 16, 5, 100, 4096);
        max_walk_cycles = 33;
        run_op("indexed int32", 0, 0, 6, 2, 8192, 0, 0);

        // indexed at one block a cycle, entries wrapping past 1023, odd and even counts
        for (int i = 0; i < 48; i++)
            set_disp((1001 + i) % 1024, ((i * 37) % 48) * 40 - 800);
        set_desc(10, 2, 1, 1, 0, 48, 1, 1001, 2048);
        max_walk_cycles = 97;
        run_op("indexed one a cycle", 0, 0, 10, 2, 4096, 0, 0);
        set_desc(11, 2, 1, 1, 0, 1, 1, 1010, 16);
        max_walk_cycles = 41;
        run_op("indexed count 1", 0, 0, 11, 40, 4096, 0, 0);
        set_desc(12, 2, 1, 0, 0, 3, 2, 1022, 64);
        max_walk_cycles = 61;
        run_op("indexed count 3", 0, 0, 12, 20, 4096, 0, 0);
        set_desc(13, 2, 1, 0, 0, 5, 0, 1001, 64);
        run_op("indexed empty blocks", 0, 0, 13, 3, 4096, 0, 0);

        // indexed levels around derived children
        vector(14, 2, 3, 16, 40, 1, 0);
        set_desc(15, 2, 0, 0, 14, 6, 2, 1003, 512);
        run_op("indexed of vectors", 0, 0, 15, 3, 4096, 0, 0);
        vector(16, 3, 2, 1200, 4000, 0, 12);
        run_op("vector of indexed", 0, 0, 16, 2, 4096, 0, 0);
        set_desc(17, 2, 0, 0, 12, 4, 2, 1020, 600);
        run_op("indexed of indexed", 0, 0, 17, 2, 4096, 0, 0);
        run_op("indexed range error", 0, 0, 10, 2, 65536 - 2400, 0, 0);
        run_op("indexed sum short", 1, 1, 10, 2, 4096, 300, 0);

        // struct of fp64 and int32 fields, copy
        set_desc(20, 4, 1, 3, 0, 0, 2, 0, 0);
        set_desc(21, 4, 1, 0, 0, 0, 3, 16, 0);
        set_desc(22, 4, 1, 1, 0, 0, 1, 32, 0);
        set_desc(7, 3, 0, 0, 0, 3, 0, 20, 48);
        run_op("mixed struct copy", 0, 0, 7, 10, 512, 0, 0);
        run_op("mixed struct 4 mod 8", 0, 0, 7, 10, 516, 0, 0);

        // struct of leaf fields at one block a cycle after the first instance
        set_desc(60, 4, 1, 0, 0, 0, 1, 0, 0);
        set_desc(61, 4, 1, 1, 0, 0, 1, 8, 0);
        set_desc(62, 4, 1, 2, 0, 0, 2, 20, 0);
        set_desc(63, 4, 1, 3, 0, 0, 1, 32, 0);
        set_desc(64, 3, 0, 0, 0, 4, 0, 60, 48);
        mark_lanes      = 5;
        max_tail_cycles = 62;
        run_op("struct one a cycle", 0, 0, 64, 16, 1024, 0, 0);

        // struct with a derived field, one cycle for each push
        vector(69, 2, 1, 8, 16, 1, 0);
        set_desc(66, 4, 1, 0, 0, 0, 1, 0, 0);
        set_desc(67, 4, 0, 0, 69, 0, 1, 8, 0);
        set_desc(68, 4, 1, 1, 0, 0, 1, 32, 0);
        set_desc(65, 3, 0, 0, 0, 3, 0, 66, 48);
        mark_lanes      = 4;
        max_tail_cycles = 62;
        run_op("struct with derived field", 0, 0, 65, 16, 1024, 0, 0);
        run_op("struct leaf type in reduce", 1, 0, 65, 2, 1024, 4096, 0);

        // nested structs, a field that evicts its own child, bad slots after derived fields
        set_desc(71, 4, 1, 0, 0, 0, 1, 0, 0);
        set_desc(72, 4, 0, 0, 73, 0, 2, 8, 0);
        set_desc(74, 4, 1, 1, 0, 0, 1, 40, 0);
        set_desc(75, 4, 1, 0, 0, 0, 1, 0, 0);
        set_desc(76, 4, 1, 0, 0, 0, 1, 8, 0);
        set_desc(73, 3, 0, 0, 0, 2, 0, 75, 16);
        set_desc(70, 3, 0, 0, 0, 3, 0, 71, 64);
        run_op("struct slot holds a struct", 0, 0, 70, 3, 1024, 0, 0);
        set_desc(100, 4, 1, 0, 0, 0, 1, 0, 0);
        set_desc(101, 4, 0, 0, 73, 0, 2, 8, 0);
        set_desc(102, 4, 1, 1, 0, 0, 1, 40, 0);
        set_desc(103, 3, 0, 0, 0, 3, 0, 100, 64);
        run_op("struct of structs", 0, 0, 103, 3, 1024, 0, 0);
        vector(97, 2, 2, 16, 32, 1, 0);
        set_desc(81, 4, 1, 0, 0, 0, 1, 4, 0);
        set_desc(82, 4, 0, 0, 97, 0, 2, 8, 0);
        set_desc(80, 3, 0, 0, 0, 2, 0, 81, 96);
        run_op("struct field evicts child", 0, 0, 80, 4, 1024, 0, 0);
        set_desc(84, 4, 0, 0, 69, 0, 1, 0, 0);
        set_desc(85, 4, 1, 0, 0, 0, 1, 16, 0);
        vector(86, 1, 1, 0, 4, 1, 0);
        set_desc(83, 3, 0, 0, 0, 3, 0, 84, 32);
        run_op("struct bad slot after child", 0, 0, 83, 2, 1024, 0, 0);
        set_desc(91, 4, 1, 0, 0, 0, 1, 0, 0);
        set_desc(92, 4, 0, 0, 52, 0, 1, 8, 0);
        set_desc(90, 3, 0, 0, 0, 2, 0, 91, 16);
        run_op("struct field child is a field", 0, 0, 90, 3, 1024, 0, 0);

        // 64-bit elements at 4 mod 8 in a copy
        vector(8, 20, 1, 8, 160, 1, 3);
        run_op("int64 copy at 4 mod 8", 0, 0, 8, 3, 1004, 0, 0);

        // struct with derived fields
        vector(30, 3, 4, 40, 120, 1, 0);
        set_desc(23, 4, 0, 0, 30, 0, 2, 8, 0);
        set_desc(24, 4, 1, 1, 0, 0, 2, 300, 0);
        set_desc(9, 3, 0, 0, 0, 2, 0, 23, 400);
        run_op("struct of vectors", 0, 0, 9, 4, 0, 0, 0);

        // vector of structs whose fields are single-block vectors of fp64, one block a cycle after the first struct
        vector(25, 1, 1, 0, 8, 1, 3);
        set_desc(26, 4, 0, 0, 25, 0, 1, 0, 0);
        set_desc(27, 4, 0, 0, 25, 0, 1, 8, 0);
        set_desc(28, 3, 0, 0, 0, 2, 0, 26, 16);
        vector(29, 200, 1, 16, 3200, 0, 28);
        mark_lanes      = 2;
        max_tail_cycles = 402;
        run_op("vector of derived-field structs", 0, 0, 29, 1, 256, 0, 0);
        mark_lanes      = 2;
        max_tail_cycles = 1206;
        run_op("derived-field structs repeat", 0, 0, 29, 3, 256, 0, 0);

        // blocks of two such structs at a gap, and at negative strides, one block a cycle after the first struct
        vector(31, 100, 2, 48, 4800, 0, 28);
        mark_lanes      = 2;
        max_tail_cycles = 402;
        run_op("blocks of 2 structs at a gap", 0, 0, 31, 1, 256, 0, 0);
        vector(32, 100, 1, -16, 1600, 0, 28);
        mark_lanes      = 2;
        max_tail_cycles = 202;
        run_op("structs at a negative stride", 0, 0, 32, 1, 4096, 0, 0);
        vector(33, 100, 2, -48, 4800, 0, 28);
        mark_lanes      = 2;
        max_tail_cycles = 402;
        run_op("blocks of 2 structs downward", 0, 0, 33, 1, 8192, 0, 0);
        mark_lanes      = 2;
        max_tail_cycles = 1206;
        run_op("blocks of 2 structs repeat", 0, 0, 31, 3, 256, 0, 0);

        // groups of three and seven structs, up and down
        vector(34, 40, 3, -112, 4480, 0, 28);
        mark_lanes      = 2;
        max_tail_cycles = 240;
        run_op("blocks of 3 structs downward", 0, 0, 34, 1, 8192, 0, 0);
        vector(35, 16, 7, 128, 2048, 0, 28);
        mark_lanes      = 2;
        max_tail_cycles = 224;
        run_op("blocks of 7 structs", 0, 0, 35, 1, 1024, 0, 0);

        // grouped indexed and vector children
        set_disp(600, 16);
        set_disp(601, 0);
        set_desc(36, 2, 1, 3, 0, 2, 1, 600, 32);
        vector(37, 10, 2, 96, 960, 0, 36);
        max_walk_cycles = 41;
        run_op("blocks of 2 indexed children", 0, 0, 37, 1, 2048, 0, 0);
        vector(38, 2, 1, 32, 64, 0, 28);
        vector(39, 6, 2, -160, 960, 0, 38);
        max_walk_cycles = 82;
        run_op("blocks of 2 vectors of structs", 0, 0, 39, 1, 4096, 0, 0);

        // Grouped structs whose fields push. The vector of pairs and the outer struct's first two fields share
        // store slots 2 to 4 with the pair's fields and struct, as in the design review's case.
        vector(161, 1, 1, 0, 8, 1, 3);
        set_desc(162, 4, 0, 0, 161, 0, 1, 0, 0);
        set_desc(163, 4, 0, 0, 161, 0, 1, 8, 0);
        set_desc(164, 3, 0, 0, 0, 2, 0, 162, 16);
        vector(172, 3, 2, 24, 64, 1, 3);
        vector(178, 2, 3, -40, 120, 0, 164);
        set_desc(179, 4, 0, 0, 178, 0, 1, 0, 0);
        set_desc(180, 4, 0, 0, 172, 0, 2, 200, 0);
        set_desc(181, 4, 1, 3, 0, 0, 1, 400, 0);
        set_desc(182, 3, 0, 0, 0, 3, 0, 179, 512);
        vector(183, 4, 3, -1100, 6000, 0, 182);
        max_walk_cycles = 629;
        run_op("blocks of 3 structs with vector fields", 0, 0, 183, 1, 32768, 0, 0);
        set_disp(602, 96);
        set_disp(603, -64);
        set_disp(604, 288);
        set_desc(159, 2, 0, 0, 28, 3, 2, 602, 200);
        vector(160, 4, 2, -200, 1000, 0, 159);
        max_walk_cycles = 476;
        run_op("blocks of 2 indexed types of structs", 0, 0, 160, 2, 32768, 0, 0);

        // A leaf field entry and the single-block child of a later field share store slot 0xD. The walk took 1023
        // cycles when the last field waited for the next instance's first field, whose fill evicted the child.
        vector(157, 1, 2, 0, 16, 1, 3);
        set_desc(150, 3, 0, 0, 0, 1, 0, 151, 8);
        set_desc(151, 4, 1, 3, 0, 0, 1, 0, 0);
        set_desc(141, 4, 1, 3, 0, 0, 1, 0, 0);
        set_desc(142, 4, 0, 0, 150, 0, 1, 8, 0);
        set_desc(143, 4, 0, 0, 157, 0, 1, 16, 0);
        set_desc(140, 3, 0, 0, 0, 3, 0, 141, 32);
        vector(144, 30, 2, 96, 2880, 0, 140);
        max_walk_cycles = 705;
        run_op("grouped struct, shared store slot", 0, 0, 144, 1, 1024, 0, 0);

        // range errors inside a group
        run_op("range in a group", 0, 0, 31, 1, 65536 - 200, 0, 0);
        run_op("range in a downward group", 0, 0, 33, 1, 200, 0, 0);
        run_op("range in a group of 3", 0, 0, 34, 1, 1000, 0, 0);

        // core resets inside a group, each followed by the whole operation
        for (int after = 6; after < 60; after += 4)
            reset_during($sformatf("core reset %0d cycles in", after), 34, 1, 8192, after);
        $display("core resets inside a group: %0d", group_resets);
        if (group_resets == 0)
            fail("no core reset landed inside a group");

        // vectors of vectors without a cycle for each push or ended level
        vector(111, 3, 2, 16, 64, 1, 0);
        vector(112, 8, 2, 256, 2048, 0, 111);
        max_walk_cycles = 49;
        run_op("vector of vectors", 0, 0, 112, 1, 1024, 0, 0);
        run_op("vector of vectors type", 1, 1, 112, 1, 1024, 4096, 0);
        vector(113, 2, 1, 16, 32, 1, 1);
        vector(114, 3, 1, 64, 192, 0, 113);
        vector(115, 4, 1, 256, 1024, 0, 114);
        max_walk_cycles = 50;
        run_op("three levels ending together", 0, 0, 115, 2, 1024, 0, 0);
        vector(116, 1, 2, 0, 8, 1, 0);
        vector(117, 16, 1, 32, 512, 0, 116);
        max_walk_cycles = 17;
        run_op("single block children", 0, 0, 117, 1, 1024, 0, 0);
        vector(118, 8, 3, 64, 512, 0, 116);
        max_walk_cycles = 25;
        run_op("single block child instances", 0, 0, 118, 1, 1024, 0, 0);
        run_op("vector of vectors range", 0, 0, 112, 1, 65536 - 1800, 0, 0);

        // nested to eight levels
        vector(40, 2, 3, 8, 64, 1, 0);
        for (int level = 41; level < 48; level++)
            vector(level, 2, 1, d_extent[level - 1] + 4, 2 * (d_extent[level - 1] + 4), 0, level - 1);
        run_op("eight levels", 0, 0, 47, 1, 0, 0, 0);
        vector(48, 1, 2, 0, d_extent[47], 0, 47);
        run_op("nine levels", 0, 0, 48, 1, 0, 0, 0);

        // kind errors
        vector(50, 4, 2, 16, 64, 1, 0);
        set_desc(51, 5, 0, 0, 0, 0, 0, 0, 0);
        set_desc(52, 4, 1, 0, 0, 0, 3, 8, 0);
        set_desc(53, 3, 0, 0, 0, 3, 0, 52, 200);
        set_desc(54, 1, 0, 0, 50, 2, 1, 100, 200);
        run_op("struct slot not a field", 0, 0, 53, 1, 0, 0, 0);
        vector(55, 3, 1, 64, 192, 0, 51);
        run_op("unknown kind", 0, 0, 55, 1, 0, 0, 0);
        vector(56, 3, 1, 64, 192, 0, 52);
        run_op("field used as type", 0, 0, 56, 1, 0, 0, 0);

        // range and alignment
        run_op("range at top", 0, 0, 1, 1, 65536 - 40, 0, 0);
        run_op("negative base", 0, 0, 1, 1, -8, 0, 0);
        run_op("misaligned base", 0, 0, 1, 2, 2, 0, 0);
        run_op("reduce int64 at 4 mod 8", 1, 1, 2, 1, 4, 64, 0);
        run_op("empty root count", 0, 0, 1, 0, 0, 0, 0);

        // reduce operations and receive credit
        run_op("sum int32 exact", 1, 0, 1, 2, 0, 512, 0);
        run_op("max int64 exact", 3, 1, 2, 2, 0, 1024, 0);
        run_op("sum int32 short", 1, 0, 1, 2, 0, 300, 0);
        run_op("sum int64 short odd", 1, 1, 2, 1, 0, 100, 0);
        run_op("sum int32 long", 1, 0, 1, 1, 0, 260, 0);
        run_op("empty reduce", 2, 0, 1, 0, 0, 0, 0);
        run_op("empty reduce with bytes", 2, 0, 1, 0, 0, 8, 0);
        run_op("reduce leaf type", 1, 0, 7, 2, 0, 4096, 0);
        run_op("xor on fp32 rejected", 6, 2, 1, 1, 0, 0, 0);
        run_op("and on fp64 rejected copy", 4, 3, 1, 1, 0, 16, 0);
        rx_gap = 5;
        run_op("sum int32 slow receive", 1, 0, 1, 2, 0, 512, 0);
        rx_gap = 1;

        // result credit stall, fill gating
        return_delay = 150;
        run_op("credit stall", 0, 0, 1, 40, 0, 0, 0);
        return_delay = 14;
        starve_percent = 25;
        run_op("fill starved", 0, 0, 3, 1, 0, 0, 0);
        starve_percent = 0;
        idle_delay = 30;
        run_op("fill not idle", 0, 0, 1, 1, 0, 0, 0);

        // Two blocks of 3 go in one issue, so the block after them, cut at byte 65535 and last, becomes the head
        // two entries on.
        vector(119, 3, 3, 64, 192, 1, 0);
        run_op("pair before a cut last block", 0, 0, 119, 1, 65404, 0, 0);
        idle_delay = 0;

        // random type trees against the reference walk
        for (int trial = 0; trial < 200; trial++) begin
            int root_entry;
            int root_base;
            next_entry   = 120;
            random_ltype = (trial % 4 == 3) ? 1 : -1;
            random_step  = (trial % 4 == 3) ? 8 : 4;
            random_type(1, root_entry);
            root_base = (trial % 8 == 5) ? random_multiple(65536 - 2048, 65536, random_step) :
                                             random_multiple(1024, 16384, random_step);
            if (trial % 4 == 3)
                run_op($sformatf("random %0d sum", trial), 1, 1, root_entry, 1 + $urandom_range(2), root_base,
                       8 * $urandom_range(400), 0);
            else
                run_op($sformatf("random %0d", trial), 0, 0, root_entry, 1 + $urandom_range(2), root_base, 0, 0);
        end

        // random types of long leaf blocks whose heads meet the tails before them
        random_long = 1'b1;
        for (int trial = 0; trial < 120; trial++) begin
            int root_entry;
            int root_base;
            next_entry   = 120;
            random_ltype = (trial % 3 == 2) ? 3 : -1;
            random_step  = (trial % 3 == 2) ? 8 : 4;
            random_type(1, root_entry);
            root_base = random_multiple(1024, 8192, random_step);
            if (trial % 3 == 2)
                run_op($sformatf("random meeting %0d sum", trial), 1, 3, root_entry, 1 + $urandom_range(2), root_base,
                       8 * $urandom_range(400), 0);
            else
                run_op($sformatf("random meeting %0d", trial), 0, 0, root_entry, 1 + $urandom_range(2), root_base, 0, 0);
        end
        random_long = 1'b0;

        // A hold fills the block queue with eight one-element blocks, and the issues after it take them
        // two at a time. The walk writes its next block in the cycle after the first issue, and that
        // block reaches the head five cycles later, so the first gap comes after exactly the queued
        // blocks. A count in flight that lets a ninth block in closes the gap. The case runs after the
        // random types, whose draws it would otherwise move.
        vector(18, 32, 1, 16, 512, 1, 1);
        idle_delay = 30;
        expect_burst_lanes = 8;
        run_op("full block queue after a hold", 0, 0, 18, 1, 2048, 0, 0);
        idle_delay = 0;

        $display("early reads %0d, held lanes %0d, of them lane 0 of a shared word %0d", early_reads, held_lanes, shared_holds);
        if (early_reads == 0 || held_lanes == 0 || shared_holds == 0)
            fail("early reads, held lanes or shared words never seen");

        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d)", failures);
        $finish;
    end

    initial begin
        #(PERIOD * 400000);
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
