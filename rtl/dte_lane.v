// One 64-bit reduction lane with five register stages for every operator.
module dte_lane (
    input  wire        clk,
    input  wire        rst,
    input  wire        test_enable,
    input  wire [2:0]  cfg_op,
    input  wire [1:0]  cfg_etype,
    input  wire        in_valid,
    input  wire        in_wide,
    input  wire [63:0] in_a,
    input  wire [63:0] in_b,
    output reg         out_valid,
    output reg         out_wide,
    output reg  [63:0] out_data
);

    localparam [2:0] OP_SUM = 3'd1;
    localparam [2:0] OP_MIN = 3'd2;
    localparam [2:0] OP_MAX = 3'd3;
    localparam [2:0] OP_AND = 3'd4;
    localparam [2:0] OP_OR  = 3'd5;
    localparam [2:0] OP_XOR = 3'd6;

    // CLOCK GATES
    reg  s1_valid;
    reg  s2_valid;
    reg  s3_valid;
    reg  s4_valid;
    wire s1_clk;
    wire s2_clk;
    wire s3_clk;
    wire s4_clk;
    wire s5_clk;

    dte_clock_gate u_gate_s1 (
        .clk         (clk),
        .enable      (in_valid | rst),
        .test_enable (test_enable),
        .gated_clk   (s1_clk)
    );

    dte_clock_gate u_gate_s2 (
        .clk         (clk),
        .enable      (s1_valid | rst),
        .test_enable (test_enable),
        .gated_clk   (s2_clk)
    );

    dte_clock_gate u_gate_s3 (
        .clk         (clk),
        .enable      (s2_valid | rst),
        .test_enable (test_enable),
        .gated_clk   (s3_clk)
    );

    dte_clock_gate u_gate_s4 (
        .clk         (clk),
        .enable      (s3_valid | rst),
        .test_enable (test_enable),
        .gated_clk   (s4_clk)
    );

    dte_clock_gate u_gate_s5 (
        .clk         (clk),
        .enable      (s4_valid | rst),
        .test_enable (test_enable),
        .gated_clk   (s5_clk)
    );

    // VALID PIPELINE
    always @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            s1_valid <= in_valid;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
            out_valid <= s4_valid;
        end
    end

    // STAGE 1 DECODE
    wire op_sum = cfg_op == OP_SUM;
    wire op_min = cfg_op == OP_MIN;
    wire op_max = cfg_op == OP_MAX;
    wire op_and = cfg_op == OP_AND;
    wire op_or = cfg_op == OP_OR;
    wire op_xor = cfg_op == OP_XOR;
    wire op_copy = ~(op_sum | op_min | op_max | op_and | op_or | op_xor);
    wire type_float = cfg_etype[1];
    wire type_narrow = ~cfg_etype[0];
    wire float_add = op_sum & type_float;
    wire compare = op_min | op_max | float_add;

    // STAGE 1 COMPARE OR INTEGER SUM
    // A compare inverts the sign bit of an integer and clears that of a float,
    // so one unsigned subtraction orders signed integers and float magnitudes.
    wire        a_top = ~type_narrow & (compare ? ~type_float & ~in_a[63] : in_a[63]);
    wire        b_top = ~type_narrow & (compare ? ~type_float & ~in_b[63] : in_b[63]);
    wire [30:0] a_upper = type_narrow ? 31'd0 : in_a[62:32];
    wire [30:0] b_upper = type_narrow ? 31'd0 : in_b[62:32];
    wire        a_bit31 = type_narrow & compare ? ~type_float & ~in_a[31] : in_a[31];
    wire        b_bit31 = type_narrow & compare ? ~type_float & ~in_b[31] : in_b[31];
    wire [63:0] a_key = {a_top, a_upper, a_bit31, in_a[30:0]};
    wire [63:0] b_key = {b_top, b_upper, b_bit31, in_b[30:0]};
    wire [64:0] key_sum = {1'b0, a_key} + {1'b0, b_key ^ {64{compare}}} + {64'd0, compare};
    wire        a_less = ~key_sum[64];

    // STAGE 1 FLOAT FIELDS
    wire        a_sign = type_narrow ? in_a[31] : in_a[63];
    wire        b_sign = type_narrow ? in_b[31] : in_b[63];
    wire [10:0] a_exp = type_narrow ? {3'd0, in_a[30:23]} : in_a[62:52];
    wire [10:0] b_exp = type_narrow ? {3'd0, in_b[30:23]} : in_b[62:52];
    wire [51:0] a_frac = type_narrow ? {in_a[22:0], 29'd0} : in_a[51:0];
    wire [51:0] b_frac = type_narrow ? {in_b[22:0], 29'd0} : in_b[51:0];
    wire        a_exp_ones = type_narrow ? &in_a[30:23] : &in_a[62:52];
    wire        b_exp_ones = type_narrow ? &in_b[30:23] : &in_b[62:52];
    wire        a_exp_zero = ~|a_exp;
    wire        b_exp_zero = ~|b_exp;
    wire        a_frac_zero = ~|a_frac;
    wire        b_frac_zero = ~|b_frac;
    wire        a_nan = a_exp_ones & ~a_frac_zero;
    wire        b_nan = b_exp_ones & ~b_frac_zero;
    wire        a_inf = a_exp_ones & a_frac_zero;
    wire        b_inf = b_exp_ones & b_frac_zero;
    wire        both_zero = a_exp_zero & a_frac_zero & b_exp_zero & b_frac_zero;
    wire        signs_differ = a_sign ^ b_sign;

    // STAGE 1 MIN AND MAX
    // A NaN in either operand or two zeros of any sign select b.
    wire unordered = a_nan | b_nan | both_zero;
    wire float_less = ~unordered & (signs_differ ? a_sign : a_sign ^ a_less);
    wire float_greater = ~unordered & (signs_differ ? b_sign : ~(a_sign ^ a_less));
    wire less = type_float ? float_less : a_less;
    wire greater = type_float ? float_greater : ~a_less;
    wire take_a = op_min ? less : greater;

    // STAGE 1 DIRECT RESULTS
    reg [63:0] direct;

    always @* begin
        if (op_sum)
            direct = key_sum[63:0];
        else if (op_and)
            direct = in_a & in_b;
        else if (op_or)
            direct = in_a | in_b;
        else if (op_xor)
            direct = in_a ^ in_b;
        else
            direct = in_a;
    end

    // STAGE 1 FLOAT SPECIAL CASES
    // NaN precedence follows the host: a quieted a, then a quieted b, then the
    // default NaN for infinities of opposite sign. An infinity otherwise is
    // the larger operand and goes through the swap.
    wire        float_special = a_nan | b_nan | a_inf | b_inf;
    wire        nan_result = a_nan | b_nan | (a_inf & b_inf & signs_differ);
    wire [63:0] a_quiet = type_narrow ? {32'd0, in_a[31:23], 1'b1, in_a[21:0]} : {in_a[63:52], 1'b1, in_a[50:0]};
    wire [63:0] b_quiet = type_narrow ? {32'd0, in_b[31:23], 1'b1, in_b[21:0]} : {in_b[63:52], 1'b1, in_b[50:0]};
    wire [63:0] default_nan = type_narrow ? 64'h00000000ffc00000 : 64'hfff8000000000000;
    reg  [63:0] float_first;

    always @* begin
        if (a_nan)
            float_first = a_quiet;
        else if (b_nan)
            float_first = b_quiet;
        else if (a_inf & b_inf & signs_differ)
            float_first = default_nan;
        else
            float_first = in_a;
    end

    // STAGE 1 SWAP AND ALIGNMENT INPUTS
    // The operand swap of the adder and the choice of min and max are left to
    // stage 2, so the compare result drives two flops here and not 128 muxes.
    // Subnormals take the exponent of the smallest normal and no hidden bit.
    wire [10:0] a_exp_eff = {a_exp[10:1], a_exp[0] | a_exp_zero};
    wire [10:0] b_exp_eff = {b_exp[10:1], b_exp[0] | b_exp_zero};
    wire [11:0] exp_diff_ab = {1'b0, a_exp_eff} - {1'b0, b_exp_eff};
    wire [10:0] exp_diff_ba = b_exp_eff - a_exp_eff;
    wire [10:0] exp_diff_next = exp_diff_ab[11] ? exp_diff_ba : exp_diff_ab[10:0];
    wire        swap_next = float_add ? a_less & ~nan_result : (op_min | op_max) & ~take_a;
    wire        pass_next = ~float_add | float_special;
    wire [63:0] first_next = float_add ? float_first : direct;

    // STAGE 1 REGISTERS
    reg        s1_wide;
    reg        s1_pass;
    reg        s1_single;
    reg        s1_clear;
    reg        s1_swap;
    reg        s1_subtract;
    reg        s1_sign;
    reg        s1_zero_sign;
    reg [63:0] s1_first;       // a, a finished result, or a special value
    reg [63:0] s1_second;      // b
    reg [10:0] s1_exp_diff;

    always @(posedge s1_clk) begin
        s1_wide <= in_wide;
        s1_pass <= pass_next;
        s1_single <= type_narrow;
        s1_clear <= type_narrow & ~op_copy;
        s1_swap <= swap_next;
        s1_subtract <= signs_differ;
        s1_sign <= a_less ? b_sign : a_sign;
        s1_zero_sign <= a_sign & b_sign;
        s1_first <= first_next;
        s1_second <= in_b;
        s1_exp_diff <= exp_diff_next;
    end

    // STAGE 2 SWAP
    wire [63:0] chosen = s1_swap ? s1_second : s1_first;
    wire [62:0] other = s1_swap ? s1_first[62:0] : s1_second[62:0];
    wire [63:0] finished = {s1_clear ? 32'd0 : chosen[63:32], chosen[31:0]};

    // STAGE 2 UNPACK OPERANDS
    wire [10:0] big_exp = s1_single ? {3'd0, chosen[30:23]} : chosen[62:52];
    wire [51:0] big_frac = s1_single ? {chosen[22:0], 29'd0} : chosen[51:0];
    wire        big_hidden = |big_exp;
    wire [10:0] big_exp_eff = {big_exp[10:1], big_exp[0] | ~big_hidden};
    wire [10:0] exp_above_min = big_exp_eff - 11'd1;
    wire [5:0]  limit_next = |exp_above_min[10:6] ? 6'd63 : exp_above_min[5:0];
    wire [10:0] small_exp = s1_single ? {3'd0, other[30:23]} : other[62:52];
    wire [51:0] small_frac = s1_single ? {other[22:0], 29'd0} : other[51:0];
    wire [52:0] small_significand = {|small_exp, small_frac};

    // STAGE 2 ALIGN SMALLER SIGNIFICAND
    wire [5:0]  align = |s1_exp_diff[10:6] ? 6'd63 : s1_exp_diff[5:0];
    wire [55:0] aligned_bits = {small_significand, 3'd0} >> align;
    wire [52:0] sticky_mask;

    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 53; bit_index = bit_index + 1) begin : sticky_select
            localparam [5:0] POSITION = bit_index + 3;
            assign sticky_mask[bit_index] = align > POSITION;
        end
    endgenerate

    wire        sticky = |(small_significand & sticky_mask);
    wire [55:0] aligned_next = {aligned_bits[55:1], aligned_bits[0] | sticky};
    wire [63:0] unpacked_next = s1_pass ? finished : {big_exp_eff, big_hidden, big_frac};

    // STAGE 2 REGISTERS
    reg        s2_wide;
    reg        s2_pass;
    reg        s2_single;
    reg        s2_subtract;
    reg        s2_sign;
    reg        s2_zero_sign;
    reg [63:0] s2_big;         // exponent and significand, or the finished result
    reg [55:0] s2_aligned;     // with guard, round and sticky bits
    reg [5:0]  s2_limit;       // largest left shift that keeps the result normal

    always @(posedge s2_clk) begin
        s2_wide <= s1_wide;
        s2_pass <= s1_pass;
        s2_single <= s1_single;
        s2_subtract <= s1_subtract;
        s2_sign <= s1_sign;
        s2_zero_sign <= s1_zero_sign;
        s2_big <= unpacked_next;
        s2_aligned <= aligned_next;
        s2_limit <= limit_next;
    end

    // STAGE 3 ADD SIGNIFICANDS
    // The larger magnitude is always the minuend, so a difference is never
    // negative and needs no complement.
    wire [55:0] big_significand = {s2_big[52:0], 3'd0};
    wire [56:0] addend = {s2_subtract, s2_aligned ^ {56{s2_subtract}}};
    wire [56:0] significand_sum = {1'b0, big_significand} + addend + {56'd0, s2_subtract};
    wire [63:0] sum_next = s2_pass ? s2_big : {7'd0, significand_sum};

    // STAGE 3 REGISTERS
    reg        s3_wide;
    reg        s3_pass;
    reg        s3_single;
    reg        s3_sign;
    reg        s3_zero_sign;
    reg [63:0] s3_sum;
    reg [10:0] s3_exp;
    reg [5:0]  s3_limit;

    always @(posedge s3_clk) begin
        s3_wide <= s2_wide;
        s3_pass <= s2_pass;
        s3_single <= s2_single;
        s3_sign <= s2_sign;
        s3_zero_sign <= s2_zero_sign;
        s3_sum <= sum_next;
        s3_exp <= s2_big[63:53];
        s3_limit <= s2_limit;
    end

    // STAGE 4 NORMALIZE
    // A marker bit at the shift limit stops the leading-zero count there, so a
    // result below the normal range stays subnormal with the minimum exponent.
    wire [55:0] limit_mask;

    generate
        for (bit_index = 0; bit_index < 56; bit_index = bit_index + 1) begin : limit_select
            localparam [5:0] LIMIT = 55 - bit_index;
            assign limit_mask[bit_index] = s3_limit == LIMIT;
        end
    endgenerate

    wire [5:0] norm_shift;

    dte_lane_lzc u_lzc (
        .value (s3_sum[55:0] | limit_mask),
        .count (norm_shift)
    );

    wire        carry = s3_sum[56];
    wire [55:0] shifted = s3_sum[55:0] << norm_shift;
    wire [55:0] normalized = carry ? {s3_sum[56:2], s3_sum[1] | s3_sum[0]} : shifted;
    wire [10:0] exp_next = carry ? s3_exp + 11'd1 : s3_exp - {5'd0, norm_shift};
    wire        zero_next = ~|s3_sum[56:0];
    wire [63:0] norm_next = s3_pass ? s3_sum : {8'd0, normalized};

    // STAGE 4 REGISTERS
    reg        s4_wide;
    reg        s4_pass;
    reg        s4_single;
    reg        s4_sign;
    reg        s4_zero_sign;
    reg        s4_zero;
    reg [63:0] s4_norm;
    reg [10:0] s4_exp;

    always @(posedge s4_clk) begin
        s4_wide <= s3_wide;
        s4_pass <= s3_pass;
        s4_single <= s3_single;
        s4_sign <= s3_sign;
        s4_zero_sign <= s3_zero_sign;
        s4_zero <= zero_next;
        s4_norm <= norm_next;
        s4_exp <= exp_next;
    end

    // STAGE 5 ROUND TO NEAREST EVEN
    // A subnormal result has no hidden bit and an exponent of one, so clearing
    // the low exponent bit packs it. A carry out of the fraction moves the
    // exponent up, to infinity at the top of the range.
    wire [55:0] mant = s4_norm[55:0];
    wire [10:0] exp_field = {s4_exp[10:1], s4_exp[0] & mant[55]};
    wire        lsb = s4_single ? mant[32] : mant[3];
    wire        guard = s4_single ? mant[31] : mant[2];
    wire        round_bit = s4_single ? mant[30] : mant[1];
    wire        sticky_bits = s4_single ? |mant[29:0] : mant[0];
    wire        round_up = guard & (round_bit | sticky_bits | lsb);
    wire [51:0] fraction = s4_single ? {mant[54:32], 29'd0} : mant[54:3];
    wire [62:0] increment = {33'd0, round_up & s4_single, 28'd0, round_up & ~s4_single};
    wire [62:0] rounded = {exp_field, fraction} + increment;
    wire        overflow = s4_single ? s4_exp == 11'd255 : &s4_exp;
    reg  [63:0] float_result;

    always @* begin
        if (s4_zero)
            float_result = s4_single ? {32'd0, s4_zero_sign, 31'd0} : {s4_zero_sign, 63'd0};
        else if (overflow)
            float_result = s4_single ? {32'd0, s4_sign, 8'hff, 23'd0} : {s4_sign, 11'h7ff, 52'd0};
        else if (s4_single)
            float_result = {32'd0, s4_sign, rounded[59:29]};
        else
            float_result = {s4_sign, rounded};
    end

    // RESULT REGISTER
    always @(posedge s5_clk) begin
        if (rst) begin
            out_wide <= 1'b0;
            out_data <= 64'd0;
        end else begin
            out_wide <= s4_wide;
            out_data <= s4_pass ? s4_norm : float_result;
        end
    end

endmodule
