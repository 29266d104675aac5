// Leading-zero count of a 56-bit significand by a tree of zero flags.
module dte_lane_lzc (
    input  wire [55:0] value,
    output wire [5:0]  count
);

    // Pad to 64 bits with ones, so a zero significand counts 56 and the lowest
    // node of a level never needs a zero flag.
    wire [63:1] padded = {value, 7'h7f};

    wire [31:1] zero_1;
    wire [31:0] count_1;
    wire [15:1] zero_2;
    wire [31:0] count_2;
    wire [7:1]  zero_3;
    wire [23:0] count_3;
    wire [3:1]  zero_4;
    wire [15:0] count_4;
    wire        zero_high;
    wire [4:0]  count_high;
    wire [4:0]  count_low;

    genvar node;

    // ZERO FLAGS
    generate
        for (node = 1; node < 32; node = node + 1) begin : zero_level_1
            assign zero_1[node] = ~(padded[2*node+1] | padded[2*node]);
        end
        for (node = 1; node < 16; node = node + 1) begin : zero_level_2
            assign zero_2[node] = zero_1[2*node+1] & zero_1[2*node];
        end
        for (node = 1; node < 8; node = node + 1) begin : zero_level_3
            assign zero_3[node] = zero_2[2*node+1] & zero_2[2*node];
        end
        for (node = 1; node < 4; node = node + 1) begin : zero_level_4
            assign zero_4[node] = zero_3[2*node+1] & zero_3[2*node];
        end
    endgenerate

    // COUNTS
    generate
        for (node = 0; node < 32; node = node + 1) begin : count_level_1
            assign count_1[node] = ~padded[2*node+1];
        end
        for (node = 0; node < 16; node = node + 1) begin : count_level_2
            assign count_2[2*node +: 2] = zero_1[2*node+1] ? {1'b1, count_1[2*node]} : {1'b0, count_1[2*node+1]};
        end
        for (node = 0; node < 8; node = node + 1) begin : count_level_3
            assign count_3[3*node +: 3] = zero_2[2*node+1] ? {1'b1, count_2[4*node +: 2]} : {1'b0, count_2[4*node+2 +: 2]};
        end
        for (node = 0; node < 4; node = node + 1) begin : count_level_4
            assign count_4[4*node +: 4] = zero_3[2*node+1] ? {1'b1, count_3[6*node +: 3]} : {1'b0, count_3[6*node+3 +: 3]};
        end
    endgenerate

    // HALVES AND ROOT
    assign zero_high = zero_4[3] & zero_4[2];
    assign count_high = zero_4[3] ? {1'b1, count_4[11:8]} : {1'b0, count_4[15:12]};
    assign count_low = zero_4[1] ? {1'b1, count_4[3:0]} : {1'b0, count_4[7:4]};
    assign count = zero_high ? {1'b1, count_low} : {1'b0, count_high};

endmodule
