// Reset synchronizer that closes the domain's ports ahead of its reset tree.
module dte_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire scan_mode,
    output wire port_close,
    output wire rst
);

    reg sync_first;
    reg sync_second;
    reg port_close_q;
    reg rst_q;

    // SYNCHRONIZER
    always @(posedge clk) begin
        sync_first <= ~rst_n;
        sync_second <= sync_first;
    end

    // Close the ports first and reset one edge later. On release, rst_q falls
    // one edge early so that the tree and port_close fall on the same edge,
    // and no port accepts a beat while the logic behind it is still in reset.
    always @(posedge clk) begin
        port_close_q <= sync_second | rst_q;
        rst_q <= sync_second & port_close_q;
    end

    // SCAN BYPASS
    assign port_close = scan_mode ? ~rst_n : port_close_q;
    assign rst = scan_mode ? ~rst_n : rst_q;

endmodule
