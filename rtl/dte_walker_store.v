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
    input  wire [15:0]  look_select,   // one-hot of look_index[3:0]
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

    // FILL PIPELINE
    reg         decode_valid;
    reg [7:0]   decode_index;
    reg [125:0] decode_raw;
    reg         product_valid;
    reg [7:0]   product_index;
    reg [125:0] product_raw;
    reg [18:0]  product_low;
    reg [18:0]  product_high;
    reg         product_zero;
    reg         product_large;
    reg         product_merged;

    wire [23:0] raw_count    = decode_raw[37:14];
    wire [23:0] raw_blocklen = decode_raw[61:38];
    wire [31:0] raw_offset   = decode_raw[93:62];
    wire [31:0] dense_stride = decode_raw[4] ? {5'd0, raw_blocklen, 3'd0} : {6'd0, raw_blocklen, 2'd0};
    wire        dense        = (decode_raw[2:0] == 3'd1) && decode_raw[3] && (raw_offset == dense_stride);

    always @(posedge clk) begin
        if (rst || clear) begin
            decode_valid  <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            decode_valid  <= fill_valid;
            product_valid <= decode_valid;
        end
    end

    // MERGED COUNT
    // The merged count saturates at 2^15, above the 16384 units that the buffer holds, so the block check cuts an
    // oversized block exactly where it would. Either factor below 256 then leaves an 8x15 multiply, formed both
    // ways so that the choice comes after it. Each is formed as two 4x15 products, which are added in the write
    // cycle. The products are kept, because synthesis would otherwise share one multiplier and put the choice in
    // front of it.
    wire        count_small    = (raw_count[23:8] == 16'd0);
    wire        blocklen_small = (raw_blocklen[23:8] == 16'd0);
    (* keep *) wire [18:0] count_low      = raw_count[3:0] * raw_blocklen[14:0];
    (* keep *) wire [18:0] count_high     = raw_count[7:4] * raw_blocklen[14:0];
    (* keep *) wire [18:0] blocklen_low   = raw_blocklen[3:0] * raw_count[14:0];
    (* keep *) wire [18:0] blocklen_high  = raw_blocklen[7:4] * raw_count[14:0];
    wire        large_high     = count_small ? (raw_blocklen[23:15] != 9'd0) : (raw_count[23:15] != 9'd0);

    always @(posedge clk) begin
        decode_index   <= fill_index;
        decode_raw     <= fill_raw;
        product_index  <= decode_index;
        product_raw    <= decode_raw;
        product_low    <= count_small ? count_low : blocklen_low;
        product_high   <= count_small ? count_high : blocklen_high;
        product_zero   <= (raw_count == 24'd0) || (raw_blocklen == 24'd0);
        product_large  <= !(count_small || blocklen_small) || large_high;
        product_merged <= dense;
    end

    wire [22:0] product      = {4'd0, product_low} + {product_high, 4'd0};
    wire        saturate     = product_large || (product[22:15] != 8'd0);
    wire [15:0] merged_count = product_zero ? 16'd0 : (saturate ? 16'h8000 : {1'b0, product[14:0]});

    // ENTRIES
    reg  [15:0]  entry_valid;
    wire [178:0] entry [0:15];
    wire [73:0]  field_entry [0:15];

    always @(posedge clk) begin
        if (rst || clear)
            entry_valid <= 16'd0;
        else if (product_valid)
            entry_valid[product_index[3:0]] <= 1'b1;
    end

    genvar e;
    generate
        for (e = 0; e < 16; e = e + 1) begin : g_entry
            wire         write = product_valid && (product_index[3:0] == e);
            wire         gated_clk;
            reg  [178:0] data;

            dte_clock_gate u_gate (
                .clk         (clk),
                .enable      (write | rst),
                .test_enable (test_enable),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk)
                data <= {product_index[7:4], product_merged, 32'd0, merged_count, product_raw};

            assign entry[e]       = data;
            assign field_entry[e] = {data[178:175], data[93:38], data[13:0]};
        end
    endgenerate

    // LOOKUP
    reg  [178:0] found;
    integer      slot;

    always @* begin
        found = 179'd0;
        for (slot = 0; slot < 16; slot = slot + 1)
            found = found | ({179{look_select[slot]}} & entry[slot]);
    end

    assign look_hit      = ((look_select & entry_valid) != 16'd0) && (found[178:175] == look_index[7:4]);
    assign look_kind     = found[2:0];
    assign look_leaf     = found[3];
    assign look_ltype    = found[5:4];
    assign look_child    = found[13:6];
    assign look_count    = found[37:14];
    assign look_blocklen = found[174] ? found[173:126] : {24'd0, found[61:38]};
    assign look_offset   = found[93:62];
    assign look_extent   = found[125:94];
    assign look_merged   = found[174];

    // FIELD LOOKUP
    wire [73:0] field_found = field_entry[field_index[3:0]];

    assign field_hit      = entry_valid[field_index[3:0]] && (field_found[73:70] == field_index[7:4]);
    assign field_ok       = (field_found[2:0] == 3'd4);
    assign field_leaf     = field_found[3];
    assign field_ltype    = field_found[5:4];
    assign field_child    = field_found[13:6];
    assign field_blocklen = field_found[37:14];
    assign field_offset   = field_found[69:38];

endmodule
