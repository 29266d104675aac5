// Staging buffer of 32 word-interleaved SRAM banks with their request and read registers.
module dte_stage_buffer #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                test_enable,

    input  wire [LANES-1:0]    iss_read,
    input  wire [13*LANES-1:0] iss_word,
    input  wire [3:0]          iss_early_valid,
    input  wire [4*13-1:0]     iss_early_word,

    input  wire [7:0]          fill_wr_valid,
    input  wire [8*13-1:0]     fill_wr_word,
    input  wire [8*64-1:0]     fill_wr_data,
    output wire [7:0]          fill_wr_done,

    output wire [32*64-1:0]    bank_rdata
);

    // LANE BANK DECODE
    reg [32*LANES-1:0] lane_bank_hit;   // lane-major, one bit per bank

    integer lane;
    integer bank;

    always @* begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            for (bank = 0; bank < 32; bank = bank + 1) begin
                lane_bank_hit[32*lane+bank] = iss_read[lane] & (iss_word[13*lane +: 5] == bank[4:0]);
            end
        end
    end

    // BANKS
    genvar b;
    generate
        for (b = 0; b < 32; b = b + 1) begin : gen_bank
            localparam       FILL_WORD = b % 8;
            localparam       SLOT      = b % 4;
            localparam [4:0] BANK      = b;

            reg [LANES-1:0] lane_hit;
            reg [7:0]       gather_row;

            integer l;

            always @* begin
                gather_row = 8'd0;
                for (l = 0; l < LANES; l = l + 1) begin
                    lane_hit[l] = lane_bank_hit[32*l+b];
                    gather_row  = gather_row | ({8{lane_hit[l]}} & iss_word[13*l+5 +: 8]);
                end
            end

            // Early reads of this bank come only through the slot of its bank bits 1:0.
            wire [12:0] early_word = iss_early_word[13*SLOT +: 13];
            wire        early_hit  = iss_early_valid[SLOT] & (early_word[4:0] == BANK);

            wire gather_read = (|lane_hit) | early_hit;

            // Only fill word b mod 8 can target this bank.
            wire [12:0] fill_word = fill_wr_word[13*FILL_WORD +: 13];
            wire        fill_hit  = fill_wr_valid[FILL_WORD] & (fill_word[4:0] == BANK);
            wire        fill_take = fill_hit & ~gather_read;

            // Request register
            wire       request = gather_read | fill_hit;
            wire [7:0] request_row = gather_read ? (gather_row | ({8{early_hit}} & early_word[12:5])) : fill_word[12:5];

            reg        req_ce;
            reg        req_we;
            reg [7:0]  req_row;
            reg [63:0] req_wdata;

            wire req_clk;

            dte_clock_gate u_req_gate (
                .clk         (clk),
                .enable      (rst | request | req_ce),
                .test_enable (test_enable),
                .gated_clk   (req_clk)
            );

            always @(posedge req_clk) begin
                if (rst) begin
                    req_ce <= 1'b0;
                    req_we <= 1'b0;
                end else begin
                    req_ce <= request;
                    req_we <= fill_take;
                end
            end

            always @(posedge req_clk) begin
                req_row   <= request_row;
                req_wdata <= fill_wr_data[64*FILL_WORD +: 64];
            end

            // SRAM
            wire [63:0] sram_rdata;

            dte_sram_256x64 u_sram (
                .clk   (clk),
                .ce    (req_ce),
                .we    (req_we),
                .addr  (req_row),
                .wdata (req_wdata),
                .rdata (sram_rdata)
            );

            // Read register
            reg read_done;

            always @(posedge clk) begin
                if (rst)
                    read_done <= 1'b0;
                else
                    read_done <= req_ce & ~req_we;
            end

            // The read register has its own gate so that it holds without a mux between reads.
            wire read_clk;

            dte_clock_gate u_read_gate (
                .clk         (clk),
                .enable      (rst | read_done),
                .test_enable (test_enable),
                .gated_clk   (read_clk)
            );

            reg [63:0] read_data;

            always @(posedge read_clk) begin
                read_data <= sram_rdata;
            end

            assign bank_rdata[64*b +: 64] = read_data;
        end
    endgenerate

    // FILL ACKNOWLEDGE
    // Each word compares its own bank with the lanes instead of collecting the grants of its four
    // banks, so the acknowledge to the fill unit need not travel through the bank farm.
    reg [7:0] fill_blocked;

    integer word;
    integer early;

    always @* begin
        for (word = 0; word < 8; word = word + 1) begin
            fill_blocked[word] = 1'b0;
            for (lane = 0; lane < LANES; lane = lane + 1)
                fill_blocked[word] = fill_blocked[word] | (iss_read[lane] & (iss_word[13*lane +: 5] == fill_wr_word[13*word +: 5]));
            for (early = 0; early < 4; early = early + 1)
                fill_blocked[word] = fill_blocked[word] | (iss_early_valid[early] & (iss_early_word[13*early +: 5] == fill_wr_word[13*word +: 5]));
        end
    end

    assign fill_wr_done = fill_wr_valid & ~fill_blocked;

endmodule
