// Walker memories, descriptor store and issue stage cut to free outputs for the stack top proof.
module dte_sram_256x64 (
    input  wire        clk,
    input  wire        ce,
    input  wire        we,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    output wire [63:0] rdata
);

    (* anyseq *) wire [63:0] any_rdata;

    assign rdata           = any_rdata;

endmodule

module dte_walker_store (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_enable,
    input  wire         clear,
    input  wire         fill_valid,
    input  wire [7:0]   fill_index,
    input  wire [125:0] fill_raw,
    input  wire [7:0]   look_index,
    input  wire [15:0]  look_select,
    output wire         look_hit,
    output wire [2:0]   look_kind,
    output wire         look_leaf,
    output wire [1:0]   look_ltype,
    output wire [7:0]   look_child,
    output wire [23:0]  look_count,
    output wire [47:0]  look_blocklen,
    output wire [31:0]  look_offset,
    output wire [31:0]  look_extent,
    output wire         look_merged,
    input  wire [7:0]   field_index,
    output wire         field_hit,
    output wire         field_ok,
    output wire         field_leaf,
    output wire [1:0]   field_ltype,
    output wire [7:0]   field_child,
    output wire [23:0]  field_blocklen,
    output wire [31:0]  field_offset
);

    (* anyseq *) wire [151:0] any_look;
    (* anyseq *) wire [68:0]  any_field;

    assign {look_hit, look_kind, look_leaf, look_ltype, look_child, look_count, look_blocklen, look_offset,
            look_extent, look_merged} = any_look;
    assign {field_hit, field_ok, field_leaf, field_ltype, field_child, field_blocklen, field_offset} = any_field;

endmodule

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
    output wire                 end_sent,
    output wire [31:0]          elements,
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
    output wire [4*13-1:0]      iss_early_word
);

    (* anyseq *) wire                any_blk_space;
    (* anyseq *) wire                any_blk_kill;
    (* anyseq *) wire                any_end_sent;
    (* anyseq *) wire [31:0]         any_elements;
    (* anyseq *) wire                any_iss_valid;
    (* anyseq *) wire [LANES-1:0]    any_iss_lane_valid;
    (* anyseq *) wire [LANES-1:0]    any_iss_read;
    (* anyseq *) wire [LANES-1:0]    any_iss_held;
    (* anyseq *) wire [13*LANES-1:0] any_iss_word;
    (* anyseq *) wire [LANES-1:0]    any_iss_half;
    (* anyseq *) wire [LANES-1:0]    any_iss_wide;
    (* anyseq *) wire                any_iss_end;
    (* anyseq *) wire [3:0]          any_iss_status;
    (* anyseq *) wire [3:0]          any_iss_early_valid;
    (* anyseq *) wire [4*13-1:0]     any_iss_early_word;

    assign blk_space       = any_blk_space;
    assign blk_kill        = any_blk_kill;
    assign end_sent        = any_end_sent;
    assign elements        = any_elements;
    assign iss_valid       = any_iss_valid;
    assign iss_lane_valid  = any_iss_lane_valid;
    assign iss_read        = any_iss_read;
    assign iss_held        = any_iss_held;
    assign iss_word        = any_iss_word;
    assign iss_half        = any_iss_half;
    assign iss_wide        = any_iss_wide;
    assign iss_end         = any_iss_end;
    assign iss_status      = any_iss_status;
    assign iss_early_valid = any_iss_early_valid;
    assign iss_early_word  = any_iss_early_word;

endmodule
