// L1 writer. The first four own hits of each layer of a crossing go into two SRAM words at
// {ring, w}, word 0 in the cycle after the crossing's last read from its bank and word 1 in
// the cycle after that. Word 1 is copied aside with word 0, because the bank is written
// again in between. A crossing without run in both of its cycles is not written.
module region_l1_write
  import weymouth_pkg::*;
#(
  parameter int L1_HITS = 2 * RAM_DATA_W / HIT_W
) (
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  load,

  // the earlier crossing of the window
  input  logic [L1_HITS-1:0][HIT_W-1:0] inner_slot,
  input  logic [L1_HITS-1:0][HIT_W-1:0] outer_slot,
  input  logic [L1_HITS-1:0]            outer_edge,
  input  logic                          crossing_ok,
  input  logic [RING_W-1:0]             ring,

  output logic [RAM_DATA_W-1:0] ram_inner_din,
  output logic [RAM_ADDR_W-1:0] ram_inner_addr,
  output logic                  ram_inner_csb,
  output logic                  ram_inner_web,
  output logic [RAM_DATA_W-1:0] ram_outer_din,
  output logic [RAM_ADDR_W-1:0] ram_outer_addr,
  output logic                  ram_outer_csb,
  output logic                  ram_outer_web
);

  localparam int WORD_HITS = L1_HITS / 2;

  // own hits only: boundary hits follow the own ones in the outer slots
  logic [L1_HITS-1:0][HIT_W-1:0] inner_own;
  logic [L1_HITS-1:0][HIT_W-1:0] outer_own;

  for (genvar k = 0; k < L1_HITS; k++) begin : g_own
    assign inner_own[k] = inner_slot[k];
    assign outer_own[k] = outer_edge[k] ? '0 : outer_slot[k];
  end

  logic first;
  logic second;
  logic write;

  assign first = load && crossing_ok;
  assign write = first || second;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
      ram_inner_csb <= 1'b1;
      ram_inner_web <= 1'b1;
      ram_outer_csb <= 1'b1;
      ram_outer_web <= 1'b1;
    end else begin
      second <= first;
      ram_inner_csb <= !write;
      ram_inner_web <= !write;
      ram_outer_csb <= !write;
      ram_outer_web <= !write;
    end
  end

  // word 1 waits one cycle, and the ring number stands for both words
  logic                  aside_clock;
  logic [RAM_DATA_W-1:0] inner_aside;
  logic [RAM_DATA_W-1:0] outer_aside;
  logic [RING_W-1:0]     inner_ring;
  logic [RING_W-1:0]     outer_ring;

  clock_gate u_aside_gate (
    .clk     (clk_core),
    .enable  (first),
    .scan_en (scan_en),
    .gclk    (aside_clock)
  );

  always_ff @(posedge aside_clock) begin
    inner_aside <= inner_own[L1_HITS-1:WORD_HITS];
    outer_aside <= outer_own[L1_HITS-1:WORD_HITS];
  end

  always_ff @(posedge aside_clock or negedge rst_n) begin
    if (!rst_n) begin
      inner_ring <= '0;
      outer_ring <= '0;
    end else begin
      inner_ring <= ring;
      outer_ring <= ring;
    end
  end

  // port registers, loaded only for a write
  logic port_clock;
  logic inner_word;
  logic outer_word;

  clock_gate u_port_gate (
    .clk     (clk_core),
    .enable  (write),
    .scan_en (scan_en),
    .gclk    (port_clock)
  );

  always_ff @(posedge port_clock or negedge rst_n) begin
    if (!rst_n) begin
      ram_inner_din <= '0;
      ram_outer_din <= '0;
      inner_word <= 1'b0;
      outer_word <= 1'b0;
    end else begin
      ram_inner_din <= second ? inner_aside : inner_own[WORD_HITS-1:0];
      ram_outer_din <= second ? outer_aside : outer_own[WORD_HITS-1:0];
      inner_word <= second;
      outer_word <= second;
    end
  end

  assign ram_inner_addr = {inner_ring, inner_word};
  assign ram_outer_addr = {outer_ring, outer_word};

endmodule
