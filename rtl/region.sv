// Stub finder for one region of 256 strips. Hits of both layers are buffered for two
// crossings, every inner hit is paired with every outer hit of the window, and four stubs
// a window leave on the stub port. Outer hits near an edge are passed to the neighbour, and
// the stubs of the outer neighbour pass through one feedthrough station.
module region
  import weymouth_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [REGION_CHAINS-1:0] scan_in,
  output logic [REGION_CHAINS-1:0] scan_out,

  input  logic                  mirrored,
  input  logic [CTRL_W-1:0]     ctrl_in,

  input  logic [LINK_HITS-1:0]  hit_inner_valid,
  input  logic [LINK_W-1:0]     hit_inner_data,
  input  logic [LINK_HITS-1:0]  hit_outer_valid,
  input  logic [LINK_W-1:0]     hit_outer_data,

  input  logic [NBR_W-1:0]      nbr_a_in,
  output logic [NBR_W-1:0]      nbr_a_out,
  input  logic [NBR_W-1:0]      nbr_b_in,
  output logic [NBR_W-1:0]      nbr_b_out,

  input  logic [1:0]            ft_in_valid,
  input  logic [2*RSTUB_W-1:0]  ft_in_data,
  output logic [1:0]            ft_out_valid,
  output logic [2*RSTUB_W-1:0]  ft_out_data,
  output logic [1:0]            stub_out_valid,
  output logic [2*RSTUB_W-1:0]  stub_out_data,

  output logic [RAM_DATA_W-1:0] ram_inner_din,
  output logic [RAM_ADDR_W-1:0] ram_inner_addr,
  output logic                  ram_inner_csb,
  output logic                  ram_inner_web,
  output logic [RAM_DATA_W-1:0] ram_outer_din,
  output logic [RAM_ADDR_W-1:0] ram_outer_addr,
  output logic                  ram_outer_csb,
  output logic                  ram_outer_web,

  output logic [2:0]            zero_tot_count
);

  // stage pulses, started when phase 1 of a crossing is in the input register
  logic input_phase;
  logic pair_load;
  logic match_load;
  logic check_load;
  logic keep_load;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pair_load <= 1'b0;
      match_load <= 1'b0;
      check_load <= 1'b0;
      keep_load <= 1'b0;
    end else begin
      pair_load <= input_phase;
      match_load <= pair_load;
      check_load <= match_load;
      keep_load <= check_load;
    end
  end

  // input stage
  logic [1:0]                              run;
  logic [RING_W-1:0]                       ring;
  logic [1:0][LINK_HITS-1:0][HIT_W-1:0]    inner_hit;
  logic [1:0][LINK_HITS-1:0]               inner_present;
  logic [1:0][LINK_HITS-1:0][HIT_W-1:0]    outer_hit;
  logic [1:0][LINK_HITS-1:0]               outer_present;
  logic [1:0][LINK_HITS-1:0][HIT_W-1:0]    low_hit;
  logic [1:0][LINK_HITS-1:0]               low_present;
  logic [1:0][LINK_HITS-1:0][HIT_W-1:0]    high_hit;
  logic [1:0][LINK_HITS-1:0]               high_present;

  region_input u_input (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .mirrored        (mirrored),
    .ctrl_phase      (ctrl_in[CTRL_PHASE]),
    .ctrl_run        (ctrl_in[CTRL_RUN]),
    .ctrl_ring       (ctrl_in[CTRL_RING +: RING_W]),
    .hit_inner_valid (hit_inner_valid),
    .hit_inner_data  (hit_inner_data),
    .hit_outer_valid (hit_outer_valid),
    .hit_outer_data  (hit_outer_data),
    .nbr_a_hits      (nbr_a_in[LINK_W-1:0]),
    .nbr_b_hits      (nbr_b_in[LINK_W-1:0]),
    .nbr_a_out       (nbr_a_out),
    .nbr_b_out       (nbr_b_out),
    .zero_tot_count  (zero_tot_count),
    .phase           (input_phase),
    .run             (run),
    .ring            (ring),
    .inner_hit       (inner_hit),
    .inner_present   (inner_present),
    .outer_hit       (outer_hit),
    .outer_present   (outer_present),
    .low_hit         (low_hit),
    .low_present     (low_present),
    .high_hit        (high_hit),
    .high_present    (high_present)
  );

  // slots of the window's two crossings
  logic [1:0][SLOTS-1:0][HIT_W-1:0] inner_slot;
  logic [1:0][SLOTS-1:0][HIT_W-1:0] outer_slot;
  logic [1:0][SLOTS-1:0]            outer_edge;
  logic [1:0]                       slots_ok;
  logic [RING_W-1:0]                earlier_ring;

  region_slots u_slots (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write         (input_phase),
    .crossing_ok   (run[0] && run[1]),
    .ring          (ring),
    .inner_hit     (inner_hit),
    .inner_present (inner_present),
    .outer_hit     (outer_hit),
    .outer_present (outer_present),
    .low_hit       (low_hit),
    .low_present   (low_present),
    .high_hit      (high_hit),
    .high_present  (high_present),
    .inner_slot    (inner_slot),
    .outer_slot    (outer_slot),
    .outer_edge    (outer_edge),
    .slots_ok      (slots_ok),
    .earlier_ring  (earlier_ring)
  );

  // pair array
  logic [2*SLOTS-1:0][2*SLOTS-1:0]             pair_match;
  logic [2*SLOTS-1:0][2*SLOTS-1:0][BEND_W-1:0] pair_distance;
  logic [2*SLOTS-1:0][2*SLOTS-1:0]             pair_negative;

  region_pairs u_pairs (
    .clk_core      (clk_core),
    .scan_en       (scan_en),
    .sample        (input_phase),
    .window        (ctrl_in[CTRL_ENABLE-1:0]),
    .load          (pair_load),
    .inner_slot    (inner_slot),
    .outer_slot    (outer_slot),
    .outer_edge    (outer_edge),
    .pair_match    (pair_match),
    .pair_distance (pair_distance),
    .pair_negative (pair_negative)
  );

  // best match of each candidate
  logic [3*SLOTS-1:0]                  candidate_valid;
  logic [3*SLOTS-1:0][STRIP_W-1:0]     candidate_strip;
  logic [3*SLOTS-1:0][BEND_W-1:0]      candidate_distance;
  logic [3*SLOTS-1:0]                  candidate_negative;
  logic [3*SLOTS-1:0][TIME_W-1:0]      candidate_inner_time;
  logic [3*SLOTS-1:0][TIME_W-1:0]      candidate_outer_time;
  logic [SLOTS-1:0][$clog2(SLOTS)-1:0] ee_slot;
  logic [SLOTS-1:0][$clog2(SLOTS)-1:0] la_slot;
  logic [SLOTS-1:0]                    la_later;

  region_match u_match (
    .clk_core             (clk_core),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .load                 (match_load),
    .pair_match           (pair_match),
    .pair_distance        (pair_distance),
    .pair_negative        (pair_negative),
    .inner_slot           (inner_slot),
    .outer_slot           (outer_slot),
    .slots_ok             (slots_ok),
    .candidate_valid      (candidate_valid),
    .candidate_strip      (candidate_strip),
    .candidate_distance   (candidate_distance),
    .candidate_negative   (candidate_negative),
    .candidate_inner_time (candidate_inner_time),
    .candidate_outer_time (candidate_outer_time),
    .ee_slot              (ee_slot),
    .la_slot              (la_slot),
    .la_later             (la_later)
  );

  // duplicate check, keep four, stub register
  region_select u_select (
    .clk_core             (clk_core),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .check                (check_load),
    .keep                 (keep_load),
    .enable               (ctrl_in[CTRL_ENABLE]),
    .candidate_valid      (candidate_valid),
    .candidate_strip      (candidate_strip),
    .candidate_distance   (candidate_distance),
    .candidate_negative   (candidate_negative),
    .candidate_inner_time (candidate_inner_time),
    .candidate_outer_time (candidate_outer_time),
    .ee_slot              (ee_slot),
    .la_slot              (la_slot),
    .la_later             (la_later),
    .stub_out_valid       (stub_out_valid),
    .stub_out_data        (stub_out_data)
  );

  // L1 writes of the earlier crossing
  localparam int L1_HITS = 2 * RAM_DATA_W / HIT_W;

  region_l1_write #(
    .L1_HITS (L1_HITS)
  ) u_l1_write (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .load           (match_load),
    .inner_slot     (inner_slot[0][L1_HITS-1:0]),
    .outer_slot     (outer_slot[0][L1_HITS-1:0]),
    .outer_edge     (outer_edge[0][L1_HITS-1:0]),
    .crossing_ok    (slots_ok[0]),
    .ring           (earlier_ring),
    .ram_inner_din  (ram_inner_din),
    .ram_inner_addr (ram_inner_addr),
    .ram_inner_csb  (ram_inner_csb),
    .ram_inner_web  (ram_inner_web),
    .ram_outer_din  (ram_outer_din),
    .ram_outer_addr (ram_outer_addr),
    .ram_outer_csb  (ram_outer_csb),
    .ram_outer_web  (ram_outer_web)
  );

  // feedthrough station for the outer neighbour's stubs
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      ft_out_valid <= '0;
      ft_out_data <= '0;
    end else begin
      ft_out_valid <= ft_in_valid;
      ft_out_data <= ft_in_data;
    end
  end

  // Scan chains are stitched in layout, and nothing here needs test_mode. Position 3 of
  // each boundary bus is always zero.
  assign scan_out = '0;

  logic unused_inputs;

  assign unused_inputs = ^{test_mode, scan_in, nbr_a_in[NBR_W-1:LINK_W], nbr_b_in[NBR_W-1:LINK_W]};

endmodule

