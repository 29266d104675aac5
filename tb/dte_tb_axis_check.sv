`timescale 1ns/1ps

module dte_tb_axis_check #(
    parameter NAME = "stream"
) (
    input  wire         strobe,  // rises once a cycle, after the signals settle
    input  wire         enable,
    input  wire         tvalid,
    input  wire         tready,
    input  wire [511:0] tdata,
    input  wire [63:0]  tkeep,
    input  wire         tlast,
    output integer      errors
);

    reg         waiting;
    reg [511:0] held_data;
    reg [63:0]  held_keep;
    reg         held_last;

    initial begin
        errors = 0;
        waiting = 1'b0;
        held_data = 512'd0;
        held_keep = 64'd0;
        held_last = 1'b0;
    end

    // A beat offered without tready must stay, unchanged, until it is taken.
    always @(posedge strobe) begin
        if (enable && waiting) begin
            assert (tvalid) else begin
                errors = errors + 1;
                $display("BENCH FAIL %0.3f ns: %0s_tvalid dropped before tready", $realtime, NAME);
            end
            assert (!tvalid || (tdata == held_data && tkeep == held_keep && tlast == held_last)) else begin
                errors = errors + 1;
                $display("BENCH FAIL %0.3f ns: %0s beat changed while waiting for tready", $realtime, NAME);
            end
        end
        waiting = enable && tvalid && !tready;
        held_data = tdata;
        held_keep = tkeep;
        held_last = tlast;
    end

endmodule
