// Register-port front end on clk_reg. It turns the host's four-phase handshake into a level
// request to the core and waits for the core's level acknowledge through a synchroniser. The
// acknowledged state stays until reg_req falls and only a register-port reset clears it, so a
// core reset after the acknowledge never makes the core repeat the access. The acknowledge
// synchroniser and reg_ack itself are also held clear while the core is in reset.
module top_reg_port
  import weymouth_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  link_rst_n,
  input  logic                  scan_en,

  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [REG_ADDR_W-1:0] reg_addr,
  input  logic [REG_DATA_W-1:0] reg_wdata,
  output logic                  reg_ack,
  output logic [REG_DATA_W-1:0] reg_rdata,

  // to and from the core
  output logic                  request,
  output logic                  request_write,
  output logic [REG_ADDR_W-1:0] request_addr,
  output logic [REG_DATA_W-1:0] request_wdata,
  input  logic                  core_ack,
  input  logic [REG_DATA_W-1:0] core_rdata
);

  // input registers at the east edge
  logic req_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      request_write <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else begin
      req_q <= reg_req;
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // acknowledge from the core
  logic ack_seen;

  sync_cell u_ack_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  // handshake
  logic acked;
  logic acked_next;
  logic taken;

  assign taken = request & ack_seen;
  assign acked_next = req_q & (acked | taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      acked <= 1'b0;
    end else begin
      // a new request waits until the core has dropped the last acknowledge
      request <= request ? ~ack_seen : req_q & ~acked & ~ack_seen;
      acked <= acked_next;
    end
  end

  // After a core reset the acknowledge comes back only while the host still holds reg_req.
  // The registered req_q lags the pin by a cycle, so the pin itself gates the output.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) reg_ack <= 1'b0;
    else reg_ack <= acked_next & reg_req;
  end

  // read data, taken as the acknowledge arrives
  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (taken),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) reg_rdata <= '0;
    else reg_rdata <= core_rdata;
  end

endmodule
