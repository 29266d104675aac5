// Prints the walker's ports and its stack top index at every clock edge.
module dte_walker_port_log (
    input wire         clk,
    input wire         rst,
    input wire         start,
    input wire [1:0]   walk_state,
    input wire [2:0]   top_index,
    input wire         busy,
    input wire         done,
    input wire [3:0]   status,
    input wire [31:0]  elements,
    input wire         win_ack,
    input wire [31:0]  win_rdata,
    input wire         rx_start,
    input wire         iss_valid,
    input wire [7:0]   iss_lane_valid,
    input wire [103:0] iss_word,
    input wire [7:0]   iss_half,
    input wire [7:0]   iss_wide,
    input wire         iss_end,
    input wire [3:0]   iss_status,
    input wire [2:0]   cfg_op,
    input wire [1:0]   cfg_etype,
    input wire         cfg_reduce
);

    always @(posedge clk) begin
        $display("PORTS %0t %b %b %h %h %b %h %b %b %h %h %h %h %b %h %h %h %b", $time, busy, done, status, elements,
                 win_ack, win_rdata, rx_start, iss_valid, iss_lane_valid, iss_word, iss_half, iss_wide, iss_end,
                 iss_status, cfg_op, cfg_etype, cfg_reduce);
        $display("TOP %0t %b %b %h %h", $time, rst, start, walk_state, top_index);
    end

endmodule

bind dte_walker dte_walker_port_log u_port_log (.*);
