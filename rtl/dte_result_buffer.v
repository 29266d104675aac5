// Result buffer that queues packed beats in front of the result port and returns their credit.
module dte_result_buffer #(
    parameter RESULT_DEPTH = 24
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_enable,
    input  wire         port_close,

    input  wire         pk_valid,
    input  wire [511:0] pk_data,
    input  wire [63:0]  pk_keep,
    input  wire         pk_last,

    output reg  [511:0] res_tdata,
    output reg  [63:0]  res_tkeep,
    output reg          res_tlast,
    output wire         res_tvalid,
    input  wire         res_tready,

    output reg          credit_return,
    output reg          packet_done
);

    function integer index_width;
        input integer count;
        integer span;
        begin
            index_width = 1;
            for (span = 2; span < count; span = span * 2)
                index_width = index_width + 1;
        end
    endfunction

    localparam ENTRIES = RESULT_DEPTH - 1;
    localparam BEAT_W  = 577;
    localparam PTR_W   = index_width(ENTRIES);
    localparam COUNT_W = index_width(ENTRIES + 1);

    function [PTR_W-1:0] ring_next;
        input [PTR_W-1:0] ptr;
        begin
            if (ptr == ENTRIES - 1)
                ring_next = {PTR_W{1'b0}};
            else
                ring_next = ptr + 1'b1;
        end
    endfunction

    genvar entry;
    integer slot;

    // QUEUE CONTROL
    reg  [PTR_W-1:0]   write_ptr;
    reg  [PTR_W-1:0]   read_ptr;
    reg  [COUNT_W-1:0] stored;

    wire [BEAT_W-1:0] pk_beat = {pk_last, pk_keep, pk_data};
    wire              queue_empty = stored == {COUNT_W{1'b0}};
    reg               port_valid;

    // The port closes on the close flop itself, one edge ahead of the reset tree
    assign res_tvalid = port_valid & ~port_close;

    wire              port_free = ~port_valid | res_tready & ~port_close;
    wire              port_load = port_free & (pk_valid | ~queue_empty);
    wire              queue_pop = port_load & ~queue_empty;
    wire              queue_push = pk_valid & ~(port_load & queue_empty);
    wire              accepted = res_tvalid & res_tready;

    always @(posedge clk) begin
        if (rst) begin
            write_ptr <= {PTR_W{1'b0}};
            read_ptr <= {PTR_W{1'b0}};
            stored <= {COUNT_W{1'b0}};
        end else begin
            if (queue_push)
                write_ptr <= ring_next(write_ptr);
            if (queue_pop)
                read_ptr <= ring_next(read_ptr);
            stored <= stored + {{(COUNT_W-1){1'b0}}, queue_push} - {{(COUNT_W-1){1'b0}}, queue_pop};
        end
    end

    // ENTRIES
    wire [BEAT_W*ENTRIES-1:0] entry_beats;

    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
            wire              entry_clk;
            reg  [BEAT_W-1:0] beat;

            dte_clock_gate u_gate (
                .clk         (clk),
                .enable      ((queue_push && write_ptr == entry) || rst),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                beat <= pk_beat;
            end

            assign entry_beats[BEAT_W*entry +: BEAT_W] = beat;
        end
    endgenerate

    reg [BEAT_W-1:0] head_beat;

    always @* begin
        head_beat = {BEAT_W{1'b0}};
        for (slot = 0; slot < ENTRIES; slot = slot + 1) begin
            if (read_ptr == slot[PTR_W-1:0])
                head_beat = entry_beats[BEAT_W*slot +: BEAT_W];
        end
    end

    // RESULT PORT REGISTER
    // An empty queue lets the packer's beat go straight into the port register.
    wire port_clk;

    dte_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (port_load | rst),
        .test_enable (test_enable),
        .gated_clk   (port_clk)
    );

    always @(posedge port_clk) begin
        {res_tlast, res_tkeep, res_tdata} <= queue_empty ? pk_beat : head_beat;
    end

    always @(posedge clk) begin
        if (rst) begin
            port_valid <= 1'b0;
            credit_return <= 1'b0;
            packet_done <= 1'b0;
        end else begin
            port_valid <= port_load | (port_valid & ~(res_tready & ~port_close));
            credit_return <= accepted;
            packet_done <= accepted & res_tlast;
        end
    end

endmodule
