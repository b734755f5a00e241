// Spare cells as placement leaves them: one tie cell, a gate on its low net, a flip-flop in the chain
module spares_case (clk, rst_n, scan_en, scan_in, scan_out, a, y);
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 output scan_out;
 input a;
 output y;
 wire spare_0_low;
 wire spare_0_high;
 wire spare_0_flop_0_scan_q;
 wire chain_q;

 sky130_fd_sc_hd__sdfrtp_1 logic_q (.D(a),
    .Q(chain_q),
    .RESET_B(rst_n),
    .SCD(scan_in),
    .SCE(scan_en),
    .CLK(clk));
 sky130_fd_sc_hd__inv_1 logic_inv (.A(chain_q),
    .Y(y));
 sky130_fd_sc_hd__conb_1 spare_0_tie (.HI(spare_0_high),
    .LO(spare_0_low));
 sky130_fd_sc_hd__nand2_1 spare_0_nand2_0 (.A(spare_0_low),
    .B(spare_0_low));
 sky130_fd_sc_hd__sdfrtp_1 spare_0_flop_0 (.D(spare_0_low),
    .Q(spare_0_flop_0_scan_q),
    .RESET_B(spare_0_high),
    .SCD(chain_q),
    .SCE(scan_en),
    .CLK(clk));
 sky130_fd_sc_hd__buf_2 hold1 (.A(spare_0_flop_0_scan_q),
    .X(scan_out));
endmodule
