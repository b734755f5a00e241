// Best-match stage. Each inner slot of the earlier crossing gives two candidates, EE with
// the outer slots of the earlier crossing and EL with those of the later one, and each inner
// slot of the later crossing gives LA over both. Candidate c is EE, EL or LA by c / SLOTS, for
// inner slot c % SLOTS. A window is dropped here unless both of its crossings came with run.
module region_match
  import weymouth_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  load,

  input  logic [2*SLOTS-1:0][2*SLOTS-1:0]             pair_match,
  input  logic [2*SLOTS-1:0][2*SLOTS-1:0][BEND_W-1:0] pair_distance,
  input  logic [2*SLOTS-1:0][2*SLOTS-1:0]             pair_negative,
  input  logic [1:0][SLOTS-1:0][HIT_W-1:0]            inner_slot,
  input  logic [1:0][SLOTS-1:0][HIT_W-1:0]            outer_slot,
  input  logic [1:0]                                  slots_ok,

  output logic [3*SLOTS-1:0]                 candidate_valid,
  output logic [3*SLOTS-1:0][STRIP_W-1:0]    candidate_strip,
  output logic [3*SLOTS-1:0][BEND_W-1:0]     candidate_distance,
  output logic [3*SLOTS-1:0]                 candidate_negative,
  output logic [3*SLOTS-1:0][TIME_W-1:0]     candidate_inner_time,
  output logic [3*SLOTS-1:0][TIME_W-1:0]     candidate_outer_time,
  output logic [SLOTS-1:0][$clog2(SLOTS)-1:0] ee_slot,
  output logic [SLOTS-1:0][$clog2(SLOTS)-1:0] la_slot,
  output logic [SLOTS-1:0]                   la_later
);

  localparam int SLOT_W = $clog2(SLOTS);
  localparam int SIDE = 2 * SLOTS;

  logic window_ok;

  assign window_ok = slots_ok[0] && slots_ok[1];

  // outer fine times in pair order: earlier crossing, then later
  logic [SIDE-1:0][TIME_W-1:0] outer_time;

  for (genvar o = 0; o < SIDE; o++) begin : g_outer
    assign outer_time[o] = outer_slot[o / SLOTS][o % SLOTS][TOT_W +: TIME_W];
  end

  // search for each kind
  logic [3*SLOTS-1:0]                 valid_new;
  logic [3*SLOTS-1:0][STRIP_W-1:0]    strip_new;
  logic [3*SLOTS-1:0][BEND_W-1:0]     distance_new;
  logic [3*SLOTS-1:0]                 negative_new;
  logic [3*SLOTS-1:0][TIME_W-1:0]     inner_time_new;
  logic [3*SLOTS-1:0][TIME_W-1:0]     outer_time_new;
  logic [SLOTS-1:0][SLOT_W-1:0]       ee_slot_new;
  logic [SLOTS-1:0][SLOT_W-1:0]       la_slot_new;
  logic [SLOTS-1:0]                   later_new;

  for (genvar c = 0; c < 3 * SLOTS; c++) begin : g_candidate
    localparam int KIND = c / SLOTS;
    localparam int ROW = KIND == 2 ? SLOTS + c % SLOTS : c % SLOTS;
    localparam int FIRST = KIND == 1 ? SLOTS : 0;
    localparam int PAIRS = KIND == 2 ? SIDE : SLOTS;

    logic [STRIP_W-1:0]           inner_strip;
    logic [TIME_W-1:0]            inner_time;
    logic [PAIRS-1:0]             winner;
    logic [PAIRS-1:0][BEND_W-1:0] distance;

    assign inner_strip = inner_slot[ROW / SLOTS][c % SLOTS][HIT_W-1 -: STRIP_W];
    assign inner_time = inner_slot[ROW / SLOTS][c % SLOTS][TOT_W +: TIME_W];
    assign distance = pair_distance[ROW][FIRST +: PAIRS];

    region_best #(
      .PAIRS (PAIRS)
    ) u_best (
      .match    (pair_match[ROW][FIRST +: PAIRS]),
      .distance (distance),
      .winner   (winner)
    );

    always_comb begin
      valid_new[c] = window_ok && winner != '0;
      strip_new[c] = inner_strip;
      inner_time_new[c] = inner_time;
      distance_new[c] = '0;
      negative_new[c] = 1'b0;
      outer_time_new[c] = '0;
      for (int j = 0; j < PAIRS; j++) begin
        if (winner[j]) begin
          distance_new[c] = distance_new[c] | distance[j];
          negative_new[c] = negative_new[c] | pair_negative[ROW][FIRST + j];
          outer_time_new[c] = outer_time_new[c] | outer_time[FIRST + j];
        end
      end
    end

    // outer slot of EE for the duplicate check, of LA for the kept record
    if (KIND != 1) begin : g_slot
      logic [SLOT_W-1:0] slot;

      always_comb begin
        slot = '0;
        for (int j = 0; j < PAIRS; j++) begin
          if (winner[j]) slot = slot | SLOT_W'(j % SLOTS);
        end
      end

      if (KIND == 0) begin : g_ee
        assign ee_slot_new[c % SLOTS] = slot;
      end else begin : g_la
        assign la_slot_new[c % SLOTS] = slot;
      end
    end

    if (KIND == 2) begin : g_later
      assign later_new[c % SLOTS] = winner[SIDE-1:SLOTS] != '0;
    end
  end

  // candidate registers, one group for each kind
  for (genvar kind = 0; kind < 3; kind++) begin : g_kind
    logic                         kind_clock;
    logic [SLOTS-1:0]             valid_q;
    logic [SLOTS-1:0][STRIP_W-1:0] strip_q;
    logic [SLOTS-1:0][BEND_W-1:0] distance_q;
    logic [SLOTS-1:0]             negative_q;
    logic [SLOTS-1:0][TIME_W-1:0] inner_time_q;
    logic [SLOTS-1:0][TIME_W-1:0] outer_time_q;

    clock_gate u_kind_gate (
      .clk     (clk_core),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (kind_clock)
    );

    always_ff @(posedge kind_clock or negedge rst_n) begin
      if (!rst_n) valid_q <= '0;
      else valid_q <= valid_new[kind*SLOTS +: SLOTS];
    end

    always_ff @(posedge kind_clock) begin
      strip_q <= strip_new[kind*SLOTS +: SLOTS];
      distance_q <= distance_new[kind*SLOTS +: SLOTS];
      negative_q <= negative_new[kind*SLOTS +: SLOTS];
      inner_time_q <= inner_time_new[kind*SLOTS +: SLOTS];
      outer_time_q <= outer_time_new[kind*SLOTS +: SLOTS];
    end

    assign candidate_valid[kind*SLOTS +: SLOTS] = valid_q;
    assign candidate_strip[kind*SLOTS +: SLOTS] = strip_q;
    assign candidate_distance[kind*SLOTS +: SLOTS] = distance_q;
    assign candidate_negative[kind*SLOTS +: SLOTS] = negative_q;
    assign candidate_inner_time[kind*SLOTS +: SLOTS] = inner_time_q;
    assign candidate_outer_time[kind*SLOTS +: SLOTS] = outer_time_q;

    if (kind == 0) begin : g_ee
      always_ff @(posedge kind_clock) ee_slot <= ee_slot_new;
    end else if (kind == 2) begin : g_la
      always_ff @(posedge kind_clock) begin
        la_slot <= la_slot_new;
        la_later <= later_new;
      end
    end
  end

endmodule
