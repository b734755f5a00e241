// Slot assignment and the slot buffers of the two crossings of a window. Once the phase-1
// cycle of a crossing is in the input register, each group of three hits is packed and the
// groups are laid end to end, own hits first, so the first SLOTS hits of each layer take the
// slots. The result is written into the bank of the later (L) crossing, whose former contents
// move into the bank of the earlier (E) crossing.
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

  // banks: the later crossing's bank takes each new crossing, and the earlier crossing's bank
  // takes what the later one held, so each bank always holds the same crossing of the window
  // and no select stands between the banks and the pair array. Each bank has variables of its
  // own because the two banks are written on different gated clocks, and one always block
  // should write each variable.
  logic [1:0]                    bank_clock_inner;
  logic [1:0]                    bank_clock_outer;
  logic [SLOTS-1:0][HIT_W-1:0]   inner_bank_later;
  logic [SLOTS-1:0][HIT_W-1:0]   inner_bank_earlier;
  logic [SLOTS-1:0][HIT_W-1:0]   outer_bank_later;
  logic [SLOTS-1:0][HIT_W-1:0]   outer_bank_earlier;
  logic [SLOTS-1:0]              edge_bank_later;
  logic [SLOTS-1:0]              edge_bank_earlier;
  logic                          ok_bank_later;
  logic                          ok_bank_earlier;
  logic [RING_W-1:0]             ring_bank_later;
  logic [RING_W-1:0]             ring_bank_earlier;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    clock_gate u_inner_gate (
      .clk     (clk_core),
      .enable  (write),
      .scan_en (scan_en),
      .gclk    (bank_clock_inner[b])
    );

    clock_gate u_outer_gate (
      .clk     (clk_core),
      .enable  (write),
      .scan_en (scan_en),
      .gclk    (bank_clock_outer[b])
    );
  end

  // later crossing, written from the input register
  always_ff @(posedge bank_clock_inner[1] or negedge rst_n) begin
    if (!rst_n) ok_bank_later <= 1'b0;
    else ok_bank_later <= crossing_ok;
  end

  always_ff @(posedge bank_clock_inner[1]) begin
    inner_bank_later <= inner_new;
    ring_bank_later <= ring;
  end

  always_ff @(posedge bank_clock_outer[1]) begin
    outer_bank_later <= outer_new;
    edge_bank_later <= edge_new;
  end

  // earlier crossing, the later bank's former contents
  always_ff @(posedge bank_clock_inner[0] or negedge rst_n) begin
    if (!rst_n) ok_bank_earlier <= 1'b0;
    else ok_bank_earlier <= ok_bank_later;
  end

  always_ff @(posedge bank_clock_inner[0]) begin
    inner_bank_earlier <= inner_bank_later;
    ring_bank_earlier <= ring_bank_later;
  end

  always_ff @(posedge bank_clock_outer[0]) begin
    outer_bank_earlier <= outer_bank_later;
    edge_bank_earlier <= edge_bank_later;
  end

  // index 1 is the later crossing
  assign inner_slot = {inner_bank_later, inner_bank_earlier};
  assign outer_slot = {outer_bank_later, outer_bank_earlier};
  assign outer_edge = {edge_bank_later, edge_bank_earlier};
  assign slots_ok = {ok_bank_later, ok_bank_earlier};
  assign earlier_ring = ring_bank_earlier;

endmodule
