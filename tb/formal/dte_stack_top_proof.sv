// Walker against a copy that clears bit 0 of the stack top index at the stop step.
`define SAME(name) (original.name == mutant.name)

module dte_stack_top_proof;

    localparam WALK = 2'd2;
    localparam STOP = 2'd3;

    // CLOCK AND INPUTS
    // One proof step is one clock cycle, and every input takes a free value in each. The clock net
    // stays undriven because every flop is moved onto the proof's clock, and a gated flop takes its
    // gate's enable. The clock gates stay closed to test, as scan_mode is held low in operation.
    wire clk;

    (* anyseq *) wire        rst;
    (* anyseq *) wire        start;
    (* anyseq *) wire [2:0]  op;
    (* anyseq *) wire [1:0]  etype;
    (* anyseq *) wire [7:0]  root;
    (* anyseq *) wire [23:0] count;
    (* anyseq *) wire [31:0] base;
    (* anyseq *) wire        win_req;
    (* anyseq *) wire        win_we;
    (* anyseq *) wire        win_disp;
    (* anyseq *) wire [9:0]  win_index;
    (* anyseq *) wire [31:0] win_wdata;
    (* anyseq *) wire        fill_drained;
    (* anyseq *) wire        fill_starved;
    (* anyseq *) wire        rx_report_valid;
    (* anyseq *) wire [6:0]  rx_report_bytes;
    (* anyseq *) wire        rx_report_last;
    (* anyseq *) wire        res_credit_return;
    (* anyseq *) wire        res_packet_done;
    (* anyseq *) wire        rx_packet_done;
    wire                     test_enable = 1'b0;

    // ORIGINAL
    wire        original_busy;
    wire        original_done;
    wire [3:0]  original_status;
    wire [31:0] original_elements;
    wire        original_win_ack;
    wire [31:0] original_win_rdata;
    wire        original_rx_start;
    wire        original_iss_valid;
    wire [7:0]  original_iss_lane_valid;
    wire [7:0]  original_iss_read;
    wire [7:0]  original_iss_held;
    wire [103:0] original_iss_word;
    wire [7:0]  original_iss_half;
    wire [7:0]  original_iss_wide;
    wire        original_iss_end;
    wire [3:0]  original_iss_status;
    wire [3:0]  original_iss_early_valid;
    wire [51:0] original_iss_early_word;
    wire [2:0]  original_cfg_op;
    wire [1:0]  original_cfg_etype;
    wire        original_cfg_reduce;

    dte_walker original (
        .clk               (clk),
        .rst               (rst),
        .test_enable       (test_enable),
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
        .busy              (original_busy),
        .done              (original_done),
        .status            (original_status),
        .elements          (original_elements),
        .win_ack           (original_win_ack),
        .win_rdata         (original_win_rdata),
        .rx_start          (original_rx_start),
        .iss_valid         (original_iss_valid),
        .iss_lane_valid    (original_iss_lane_valid),
        .iss_read          (original_iss_read),
        .iss_held          (original_iss_held),
        .iss_word          (original_iss_word),
        .iss_half          (original_iss_half),
        .iss_wide          (original_iss_wide),
        .iss_end           (original_iss_end),
        .iss_status        (original_iss_status),
        .iss_early_valid   (original_iss_early_valid),
        .iss_early_word    (original_iss_early_word),
        .cfg_op            (original_cfg_op),
        .cfg_etype         (original_cfg_etype),
        .cfg_reduce        (original_cfg_reduce)
    );

    // MUTANT
    wire        mutant_busy;
    wire        mutant_done;
    wire [3:0]  mutant_status;
    wire [31:0] mutant_elements;
    wire        mutant_win_ack;
    wire [31:0] mutant_win_rdata;
    wire        mutant_rx_start;
    wire        mutant_iss_valid;
    wire [7:0]  mutant_iss_lane_valid;
    wire [7:0]  mutant_iss_read;
    wire [7:0]  mutant_iss_held;
    wire [103:0] mutant_iss_word;
    wire [7:0]  mutant_iss_half;
    wire [7:0]  mutant_iss_wide;
    wire        mutant_iss_end;
    wire [3:0]  mutant_iss_status;
    wire [3:0]  mutant_iss_early_valid;
    wire [51:0] mutant_iss_early_word;
    wire [2:0]  mutant_cfg_op;
    wire [1:0]  mutant_cfg_etype;
    wire        mutant_cfg_reduce;

    dte_walker_mutant mutant (
        .clk               (clk),
        .rst               (rst),
        .test_enable       (test_enable),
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
        .busy              (mutant_busy),
        .done              (mutant_done),
        .status            (mutant_status),
        .elements          (mutant_elements),
        .win_ack           (mutant_win_ack),
        .win_rdata         (mutant_win_rdata),
        .rx_start          (mutant_rx_start),
        .iss_valid         (mutant_iss_valid),
        .iss_lane_valid    (mutant_iss_lane_valid),
        .iss_read          (mutant_iss_read),
        .iss_held          (mutant_iss_held),
        .iss_word          (mutant_iss_word),
        .iss_half          (mutant_iss_half),
        .iss_wide          (mutant_iss_wide),
        .iss_end           (mutant_iss_end),
        .iss_status        (mutant_iss_status),
        .iss_early_valid   (mutant_iss_early_valid),
        .iss_early_word    (mutant_iss_early_word),
        .cfg_op            (mutant_cfg_op),
        .cfg_etype         (mutant_cfg_etype),
        .cfg_reduce        (mutant_cfg_reduce)
    );

    // LEGAL RESETS
    // Both copies start from the same free state (assumed by the model's build), and the first rising
    // edge resets them, because the walker is only used after a core reset.
    reg settled = 1'b0;

    always @(posedge clk) begin
        if (rst)
            settled <= 1'b1;
    end

    always @* begin
        if (!settled)
            assume (rst);
    end

    // CUT UNITS
    // Each cut unit gives the same free outputs in both copies, and the model's build connects the
    // mutant's readers to the original's outputs. That stands for the real unit only while its inputs
    // agree, so every input pin is asserted equal.
    genvar memory;
    generate
        for (memory = 0; memory < 2; memory = memory + 1) begin : g_memory
            always @* begin
                assume (`SAME(g_memory[memory].u_descriptor.rdata));
                assume (`SAME(g_memory[memory].u_displacement.rdata));
                assert (`SAME(g_memory[memory].u_descriptor.ce) && `SAME(g_memory[memory].u_descriptor.we)
                        && `SAME(g_memory[memory].u_descriptor.addr) && `SAME(g_memory[memory].u_descriptor.wdata));
                assert (`SAME(g_memory[memory].u_displacement.ce) && `SAME(g_memory[memory].u_displacement.we)
                        && `SAME(g_memory[memory].u_displacement.addr) && `SAME(g_memory[memory].u_displacement.wdata));
            end
        end
    endgenerate

    always @* begin
        assume (`SAME(u_store.any_look) && `SAME(u_store.any_field));
        assert (`SAME(u_store.clear) && `SAME(u_store.fill_valid) && `SAME(u_store.fill_index)
                && `SAME(u_store.fill_raw));
        assert (`SAME(u_store.look_index) && `SAME(u_store.look_select) && `SAME(u_store.field_index));

        assume (`SAME(u_issue.blk_space) && `SAME(u_issue.blk_kill) && `SAME(u_issue.end_sent)
                && `SAME(u_issue.elements));
        assume (`SAME(u_issue.iss_valid) && `SAME(u_issue.iss_lane_valid) && `SAME(u_issue.iss_read)
                && `SAME(u_issue.iss_held) && `SAME(u_issue.iss_word) && `SAME(u_issue.iss_half)
                && `SAME(u_issue.iss_wide) && `SAME(u_issue.iss_end) && `SAME(u_issue.iss_status)
                && `SAME(u_issue.iss_early_valid) && `SAME(u_issue.iss_early_word));
        assert (`SAME(u_issue.start) && `SAME(u_issue.reduce) && `SAME(u_issue.rx_start));
        assert (`SAME(u_issue.blk_valid) && `SAME(u_issue.blk_addr) && `SAME(u_issue.blk_count)
                && `SAME(u_issue.blk_wide) && `SAME(u_issue.blk_last) && `SAME(u_issue.blk_status));
    end

    // PORTS
    always @* begin
        assert (original_busy == mutant_busy && original_done == mutant_done);
        assert (original_status == mutant_status && original_elements == mutant_elements);
        assert (original_win_ack == mutant_win_ack && original_win_rdata == mutant_win_rdata);
        assert (original_rx_start == mutant_rx_start);
        assert (original_iss_valid == mutant_iss_valid && original_iss_lane_valid == mutant_iss_lane_valid);
        assert (original_iss_read == mutant_iss_read && original_iss_held == mutant_iss_held);
        assert (original_iss_word == mutant_iss_word);
        assert (original_iss_early_valid == mutant_iss_early_valid && original_iss_early_word == mutant_iss_early_word);
        assert (original_iss_half == mutant_iss_half && original_iss_wide == mutant_iss_wide);
        assert (original_iss_end == mutant_iss_end && original_iss_status == mutant_iss_status);
        assert (original_cfg_op == mutant_cfg_op && original_cfg_etype == mutant_cfg_etype);
        assert (original_cfg_reduce == mutant_cfg_reduce);
    end

    // SAVED LEVELS
    // A level is marked when a push saves it outside reset and start, and every mark is cleared at a
    // reset or start edge. Position 7 reads position 6.
    reg  [6:0] saved_mark = 7'd0;
    wire [2:0] top        = original.top_index;
    wire       top_marked = saved_mark[top == 3'd7 ? 3'd6 : top];

    genvar level;
    generate
        for (level = 0; level < 7; level = level + 1) begin : g_level
            wire [2:0] target        = original.g_level[level].saved_target;
            wire       target_marked = saved_mark[target == 3'd7 ? 3'd6 : target];

            always @(posedge clk) begin
                if (rst || start)
                    saved_mark[level] <= 1'b0;
                else if (original.g_level[level].save)
                    saved_mark[level] <= 1'b1;
            end

            always @* begin
                if (settled && saved_mark[level] && original.g_level[level].saved_live)
                    assert (target_marked);
            end
        end
    endgenerate

    always @* begin
        if (settled && original.top_live)
            assert (top_marked);
        if (settled)
            assert (original.depth != 4'd0 && original.depth <= 4'd8);
    end

    // STATE
    // Every other register of the mutant reads as the original's in the model, and the model's build
    // asserts each equal to its counterpart. These two may differ.
    always @* begin
        assert (`SAME(top_index[2:1]));
        assert (`SAME(top_index[0]) || original.walk_state == STOP);
    end

    generate
        for (level = 0; level < 7; level = level + 1) begin : g_target
            always @* begin
                assert (`SAME(g_level[level].saved_target) || !saved_mark[level]);
            end
        end
    endgenerate

    // REACH
    // The copies part at a stop step taken with an odd stack top index, and a later start joins them. A
    // reset in the stop state leaves saved targets apart into the next walk.
    reg parted = 1'b0;

    always @(posedge clk) begin
        if (rst)
            parted <= 1'b0;
        else if (original.top_index != mutant.top_index)
            parted <= 1'b1;
    end

    wire [6:0] targets_apart;

    generate
        for (level = 0; level < 7; level = level + 1) begin : g_apart
            assign targets_apart[level] = !`SAME(g_level[level].saved_target);
        end
    endgenerate

    always @* begin
        cover (settled && original.top_index != mutant.top_index);
        cover (settled && targets_apart != 7'd0 && original.walk_state == WALK);
        cover (settled && parted && original.walk_state == STOP && start && !rst);
        cover (settled && parted && original.top_index == mutant.top_index && original.walk_state != STOP);
    end

endmodule
