// Packer that compacts lane results into 64-byte result beats.
module dte_packer #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                test_enable,

    input  wire [LANES-1:0]    lane_valid,
    input  wire [LANES-1:0]    lane_wide,
    input  wire [64*LANES-1:0] lane_data,
    input  wire                end_valid,
    // The status travels with the end marker, but the result stream has no field for it.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]          end_status,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg                 pk_valid,
    output reg  [511:0]        pk_data,
    output reg  [63:0]         pk_keep,
    output reg                 pk_last
);

    integer lane;
    integer unit;

    // LANE COMPACTION
    reg [4:0]   lane_offset;
    reg [4:0]   gather_units;
    reg [511:0] gather_data;
    reg [63:0]  element;

    always @* begin
        lane_offset = 5'd0;
        gather_data = 512'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            element = lane_wide[lane] ? lane_data[64*lane +: 64] : {32'd0, lane_data[64*lane +: 32]};
            if (lane_valid[lane])
                gather_data = gather_data | ({448'd0, element} << {lane_offset, 5'd0});
            if (lane_valid[lane])
                lane_offset = lane_offset + (lane_wide[lane] ? 5'd2 : 5'd1);
        end
        gather_units = lane_offset;
    end

    // STAGE 1 REGISTER
    reg  [4:0]   stage_units;
    reg  [511:0] stage_data;
    reg          stage_end;
    wire         stage_clk;

    dte_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      ((|lane_valid) | rst),
        .test_enable (test_enable),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_data <= gather_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            stage_units <= 5'd0;
            stage_end <= 1'b0;
        end else begin
            stage_units <= gather_units;
            stage_end <= end_valid;
        end
    end

    // BEAT ASSEMBLY
    // A full beat stays in the accumulator until the next element or the end marker
    // tells whether it carries the last flag.
    reg  [4:0]   fill_units;
    reg  [511:0] fill_data;

    wire          held_full = fill_units[4];
    wire [3:0]    base_units = held_full ? 4'd0 : fill_units[3:0];
    wire [511:0]  base_data = held_full ? 512'd0 : fill_data;
    wire [1023:0] placed = {512'd0, stage_data} << {base_units, 5'd0};
    wire [511:0]  merged = base_data | placed[511:0];
    wire [4:0]    total_units = {1'b0, base_units} + stage_units;
    wire          overflow = total_units > 5'd16;
    wire          stage_data_valid = stage_units != 5'd0;
    wire          emit_data = stage_data_valid & (held_full | overflow);
    wire          emit = emit_data | stage_end;

    reg  [63:0]   fill_keep;

    always @* begin
        for (unit = 0; unit < 16; unit = unit + 1)
            fill_keep[4*unit +: 4] = {4{fill_units > unit[4:0]}};
    end

    wire fill_clk;

    dte_clock_gate u_fill_gate (
        .clk         (clk),
        .enable      (stage_data_valid | stage_end | rst),
        .test_enable (test_enable),
        .gated_clk   (fill_clk)
    );

    always @(posedge fill_clk) begin
        if (rst || stage_end) begin
            fill_units <= 5'd0;
            fill_data <= 512'd0;
        end else if (overflow) begin
            fill_units <= total_units - 5'd16;
            fill_data <= placed[1023:512];
        end else begin
            fill_units <= total_units;
            fill_data <= merged;
        end
    end

    // OUTPUT REGISTER
    wire output_clk;

    dte_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (emit | rst),
        .test_enable (test_enable),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        if (stage_end) begin
            pk_data <= fill_data;
            pk_keep <= fill_keep;
        end else if (held_full) begin
            pk_data <= fill_data;
            pk_keep <= {64{1'b1}};
        end else begin
            pk_data <= merged;
            pk_keep <= {64{1'b1}};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            pk_valid <= 1'b0;
            pk_last <= 1'b0;
        end else begin
            pk_valid <= emit;
            pk_last <= stage_end;
        end
    end

endmodule
