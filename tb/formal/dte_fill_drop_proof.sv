// Fill unit and registers, as in the core, against a copy whose fill-drop pulse keeps no reset.
module dte_fill_drop_proof;

    // CLOCK
    (* gclk *) reg formal_clk;
    reg clk = 1'b0;

    always @(posedge formal_clk)
        clk <= !clk;

    // INPUTS
    // Free values are taken at the falling edge, so every input is stable at the rising one.
    // One reset drives both units, as the two tree registers loaded from the core reset do.
    // The clock gates stay closed to test, as scan_mode is held low in operation.
    (* anyseq *) wire         any_rst;
    (* anyseq *) wire         any_port_close;
    (* anyseq *) wire [511:0] any_fill_tdata;
    (* anyseq *) wire [63:0]  any_fill_tkeep;
    (* anyseq *) wire         any_fill_tlast;
    (* anyseq *) wire         any_fill_tvalid;
    (* anyseq *) wire [7:0]   any_fill_wr_done;
    (* anyseq *) wire         any_acc_req;
    (* anyseq *) wire         any_acc_we;
    (* anyseq *) wire [11:0]  any_acc_addr;
    (* anyseq *) wire [31:0]  any_acc_wdata;
    (* anyseq *) wire         any_win_ack;
    (* anyseq *) wire [31:0]  any_win_rdata;
    (* anyseq *) wire         any_busy;
    (* anyseq *) wire         any_done;
    (* anyseq *) wire [3:0]   any_status;
    (* anyseq *) wire [31:0]  any_elements;

    reg         rst;
    wire        test_enable = 1'b0;
    reg         port_close;
    reg [511:0] fill_tdata;
    reg [63:0]  fill_tkeep;
    reg         fill_tlast;
    reg         fill_tvalid;
    reg [7:0]   fill_wr_done;
    reg         acc_req;
    reg         acc_we;
    reg [11:0]  acc_addr;
    reg [31:0]  acc_wdata;
    reg         win_ack;
    reg [31:0]  win_rdata;
    reg         busy;
    reg         done;
    reg [3:0]   status;
    reg [31:0]  elements;

    always @(negedge clk) begin
        rst          <= any_rst;
        port_close   <= any_port_close;
        fill_tdata   <= any_fill_tdata;
        fill_tkeep   <= any_fill_tkeep;
        fill_tlast   <= any_fill_tlast;
        fill_tvalid  <= any_fill_tvalid;
        fill_wr_done <= any_fill_wr_done;
        acc_req      <= any_acc_req;
        acc_we       <= any_acc_we;
        acc_addr     <= any_acc_addr;
        acc_wdata    <= any_acc_wdata;
        win_ack      <= any_win_ack;
        win_rdata    <= any_win_rdata;
        busy         <= any_busy;
        done         <= any_done;
        status       <= any_status;
        elements     <= any_elements;
    end

    // ORIGINAL
    wire         original_tready;
    wire [7:0]   original_wr_valid;
    wire [103:0] original_wr_word;
    wire [511:0] original_wr_data;
    wire         original_idle;
    wire         original_drained;
    wire         original_starved;
    wire         original_dropped;
    wire         original_acc_done;
    wire [31:0]  original_acc_rdata;
    wire         original_irq_level;
    wire         original_start;
    wire [2:0]   original_op;
    wire [1:0]   original_etype;
    wire [7:0]   original_root;
    wire [23:0]  original_count;
    wire [31:0]  original_base;
    wire         original_win_req;
    wire         original_win_we;
    wire         original_win_disp;
    wire [9:0]   original_win_index;
    wire [31:0]  original_win_wdata;
    wire [15:6]  original_fill_base;
    wire         original_fill_base_write;

    dte_fill original_fill (
        .clk             (clk),
        .rst             (rst),
        .test_enable     (test_enable),
        .port_close      (port_close),
        .start           (original_start),
        .fill_tdata      (fill_tdata),
        .fill_tkeep      (fill_tkeep),
        .fill_tlast      (fill_tlast),
        .fill_tvalid     (fill_tvalid),
        .fill_tready     (original_tready),
        .fill_base       (original_fill_base),
        .fill_base_write (original_fill_base_write),
        .fill_wr_done    (fill_wr_done),
        .fill_wr_valid   (original_wr_valid),
        .fill_wr_word    (original_wr_word),
        .fill_wr_data    (original_wr_data),
        .fill_idle       (original_idle),
        .fill_drained    (original_drained),
        .fill_starved    (original_starved),
        .fill_dropped    (original_dropped)
    );

    dte_regs original_regs (
        .clk             (clk),
        .rst             (rst),
        .test_enable     (test_enable),
        .acc_req         (acc_req),
        .acc_we          (acc_we),
        .acc_addr        (acc_addr),
        .acc_wdata       (acc_wdata),
        .acc_done        (original_acc_done),
        .acc_rdata       (original_acc_rdata),
        .irq_level       (original_irq_level),
        .start           (original_start),
        .op              (original_op),
        .etype           (original_etype),
        .root            (original_root),
        .count           (original_count),
        .base            (original_base),
        .win_req         (original_win_req),
        .win_we          (original_win_we),
        .win_disp        (original_win_disp),
        .win_index       (original_win_index),
        .win_wdata       (original_win_wdata),
        .win_ack         (win_ack),
        .win_rdata       (win_rdata),
        .busy            (busy),
        .done            (done),
        .status          (status),
        .elements        (elements),
        .fill_idle       (original_idle),
        .fill_dropped    (original_dropped),
        .fill_base       (original_fill_base),
        .fill_base_write (original_fill_base_write)
    );

    // MUTANT
    wire         mutant_tready;
    wire [7:0]   mutant_wr_valid;
    wire [103:0] mutant_wr_word;
    wire [511:0] mutant_wr_data;
    wire         mutant_idle;
    wire         mutant_drained;
    wire         mutant_starved;
    wire         mutant_dropped;
    wire         mutant_acc_done;
    wire [31:0]  mutant_acc_rdata;
    wire         mutant_irq_level;
    wire         mutant_start;
    wire [2:0]   mutant_op;
    wire [1:0]   mutant_etype;
    wire [7:0]   mutant_root;
    wire [23:0]  mutant_count;
    wire [31:0]  mutant_base;
    wire         mutant_win_req;
    wire         mutant_win_we;
    wire         mutant_win_disp;
    wire [9:0]   mutant_win_index;
    wire [31:0]  mutant_win_wdata;
    wire [15:6]  mutant_fill_base;
    wire         mutant_fill_base_write;

    dte_fill_mutant mutant_fill (
        .clk             (clk),
        .rst             (rst),
        .test_enable     (test_enable),
        .port_close      (port_close),
        .start           (mutant_start),
        .fill_tdata      (fill_tdata),
        .fill_tkeep      (fill_tkeep),
        .fill_tlast      (fill_tlast),
        .fill_tvalid     (fill_tvalid),
        .fill_tready     (mutant_tready),
        .fill_base       (mutant_fill_base),
        .fill_base_write (mutant_fill_base_write),
        .fill_wr_done    (fill_wr_done),
        .fill_wr_valid   (mutant_wr_valid),
        .fill_wr_word    (mutant_wr_word),
        .fill_wr_data    (mutant_wr_data),
        .fill_idle       (mutant_idle),
        .fill_drained    (mutant_drained),
        .fill_starved    (mutant_starved),
        .fill_dropped    (mutant_dropped)
    );

    dte_regs mutant_regs (
        .clk             (clk),
        .rst             (rst),
        .test_enable     (test_enable),
        .acc_req         (acc_req),
        .acc_we          (acc_we),
        .acc_addr        (acc_addr),
        .acc_wdata       (acc_wdata),
        .acc_done        (mutant_acc_done),
        .acc_rdata       (mutant_acc_rdata),
        .irq_level       (mutant_irq_level),
        .start           (mutant_start),
        .op              (mutant_op),
        .etype           (mutant_etype),
        .root            (mutant_root),
        .count           (mutant_count),
        .base            (mutant_base),
        .win_req         (mutant_win_req),
        .win_we          (mutant_win_we),
        .win_disp        (mutant_win_disp),
        .win_index       (mutant_win_index),
        .win_wdata       (mutant_win_wdata),
        .win_ack         (win_ack),
        .win_rdata       (win_rdata),
        .busy            (busy),
        .done            (done),
        .status          (status),
        .elements        (elements),
        .fill_idle       (mutant_idle),
        .fill_dropped    (mutant_dropped),
        .fill_base       (mutant_fill_base),
        .fill_base_write (mutant_fill_base_write)
    );

    // LEGAL RESETS
    // Both designs start in any state and are compared from the first reset edge on.
    // Every reset reaches the units for at least two edges, where the pin's eight-cycle
    // minimum gives six. With SHORT_RESETS a reset may last a single edge.
    reg [1:0] reset_edges = 2'd0;
    reg       settled = 1'b0;

    always @(posedge clk) begin
        reset_edges <= !rst ? 2'd0 : reset_edges == 2'd0 ? 2'd1 : 2'd2;
        if (rst)
            settled <= 1'b1;
    end

    // Inputs are constrained while the clock is low, where they hold the values
    // that the next rising edge takes.
    always @* begin
        if (!clk && !settled)
            assume (rst);
