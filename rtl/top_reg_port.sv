// Register-port front end on clk_reg. It turns the host's four-phase handshake into a level
// request to the core and waits for the core's level acknowledge through a synchroniser. The
// request's write flag, address and data are loaded only as a request starts and are on no
// reset, so they stay still while the core may sample them, whichever reset comes. A core
// reset reaches this side only through a synchroniser (link_up), which holds the acknowledge
// off while the core is in reset; no register here is cleared by the core's reset except
// reg_ack, which nothing inside reads. The acknowledged state stays until reg_req falls, so a
// core reset after reg_ack has risen never makes the core repeat the access.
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

  // request pin at the east edge
  logic req_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) req_q <= 1'b0;
    else req_q <= reg_req;
  end

  // the core's side: its acknowledge, and its reset (link_rst_n is low from the moment
  // either reset falls until two clk_reg edges after both have risen)
  logic ack_seen;
  logic link_up;
  logic ack_ok;

  sync_cell u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  sync_cell u_link_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_rst_n),
    .q     (link_up)
  );

  assign ack_ok = ack_seen & link_up;

  // handshake
  logic acked;
  logic acked_next;
  logic launch;
  logic taken;

  // A core reset clears reg_ack at once, but reaches this side only at the second clk_reg edge
  // after it falls, through link_up. The host sees reg_ack at clk_reg's rising edges, so an
  // acknowledge launched at the edge before the reset, or taken at any edge up to the one at
  // which link_up falls, was never seen at 1: as link_up falls, an acknowledge taken at that
  // edge or at one of the two before it is dropped and the access goes to the core again. One
  // taken earlier was seen at an edge before the reset and is kept.
  logic [2:0] acked_before;
  logic       unshown;

  assign unshown = ~link_up & acked & ~acked_before[2];

  // a new request waits until the core has dropped the last acknowledge
  assign launch = ~request & req_q & ~acked & ~ack_ok;
  assign taken = request & ack_ok;
  assign acked_next = req_q & ((acked & ~unshown) | taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      acked <= 1'b0;
      acked_before <= '0;
    end else begin
      request <= request ? ~ack_ok : launch;
      acked <= acked_next;
      acked_before <= {acked_before[1:0], acked};
    end
  end

  // held from the start of a request to the start of the next
  always_ff @(posedge clk) begin
    if (launch) begin
      request_write <= reg_write;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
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
