// Fixed-length delay line.
module dte_pipe #(
    parameter WIDTH = 1,
    parameter DEPTH = 1,
    parameter RESET = 1
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] stage [0:DEPTH-1];

    integer i;

    always @(posedge clk) begin
        if (RESET != 0 && rst) begin
            for (i = 0; i < DEPTH; i = i + 1)
                stage[i] <= {WIDTH{1'b0}};
        end else begin
            stage[0] <= d;
            for (i = 1; i < DEPTH; i = i + 1)
                stage[i] <= stage[i-1];
        end
    end

    assign q = stage[DEPTH-1];

endmodule
