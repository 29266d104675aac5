// Looks up the field entries of the struct working level ahead of the walk step.
module dte_walker_fields (
    input  wire         clk,
    input  wire         rst,
    input  wire         flush,
    input  wire         enable,
    input  wire         restart,
    input  wire         restart_load,
    input  wire [7:0]   first,
    input  wire [23:0]  last,
    input  wire [7:0]   top_look,
    input  wire [23:0]  top_next,
    input  wire [23:0]  top_after,
    output wire [7:0]   look_index,
    input  wire         look_hit,
    input  wire         look_ok,
    input  wire         look_leaf,
    input  wire [1:0]   look_ltype,
    input  wire [7:0]   look_child,
    input  wire [23:0]  look_blocklen,
    input  wire [31:0]  look_offset,
    input  wire         fetch_busy,
    output wire         fetch,
    input  wire         take,
    output wire         ready,
    output wire         head_bad,
    output wire         head_leaf,
    output wire [1:0]   head_ltype,
    output wire [7:0]   head_child,
    output wire [23:0]  head_blocklen,
    output wire [31:0]  head_offset
);

    localparam FIELD_BITS = 68;

    // NEXT FIELD
    reg  [23:0] index;

    wire [23:0] next_index = (index == last) ? 24'd0 : index + 24'd1;

    // A level that is about to end is replaced by the one on the stack, so the lookup serves that level instead
    // and its next field is queued in the same cycle as the pop. The stack holds that field's lookup index.
    assign look_index = restart ? top_look : first + index[7:0];

    // QUEUE
    reg  [FIELD_BITS-1:0] queue [0:1];
    reg  [1:0]            count;
    reg                   read_pointer;
    reg                   write_pointer;

    wire [FIELD_BITS-1:0] found = {!look_ok, look_leaf, look_ltype, look_child, look_blocklen, look_offset};

    wire room = (count != 2'd2);
    wire seek = enable && !restart && room;
    wire push = seek && look_hit;
    wire pop  = take && (count != 2'd0);

    assign fetch = seek && !look_hit && !fetch_busy && !flush;
    assign ready = (count != 2'd0);
    assign {head_bad, head_leaf, head_ltype, head_child, head_blocklen, head_offset} = queue[read_pointer];

    always @(posedge clk) begin
        if (rst) begin
            count         <= 2'd0;
            read_pointer  <= 1'b0;
            write_pointer <= 1'b0;
        end else if (flush) begin
            count         <= {1'b0, restart_load && look_hit};
            read_pointer  <= 1'b0;
            write_pointer <= restart_load && look_hit;
        end else begin
            count         <= count + {1'b0, push} - {1'b0, pop};
            read_pointer  <= read_pointer ^ pop;
            write_pointer <= write_pointer ^ push;
        end
    end

    always @(posedge clk) begin
        if (flush) begin
            if (restart_load)
                index <= look_hit ? top_after : top_next;
            else
                index <= 24'd0;
        end else if (push) begin
            index <= next_index;
        end
    end

    always @(posedge clk) begin
        if (flush)
            queue[0] <= found;
        else if (push)
            queue[write_pointer] <= found;
    end

endmodule
