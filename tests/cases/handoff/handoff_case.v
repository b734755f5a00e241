module handoff_case (clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;

  sky130_fd_sc_hd__dfxtp_1 q0_reg (.CLK(clk), .D(d[0]), .Q(q[0]));
  sky130_fd_sc_hd__dfxtp_1 q1_reg (.CLK(clk), .D(d[1]), .Q(q[1]));
  sky130_fd_sc_hd__tapvpwrvgnd_1 tap_0 ();
endmodule
