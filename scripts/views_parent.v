// A parent of one block copy, for the routing trial of the abstract.
module views_parent (a0, a1, a2, a3, b0, b1, c0, c1, d0, d1, e0, e1, s0, s1, clk);
  input a0, a1, a2, a3, c0, e0, e1, s0, clk;
  output b0, b1, c1, d0, d1, s1;
  wire [511:0] rx;
  wire [511:0] res;
  wire [511:0] fill;
  wire [31:0] rdata;
  wire [31:0] wdata;
  wire [15:0] sin;
  wire [15:0] sout;
  assign rx[0] = a0;
  assign rx[1] = a1;
  assign rx[2] = a2;
  assign rx[3] = a3;
  assign b0 = res[0];
  assign b1 = res[1];
  assign fill[0] = c0;
  assign d0 = rdata[0];
  assign d1 = rdata[1];
  assign wdata[0] = e0;
  assign wdata[1] = e1;
  assign sin[0] = s0;
  assign s1 = sout[0];
  taniwha_dte u_dte (.rx_tdata(rx), .res_tdata(res), .fill_tdata(fill), .fill_tready(c1), .reg_rdata(rdata),
    .reg_wdata(wdata), .scan_in(sin), .scan_out(sout), .core_clk(clk));
endmodule
