// One L1 ring memory: port 0 writes, port 1 reads
module l1_ram
  import weymouth_pkg::*;
(
  input  logic                  clk,
  input  logic                  write_csb,
  input  logic                  write_web,
  input  logic [RAM_ADDR_W-1:0] write_addr,
  input  logic [RAM_DATA_W-1:0] write_data,
  input  logic                  read_csb,
  input  logic [RAM_ADDR_W-1:0] read_addr,
  output logic [RAM_DATA_W-1:0] read_data
);

  logic [RAM_DATA_W-1:0] unused_dout0;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (write_csb),
    .web0   (write_web),
    .wmask0 (4'b1111),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (unused_dout0),
    .clk1   (clk),
    .csb1   (read_csb),
    .addr1  (read_addr),
    .dout1  (read_data)
  );

  // a read and a write of one address on the same edge return undefined data
  always @(posedge clk) begin
    assert (write_csb || write_web || read_csb || write_addr != read_addr)
      else $error("l1_ram: read and write of address %0d on one edge", write_addr);
  end

endmodule
