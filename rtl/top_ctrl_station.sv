// Control-bus station beside one region
module top_ctrl_station
  import weymouth_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [CTRL_W-1:0] ctrl_in,
  output logic [CTRL_W-1:0] ctrl_out
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) ctrl_out <= '0;
    else ctrl_out <= ctrl_in;
  end

endmodule
