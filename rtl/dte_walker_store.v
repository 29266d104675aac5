// Direct-mapped store of decoded descriptor entries for the running operation.
module dte_walker_store (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_enable,
    input  wire         clear,
    input  wire         fill_valid,
    input  wire [7:0]   fill_index,
    input  wire [125:0] fill_raw,
    input  wire [7:0]   look_index,
    output wire         look_hit,
    output wire [2:0]   look_kind,
    output wire         look_leaf,
    output wire [1:0]   look_ltype,
    output wire [7:0]   look_child,
    output wire [23:0]  look_count,
    output wire [47:0]  look_blocklen,
    output wire [31:0]  look_offset,
    output wire [31:0]  look_extent,
    output wire         look_merged
);

    // FILL PIPELINE
    reg         decode_valid;
    reg [7:0]   decode_index;
    reg [125:0] decode_raw;
    reg         product_valid;
    reg [7:0]   product_index;
    reg [125:0] product_raw;
    reg [23:0]  product_low;
    reg [23:0]  product_cross;
    reg [23:0]  product_other;
    reg [23:0]  product_high;
    reg         product_merged;
    reg         sum_valid;
    reg [7:0]   sum_index;
    reg [125:0] sum_raw;
    reg [47:0]  sum_count;
    reg         sum_merged;

    wire [23:0] raw_count    = decode_raw[37:14];
    wire [23:0] raw_blocklen = decode_raw[61:38];
    wire [31:0] raw_offset   = decode_raw[93:62];
    wire [31:0] dense_stride = decode_raw[4] ? {5'd0, raw_blocklen, 3'd0} : {6'd0, raw_blocklen, 2'd0};
    wire        dense        = (decode_raw[2:0] == 3'd1) && decode_raw[3] && (raw_offset == dense_stride);

    always @(posedge clk) begin
        if (rst || clear) begin
            decode_valid  <= 1'b0;
            product_valid <= 1'b0;
            sum_valid     <= 1'b0;
        end else begin
            decode_valid  <= fill_valid;
            product_valid <= decode_valid;
            sum_valid     <= product_valid;
        end
    end

    // The merged element count takes two cycles, four 12x12 partial products and then their sum, and the entries
    // are written from registers because each bit fans out to all sixteen of them.
    always @(posedge clk) begin
        decode_index   <= fill_index;
        decode_raw     <= fill_raw;
        product_index  <= decode_index;
        product_raw    <= decode_raw;
        product_low    <= raw_count[11:0] * raw_blocklen[11:0];
        product_cross  <= raw_count[11:0] * raw_blocklen[23:12];
        product_other  <= raw_count[23:12] * raw_blocklen[11:0];
        product_high   <= raw_count[23:12] * raw_blocklen[23:12];
        product_merged <= dense;
        sum_index      <= product_index;
        sum_raw        <= product_raw;
        sum_count      <= {product_high, product_low} + {12'd0, product_cross, 12'd0} + {12'd0, product_other, 12'd0};
        sum_merged     <= product_merged;
    end

    // ENTRIES
    reg  [15:0]  entry_valid;
    wire [178:0] entry [0:15];

    always @(posedge clk) begin
        if (rst || clear)
            entry_valid <= 16'd0;
        else if (sum_valid)
            entry_valid[sum_index[3:0]] <= 1'b1;
    end

    genvar e;
    generate
        for (e = 0; e < 16; e = e + 1) begin : g_entry
            wire         write = sum_valid && (sum_index[3:0] == e);
            wire         gated_clk;
            reg  [178:0] data;

            dte_clock_gate u_gate (
                .clk         (clk),
                .enable      (write | rst),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk)
                data <= {sum_index[7:4], sum_merged, sum_count, sum_raw};

            assign entry[e] = data;
        end
    endgenerate

    // LOOKUP
    wire [178:0] found = entry[look_index[3:0]];

    assign look_hit      = entry_valid[look_index[3:0]] && (found[178:175] == look_index[7:4]);
    assign look_kind     = found[2:0];
    assign look_leaf     = found[3];
    assign look_ltype    = found[5:4];
    assign look_child    = found[13:6];
    assign look_count    = found[37:14];
    assign look_blocklen = found[174] ? found[173:126] : {24'd0, found[61:38]};
    assign look_offset   = found[93:62];
    assign look_extent   = found[125:94];
    assign look_merged   = found[174];

endmodule
