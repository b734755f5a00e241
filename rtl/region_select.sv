// Duplicate check, keep four and the stub register. EE[i] is dropped when the previous
// window kept LA[i] with the same outer slot of its later crossing, which is this window's
// earlier one. Of the candidates left, the first four in the order EE, EL, LA leave on the
// stub port, two in the next cycle and two in the cycle after. Check and keep take one cycle
// each, so the record of one window is ready for the check of the next.
module region_select
  import weymouth_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  check,
  input  logic                  keep,
  input  logic                  enable,

  input  logic [3*SLOTS-1:0]                  candidate_valid,
  input  logic [3*SLOTS-1:0][STRIP_W-1:0]     candidate_strip,
  input  logic [3*SLOTS-1:0][BEND_W-1:0]      candidate_distance,
  input  logic [3*SLOTS-1:0]                  candidate_negative,
  input  logic [3*SLOTS-1:0][TIME_W-1:0]      candidate_inner_time,
  input  logic [3*SLOTS-1:0][TIME_W-1:0]      candidate_outer_time,
  input  logic [SLOTS-1:0][$clog2(SLOTS)-1:0] ee_slot,
  input  logic [SLOTS-1:0][$clog2(SLOTS)-1:0] la_slot,
  input  logic [SLOTS-1:0]                    la_later,

  output logic [1:0]            stub_out_valid,
  output logic [2*RSTUB_W-1:0]  stub_out_data
);

  localparam int SLOT_W = $clog2(SLOTS);
  localparam int CANDIDATES = 3 * SLOTS;

  // kept record: LA[i] was kept with outer slot kept_slot[i] of its later crossing
  logic [SLOTS-1:0]             kept_valid;
  logic [SLOTS-1:0][SLOT_W-1:0] kept_slot;

  // duplicate check
  logic                  check_clock;
  logic [SLOTS-1:0]      duplicate;
  logic [CANDIDATES-1:0] checked;
  logic                  enable_q;

  for (genvar i = 0; i < SLOTS; i++) begin : g_duplicate
    assign duplicate[i] = kept_valid[i] && kept_slot[i] == ee_slot[i];
  end

  clock_gate u_check_gate (
    .clk     (clk_core),
    .enable  (check),
    .scan_en (scan_en),
    .gclk    (check_clock)
  );

  always_ff @(posedge check_clock or negedge rst_n) begin
    if (!rst_n) begin
      checked <= '0;
      enable_q <= 1'b0;
    end else begin
      checked <= candidate_valid & ~CANDIDATES'(duplicate);
      enable_q <= enable;
    end
  end

  // keep four
  localparam int RANK_W = $clog2(CANDIDATES + 1);

  logic                               keeping;
  logic [CANDIDATES-1:0]              live;
  logic [CANDIDATES-1:0][RANK_W-1:0]  rank;
  logic [REGION_STUBS-1:0][CANDIDATES-1:0] chosen;

  assign keeping = keep && enable_q;
  assign live = keeping ? checked : '0;

  for (genvar c = 0; c < CANDIDATES; c++) begin : g_rank
    if (c == 0) begin : g_first
      assign rank[c] = '0;
    end else begin : g_next
      assign rank[c] = RANK_W'($countones(live[c-1:0]));
    end

    for (genvar k = 0; k < REGION_STUBS; k++) begin : g_stub
      assign chosen[k][c] = live[c] && rank[c] == RANK_W'(k);
    end
  end

  logic [REGION_STUBS-1:0]              stub_valid;
  logic [REGION_STUBS-1:0][RSTUB_W-1:0] stub;

  for (genvar k = 0; k < REGION_STUBS; k++) begin : g_stub
    logic [STRIP_W-1:0] strip;
    logic [BEND_W-1:0]  distance;
    logic               negative;
    logic [TIME_W:0]    inner_time;
    logic [TIME_W:0]    outer_time;
    logic [BEND_W-1:0]  bend;
    logic [TIME_W+1:0]  time_sum;

    always_comb begin
      strip = '0;
      distance = '0;
      negative = 1'b0;
      inner_time = '0;
      outer_time = '0;
      for (int c = 0; c < CANDIDATES; c++) begin
        if (chosen[k][c]) begin
          strip = strip | candidate_strip[c];
          distance = distance | candidate_distance[c];
          negative = negative | candidate_negative[c];
          inner_time = inner_time | {1'(c >= 2 * SLOTS), candidate_inner_time[c]};
          outer_time = outer_time
                     | {c >= 2 * SLOTS ? la_later[c % SLOTS] : 1'(c >= SLOTS),
                        candidate_outer_time[c]};
        end
      end
    end

    // stub time is the mean of the two hit times, its top bit the crossing
    assign bend = negative ? BEND_W'(-distance) : distance;
    assign time_sum = {1'b0, inner_time} + {1'b0, outer_time};
    assign stub_valid[k] = chosen[k] != '0;
    assign stub[k] = {strip, bend, time_sum[TIME_W:1], time_sum[TIME_W+1]};
  end

  // kept record for the next window
  logic             record_clock;
  logic [SLOTS-1:0] la_kept;

  for (genvar i = 0; i < SLOTS; i++) begin : g_kept
    logic [REGION_STUBS-1:0] as_stub;

    for (genvar k = 0; k < REGION_STUBS; k++) begin : g_stub
      assign as_stub[k] = chosen[k][2*SLOTS + i];
    end

    assign la_kept[i] = as_stub != '0;
  end

  clock_gate u_record_gate (
    .clk     (clk_core),
    .enable  (keep),
    .scan_en (scan_en),
    .gclk    (record_clock)
  );

  always_ff @(posedge record_clock or negedge rst_n) begin
    if (!rst_n) begin
      kept_valid <= '0;
      kept_slot <= '0;
    end else begin
      kept_valid <= la_kept & la_later;
      kept_slot <= la_slot;
    end
  end

  // stub register: stubs 0 and 1 first, then 2 and 3
  logic [1:0]           second_valid;
  logic [2*RSTUB_W-1:0] second_data;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      stub_out_valid <= '0;
      stub_out_data <= '0;
      second_valid <= '0;
      second_data <= '0;
    end else begin
      second_valid <= stub_valid[3:2];
      second_data <= {stub[3], stub[2]};
      if (keep) begin
        stub_out_valid <= stub_valid[1:0];
        stub_out_data <= {stub[1], stub[0]};
      end else begin
        stub_out_valid <= second_valid;
        stub_out_data <= second_data;
      end
    end
  end

endmodule
