// Taniwha-DTE datatype pack-and-reduce engine.
module taniwha_dte #(
    parameter LANES        = 8,
    parameter RESULT_DEPTH = 24
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         mgmt_clk,
    input  wire         mgmt_rst_n,

    input  wire [511:0] rx_tdata,
    input  wire [63:0]  rx_tkeep,
    input  wire         rx_tlast,
    input  wire         rx_tvalid,
    output wire         rx_tready,

    output wire [511:0] res_tdata,
    output wire [63:0]  res_tkeep,
    output wire         res_tlast,
    output wire         res_tvalid,
    input  wire         res_tready,

    input  wire [511:0] fill_tdata,
    input  wire [63:0]  fill_tkeep,
    input  wire         fill_tlast,
    input  wire         fill_tvalid,
    output wire         fill_tready,

    input  wire         reg_req,
    input  wire         reg_we,
    input  wire [11:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire [31:0]  reg_rdata,
    output wire         reg_ack,
    output wire         reg_irq,

    // Chains are stitched in the layout, so the RTL leaves scan_en and
    // scan_in unread and drives scan_out low.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out
);

    // RESETS
    wire core_port_close;
    wire core_rst;
    wire mgmt_port_close;
    wire mgmt_rst;

    dte_reset_sync u_core_reset (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .scan_mode  (scan_mode),
        .port_close (core_port_close),
        .rst        (core_rst)
    );

    dte_reset_sync u_mgmt_reset (
        .clk        (mgmt_clk),
        .rst_n      (mgmt_rst_n),
        .scan_mode  (scan_mode),
        .port_close (mgmt_port_close),
        .rst        (mgmt_rst)
    );

    // Reset tree, one register beside each unit
    reg walker_rst;
    reg stage_buffer_rst;
    reg crossbar_rst;
    reg rx_aligner_rst;
    reg packer_rst;
    reg end_pipe_rst;
    reg result_buffer_rst;
    reg fill_rst;
    reg regs_rst;
    reg bridge_core_rst;
    reg bridge_mgmt_rst;

    always @(posedge core_clk) begin
        walker_rst <= core_rst;
        stage_buffer_rst <= core_rst;
        crossbar_rst <= core_rst;
        rx_aligner_rst <= core_rst;
        packer_rst <= core_rst;
        end_pipe_rst <= core_rst;
        result_buffer_rst <= core_rst;
        fill_rst <= core_rst;
        regs_rst <= core_rst;
        bridge_core_rst <= core_rst;
    end

    always @(posedge mgmt_clk) begin
        bridge_mgmt_rst <= mgmt_rst;
    end

    // REGISTER PORT
    wire        acc_req;
    wire        acc_we;
    wire [11:0] acc_addr;
    wire [31:0] acc_wdata;
    wire        acc_done;
    wire [31:0] acc_rdata;
    wire        irq_level;

    dte_reg_bridge u_bridge (
        .mgmt_clk        (mgmt_clk),
        .mgmt_rst        (bridge_mgmt_rst),
        .mgmt_port_close (mgmt_port_close),
        .reg_req         (reg_req),
        .reg_we          (reg_we),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_rdata       (reg_rdata),
        .reg_ack         (reg_ack),
        .reg_irq         (reg_irq),
        .clk             (core_clk),
        .rst             (bridge_core_rst),
        .test_enable     (scan_mode),
        .acc_req         (acc_req),
        .acc_we          (acc_we),
        .acc_addr        (acc_addr),
        .acc_wdata       (acc_wdata),
        .acc_done        (acc_done),
        .acc_rdata       (acc_rdata),
        .irq_level       (irq_level)
    );

    // REGISTERS
    wire        start;
    wire [2:0]  op;
    wire [1:0]  etype;
    wire [7:0]  root;
    wire [23:0] count;
    wire [31:0] base;
    wire        win_req;
    wire        win_we;
    wire        win_disp;
    wire [9:0]  win_index;
    wire [31:0] win_wdata;
    wire        win_ack;
    wire [31:0] win_rdata;
    wire        busy;
    wire        done;
    wire [3:0]  status;
    wire [31:0] elements;
    wire        fill_idle;
    wire        fill_drained;
    wire        fill_starved;
    wire        fill_dropped;
    wire [15:6] fill_base;
    wire        fill_base_write;

    dte_regs u_regs (
        .clk             (core_clk),
        .rst             (regs_rst),
        .test_enable     (scan_mode),
        .acc_req         (acc_req),
        .acc_we          (acc_we),
        .acc_addr        (acc_addr),
        .acc_wdata       (acc_wdata),
        .acc_done        (acc_done),
        .acc_rdata       (acc_rdata),
        .irq_level       (irq_level),
        .start           (start),
        .op              (op),
        .etype           (etype),
        .root            (root),
        .count           (count),
        .base            (base),
        .win_req         (win_req),
        .win_we          (win_we),
        .win_disp        (win_disp),
        .win_index       (win_index),
        .win_wdata       (win_wdata),
        .win_ack         (win_ack),
        .win_rdata       (win_rdata),
        .busy            (busy),
        .done            (done),
        .status          (status),
        .elements        (elements),
        .fill_idle       (fill_idle),
        .fill_dropped    (fill_dropped),
        .fill_base       (fill_base),
        .fill_base_write (fill_base_write)
    );

    // WALKER
    wire                 rx_report_valid;
    wire [6:0]           rx_report_bytes;
    wire                 rx_report_last;
    wire                 res_credit_return;
    wire                 res_packet_done;
    wire                 rx_packet_done;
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

    dte_walker #(
        .LANES        (LANES),
        .RESULT_DEPTH (RESULT_DEPTH)
    ) u_walker (
        .clk               (core_clk),
        .rst               (walker_rst),
        .test_enable       (scan_mode),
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

    // STAGE BUFFER AND CROSSBAR
    wire [7:0]       fill_wr_valid;
    wire [8*13-1:0]  fill_wr_word;
    wire [8*64-1:0]  fill_wr_data;
    wire [7:0]       fill_wr_done;
    wire [32*64-1:0] bank_rdata;
    wire [LANES-1:0]    opa_valid;
    wire [LANES-1:0]    opa_wide;
    wire [64*LANES-1:0] opa_data;

    dte_stage_buffer #(
        .LANES (LANES)
    ) u_stage_buffer (
        .clk            (core_clk),
        .rst            (stage_buffer_rst),
        .test_enable    (scan_mode),
        .iss_read        (iss_read),
        .iss_word        (iss_word),
        .iss_early_valid (iss_early_valid),
        .iss_early_word  (iss_early_word),
        .fill_wr_valid  (fill_wr_valid),
        .fill_wr_word   (fill_wr_word),
        .fill_wr_data   (fill_wr_data),
        .fill_wr_done   (fill_wr_done),
        .bank_rdata     (bank_rdata)
    );

    dte_crossbar #(
        .LANES (LANES)
    ) u_crossbar (
        .clk            (core_clk),
        .rst            (crossbar_rst),
        .test_enable    (scan_mode),
        .iss_valid      (iss_valid),
        .iss_lane_valid (iss_lane_valid),
        .iss_word       (iss_word),
        .iss_half       (iss_half),
        .iss_wide       (iss_wide),
        .iss_held        (iss_held),
        .iss_early_valid (iss_early_valid),
        .iss_early_word  (iss_early_word),
        .bank_rdata     (bank_rdata),
        .opa_valid      (opa_valid),
        .opa_wide       (opa_wide),
        .opa_data       (opa_data)
    );

    // RECEIVE ALIGNER
    wire [64*LANES-1:0] opb_data;

    dte_rx_aligner #(
        .LANES (LANES)
    ) u_rx_aligner (
        .clk             (core_clk),
        .rst             (rx_aligner_rst),
        .test_enable     (scan_mode),
        .rx_tdata        (rx_tdata),
        .rx_tkeep        (rx_tkeep),
        .rx_tlast        (rx_tlast),
        .rx_tvalid       (rx_tvalid),
        .rx_tready       (rx_tready),
        .port_close      (core_port_close),
        .rx_start        (rx_start),
        .iss_valid       (iss_valid),
        .iss_lane_valid  (iss_lane_valid),
        .iss_wide        (iss_wide),
        .iss_end         (iss_end),
        .cfg_reduce      (cfg_reduce),
        .rx_report_valid (rx_report_valid),
        .rx_report_bytes (rx_report_bytes),
        .rx_report_last  (rx_report_last),
        .opb_data        (opb_data),
        .rx_packet_done  (rx_packet_done)
    );

    // LANES
    wire [LANES-1:0]    lane_valid;
    wire [LANES-1:0]    lane_wide;
    wire [64*LANES-1:0] lane_data;

    genvar i;
    generate
        for (i = 0; i < LANES; i = i + 1) begin : gen_lane
            reg lane_rst;

            always @(posedge core_clk) begin
                lane_rst <= core_rst;
            end

            dte_lane u_lane (
                .clk         (core_clk),
                .rst         (lane_rst),
                .test_enable (scan_mode),
                .cfg_op      (cfg_op),
                .cfg_etype   (cfg_etype),
                .in_valid    (opa_valid[i]),
                .in_wide     (opa_wide[i]),
                .in_a        (opa_data[64*i +: 64]),
                .in_b        (opb_data[64*i +: 64]),
                .out_valid   (lane_valid[i]),
                .out_wide    (lane_wide[i]),
                .out_data    (lane_data[64*i +: 64])
            );
        end
    endgenerate

    // PACKER
    // The end marker skips the gather, so it is delayed to meet the lane
    // results at edge 10.
    wire       end_valid;
    wire [3:0] end_status;
    wire       pk_valid;
    wire [511:0] pk_data;
    wire [63:0]  pk_keep;
    wire         pk_last;

    dte_pipe #(
        .WIDTH (5),
        .DEPTH (10),
        .RESET (1)
    ) u_end_pipe (
        .clk (core_clk),
        .rst (end_pipe_rst),
        .d   ({iss_status, iss_end}),
        .q   ({end_status, end_valid})
    );

    dte_packer #(
        .LANES (LANES)
    ) u_packer (
        .clk         (core_clk),
        .rst         (packer_rst),
        .test_enable (scan_mode),
        .lane_valid  (lane_valid),
        .lane_wide   (lane_wide),
        .lane_data   (lane_data),
        .end_valid   (end_valid),
        .end_status  (end_status),
        .pk_valid    (pk_valid),
        .pk_data     (pk_data),
        .pk_keep     (pk_keep),
        .pk_last     (pk_last)
    );

    // RESULT BUFFER
    dte_result_buffer #(
        .RESULT_DEPTH (RESULT_DEPTH)
    ) u_result_buffer (
        .clk           (core_clk),
        .rst           (result_buffer_rst),
        .test_enable   (scan_mode),
        .pk_valid      (pk_valid),
        .pk_data       (pk_data),
        .pk_keep       (pk_keep),
        .pk_last       (pk_last),
        .port_close    (core_port_close),
        .res_tdata     (res_tdata),
        .res_tkeep     (res_tkeep),
        .res_tlast     (res_tlast),
        .res_tvalid    (res_tvalid),
        .res_tready    (res_tready),
        .credit_return (res_credit_return),
        .packet_done   (res_packet_done)
    );

    // FILL
    dte_fill u_fill (
        .clk             (core_clk),
        .rst             (fill_rst),
        .test_enable     (scan_mode),
        .fill_tdata      (fill_tdata),
        .fill_tkeep      (fill_tkeep),
        .fill_tlast      (fill_tlast),
        .fill_tvalid     (fill_tvalid),
        .fill_tready     (fill_tready),
        .port_close      (core_port_close),
        .start           (start),
        .fill_base       (fill_base),
        .fill_base_write (fill_base_write),
        .fill_wr_done    (fill_wr_done),
        .fill_wr_valid   (fill_wr_valid),
        .fill_wr_word    (fill_wr_word),
        .fill_wr_data    (fill_wr_data),
        .fill_idle       (fill_idle),
        .fill_drained    (fill_drained),
        .fill_starved    (fill_starved),
        .fill_dropped    (fill_dropped)
    );

    // SCAN
    assign scan_out = 16'd0;

endmodule
