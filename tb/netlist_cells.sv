// Netlist simulation views of the kit cells that have no function in Liberty: clock gates
// with test enable, taps and fill

module sky130_fd_sc_hd__sdlclkp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latched;
  always @(CLK or GATE or SCE)
    if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (input CLK, input GATE, input SCE, output GCLK);
  sky130_fd_sc_hd__sdlclkp_1 u_gate (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input CLK, input GATE, input SCE, output GCLK);
  sky130_fd_sc_hd__sdlclkp_1 u_gate (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));
endmodule

module sky130_fd_sc_hd__tapvpwrvgnd_1 ();
endmodule

module sky130_fd_sc_hd__fill_1 ();
endmodule

module sky130_fd_sc_hd__fill_2 ();
endmodule

module sky130_fd_sc_hd__fill_4 ();
endmodule

module sky130_fd_sc_hd__fill_8 ();
endmodule
