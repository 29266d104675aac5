// Gather crossbar from the bank read registers to the operand A registers.
module dte_crossbar #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                test_enable,

    input  wire                iss_valid,
    input  wire [LANES-1:0]    iss_lane_valid,
    input  wire [13*LANES-1:0] iss_word,
    input  wire [LANES-1:0]    iss_half,
    input  wire [LANES-1:0]    iss_wide,
    input  wire [LANES-1:0]    iss_held,
    input  wire [3:0]          iss_early_valid,
    input  wire [4*13-1:0]     iss_early_word,

    input  wire [32*64-1:0]    bank_rdata,

    output reg  [LANES-1:0]    opa_valid,
    output wire [LANES-1:0]    opa_wide,
    output wire [64*LANES-1:0] opa_data
);

    // LANE VALID PIPELINE
    reg [LANES-1:0] valid_1;
    reg [LANES-1:0] valid_2;
    reg [LANES-1:0] valid_3;
    reg [LANES-1:0] valid_4;
    reg [3:0]       early_valid_1;
    reg [3:0]       early_valid_2;
    reg [3:0]       early_valid_3;

    always @(posedge clk) begin
        if (rst) begin
            valid_1       <= {LANES{1'b0}};
            valid_2       <= {LANES{1'b0}};
            valid_3       <= {LANES{1'b0}};
            valid_4       <= {LANES{1'b0}};
            opa_valid     <= {LANES{1'b0}};
            early_valid_1 <= 4'd0;
            early_valid_2 <= 4'd0;
            early_valid_3 <= 4'd0;
        end else begin
            valid_1       <= {LANES{iss_valid}} & iss_lane_valid;
            valid_2       <= valid_1;
            valid_3       <= valid_2;
            valid_4       <= valid_3;
            opa_valid     <= valid_4;
            early_valid_1 <= iss_early_valid;
            early_valid_2 <= early_valid_1;
            early_valid_3 <= early_valid_2;
        end
    end

    // BANK, HALF AND SIZE, EDGES 1 AND 2
    reg [5*LANES-1:0] bank_1;
    reg [5*LANES-1:0] bank_2;
    reg [LANES-1:0]   half_1;
    reg [LANES-1:0]   half_2;
    reg [LANES-1:0]   half_3;
    reg [LANES-1:0]   wide_1;
    reg [LANES-1:0]   wide_2;
    reg [LANES-1:0]   wide_3;
    reg [LANES-1:0]   held_1;
    reg [LANES-1:0]   held_2;
    reg [3*4-1:0]     early_bank_1;   // bank bits 4:2 of each slot's word
    reg [3*4-1:0]     early_bank_2;

    reg [5*LANES-1:0] iss_bank;
    reg [3*4-1:0]     iss_early_bank;

    integer lane;
    integer slot;

    always @* begin
        for (lane = 0; lane < LANES; lane = lane + 1)
            iss_bank[5*lane +: 5] = iss_word[13*lane +: 5];
        for (slot = 0; slot < 4; slot = slot + 1)
            iss_early_bank[3*slot +: 3] = iss_early_word[13*slot+2 +: 3];
    end

    wire stage_1_clk;
    wire stage_2_clk;
    wire stage_3_clk;

    dte_clock_gate u_stage_1_gate (
        .clk         (clk),
        .enable      (rst | (iss_valid & (|iss_lane_valid)) | (|iss_early_valid)),
        .test_enable (test_enable),
        .gated_clk   (stage_1_clk)
    );

    dte_clock_gate u_stage_2_gate (
        .clk         (clk),
        .enable      (rst | (|valid_1) | (|early_valid_1)),
        .test_enable (test_enable),
        .gated_clk   (stage_2_clk)
    );

    dte_clock_gate u_stage_3_gate (
        .clk         (clk),
        .enable      (rst | (|valid_2) | (|early_valid_2)),
        .test_enable (test_enable),
        .gated_clk   (stage_3_clk)
    );

    always @(posedge stage_1_clk) begin
        bank_1       <= iss_bank;
        half_1       <= iss_half;
        wide_1       <= iss_wide;
        held_1       <= iss_held;
        early_bank_1 <= iss_early_bank;
    end

    always @(posedge stage_2_clk) begin
        bank_2       <= bank_1;
        half_2       <= half_1;
        wide_2       <= wide_1;
        held_2       <= held_1;
        early_bank_2 <= early_bank_1;
    end

    // ONE-HOT BANK SELECT, EDGE 3
    // A held lane selects the hold slot of its bank bits 1:0 in place of a bank.
    reg [32*LANES-1:0] select_3;
    reg [32*LANES-1:0] select_next;
    reg [4*LANES-1:0]  hold_select_3;
    reg [4*LANES-1:0]  hold_select_next;
    reg [8*4-1:0]      early_select_3;
    reg [8*4-1:0]      early_select_next;

    integer bank;
    integer row_bank;

    always @* begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            for (bank = 0; bank < 32; bank = bank + 1)
                select_next[32*lane+bank] = valid_2[lane] & ~held_2[lane] & (bank_2[5*lane +: 5] == bank[4:0]);
            for (slot = 0; slot < 4; slot = slot + 1)
                hold_select_next[4*lane+slot] = valid_2[lane] & held_2[lane] & (bank_2[5*lane +: 2] == slot[1:0]);
        end
        for (slot = 0; slot < 4; slot = slot + 1)
            for (row_bank = 0; row_bank < 8; row_bank = row_bank + 1)
                early_select_next[8*slot+row_bank] = early_valid_2[slot] & (early_bank_2[3*slot +: 3] == row_bank[2:0]);
    end

    always @(posedge stage_3_clk) begin
        select_3       <= select_next;
        hold_select_3  <= hold_select_next;
        early_select_3 <= early_select_next;
        half_3         <= half_2;
        wide_3         <= wide_2;
    end

    // HOLD SLOTS, EDGE 4
    // Slot s sees only the eight banks whose bank bits 1:0 are s.
    wire [64*4-1:0] hold_data;

    genvar h;
    generate
        for (h = 0; h < 4; h = h + 1) begin : gen_slot
            reg [63:0] early_data;

            integer k;

            always @* begin
                early_data = 64'd0;
                for (k = 0; k < 8; k = k + 1)
                    early_data = early_data | ({64{early_select_3[8*h+k]}} & bank_rdata[64*(4*k+h) +: 64]);
            end

            wire slot_clk;

            dte_clock_gate u_slot_gate (
                .clk         (clk),
                .enable      (rst | early_valid_3[h]),
                .test_enable (test_enable),
                .gated_clk   (slot_clk)
            );

            reg [63:0] slot_data;

            always @(posedge slot_clk) begin
                slot_data <= early_data;
            end

            assign hold_data[64*h +: 64] = slot_data;
        end
    endgenerate

    // CROSSBAR AND OPERAND A, EDGES 4 AND 5
    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : gen_lane
            reg [63:0] gathered;

            integer b;

            always @* begin
                gathered = 64'd0;
                for (b = 0; b < 32; b = b + 1)
                    gathered = gathered | ({64{select_3[32*l+b]}} & bank_rdata[64*b +: 64]);
                for (b = 0; b < 4; b = b + 1)
                    gathered = gathered | ({64{hold_select_3[4*l+b]}} & hold_data[64*b +: 64]);
            end

            wire crossbar_clk;
            wire operand_clk;

            dte_clock_gate u_crossbar_gate (
                .clk         (clk),
                .enable      (rst | valid_3[l]),
                .test_enable (test_enable),
                .gated_clk   (crossbar_clk)
            );

            dte_clock_gate u_operand_gate (
                .clk         (clk),
                .enable      (rst | valid_4[l]),
                .test_enable (test_enable),
                .gated_clk   (operand_clk)
            );

            reg [63:0] crossbar_data;
            reg        half_4;
            reg        wide_4;

            always @(posedge crossbar_clk) begin
                crossbar_data <= gathered;
                half_4        <= half_3[l];
                wide_4        <= wide_3[l];
            end

            wire [31:0] element_low = half_4 ? crossbar_data[63:32] : crossbar_data[31:0];

            reg [63:0] operand_data;
            reg        operand_wide;

            always @(posedge operand_clk) begin
                operand_data <= wide_4 ? crossbar_data : {32'd0, element_low};
                operand_wide <= wide_4;
            end

            assign opa_data[64*l +: 64] = operand_data;
            assign opa_wide[l]          = operand_wide;
        end
    endgenerate

endmodule
