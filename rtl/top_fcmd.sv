// Fast-command input register at the east edge
module top_fcmd (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       fcmd_valid,
  input  logic [2:0] fcmd_code,
  input  logic       fcmd_phase0,

  output logic       live,
  output logic       valid,
  output logic [2:0] code,
  output logic       phase0
);

  // live marks pin data, as against the reset value, and the reserved command bit is not kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
      valid <= 1'b0;
      code <= '0;
      phase0 <= 1'b0;
    end else begin
      live <= 1'b1;
      valid <= fcmd_valid;
      code <= fcmd_code;
      phase0 <= fcmd_phase0;
    end
  end

endmodule
