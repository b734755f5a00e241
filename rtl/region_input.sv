// Input stage of a region. The own links and both boundary buses are registered beside
// their pins, and the previous cycle is kept so that the slot stage sees a whole crossing.
// Outer hits near an edge go to the neighbours straight from the pins, without a register,
// and hits with a ToT of 0 are dropped here and counted.
module region_input
  import weymouth_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  mirrored,
  input  logic                  ctrl_phase,
  input  logic                  ctrl_run,
  input  logic [RING_W-1:0]     ctrl_ring,

  input  logic [LINK_HITS-1:0]  hit_inner_valid,
  input  logic [LINK_W-1:0]     hit_inner_data,
  input  logic [LINK_HITS-1:0]  hit_outer_valid,
  input  logic [LINK_W-1:0]     hit_outer_data,
  input  logic [LINK_W-1:0]     nbr_a_hits,
  input  logic [LINK_W-1:0]     nbr_b_hits,
  output logic [NBR_W-1:0]      nbr_a_out,
  output logic [NBR_W-1:0]      nbr_b_out,
  output logic [2:0]            zero_tot_count,

  // index 0 is the previous cycle, 1 the current one
  output logic                  phase,
  output logic [1:0]            run,
  output logic [RING_W-1:0]     ring,
  output logic [1:0][LINK_HITS-1:0][HIT_W-1:0] inner_hit,
  output logic [1:0][LINK_HITS-1:0]            inner_present,
  output logic [1:0][LINK_HITS-1:0][HIT_W-1:0] outer_hit,
  output logic [1:0][LINK_HITS-1:0]            outer_present,
  output logic [1:0][LINK_HITS-1:0][HIT_W-1:0] low_hit,
  output logic [1:0][LINK_HITS-1:0]            low_present,
  output logic [1:0][LINK_HITS-1:0][HIT_W-1:0] high_hit,
  output logic [1:0][LINK_HITS-1:0]            high_present
);

  // boundary selection from the pins
  logic [LINK_HITS-1:0] to_low;
  logic [LINK_HITS-1:0] to_high;
  logic [LINK_HITS-1:0] to_a;
  logic [LINK_HITS-1:0] to_b;

  for (genvar k = 0; k < LINK_HITS; k++) begin : g_boundary
    logic [HIT_W-1:0]   hit;
    logic [STRIP_W-1:0] strip;
    logic               live;

    assign hit = hit_outer_data[k*HIT_W +: HIT_W];
    assign strip = hit[HIT_W-1 -: STRIP_W];
    assign live = hit_outer_valid[k] && hit[TOT_W-1:0] != '0;
    assign to_low[k] = live && strip < STRIP_W'(EDGE_ZONE - 1);
    assign to_high[k] = live && strip >= STRIP_W'(2**STRIP_W - EDGE_ZONE);

    assign to_a[k] = mirrored ? to_high[k] : to_low[k];
    assign to_b[k] = mirrored ? to_low[k] : to_high[k];
    assign nbr_a_out[k*HIT_W +: HIT_W] = to_a[k] ? hit : '0;
    assign nbr_b_out[k*HIT_W +: HIT_W] = to_b[k] ? hit : '0;
  end

  assign nbr_a_out[NBR_W-1:LINK_W] = '0;
  assign nbr_b_out[NBR_W-1:LINK_W] = '0;

  // input registers
  logic [LINK_HITS-1:0] inner_valid_q;
  logic [LINK_HITS-1:0] outer_valid_q;
  logic [LINK_W-1:0]    inner_data_q;
  logic [LINK_W-1:0]    outer_data_q;
  logic [LINK_W-1:0]    nbr_a_q;
  logic [LINK_W-1:0]    nbr_b_q;
  logic                 run_now;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      inner_valid_q <= '0;
      outer_valid_q <= '0;
      phase <= 1'b0;
      run_now <= 1'b0;
    end else begin
      inner_valid_q <= hit_inner_valid;
      outer_valid_q <= hit_outer_valid;
      phase <= ctrl_phase;
      run_now <= ctrl_run;
    end
  end

  always_ff @(posedge clk_core) begin
    inner_data_q <= hit_inner_data;
    outer_data_q <= hit_outer_data;
    nbr_a_q <= nbr_a_hits;
    nbr_b_q <= nbr_b_hits;
    ring <= ctrl_ring;
  end

  // current cycle, neighbours sorted by strip
  logic [LINK_HITS-1:0][HIT_W-1:0] inner_now;
  logic [LINK_HITS-1:0][HIT_W-1:0] outer_now;
  logic [LINK_HITS-1:0][HIT_W-1:0] low_now;
  logic [LINK_HITS-1:0][HIT_W-1:0] high_now;
  logic [LINK_HITS-1:0]            inner_live;
  logic [LINK_HITS-1:0]            outer_live;
  logic [LINK_HITS-1:0]            low_live;
  logic [LINK_HITS-1:0]            high_live;

  for (genvar k = 0; k < LINK_HITS; k++) begin : g_current
    logic [HIT_W-1:0] a_hit;
    logic [HIT_W-1:0] b_hit;

    assign inner_now[k] = inner_data_q[k*HIT_W +: HIT_W];
    assign outer_now[k] = outer_data_q[k*HIT_W +: HIT_W];
    assign inner_live[k] = inner_valid_q[k] && inner_now[k][TOT_W-1:0] != '0;
    assign outer_live[k] = outer_valid_q[k] && outer_now[k][TOT_W-1:0] != '0;

    assign a_hit = nbr_a_q[k*HIT_W +: HIT_W];
    assign b_hit = nbr_b_q[k*HIT_W +: HIT_W];
    assign low_now[k] = mirrored ? b_hit : a_hit;
    assign high_now[k] = mirrored ? a_hit : b_hit;
    assign low_live[k] = low_now[k][TOT_W-1:0] != '0;
    assign high_live[k] = high_now[k][TOT_W-1:0] != '0;
  end

  // previous cycle
  logic [LINK_HITS-1:0][HIT_W-1:0] inner_before;
  logic [LINK_HITS-1:0][HIT_W-1:0] outer_before;
  logic [LINK_HITS-1:0][HIT_W-1:0] low_before;
  logic [LINK_HITS-1:0][HIT_W-1:0] high_before;
  logic [LINK_HITS-1:0]            inner_live_q;
  logic [LINK_HITS-1:0]            outer_live_q;
  logic [LINK_HITS-1:0]            low_live_q;
  logic [LINK_HITS-1:0]            high_live_q;
  logic                            run_q;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      inner_live_q <= '0;
      outer_live_q <= '0;
      low_live_q <= '0;
      high_live_q <= '0;
      run_q <= 1'b0;
    end else begin
      inner_live_q <= inner_live;
      outer_live_q <= outer_live;
      low_live_q <= low_live;
      high_live_q <= high_live;
      run_q <= run_now;
    end
  end

  always_ff @(posedge clk_core) begin
    inner_before <= inner_now;
    outer_before <= outer_now;
    low_before <= low_now;
    high_before <= high_now;
  end

  assign run = {run_now, run_q};
  assign inner_hit = {inner_now, inner_before};
  assign outer_hit = {outer_now, outer_before};
  assign low_hit = {low_now, low_before};
  assign high_hit = {high_now, high_before};
  assign inner_present = {inner_live, inner_live_q};
  assign outer_present = {outer_live, outer_live_q};
  assign low_present = {low_live, low_live_q};
  assign high_present = {high_live, high_live_q};

  // hits dropped for ToT 0
  logic [2*LINK_HITS-1:0] dropped;

  assign dropped = {inner_valid_q & ~inner_live, outer_valid_q & ~outer_live};

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) zero_tot_count <= '0;
    else zero_tot_count <= 3'($countones(dropped));
  end

endmodule
