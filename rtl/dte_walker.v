// Walks the datatype of an operation and issues its element addresses to the gather lanes.
module dte_walker #(
    parameter LANES        = 8,
    parameter RESULT_DEPTH = 24
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 test_enable,
    input  wire                 start,
    input  wire [2:0]           op,
    input  wire [1:0]           etype,
    input  wire [7:0]           root,
    input  wire [23:0]          count,
    input  wire [31:0]          base,
    input  wire                 win_req,
    input  wire                 win_we,
    input  wire                 win_disp,
    input  wire [9:0]           win_index,
    input  wire [31:0]          win_wdata,
    input  wire                 fill_drained,
    input  wire                 fill_starved,
    input  wire                 rx_report_valid,
    input  wire [6:0]           rx_report_bytes,
    input  wire                 rx_report_last,
    input  wire                 res_credit_return,
    input  wire                 res_packet_done,
    input  wire                 rx_packet_done,
    output reg                  busy,
    output reg                  done,
    output reg  [3:0]           status,
    output reg  [31:0]          elements,
    output reg                  win_ack,
    output reg  [31:0]          win_rdata,
    output reg                  rx_start,
    output wire                 iss_valid,
    output wire [LANES-1:0]     iss_lane_valid,
    output wire [LANES-1:0]     iss_read,
    output wire [LANES-1:0]     iss_held,
    output wire [13*LANES-1:0]  iss_word,
    output wire [LANES-1:0]     iss_half,
    output wire [LANES-1:0]     iss_wide,
    output wire                 iss_end,
    output wire [3:0]           iss_status,
    output wire [3:0]           iss_early_valid,
    output wire [4*13-1:0]      iss_early_word,
    output reg  [2:0]           cfg_op,
    output reg  [1:0]           cfg_etype,
    output reg                  cfg_reduce
);

    localparam DEPTH_ERROR = 4'd1;
    localparam KIND_ERROR  = 4'd4;
    localparam TYPE_ERROR  = 4'd7;

    localparam VECTOR  = 2'd0;
    localparam INDEXED = 2'd1;
    localparam STRUCT  = 2'd2;

    localparam READY = 2'd0;
    localparam BLOCK = 2'd1;
    localparam BAD   = 2'd2;
    localparam ENDED = 2'd3;

    localparam IDLE = 2'd0;
    localparam ROOT = 2'd1;
    localparam WALK = 2'd2;
    localparam STOP = 2'd3;

    localparam LEVEL_BITS = 599;
    localparam INDEX_LOW  = 130;
    localparam CHILD_LOW  = 306;
    localparam BLOCKS_LOW = 317;

    // OPERATION
    reg  [1:0]  walk_state;
    reg         end_seen;
    reg         res_done_seen;
    reg         rx_done_seen;
    reg  [3:0]  end_status;

    wire        start_reduce = (op != 3'd0) && (op != 3'd7);
    wire        start_reject = (op == 3'd4 || op == 3'd5 || op == 3'd6) && etype[1];

    wire        end_sent;
    wire [31:0] issued;

    always @(posedge clk) begin
        if (rst) begin
            busy          <= 1'b0;
            done          <= 1'b0;
            status        <= 4'd0;
            elements      <= 32'd0;
            rx_start      <= 1'b0;
            cfg_op        <= 3'd0;
            cfg_etype     <= 2'd0;
            cfg_reduce    <= 1'b0;
            end_seen      <= 1'b0;
            res_done_seen <= 1'b0;
            rx_done_seen  <= 1'b0;
            end_status    <= 4'd0;
        end else begin
            done     <= 1'b0;
            rx_start <= start && start_reduce;
            if (start) begin
                busy          <= 1'b1;
                cfg_op        <= (op == 3'd7) ? 3'd0 : op;
                cfg_etype     <= etype;
                cfg_reduce    <= start_reduce;
                end_seen      <= 1'b0;
                res_done_seen <= 1'b0;
                rx_done_seen  <= 1'b0;
            end else begin
                if (end_sent) begin
                    end_seen   <= 1'b1;
                    end_status <= iss_status;
                end
                if (res_packet_done)
                    res_done_seen <= 1'b1;
                if (rx_packet_done)
                    rx_done_seen <= 1'b1;
                if (busy && end_seen && res_done_seen && (rx_done_seen || !cfg_reduce)) begin
                    busy     <= 1'b0;
                    done     <= 1'b1;
                    status   <= end_status;
                    elements <= issued;
                end
            end
        end
    end

    // WINDOW ACCESS
    reg  [1:0]  win_step;
    reg         win_write;
    reg         win_is_disp;
    reg         win_memory;
    reg  [7:0]  win_row;
    reg         win_high;
    reg  [31:0] win_data;

    wire [63:0] desc_rdata [0:1];
    wire [63:0] disp_rdata [0:1];

    wire [63:0] win_old = win_is_disp ? disp_rdata[win_memory] : desc_rdata[win_memory];
    wire [63:0] win_new = win_high ? {win_data, win_old[31:0]} : {win_old[63:32], win_data};

    always @(posedge clk) begin
        if (rst) begin
            win_step <= 2'd0;
            win_ack  <= 1'b0;
        end else begin
            win_ack <= 1'b0;
            case (win_step)
                2'd0: if (win_req && !busy) win_step <= 2'd1;
                2'd1: win_step <= 2'd2;
                default: begin
                    win_step <= 2'd0;
                    win_ack  <= 1'b1;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (win_step == 2'd0 && win_req) begin
            win_write   <= win_we;
            win_is_disp <= win_disp;
            win_memory  <= win_disp ? win_index[0] : win_index[1];
            win_row     <= win_index[9:2];
            win_high    <= win_disp ? win_index[1] : win_index[0];
            win_data    <= win_wdata;
        end
        if (win_step == 2'd2 && !win_write)
            win_rdata <= win_high ? win_old[63:32] : win_old[31:0];
    end

    wire win_read_cycle  = (win_step == 2'd1);
    wire win_write_cycle = (win_step == 2'd2) && win_write;

    // DESCRIPTOR FETCH
    reg  [2:0]  fetch_step;
    reg  [7:0]  fetch_index;
    wire        fetching = (fetch_step != 3'd0);

    wire        look_hit;
    wire [2:0]  look_kind;
    wire        look_leaf;
    wire [1:0]  look_ltype;
    wire [7:0]  look_child;
    wire [23:0] look_count;
    wire [47:0] look_blocklen;
    wire [31:0] look_offset;
    wire [31:0] look_extent;
    wire        look_merged;
    reg  [7:0]  look_index;

    wire [7:0]  field_index;
    wire        field_fetch;
    wire        field_hit;
    wire        field_ok;
    wire        field_look_leaf;
    wire [1:0]  field_look_ltype;
    wire [7:0]  field_look_child;
    wire [23:0] field_look_blocklen;
    wire [31:0] field_look_offset;

    // MEMORIES
    wire [1:0]  pf_read;
    wire [7:0]  pf_row [0:1];

    genvar m;
    generate
        for (m = 0; m < 2; m = m + 1) begin : g_memory
            wire desc_win = !win_is_disp && (win_memory == m);
            wire disp_win = win_is_disp && (win_memory == m);

            dte_sram_256x64 u_descriptor (
                .clk   (clk),
                .ce    (((win_read_cycle || win_write_cycle) && desc_win) || fetch_step == 3'd1),
                .we    (win_write_cycle && desc_win),
                .addr  (busy ? fetch_index : win_row),
                .wdata (win_new),
                .rdata (desc_rdata[m])
            );

            dte_sram_256x64 u_displacement (
                .clk   (clk),
                .ce    (((win_read_cycle || win_write_cycle) && disp_win) || pf_read[m]),
                .we    (win_write_cycle && disp_win),
                .addr  (busy ? pf_row[m] : win_row),
                .wdata (win_new),
                .rdata (disp_rdata[m])
            );
        end
    endgenerate

    dte_walker_store u_store (
        .clk            (clk),
        .rst            (rst),
        .test_enable    (test_enable),
        .clear          (start),
        .fill_valid     (fetch_step == 3'd2),
        .fill_index     (fetch_index),
        .fill_raw       ({desc_rdata[1], desc_rdata[0][63:8], desc_rdata[0][5:0]}),
        .look_index     (look_index),
        .look_select    (w_child_select),
        .look_hit       (look_hit),
        .look_kind      (look_kind),
        .look_leaf      (look_leaf),
        .look_ltype     (look_ltype),
        .look_child     (look_child),
        .look_count     (look_count),
        .look_blocklen  (look_blocklen),
        .look_offset    (look_offset),
        .look_extent    (look_extent),
        .look_merged    (look_merged),
        .field_index    (field_index),
        .field_hit      (field_hit),
        .field_ok       (field_ok),
        .field_leaf     (field_look_leaf),
        .field_ltype    (field_look_ltype),
        .field_child    (field_look_child),
        .field_blocklen (field_look_blocklen),
        .field_offset   (field_look_offset)
    );

    // WORKING LEVEL
    reg  [1:0]  w_kind;
    reg  [23:0] w_last;
    reg  [31:0] w_offset;
    reg  [31:0] w_extent;
    reg  [47:0] w_blocklen;
    reg         w_blocklen_one;
    reg         w_blocklen_zero;
    reg         w_leaf;
    reg  [1:0]  w_ltype;
    reg  [7:0]  w_child;
    reg  [15:0] w_child_select; // one-hot of w_child[3:0]
    reg  [23:0] w_reps;
    reg  [63:0] w_base;
    reg  [63:0] w_instance;
    reg  [23:0] w_index;
    reg  [63:0] w_block;
    reg  [63:0] w_next;
    reg  [1:0]  w_phase;
    reg  [23:0] w_groups;     // groups left after this one
    reg  [23:0] w_group_reps; // instances of a group, less one
    reg  [31:0] w_stride;     // from one group to the next
    reg  [63:0] w_group;      // start of the next group
    reg  [3:0]  depth;

    // HIGH HALVES
    // Every sum of a 64-bit address and a 32-bit offset adds only its low half. The high half is the address's
    // own, one more or one less, chosen by the carry and the offset's sign.
    function [31:0] high_half;
        input        sign;
        input        carry;
        input [31:0] top;
        input [31:0] up;
        input [31:0] down;
        high_half = sign ? (carry ? top : down) : (carry ? up : top);
    endfunction

    wire [31:0]            next_top       = w_next[63:32];
    (* keep *) wire [31:0] next_top_up    = next_top + 32'd1;
    (* keep *) wire [31:0] next_top_down  = next_top - 32'd1;
    wire [31:0]            base_top       = w_base[63:32];
    (* keep *) wire [31:0] base_top_up    = base_top + 32'd1;
    (* keep *) wire [31:0] base_top_down  = base_top - 32'd1;
    wire [31:0]            inst_top       = w_instance[63:32];
    (* keep *) wire [31:0] inst_top_up    = inst_top + 32'd1;
    (* keep *) wire [31:0] inst_top_down  = inst_top - 32'd1;
    wire [31:0]            group_top      = w_group[63:32];
    (* keep *) wire [31:0] group_top_up   = group_top + 32'd1;
    (* keep *) wire [31:0] group_top_down = group_top - 32'd1;

    // ADVANCE TO THE NEXT BLOCK OR INSTANCE
    // A vector with a derived child hands every block left in its instance to the child it pushes, and is saved at
    // the end of the instance. With block length 1 and a non-negative stride the child takes the stride as its
    // extent. Otherwise the child runs one group of instances for each block, unless it is a vector child that is
    // entered past its first block.
    wire        block_last   = (w_index == w_last);
    wire        fold         = (w_kind == VECTOR) && !w_leaf && w_blocklen_one && !w_offset[31];
    wire        group_level  = (w_kind == VECTOR) && !w_leaf && !fold && !w_blocklen_zero;
    wire        group;
    wire        block_end    = block_last || fold || group;

    // Each sum is kept as a net of its own and selected afterwards, so the walk step's decisions run beside the
    // adders. Left free, synthesis shares one adder under those selects and puts them in front of it.
    (* keep *) wire [32:0] stride_next_low  = {1'b0, w_next[31:0]} + {1'b0, w_offset};
    (* keep *) wire [32:0] stride_first_low = {1'b0, w_instance[31:0]} + {1'b0, w_offset};
    (* keep *) wire [32:0] extent_low       = {1'b0, w_instance[31:0]} + {1'b0, w_extent};
    (* keep *) wire [32:0] group_low        = {1'b0, w_group[31:0]} + {1'b0, w_stride};

    wire [63:0] stride_next  = {high_half(w_offset[31], stride_next_low[32], next_top, next_top_up, next_top_down),
                                stride_next_low[31:0]};
    wire [63:0] stride_first = {high_half(w_offset[31], stride_first_low[32], inst_top, inst_top_up, inst_top_down),
                                stride_first_low[31:0]};
    wire [63:0] next_extent  = {high_half(1'b0, extent_low[32], inst_top, inst_top_up, inst_top_down),
                                extent_low[31:0]};
    wire [63:0] group_next   = {high_half(w_stride[31], group_low[32], group_top, group_top_up, group_top_down),
                                group_low[31:0]};
    wire [63:0] next_stride  = block_end ? stride_first : stride_next;

    // The instance after this one opens the next group when the repeats of this group have run out.
    wire        group_more   = (w_groups != 24'd0);
    wire        group_turn   = (w_reps == 24'd0) && group_more;
    wire        next_last    = group_turn ? (w_group_reps == 24'd0) : (w_reps == 24'd1);
    wire        next_more    = group_turn ? (w_groups != 24'd1) : group_more;

    wire        indexed_leaf = (w_kind == INDEXED) && w_leaf;
    wire        level_done   = block_last && (w_reps == 24'd0) && !group_more;
    wire        disp_need    = indexed_leaf && !level_done;
    wire        disp_ready;
    wire [31:0] disp_head;
    wire        field_need   = (w_kind == STRUCT) && !level_done;
    wire        field_ready;
    wire        field_bad;
    wire        field_leaf;
    wire [1:0]  field_ltype;
    wire [7:0]  field_child;
    wire [23:0] field_blocklen;
    wire [31:0] field_offset;
    wire [1:0]  field_phase  = field_bad ? BAD : READY;

    // BLOCK SUMS
    // The displacement and the field offset each have their own sums, so the level's kind selects after them.
    (* keep *) wire [32:0] disp_low        = {1'b0, w_base[31:0]} + {1'b0, disp_head};
    (* keep *) wire [32:0] field_low       = {1'b0, w_base[31:0]} + {1'b0, field_offset};
    (* keep *) wire [32:0] disp_first_low  = {1'b0, w_instance[31:0]} + {1'b0, disp_head};
    (* keep *) wire [32:0] field_first_low = {1'b0, w_instance[31:0]} + {1'b0, field_offset};

    wire [31:0] disp_high        = high_half(disp_head[31], disp_low[32], base_top, base_top_up, base_top_down);
    wire [31:0] field_high       = high_half(field_offset[31], field_low[32], base_top, base_top_up, base_top_down);
    wire [31:0] disp_first_high  = high_half(disp_head[31], disp_first_low[32], inst_top, inst_top_up, inst_top_down);
    wire [31:0] field_first_high = high_half(field_offset[31], field_first_low[32], inst_top, inst_top_up,
                                             inst_top_down);

    wire        kind_indexed = (w_kind == INDEXED);
    wire [63:0] block_addr   = kind_indexed ? {disp_high, disp_low[31:0]} : {field_high, field_low[31:0]};
    wire [63:0] jump_first   = kind_indexed ? {disp_first_high, disp_first_low[31:0]} :
                                              {field_first_high, field_first_low[31:0]};
    wire [63:0] jump_next    = block_last ? jump_first : block_addr;

    reg  [47:0] a_blocklen;
    reg         a_leaf;
    reg  [1:0]  a_ltype;
    reg  [7:0]  a_child;
    reg  [23:0] a_reps;
    reg  [63:0] a_base;
    reg  [63:0] a_instance;
    reg  [23:0] a_index;
    reg  [63:0] a_block;
    reg  [63:0] a_next;
    reg  [1:0]  a_phase;
    reg  [23:0] a_groups;
    reg  [63:0] a_group;

    always @* begin
        a_blocklen = w_blocklen;
        a_leaf     = w_leaf;
        a_ltype    = w_ltype;
        a_child    = w_child;
        a_reps     = w_reps;
        a_base     = w_base;
        a_instance = w_instance;
        a_index    = w_index + 24'd1;
        a_block    = w_next;
        a_next     = next_stride;
        a_phase    = (w_kind == VECTOR || indexed_leaf) ? READY : BLOCK;
        a_groups   = w_groups;
        a_group    = w_group;
        if (w_kind == STRUCT) begin
            a_blocklen = {24'd0, field_blocklen};
            a_leaf     = field_leaf;
            a_ltype    = field_ltype;
            a_child    = field_child;
            a_phase    = field_ready ? field_phase : BLOCK;
        end
        if (block_end) begin
            a_index = 24'd0;
            if (w_reps != 24'd0 || group_more) begin
                a_reps     = w_reps - 24'd1;
                a_base     = w_instance;
                a_instance = next_extent;
                a_block    = w_instance;
                if (group_turn) begin
                    a_reps   = w_group_reps;
                    a_groups = w_groups - 24'd1;
                    a_group  = group_next;
                end
                if (next_last && next_more)
                    a_instance = group_turn ? group_next : w_group;
            end else begin
                a_phase = ENDED;
            end
        end
        if (w_kind != VECTOR)
            a_block = jump_next;
    end

    wire [LEVEL_BITS-1:0] advanced = {a_groups, w_group_reps, w_stride, a_group, w_kind, w_last, w_offset, w_extent,
                                      a_blocklen, a_leaf, a_ltype, a_child, a_reps, a_base, a_instance, a_index,
                                      a_block, a_next, a_phase};

    // LOAD A NEW LEVEL
    // At start the working level becomes a leaf vector whose one block of COUNT children is the root, so the root is
    // loaded through the same adders as a pushed child and no operation register sits in front of them.
    wire [LEVEL_BITS-1:0] root_holder = {24'd0, 24'd0, 32'd0, 64'd0, VECTOR, 24'd0, 32'd0, 32'd0, 24'd0, count, 1'b1,
                                         2'd0, root, 24'd0, 64'd0, 64'd0, 24'd0, {{32{base[31]}}, base}, 64'd0, READY};
    wire [31:0] fold_extent = fold ? w_offset : look_extent;

    // A level that hands its blocks to its child ends its instance at every step, so its index is always 0 and the
    // blocks left after the current one are its last index.
    wire [23:0] fold_left   = w_last;
    wire [63:0] load_base   = w_block;

    // LOAD SUMS
    // The offset and extent come late from the store lookup, so each sum adds only the low half after it. The high
    // half is formed ahead from the block address for every carry and sign, and selected.
    wire [31:0]            base_high      = w_block[63:32];
    (* keep *) wire [31:0] base_high_up   = base_high + 32'd1;
    (* keep *) wire [31:0] base_high_two  = base_high + 32'd2;
    (* keep *) wire [31:0] base_high_down = base_high - 32'd1;
    (* keep *) wire [32:0] next_low       = {1'b0, w_block[31:0]} + {1'b0, look_offset};
    (* keep *) wire [32:0] next_low_two   = {1'b0, w_block[31:0]} + {1'b0, look_offset[30:0], 1'b0};
    (* keep *) wire [32:0] inst_low       = {1'b0, w_block[31:0]} + {1'b0, fold_extent};
    (* keep *) wire [32:0] inst_low_two   = {1'b0, w_block[31:0]} + {1'b0, fold_extent[30:0], 1'b0};

    wire [31:0] next_high     = look_offset[31] ? (next_low[32] ? base_high : base_high_down) :
                                                  (next_low[32] ? base_high_up : base_high);
    wire [31:0] next_high_two = look_offset[31] ? (next_low_two[32] ? base_high : base_high_down) :
                                                  (next_low_two[32] ? base_high_up : base_high);
    wire [31:0] inst_high     = inst_low[32] ? base_high_up : base_high;
    wire [31:0] inst_high_two = fold_extent[31] ? (inst_low_two[32] ? base_high_two : base_high_up) :
                                                  (inst_low_two[32] ? base_high_up : base_high);
    wire [23:0] load_reps   = fold ? fold_left : w_blocklen[23:0] - 24'd1;
    wire [1:0]  load_kind   = (look_kind == 3'd2) ? INDEXED : ((look_kind == 3'd3) ? STRUCT : VECTOR);
    wire        load_empty  = (look_count == 24'd0);
    wire [23:0] load_last   = look_merged ? 24'd0 : look_count - 24'd1;
    wire [63:0] load_next   = {next_high, next_low[31:0]};
    wire [63:0] load_inst   = {inst_high, inst_low[31:0]};
    wire [23:0] load_groups = group ? fold_left : 24'd0;
    wire        load_single = group && w_blocklen_one && !block_last;
    wire [63:0] load_second = load_single ? w_next : load_inst;
    wire [1:0]  load_phase  = load_empty ? ENDED : ((load_kind == VECTOR) ? READY : BLOCK);
    wire        kind_bad    = (look_kind == 3'd0) || (look_kind > 3'd3);

    // A grouped child of block length 1 has a negative stride, so its next instance opens the next group.
    wire [LEVEL_BITS-1:0] loaded = {load_groups, load_reps, w_offset, w_next, load_kind, load_last, look_offset,
                                    fold_extent, look_blocklen, look_leaf, look_ltype, look_child, load_reps, load_base,
                                    load_second, 24'd0, load_base, load_next, load_phase};

    // ENTER A VECTOR CHILD PAST ITS FIRST BLOCK
    // A vector child with a leaf child gives its first block in the push cycle. A child of one block and one instance
    // is then finished, so it is not pushed at all.
    wire        fuse           = (look_kind == 3'd1) && look_leaf && !load_empty && (look_blocklen != 48'd0) &&
                                 !(cfg_reduce && look_ltype != cfg_etype);
    wire        child_last     = look_merged || (look_count == 24'd1);
    wire        child_more     = !child_last || (fold ? !block_last : (w_blocklen[23:0] != 24'd1));
    wire [63:0] load_next_two  = {next_high_two, next_low_two[31:0]};
    wire [63:0] load_inst_two  = {inst_high_two, inst_low_two[31:0]};
    wire [23:0] load_reps_less = fold ? fold_left - 24'd1 : w_blocklen[23:0] - 24'd2;

    assign group = group_level && !fuse;

    wire [LEVEL_BITS-1:0] entered = child_last ?
        {24'd0, load_reps, w_offset, w_next, VECTOR, load_last, look_offset, fold_extent, look_blocklen, look_leaf,
         look_ltype, look_child, load_reps_less, load_inst, load_inst_two, 24'd0, load_inst, load_next_two, READY} :
        {24'd0, load_reps, w_offset, w_next, VECTOR, load_last, look_offset, fold_extent, look_blocklen, look_leaf,
         look_ltype, look_child, load_reps, load_base, load_inst, 24'd1, load_next, load_next_two, READY};

    // STACK
    // Each saved level keeps the stack position of the next level below it that has not ended, so a pop skips every
    // ended level at once.
    reg  [2:0]            top_index;
    reg                   top_live;
    wire [LEVEL_BITS-1:0] stack_level [0:7];
    wire [2:0]            stack_target [0:7];
    wire                  stack_live [0:7];
    wire [55:0]           stack_field [0:7];
    wire [9:0]            stack_entry [0:7];
    wire [LEVEL_BITS-1:0] stack_top = stack_level[top_index];

    // The stack top never reaches position 7, which repeats position 6 so that every index reads a defined level.
    assign stack_level[7]  = stack_level[6];
    assign stack_target[7] = stack_target[6];
    assign stack_live[7]   = stack_live[6];
    assign stack_field[7]  = stack_field[6];
    assign stack_entry[7]  = stack_entry[6];

    // NEXT FIELD OF A SAVED LEVEL
    // A push also saves the lookup index of the level's next field and the two field indexes after the one it
    // holds, formed beside the advance, so that the field prefetch of a pop starts at the stack select.
    wire [23:0] index_two   = w_index + 24'd2;
    wire [23:0] index_three = w_index + 24'd3;
    wire        last_zero   = (w_last == 24'd0);
    wire        last_one    = (w_last == 24'd1);
    wire        up_last     = (w_index + 24'd1 == w_last);
    wire        two_last    = (index_two == w_last);
    wire [23:0] end_next    = last_zero ? 24'd0 : 24'd1;
    wire [23:0] end_after   = (last_zero || last_one) ? 24'd0 : 24'd2;
    wire [23:0] mid_next    = up_last ? 24'd0 : index_two;
    wire [23:0] mid_after   = up_last ? end_next : (two_last ? 24'd0 : index_three);
    wire [7:0]  end_look    = w_offset[7:0] + end_next[7:0];
    wire [7:0]  mid_look    = w_offset[7:0] + mid_next[7:0];
    wire [55:0] field_ahead = block_end ? {end_look, end_next, end_after} : {mid_look, mid_next, mid_after};

    // NEXT DISPLACEMENT OF A SAVED LEVEL
    // A push also saves the displacement entry of the level's next block, so that the displacement prefetch of a
    // pop starts at the stack select.
    wire [9:0]  entry_ahead = block_end ? w_offset[9:0] : w_offset[9:0] + w_index[9:0] + 10'd1;

    // WALK STEP
    reg                   w_load;
    reg  [LEVEL_BITS-1:0] w_value;
    reg                   push;
    reg                   pop;
    reg                   emit;
    reg  [63:0]           emit_addr;
    reg  [47:0]           emit_count;
    reg                   emit_wide;
    reg                   emit_last;
    reg  [3:0]            emit_status;
    reg                   fetch_start;
    reg                   walk_stop;
    reg                   walk_run;
    reg                   disp_take;
    reg                   field_take;

    wire blk_space;
    wire blk_kill;
    wire step       = !fetching && blk_space;
    wire head_ready = (w_kind == INDEXED) ? disp_ready : field_ready;
    wire head_wait  = !head_ready && ((w_phase == BLOCK) || (w_phase == READY && disp_need));

    // A struct field that pushes its child needs the next field, which the saved level holds. Any other field step
    // goes on without it, and the level then takes the next field as a newly loaded struct does. A single-block
    // child that hits is so written before the next field's fill can evict it from a shared store slot.
    wire field_wait = field_need && !field_ready && !(look_hit && fuse && !child_more);

    always @* begin
        w_load      = 1'b0;
        w_value     = advanced;
        push        = 1'b0;
        pop         = 1'b0;
        emit        = 1'b0;
        emit_addr   = w_block;
        emit_count  = w_blocklen;
        emit_wide   = w_ltype[0];
        emit_last   = 1'b0;
        emit_status = 4'd0;
        fetch_start = 1'b0;
        walk_stop   = 1'b0;
        walk_run    = 1'b0;
        disp_take   = 1'b0;
        field_take  = 1'b0;
        look_index  = w_child;

        if (walk_state == ROOT) begin
            if (step) begin
                if (!look_hit) begin
                    fetch_start = 1'b1;
                end else if (kind_bad) begin
                    emit        = 1'b1;
                    emit_last   = 1'b1;
                    emit_status = KIND_ERROR;
                    walk_stop   = 1'b1;
                end else begin
                    w_load   = 1'b1;
                    w_value  = loaded;
                    walk_run = 1'b1;
                end
            end
        end else if (walk_state == WALK && step && !head_wait) begin
            case (w_phase)
                ENDED: begin
                    if (!top_live) begin
                        emit      = 1'b1;
                        emit_last = 1'b1;
                        walk_stop = 1'b1;
                    end else begin
                        pop = 1'b1;
                    end
                end
                BLOCK: begin
                    w_load = 1'b1;
                    if (w_kind == INDEXED) begin
                        disp_take = 1'b1;
                        w_value   = {w_groups, w_group_reps, w_stride, w_group, w_kind, w_last, w_offset, w_extent,
                                     w_blocklen, w_leaf, w_ltype, w_child, w_reps, w_base, w_instance, w_index,
                                     block_addr, w_next, READY};
                    end else begin
                        field_take = 1'b1;
                        w_value    = {w_groups, w_group_reps, w_stride, w_group, w_kind, w_last, w_offset, w_extent,
                                      24'd0, field_blocklen, field_leaf, field_ltype, field_child, w_reps, w_base,
                                      w_instance, w_index, block_addr, w_next, field_phase};
                    end
                end
                BAD: begin
                    emit        = 1'b1;
                    emit_last   = 1'b1;
                    emit_status = KIND_ERROR;
                    walk_stop   = 1'b1;
                end
                default: begin
                    if (w_blocklen_zero) begin
                        disp_take  = disp_need;
                        field_take = field_need;
                        w_load     = 1'b1;
                        pop        = (a_phase == ENDED) && top_live;
                    end else if (w_leaf) begin
                        if (cfg_reduce && w_ltype != cfg_etype) begin
                            emit        = 1'b1;
                            emit_last   = 1'b1;
                            emit_status = TYPE_ERROR;
                            walk_stop   = 1'b1;
                        end else begin
                            emit       = 1'b1;
                            disp_take  = disp_need;
                            field_take = field_need;
                            w_load     = 1'b1;
                            pop        = (a_phase == ENDED) && top_live;
                        end
                    end else if (field_wait) begin
                        // hold for the next field
                    end else if (depth == 4'd8) begin
                        emit        = 1'b1;
                        emit_last   = 1'b1;
                        emit_status = DEPTH_ERROR;
                        walk_stop   = 1'b1;
                    end else if (!look_hit) begin
                        fetch_start = 1'b1;
                    end else if (kind_bad || look_kind == 3'd4) begin
                        emit        = 1'b1;
                        emit_last   = 1'b1;
                        emit_status = KIND_ERROR;
                        walk_stop   = 1'b1;
                    end else if (!fuse) begin
                        push       = 1'b1;
                        field_take = field_need;
                        w_load     = 1'b1;
                        w_value    = loaded;
                    end else begin
                        emit       = 1'b1;
                        emit_count = look_blocklen;
                        emit_wide  = look_ltype[0];
                        field_take = field_need;
                        w_load     = 1'b1;
                        if (child_more) begin
                            push    = 1'b1;
                            w_value = entered;
                        end else begin
                            pop = (a_phase == ENDED) && top_live;
                        end
                    end
                end
            endcase
        end

        if (pop) begin
            w_load  = 1'b1;
            w_value = stack_top;
        end

        if (start) begin
            w_load  = 1'b1;
            w_value = root_holder;
        end
    end

    // An empty root or a rejected start ends at once through the block queue, so the end marker keeps its order.
    wire start_end = start && (start_reject || count == 24'd0);

    always @(posedge clk) begin
        if (rst) begin
            walk_state <= IDLE;
            depth      <= 4'd1;
            top_index  <= 3'd0;
            top_live   <= 1'b0;
            fetch_step <= 3'd0;
        end else begin
            if (fetch_start || field_fetch)
                fetch_step <= 3'd1;
            else if (fetch_step == 3'd4)
                fetch_step <= 3'd0;
            else if (fetching)
                fetch_step <= fetch_step + 3'd1;

            if (start) begin
                walk_state <= start_end ? STOP : ROOT;
                depth      <= 4'd1;
                top_index  <= 3'd0;
                top_live   <= 1'b0;
            end else if (blk_kill || walk_stop) begin
                walk_state <= STOP;
            end else begin
                if (walk_run)
                    walk_state <= WALK;
                if (push) begin
                    depth <= depth + 4'd1;
                    if (a_phase != ENDED) begin
                        top_index <= depth[2:0] - 3'd1;
                        top_live  <= 1'b1;
                    end
                end else if (pop) begin
                    depth     <= {1'b0, top_index} + 4'd1;
                    top_index <= stack_target[top_index];
                    top_live  <= stack_live[top_index];
                end
            end
        end
    end

    always @(posedge clk) begin
        if (fetch_start)
            fetch_index <= look_index;
        else if (field_fetch)
            fetch_index <= field_index;
    end

    // FIELD PREFETCH
    // The lookup turns to the level on the stack while the working level can end in this cycle.
    wire        level_change = push || pop || walk_run;
    wire        pop_ahead = (walk_state == WALK) && top_live && ((w_phase == ENDED) || (w_phase == READY && level_done));

    dte_walker_fields u_fields (
        .clk           (clk),
        .rst           (rst),
        .flush         (start || level_change),
        .enable        (walk_state == WALK && w_kind == STRUCT && w_phase != ENDED),
        .restart       (pop_ahead),
        .restart_load  (pop),
        .first         (w_offset[7:0]),
        .last          (w_last),
        .top_look      (stack_field[top_index][55:48]),
        .top_next      (stack_field[top_index][47:24]),
        .top_after     (stack_field[top_index][23:0]),
        .look_index    (field_index),
        .look_hit      (field_hit),
        .look_ok       (field_ok),
        .look_leaf     (field_look_leaf),
        .look_ltype    (field_look_ltype),
        .look_child    (field_look_child),
        .look_blocklen (field_look_blocklen),
        .look_offset   (field_look_offset),
        .fetch_busy    (fetching || fetch_start),
        .fetch         (field_fetch),
        .take          (field_take),
        .ready         (field_ready),
        .head_bad      (field_bad),
        .head_leaf     (field_leaf),
        .head_ltype    (field_ltype),
        .head_child    (field_child),
        .head_blocklen (field_blocklen),
        .head_offset   (field_offset)
    );

    // DISPLACEMENT PREFETCH
    // An indexed working level reads its displacements ahead, up to two a cycle, one from each memory, and restarts
    // whenever another level is loaded.
    wire [9:0]  restart_entry = pop ? stack_entry[top_index] : look_offset[9:0];
    wire [23:0] restart_index = pop ? stack_top[INDEX_LOW +: 24] : 24'd0;

    dte_walker_prefetch u_prefetch (
        .clk           (clk),
        .rst           (rst),
        .flush         (start || level_change),
        .enable        (walk_state == WALK && w_kind == INDEXED),
        .restart_entry (restart_entry),
        .restart_index (restart_index),
        .first         (w_offset[9:0]),
        .last          (w_last),
        .read          (pf_read),
        .row_even      (pf_row[0]),
        .row_odd       (pf_row[1]),
        .rdata_even    (disp_rdata[0]),
        .rdata_odd     (disp_rdata[1]),
        .take          (disp_take),
        .ready         (disp_ready),
        .head          (disp_head)
    );

    // LEVEL REGISTERS
    wire w_clk;

    dte_clock_gate u_working_gate (
        .clk         (clk),
        .enable      (w_load | rst),
        .test_enable (test_enable),
        .gated_clk   (w_clk)
    );

    // The store lookup of the child is selected by a one-hot copy of its low index bits, and the block length is
    // compared with 0 and 1, as the level loads, so the decode and the compares stay off the walk step.
    always @(posedge w_clk) begin
        {w_groups, w_group_reps, w_stride, w_group, w_kind, w_last, w_offset, w_extent, w_blocklen, w_leaf, w_ltype,
         w_child, w_reps, w_base, w_instance, w_index, w_block, w_next, w_phase} <= w_value;
        w_child_select  <= 16'd1 << w_value[CHILD_LOW +: 4];
        w_blocklen_one  <= (w_value[BLOCKS_LOW +: 48] == 48'd1);
        w_blocklen_zero <= (w_value[BLOCKS_LOW +: 48] == 48'd0);
    end

    genvar level;
    generate
        for (level = 0; level < 7; level = level + 1) begin : g_level
            wire                  save = push && (depth == level + 1);
            wire                  gated_clk;
            reg  [LEVEL_BITS-1:0] saved;
            reg  [2:0]            saved_target;
            reg                   saved_live;
            reg  [55:0]           saved_field;
            reg  [9:0]            saved_entry;

            dte_clock_gate u_gate (
                .clk         (clk),
                .enable      (save | rst),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                saved        <= advanced;
                saved_target <= top_index;
                saved_live   <= top_live;
                saved_field  <= field_ahead;
                saved_entry  <= entry_ahead;
            end

            assign stack_level[level]  = saved;
            assign stack_target[level] = saved_target;
            assign stack_live[level]   = saved_live;
            assign stack_field[level]  = saved_field;
            assign stack_entry[level]  = saved_entry;
        end
    endgenerate

    // BLOCK OUTPUT
    reg         b_valid;
    reg  [63:0] b_addr;
    reg  [47:0] b_count;
    reg         b_wide;
    reg         b_last;
    reg  [3:0]  b_status;

    always @(posedge clk) begin
        if (rst)
            b_valid <= 1'b0;
        else
            b_valid <= start_end || (emit && !start && !blk_kill);
    end

    always @(posedge clk) begin
        if (start) begin
            b_count  <= 48'd0;
            b_last   <= 1'b1;
            b_status <= start_reject ? TYPE_ERROR : 4'd0;
        end else begin
            b_addr   <= emit_addr;
            b_count  <= emit_last ? 48'd0 : emit_count;
            b_wide   <= emit_wide;
            b_last   <= emit_last;
            b_status <= emit_status;
        end
    end

    dte_walker_issue #(
        .LANES        (LANES),
        .RESULT_DEPTH (RESULT_DEPTH)
    ) u_issue (
        .clk               (clk),
        .rst               (rst),
        .test_enable       (test_enable),
        .start             (start),
        .reduce            (cfg_reduce),
        .blk_valid         (b_valid),
        .blk_addr          (b_addr),
        .blk_count         (b_count),
        .blk_wide          (b_wide),
        .blk_last          (b_last),
        .blk_status        (b_status),
        .blk_space         (blk_space),
        .blk_kill          (blk_kill),
        .fill_drained      (fill_drained),
        .fill_starved      (fill_starved),
        .rx_start          (rx_start),
        .rx_report_valid   (rx_report_valid),
        .rx_report_bytes   (rx_report_bytes),
        .rx_report_last    (rx_report_last),
        .res_credit_return (res_credit_return),
        .end_sent          (end_sent),
        .elements          (issued),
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
        .iss_early_word    (iss_early_word)
    );

endmodule
