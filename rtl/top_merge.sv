// Merges two sorted lists of eight stubs and keeps the first eight. Stub a[i] lands at
// position i plus the number of b stubs ahead of it, and b[j] at j plus the number of a stubs
// ahead of it. Both lists are sorted, so each count is the edge of a run of ones in one row of
// compares and needs no adder. On equal keys list a goes first, because it holds the
// regions' kept stubs 0 and 1 and list b their stubs 2 and 3.
module top_merge
  import weymouth_pkg::*;
(
  input  logic [7:0]           a_valid,
  input  logic [8*2-1:0]       a_region,
  input  logic [8*RSTUB_W-1:0] a_data,
  input  logic [7:0]           b_valid,
  input  logic [8*2-1:0]       b_region,
  input  logic [8*RSTUB_W-1:0] b_data,
  output logic [7:0]           out_valid,
  output logic [8*STUB_W-1:0]  out_data
);

  localparam int ENTRIES = 8;
  localparam int BEND_LSB = TIME_W + 1;
  localparam int KEY_W = 1 + BEND_W + 2;

  // key: empty flag, |bend|, region
  function automatic logic [KEY_W-1:0] merge_key(logic valid, logic [1:0] region,
                                                 logic [BEND_W-1:0] bend);
    if (!valid) return '1;
    return {1'b0, bend[BEND_W-1] ? BEND_W'(-bend) : bend, region};
  endfunction

  logic [KEY_W-1:0]  a_key [ENTRIES];
  logic [KEY_W-1:0]  b_key [ENTRIES];
  logic [STUB_W:0]   a_entry [ENTRIES];
  logic [STUB_W:0]   b_entry [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    assign a_key[i] = merge_key(a_valid[i], a_region[2*i +: 2],
                                a_data[RSTUB_W*i + BEND_LSB +: BEND_W]);
    assign b_key[i] = merge_key(b_valid[i], b_region[2*i +: 2],
                                b_data[RSTUB_W*i + BEND_LSB +: BEND_W]);
    assign a_entry[i] = {a_valid[i], a_region[2*i +: 2], a_data[RSTUB_W*i +: RSTUB_W]};
    assign b_entry[i] = {b_valid[i], b_region[2*i +: 2], b_data[RSTUB_W*i +: RSTUB_W]};
  end

  // b_ahead[i][j] when b[j] goes before a[i], needed only for i + j < 8
  logic [ENTRIES-1:0] b_ahead [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      b_ahead[i] = '0;
      for (int j = 0; i + j < ENTRIES; j++) b_ahead[i][j] = b_key[j] < a_key[i];
    end
  end

  // position k takes a[i] with k - i b stubs ahead, or b[j] with k - j a stubs ahead
  logic [STUB_W:0] merged [ENTRIES];

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      merged[k] = '0;
      for (int i = 0; i <= k; i++) begin
        automatic int d = k - i;
        if ((d == 0 || b_ahead[i][d-1]) && !b_ahead[i][d])
          merged[k] = merged[k] | a_entry[i];
      end
      for (int j = 0; j <= k; j++) begin
        automatic int d = k - j;
        if ((d == 0 || !b_ahead[d-1][j]) && b_ahead[d][j])
          merged[k] = merged[k] | b_entry[j];
      end
    end
  end

  for (genvar k = 0; k < ENTRIES; k++) begin : g_out
    assign out_valid[k] = merged[k][STUB_W];
    assign out_data[STUB_W*k +: STUB_W] = merged[k][STUB_W-1:0];
  end

endmodule
