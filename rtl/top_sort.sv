// Input register and sorter of the concentrator. The eight stubs of a cycle are ordered by
// |bend|, empty entries last. Entry 2r+k is stub k of region r, so a tie goes to the lower
// entry, which is the lower region and then the region's own order. The keys are compared ahead
// of the input register, where all eight stubs are already at hand, and after it every stub
// counts the stubs ahead of it and that rank picks its output position.
module top_sort
  import weymouth_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [7:0]           in_valid,
  input  logic [8*RSTUB_W-1:0] in_data,

  output logic [7:0]           out_valid,
  output logic [8*2-1:0]       out_region,
  output logic [8*RSTUB_W-1:0] out_data
);

  localparam int ENTRIES = 8;
  localparam int BEND_LSB = TIME_W + 1;

  // key: empty flag, then |bend|
  logic [BEND_W:0] key [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_key
    logic [BEND_W-1:0] bend;
    assign bend = in_data[RSTUB_W*i + BEND_LSB +: BEND_W];
    assign key[i] = in_valid[i] ? {1'b0, bend[BEND_W-1] ? BEND_W'(-bend) : bend} : '1;
  end

  // later[i][j], for i < j: entry j goes before entry i
  logic [ENTRIES-1:0] later [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      later[i] = '0;
      for (int j = i + 1; j < ENTRIES; j++) later[i][j] = key[j] < key[i];
    end
  end

  // input register, empty entries zeroed
  logic [7:0]           entry_valid;
  logic [8*RSTUB_W-1:0] entry_data;
  logic [ENTRIES-1:0]   entry_later [ENTRIES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_data <= '0;
      for (int i = 0; i < ENTRIES; i++) entry_later[i] <= '0;
    end else begin
      entry_valid <= in_valid;
      for (int i = 0; i < ENTRIES; i++) begin
        entry_data[RSTUB_W*i +: RSTUB_W] <= in_valid[i] ? in_data[RSTUB_W*i +: RSTUB_W] : '0;
        entry_later[i] <= later[i];
      end
    end
  end

  // rank: the number of entries ahead
  logic [2:0] rank [ENTRIES];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      rank[i] = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j > i) rank[i] = rank[i] + 3'(entry_later[i][j]);
        else if (j < i) rank[i] = rank[i] + 3'(!entry_later[j][i]);
      end
    end
  end

  // rank selects the output position
  always_comb begin
    out_valid = '0;
    out_region = '0;
    out_data = '0;
    for (int k = 0; k < ENTRIES; k++)
      for (int i = 0; i < ENTRIES; i++)
        if (rank[i] == 3'(k)) begin
          out_valid[k] = out_valid[k] | entry_valid[i];
          out_region[2*k +: 2] = out_region[2*k +: 2] | (entry_valid[i] ? 2'(i / 2) : 2'd0);
          out_data[RSTUB_W*k +: RSTUB_W] = out_data[RSTUB_W*k +: RSTUB_W]
                                           | entry_data[RSTUB_W*i +: RSTUB_W];
        end
  end

endmodule
