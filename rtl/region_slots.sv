// Slot assignment and the slot buffers of the two crossings of a window. Once the phase-1
// cycle of a crossing is in the input register, each group of three hits is packed and the
// groups are laid end to end, own hits first, so the first SLOTS hits of each layer take the
// slots. The result is written into the bank that holds the older crossing, and the banks are
// then read as the earlier (E) and later (L) crossing of the window.
module region_slots
  import weymouth_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // the input register holds phase 1 of a crossing
  input  logic                  write,
  input  logic                  crossing_ok,
  input  logic [RING_W-1:0]     ring,
  input  logic [1:0][LINK_HITS-1:0][HIT_W-1:0] inner_hit,
  input  logic [1:0][LINK_HITS-1:0]            inner_present,
  input  logic [1:0][LINK_HITS-1:0][HIT_W-1:0] outer_hit,
  input  logic [1:0][LINK_HITS-1:0]            outer_present,
  input  logic [1:0][LINK_HITS-1:0][HIT_W-1:0] low_hit,
  input  logic [1:0][LINK_HITS-1:0]            low_present,
  input  logic [1:0][LINK_HITS-1:0][HIT_W-1:0] high_hit,
  input  logic [1:0][LINK_HITS-1:0]            high_present,

  // index 0 is the earlier crossing, 1 the later one
  output logic [1:0][SLOTS-1:0][HIT_W-1:0] inner_slot,
  output logic [1:0][SLOTS-1:0][HIT_W-1:0] outer_slot,
  output logic [1:0][SLOTS-1:0]            outer_edge,
  output logic [1:0]                       slots_ok,
  output logic [RING_W-1:0]                earlier_ring
);

  localparam int INNER_GROUPS = 2;
  localparam int OUTER_GROUPS = 6;
  localparam int OWN_GROUPS = 2;
  localparam int OFFSET_W = $clog2(OUTER_GROUPS * LINK_HITS + 1);

  // groups in slot order
  logic [INNER_GROUPS-1:0][LINK_HITS-1:0][HIT_W-1:0] inner_group;
  logic [INNER_GROUPS-1:0][LINK_HITS-1:0]            inner_group_present;
  logic [OUTER_GROUPS-1:0][LINK_HITS-1:0][HIT_W-1:0] outer_group;
  logic [OUTER_GROUPS-1:0][LINK_HITS-1:0]            outer_group_present;

  assign inner_group = inner_hit;
  assign inner_group_present = inner_present;
  assign outer_group = {high_hit, low_hit, outer_hit};
  assign outer_group_present = {high_present, low_present, outer_present};

  // pack each group and place it after the ones before
  function automatic logic [LINK_HITS-1:0][HIT_W-1:0] pack_group(
    input logic [LINK_HITS-1:0][HIT_W-1:0] hit,
    input logic [LINK_HITS-1:0]            present
  );
    logic [LINK_HITS-1:0][HIT_W-1:0] packed_hit;
    packed_hit = '0;
    for (int m = 0; m < LINK_HITS; m++) begin
      for (int j = m; j < LINK_HITS; j++) begin
        if (present[j] && $countones(present & LINK_HITS'((1 << j) - 1)) == m) begin
          packed_hit[m] = packed_hit[m] | hit[j];
        end
      end
    end
    return packed_hit;
  endfunction

  logic [INNER_GROUPS-1:0][LINK_HITS-1:0][HIT_W-1:0] inner_packed;
  logic [OUTER_GROUPS-1:0][LINK_HITS-1:0][HIT_W-1:0] outer_packed;
  logic [INNER_GROUPS-1:0][OFFSET_W-1:0]             inner_offset;
  logic [OUTER_GROUPS-1:0][OFFSET_W-1:0]             outer_offset;

  for (genvar g = 0; g < INNER_GROUPS; g++) begin : g_inner_group
    assign inner_packed[g] = pack_group(inner_group[g], inner_group_present[g]);
  end

  for (genvar g = 0; g < OUTER_GROUPS; g++) begin : g_outer_group
    assign outer_packed[g] = pack_group(outer_group[g], outer_group_present[g]);
  end

  always_comb begin
    logic [OFFSET_W-1:0] inner_running;
    logic [OFFSET_W-1:0] outer_running;

    inner_running = '0;
    for (int g = 0; g < INNER_GROUPS; g++) begin
      inner_offset[g] = inner_running;
      inner_running = inner_running + OFFSET_W'($countones(inner_group_present[g]));
    end
    outer_running = '0;
    for (int g = 0; g < OUTER_GROUPS; g++) begin
      outer_offset[g] = outer_running;
      outer_running = outer_running + OFFSET_W'($countones(outer_group_present[g]));
    end
  end

  // Packed groups are zero past their last hit, so a slot may OR in every position that
  // could land on it.
  logic [SLOTS-1:0][HIT_W-1:0] inner_new;
  logic [SLOTS-1:0][HIT_W-1:0] outer_new;
  logic [SLOTS-1:0]            edge_new;

  always_comb begin
    inner_new = '0;
    outer_new = '0;
    for (int k = 0; k < SLOTS; k++) begin
      for (int g = 0; g < INNER_GROUPS; g++) begin
        for (int m = 0; m < LINK_HITS && m <= k; m++) begin
          if (inner_offset[g] == OFFSET_W'(k - m)) inner_new[k] = inner_new[k] | inner_packed[g][m];
        end
      end
      for (int g = 0; g < OUTER_GROUPS; g++) begin
        for (int m = 0; m < LINK_HITS && m <= k; m++) begin
          if (outer_offset[g] == OFFSET_W'(k - m)) outer_new[k] = outer_new[k] | outer_packed[g][m];
        end
      end
      // own hits come first, so every slot from the own count on holds a boundary hit
      edge_new[k] = outer_offset[OWN_GROUPS] <= OFFSET_W'(k);
    end
  end

  // banks: the one written last holds the later crossing
  logic             later_bank;
  logic [1:0]       bank_enable;
  logic [1:0]       inner_clock;
  logic [1:0]       outer_clock;
  logic [1:0][SLOTS-1:0][HIT_W-1:0] inner_bank;
  logic [1:0][SLOTS-1:0][HIT_W-1:0] outer_bank;
  logic [1:0][SLOTS-1:0]            edge_bank;
  logic [1:0]                       ok_bank;
  logic [1:0][RING_W-1:0]           ring_bank;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) later_bank <= 1'b0;
    else if (write) later_bank <= ~later_bank;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                        ok_q;
    logic [RING_W-1:0]           ring_q;
    logic [SLOTS-1:0][HIT_W-1:0] inner_q;
    logic [SLOTS-1:0][HIT_W-1:0] outer_q;
    logic [SLOTS-1:0]            edge_q;

    assign bank_enable[b] = write && later_bank != 1'(b);

    clock_gate u_inner_gate (
      .clk     (clk_core),
      .enable  (bank_enable[b]),
      .scan_en (scan_en),
      .gclk    (inner_clock[b])
    );

    clock_gate u_outer_gate (
      .clk     (clk_core),
      .enable  (bank_enable[b]),
      .scan_en (scan_en),
      .gclk    (outer_clock[b])
    );

    always_ff @(posedge inner_clock[b] or negedge rst_n) begin
      if (!rst_n) ok_q <= 1'b0;
      else ok_q <= crossing_ok;
    end

    always_ff @(posedge inner_clock[b]) begin
      inner_q <= inner_new;
      ring_q <= ring;
    end

    always_ff @(posedge outer_clock[b]) begin
      outer_q <= outer_new;
      edge_q <= edge_new;
    end

    assign ok_bank[b] = ok_q;
    assign ring_bank[b] = ring_q;
    assign inner_bank[b] = inner_q;
    assign outer_bank[b] = outer_q;
    assign edge_bank[b] = edge_q;
  end

  // earlier and later crossing
  assign inner_slot = later_bank ? {inner_bank[1], inner_bank[0]} : {inner_bank[0], inner_bank[1]};
  assign outer_slot = later_bank ? {outer_bank[1], outer_bank[0]} : {outer_bank[0], outer_bank[1]};
  assign outer_edge = later_bank ? {edge_bank[1], edge_bank[0]} : {edge_bank[0], edge_bank[1]};
  assign slots_ok = later_bank ? {ok_bank[1], ok_bank[0]} : {ok_bank[0], ok_bank[1]};
  assign earlier_ring = later_bank ? ring_bank[0] : ring_bank[1];

endmodule
