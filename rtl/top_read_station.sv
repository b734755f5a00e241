// Read station beside one L1 SRAM. It registers the read command at the SRAM pins, catches
// the port-1 data at the rising edge after the read, and keeps both event slots. Its two words
// of an event go onto the daisy-chained read bus when their tag passes, and otherwise the bus
// goes through unchanged, one register per station.
module top_read_station
  import weymouth_pkg::*;
#(
  parameter int INDEX = 0
)(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // read command from the readout
  input  logic                  read_valid,
  input  logic [RING_W-1:0]     read_ring,
  input  logic                  read_word,
  input  logic                  read_slot,

  // SRAM port 1
  output logic                  ram_read_csb,
  output logic [RAM_ADDR_W-1:0] ram_read_addr,
  input  logic [RAM_DATA_W-1:0] ram_read_data,

  // read bus
  input  logic                  tag_in_valid,
  input  logic                  tag_in_header,
  input  logic                  tag_in_slot,
  input  logic [3:0]            tag_in_word,
  input  logic [RAM_DATA_W-1:0] data_in,
  output logic                  tag_out_valid,
  output logic                  tag_out_header,
  output logic                  tag_out_slot,
  output logic [3:0]            tag_out_word,
  output logic [RAM_DATA_W-1:0] data_out
);

  // command at the pins, data after the falling edge of the next cycle
  logic read_slot_q;
  logic capture_valid;
  logic capture_slot;
  logic capture_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_read_csb <= 1'b1;
      ram_read_addr <= '0;
      read_slot_q <= 1'b0;
      capture_valid <= 1'b0;
      capture_slot <= 1'b0;
      capture_word <= 1'b0;
    end else begin
      ram_read_csb <= ~read_valid;
      ram_read_addr <= {read_ring, read_word};
      read_slot_q <= read_slot;
      capture_valid <= ~ram_read_csb;
      capture_slot <= read_slot_q;
      capture_word <= ram_read_addr[0];
    end
  end

  // event slots, word w of slot s at 2s+w
  logic [RAM_DATA_W-1:0] slot_word [4];

  for (genvar e = 0; e < 4; e++) begin : g_slot_word
    logic                  word_clk;
    logic [RAM_DATA_W-1:0] word_q;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (capture_valid && {capture_slot, capture_word} == 2'(e)),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) word_q <= ram_read_data;

    assign slot_word[e] = word_q;
  end

  // bus stage
  logic own_word;

  assign own_word = tag_in_valid && !tag_in_header && tag_in_word[3:1] == 3'(INDEX);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_out_valid <= 1'b0;
      tag_out_header <= 1'b0;
      tag_out_slot <= 1'b0;
      tag_out_word <= '0;
      data_out <= '0;
    end else begin
      tag_out_valid <= tag_in_valid;
      tag_out_header <= tag_in_header;
      tag_out_slot <= tag_in_slot;
      tag_out_word <= tag_in_word;
      data_out <= own_word ? slot_word[{tag_in_slot, tag_in_word[0]}] : data_in;
    end
  end

endmodule
