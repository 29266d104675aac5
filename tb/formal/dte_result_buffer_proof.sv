// Result buffer whose port register only ever takes an entry written since the last reset edge.
module dte_result_buffer_proof;

    localparam ENTRIES = 23;
    localparam CREDITS = 24;

    // CLOCK
    (* gclk *) reg formal_clk;
    reg clk = 1'b0;

    always @(posedge formal_clk)
        clk <= !clk;

    // INPUTS
    // Free values are taken at the falling edge, so every input is stable at the rising one.
    (* anyseq *) wire         any_rst;
    (* anyseq *) wire         any_test_enable;
    (* anyseq *) wire         any_port_close;
    (* anyseq *) wire         any_pk_valid;
    (* anyseq *) wire [511:0] any_pk_data;
    (* anyseq *) wire [63:0]  any_pk_keep;
    (* anyseq *) wire         any_pk_last;
    (* anyseq *) wire         any_res_tready;

    reg         rst;
    reg         test_enable;
    reg         port_close;
    reg         pk_valid;
    reg [511:0] pk_data;
    reg [63:0]  pk_keep;
    reg         pk_last;
    reg         res_tready;

    always @(negedge clk) begin
        rst         <= any_rst;
        test_enable <= any_test_enable;
        port_close  <= any_port_close;
        pk_valid    <= any_pk_valid;
        pk_data     <= any_pk_data;
        pk_keep     <= any_pk_keep;
        pk_last     <= any_pk_last;
        res_tready  <= any_res_tready;
    end

    // DESIGN
    wire [511:0] res_tdata;
    wire [63:0]  res_tkeep;
    wire         res_tlast;
    wire         res_tvalid;
    wire         credit_return;
    wire         packet_done;

    dte_result_buffer dut (
        .clk           (clk),
        .rst           (rst),
        .test_enable   (test_enable),
        .port_close    (port_close),
        .pk_valid      (pk_valid),
        .pk_data       (pk_data),
        .pk_keep       (pk_keep),
        .pk_last       (pk_last),
        .res_tdata     (res_tdata),
        .res_tkeep     (res_tkeep),
        .res_tlast     (res_tlast),
        .res_tvalid    (res_tvalid),
        .res_tready    (res_tready),
        .credit_return (credit_return),
        .packet_done   (packet_done)
    );

    // LEGAL INPUTS
    // The design starts in any state and is checked from its first reset edge on.
    // The packer sends a beat only on a credit, and the buffer returns one for
    // each beat taken at the port.
    reg       settled = 1'b0;
    reg [5:0] credits_used;

    always @(posedge clk) begin
        if (rst)
            settled <= 1'b1;
        if (rst)
            credits_used <= 6'd0;
        else
            credits_used <= credits_used + {5'd0, pk_valid} - {5'd0, credit_return};
    end

    // Inputs are constrained while the clock is low, where they hold the values
    // that the next rising edge takes.
    always @* begin
        if (!clk && !settled)
            assume (rst);
        if (!clk && settled && credits_used >= CREDITS)
            assume (!pk_valid);
    end

    // ENTRIES WRITTEN SINCE THE LAST RESET EDGE
    // An entry counts as written when its gate passes a rising edge outside reset.
    wire [ENTRIES-1:0] written;

    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
            reg written_here;

            always @(posedge clk) begin
                if (rst)
                    written_here <= 1'b0;
                else if (dut.g_entry[entry].u_gate.u_icg.enable_latched)
                    written_here <= 1'b1;
            end

            assign written[entry] = written_here;
        end
    endgenerate

    // PORT REGISTER READS
    // The port register takes the head entry on a clocked edge with a queue that is not empty.
    wire [4:0] read_ptr  = dut.read_ptr;
    wire [4:0] write_ptr = dut.write_ptr;
    wire [4:0] stored    = dut.stored;
    wire       port_edge = dut.u_port_gate.u_icg.enable_latched;

    always @* begin
        if (settled && !clk && port_edge && stored != 5'd0)
            assert (written[read_ptr]);
    end

    // The check is reached outside reset with two beats queued.
    always @* cover (settled && !clk && port_edge && stored == 5'd2 && !rst);

    // QUEUE STATE
    wire [5:0] tail = read_ptr + stored;

    always @* begin
        if (settled) begin
            assert (read_ptr < ENTRIES && write_ptr < ENTRIES && stored <= ENTRIES);
            assert (write_ptr == (tail >= ENTRIES ? tail - ENTRIES : tail));
            assert (credits_used <= CREDITS);
            assert (credits_used == stored + dut.port_valid + credit_return);
        end
    end

    // Every entry between the read pointer and the write pointer has been written.
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_held
            wire [4:0] distance = entry >= read_ptr ? entry - read_ptr : entry + ENTRIES - read_ptr;

            always @* begin
                if (settled && distance < stored)
                    assert (written[entry]);
            end
        end
    endgenerate

endmodule
