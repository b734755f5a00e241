// Stub station between an inner region and the concentrator
module top_stub_station
  import weymouth_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           in_valid,
  input  logic [2*RSTUB_W-1:0] in_data,
  output logic [1:0]           out_valid,
  output logic [2*RSTUB_W-1:0] out_data
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_data <= '0;
    end else begin
      out_valid <= in_valid;
      out_data <= in_data;
    end
  end

endmodule
