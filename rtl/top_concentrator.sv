// Concentrator. Each cycle brings two stubs from each of the four stub buses, kept stubs 0 and
// 1 of a window in one cycle and 2 and 3 in the next. One sorter orders the eight of every
// cycle, the merge combines the two sorted halves of a window in the phase-1 cycle, and the
// first eight leave as an output frame: ranks 0 to 3 with stub_first, then ranks 4 to 7.
module top_concentrator
  import weymouth_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // bus r on entries 2r and 2r+1
  input  logic [7:0]                  in_valid,
  input  logic [8*RSTUB_W-1:0]        in_data,
  // 1 keeps bus r's stubs out of the sort: they take no rank
  input  logic [3:0]                  stub_mask,

  input  logic                        cycle_known,
  input  logic                        cycle_phase0,

  output logic [OUT_LANES-1:0]        stub_valid,
  output logic                        stub_first,
  output logic [OUT_LANES*STUB_W-1:0] stub_data
);

  // a masked bus's entries count as invalid, judged in the cycle in which they enter
  logic [7:0] kept_valid;

  assign kept_valid = in_valid & ~{{2{stub_mask[3]}}, {2{stub_mask[2]}}, {2{stub_mask[1]}}, {2{stub_mask[0]}}};

  // input register and sort, one half a cycle
  logic [7:0]           sorted_valid;
  logic [8*2-1:0]       sorted_region;
  logic [8*RSTUB_W-1:0] sorted_data;

  top_sort u_sort (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (kept_valid),
    .in_data    (in_data),
    .out_valid  (sorted_valid),
    .out_region (sorted_region),
    .out_data   (sorted_data)
  );

  logic [7:0]           later_valid, earlier_valid;
  logic [8*2-1:0]       later_region, earlier_region;
  logic [8*RSTUB_W-1:0] later_data, earlier_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      later_valid <= '0;
      later_region <= '0;
      later_data <= '0;
      earlier_valid <= '0;
      earlier_region <= '0;
      earlier_data <= '0;
    end else begin
      later_valid <= sorted_valid;
      later_region <= sorted_region;
      later_data <= sorted_data;
      earlier_valid <= later_valid;
      earlier_region <= later_region;
      earlier_data <= later_data;
    end
  end

  // merge the halves of a window
  logic [7:0]          merged_valid;
  logic [8*STUB_W-1:0] merged_data;

  top_merge u_merge (
    .a_valid   (earlier_valid),
    .a_region  (earlier_region),
    .a_data    (earlier_data),
    .b_valid   (later_valid),
    .b_region  (later_region),
    .b_data    (later_data),
    .out_valid (merged_valid),
    .out_data  (merged_data)
  );

  // output frame: the merge is complete in phase-1 cycles
  logic                        frame_start;
  logic [OUT_LANES-1:0]        second_valid;
  logic [OUT_LANES*STUB_W-1:0] second_data;

  assign frame_start = cycle_known & ~cycle_phase0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= '0;
      second_data <= '0;
      stub_valid <= '0;
      stub_data <= '0;
      stub_first <= 1'b0;
    end else begin
      second_valid <= merged_valid[7:4];
      second_data <= merged_data[8*STUB_W-1:4*STUB_W];
      stub_first <= frame_start;
      stub_valid <= frame_start ? merged_valid[3:0] : second_valid;
      stub_data <= frame_start ? merged_data[4*STUB_W-1:0] : second_data;
    end
  end

endmodule
