// Pair array of a region. Every inner slot of the window is checked against every outer
// slot in one cycle, under the window registers sampled when the later crossing is written.
// Slot index i of a side stands for crossing i / SLOTS and slot i % SLOTS. A pair keeps its
// match bit and the size and sign of its bend for the best-match stage.
module region_pairs
  import weymouth_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  scan_en,
  input  logic                  sample,
  input  logic [CTRL_ENABLE-1:0] window,
  input  logic                  load,

  input  logic [1:0][SLOTS-1:0][HIT_W-1:0] inner_slot,
  input  logic [1:0][SLOTS-1:0][HIT_W-1:0] outer_slot,
  input  logic [1:0][SLOTS-1:0]            outer_edge,

  output logic [2*SLOTS-1:0][2*SLOTS-1:0]             pair_match,
  output logic [2*SLOTS-1:0][2*SLOTS-1:0][BEND_W-1:0] pair_distance,
  output logic [2*SLOTS-1:0][2*SLOTS-1:0]             pair_negative
);

  localparam int SIDE = 2 * SLOTS;

  // window registers
  logic                    window_clock;
  logic signed [BEND_W-1:0] bend_lo;
  logic signed [BEND_W-1:0] bend_hi;
  logic [TIME_W-1:0]       time_win;
  logic [TOT_W-1:0]        tot_win;

  clock_gate u_window_gate (
    .clk     (clk_core),
    .enable  (sample),
    .scan_en (scan_en),
    .gclk    (window_clock)
  );

  always_ff @(posedge window_clock) begin
    bend_lo <= window[CTRL_BEND_LO +: BEND_W];
    bend_hi <= window[CTRL_BEND_HI +: BEND_W];
    time_win <= window[CTRL_TIME_WIN +: TIME_W];
    tot_win <= window[CTRL_TOT_WIN +: TOT_W];
  end

  // fields of both sides, with the crossing offset on top of the fine time, and the upper
  // ends of the time and ToT windows around each hit
  logic [SIDE-1:0][STRIP_W-1:0]  inner_strip;
  logic [SIDE-1:0][TIME_W:0]     inner_time;
  logic [SIDE-1:0][TIME_W+1:0]   inner_time_reach;
  logic [SIDE-1:0][TOT_W-1:0]    inner_tot;
  logic [SIDE-1:0][TOT_W:0]      inner_tot_reach;
  logic [SIDE-1:0]               inner_live;
  logic [SIDE-1:0][STRIP_W-1:0]  outer_strip;
  logic [SIDE-1:0]               outer_beyond;
  logic [SIDE-1:0][TIME_W:0]     outer_time;
  logic [SIDE-1:0][TIME_W+1:0]   outer_time_reach;
  logic [SIDE-1:0][TOT_W-1:0]    outer_tot;
  logic [SIDE-1:0][TOT_W:0]      outer_tot_reach;
  logic [SIDE-1:0]               outer_live;

  for (genvar i = 0; i < SIDE; i++) begin : g_side
    logic [HIT_W-1:0] inner;
    logic [HIT_W-1:0] outer;

    assign inner = inner_slot[i / SLOTS][i % SLOTS];
    assign outer = outer_slot[i / SLOTS][i % SLOTS];

    assign inner_strip[i] = inner[HIT_W-1 -: STRIP_W];
    assign inner_time[i] = {1'(i / SLOTS), inner[TOT_W +: TIME_W]};
    assign inner_time_reach[i] = {1'b0, inner_time[i]} + (TIME_W+2)'(time_win);
    assign inner_tot[i] = inner[TOT_W-1:0];
    assign inner_tot_reach[i] = {1'b0, inner_tot[i]} + (TOT_W+1)'(tot_win);
    assign inner_live[i] = inner_tot[i] != '0;

    assign outer_strip[i] = outer[HIT_W-1 -: STRIP_W];
    assign outer_beyond[i] = outer_edge[i / SLOTS][i % SLOTS];
    assign outer_time[i] = {1'(i / SLOTS), outer[TOT_W +: TIME_W]};
    assign outer_time_reach[i] = {1'b0, outer_time[i]} + (TIME_W+2)'(time_win);
    assign outer_tot[i] = outer[TOT_W-1:0];
    assign outer_tot_reach[i] = {1'b0, outer_tot[i]} + (TOT_W+1)'(tot_win);
    assign outer_live[i] = outer_tot[i] != '0;
  end

  // pair checks, one row of registers for each inner slot
  for (genvar i = 0; i < SIDE; i++) begin : g_row
    logic                               row_clock;
    logic [SIDE-1:0]                    match;
    logic [SIDE-1:0][BEND_W-1:0]        distance;
    logic [SIDE-1:0]                    negative;

    for (genvar o = 0; o < SIDE; o++) begin : g_pair
      logic [STRIP_W:0]         offset;
      logic signed [BEND_W-1:0] bend;
      logic                     near;

      // a boundary hit stands 256 strips away, which flips the top bit of the 9-bit difference
      assign offset = ({1'b0, outer_strip[o]} - {1'b0, inner_strip[i]})
                    ^ {outer_beyond[o], {STRIP_W{1'b0}}};
      assign near = offset[STRIP_W:BEND_W-1] == '0 || offset[STRIP_W:BEND_W-1] == '1;
      assign bend = offset[BEND_W-1:0];

      // each time and ToT lies within the window above the other
      assign match[o] = inner_live[i] && outer_live[o]
                     && near && bend >= bend_lo && bend <= bend_hi
                     && {1'b0, outer_time[o]} <= inner_time_reach[i]
                     && {1'b0, inner_time[i]} <= outer_time_reach[o]
                     && {1'b0, outer_tot[o]} <= inner_tot_reach[i]
                     && {1'b0, inner_tot[i]} <= outer_tot_reach[o];
      assign distance[o] = bend[BEND_W-1] ? BEND_W'(-bend) : BEND_W'(bend);
      assign negative[o] = bend[BEND_W-1];
    end

    clock_gate u_row_gate (
      .clk     (clk_core),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (row_clock)
    );

    logic [SIDE-1:0]             match_q;
    logic [SIDE-1:0][BEND_W-1:0] distance_q;
    logic [SIDE-1:0]             negative_q;

    always_ff @(posedge row_clock) begin
      match_q <= match;
      distance_q <= distance;
      negative_q <= negative;
    end

    assign pair_match[i] = match_q;
    assign pair_distance[i] = distance_q;
    assign pair_negative[i] = negative_q;
  end

endmodule