`ifndef SHORT_RESETS
        if (!clk && reset_edges == 2'd1)
            assume (rst);
`endif
    end

    // PORTS
    // Unreset slot words are compared once their slot is valid.
    integer slot;

    always @* begin
        if (settled) begin
            assert (original_tready == mutant_tready);
            assert (original_wr_valid == mutant_wr_valid);
            assert (original_idle == mutant_idle);
            assert (original_starved == mutant_starved);
            assert (original_acc_done == mutant_acc_done);
            assert (original_acc_rdata == mutant_acc_rdata);
            assert (original_irq_level == mutant_irq_level);
            assert (original_start == mutant_start);
            assert (original_drained == mutant_drained);
            assert (original_op == mutant_op && original_etype == mutant_etype);
            assert (original_root == mutant_root && original_count == mutant_count);
            assert (original_base == mutant_base);
            assert (original_win_req == mutant_win_req && original_win_we == mutant_win_we);
            assert (original_win_disp == mutant_win_disp && original_win_index == mutant_win_index);
            assert (original_win_wdata == mutant_win_wdata);
            assert (original_fill_base == mutant_fill_base);
            assert (original_fill_base_write == mutant_fill_base_write);
            for (slot = 0; slot < 8; slot = slot + 1)
                if (original_wr_valid[slot])
                    assert (original_wr_word[13*slot +: 13] == mutant_wr_word[13*slot +: 13]
                            && original_wr_data[64*slot +: 64] == mutant_wr_data[64*slot +: 64]);
        end
    end

    // The pulse itself may differ only after the first edge of a reset, while the
    // registers are still held in reset.
    always @* begin
        if (!settled)
            assert (reset_edges == 2'd0);
        if (settled && reset_edges != 2'd1)
            assert (original_dropped == mutant_dropped);
        if (settled && reset_edges != 2'd0)
            assert (!original_fill.port_valid && !original_fill.skid_valid);
    end

    // The mutant acts at a reset that meets a dropped word, and a dropped word
    // still reaches the status bit.
    reg running = 1'b0;

    always @(posedge clk) begin
        if (settled && !rst)
            running <= 1'b1;
    end

    always @* begin
        cover (running && original_dropped != mutant_dropped);
        cover (running && !rst && original_regs.status_fill_dropped);
    end

    // STATE
    always @* begin
        if (settled) begin
            assert (mutant_fill.ready == original_fill.ready);
            assert (mutant_fill.restart == original_fill.restart);
            assert (mutant_fill.next_beat == original_fill.next_beat);
            assert (mutant_fill.port_valid == original_fill.port_valid);
            assert (mutant_fill.skid_valid == original_fill.skid_valid);
            assert (mutant_fill.slot_valid == original_fill.slot_valid);
            assert (mutant_fill.old_beats == original_fill.old_beats);
            assert (mutant_fill.old_slots == original_fill.old_slots);
            if (original_fill.port_valid)
                assert (mutant_fill.port_write == original_fill.port_write
                        && mutant_fill.port_drop == original_fill.port_drop
                        && mutant_fill.port_address == original_fill.port_address
                        && mutant_fill.port_data == original_fill.port_data);
            if (original_fill.skid_valid)
                assert (mutant_fill.skid_write == original_fill.skid_write
                        && mutant_fill.skid_drop == original_fill.skid_drop
                        && mutant_fill.skid_address == original_fill.skid_address
                        && mutant_fill.skid_data == original_fill.skid_data);
            assert (mutant_regs.window_pending == original_regs.window_pending);
            assert (mutant_regs.status_done == original_regs.status_done);
            assert (mutant_regs.status_rejected == original_regs.status_rejected);
            assert (mutant_regs.status_fill_dropped == original_regs.status_fill_dropped);
            assert (mutant_regs.status_error == original_regs.status_error);
            assert (mutant_regs.elements_last == original_regs.elements_last);
            assert (mutant_regs.irq_enable == original_regs.irq_enable);
            assert (mutant_regs.mode_op == original_regs.mode_op);
            assert (mutant_regs.mode_etype == original_regs.mode_etype);
        end
    end

    genvar word;
    generate
        for (word = 0; word < 8; word = word + 1) begin : g_slot
            always @* begin
                if (settled) begin
                    assert (mutant_fill.gen_slot[word].wait_cycles == original_fill.gen_slot[word].wait_cycles);
                    if (original_fill.slot_valid[word])
                        assert (mutant_fill.gen_slot[word].slot_address == original_fill.gen_slot[word].slot_address
                                && mutant_fill.gen_slot[word].slot_data == original_fill.gen_slot[word].slot_data);
                end
            end
        end
    endgenerate

endmodule
