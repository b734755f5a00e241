// L1 readout. A trigger takes the next of two event slots, or is dropped when both are held,
// and every SRAM's port 1 reads {ring, word} of the selected crossing four and five cycles
// after the trigger was at the pins. A trigger accepted right behind another waits a cycle for
// the port. A tag per word then walks the daisy chain through all eight read stations, each
// putting its words on the bus as the tag passes, so every word takes the same time and the
// event arrives in tag order. Tags go out only while the output buffer has room for every word
// in flight, which lets l1_ready stop the stream in any cycle.
module top_l1_readout
  import weymouth_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // triggers, in step with the fast-command station
  input  logic                  trigger,
  input  logic [RING_W-1:0]     trigger_ring,
  input  logic [7:0]            trigger_label,
  input  logic                  relabel,
  input  logic [7:0]            trigger_event,
  input  logic [8:0]            written,
  input  logic [8:0]            latency,
  output logic                  dropped,

  // read command to the stations
  output logic                  read_valid,
  output logic [RING_W-1:0]     read_ring,
  output logic                  read_word,
  output logic                  read_slot,

  // head and tail of the read bus
  output logic                  tag_valid,
  output logic                  tag_header,
  output logic                  tag_slot,
  output logic [3:0]            tag_word,
  input  logic                  chain_valid,
  input  logic                  chain_header,
  input  logic                  chain_slot,
  input  logic [3:0]            chain_word,
  input  logic [RAM_DATA_W-1:0] chain_data,

  output logic                  l1_valid,
  output logic                  l1_last,
  output logic [RAM_DATA_W-1:0] l1_data,
  input  logic                  l1_ready
);

  // covers the eleven cycles from sending a tag to taking its word out of the buffer
  localparam int DEPTH = 12;
  localparam int INDEX_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // selected crossing
  logic              complete;
  logic [RING_W-1:0] select_ring;
  logic [7:0]        select_label;

  assign complete = written >= latency;
  assign select_ring = trigger_ring - latency[RING_W-1:0];
  assign select_label = trigger_label - latency[7:0];

  // event slots, used in turn
  logic [1:0] held;
  logic [1:0] ready;
  logic       alloc_slot;
  logic       drain_slot;
  logic       out_slot;
  logic       accept;
  logic       start;

  assign accept = trigger & ~held[alloc_slot];
  assign dropped = trigger & held[alloc_slot];
  assign start = accept & complete;

  // A BC0 in phase 1 labels its whole crossing 0, so a trigger accepted in the phase 0 before
  // it takes label 0 a cycle later, and its selected crossing the same offset.
  logic accepted;
  logic accepted_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      accepted_slot <= 1'b0;
    end else begin
      accepted <= accept;
      accepted_slot <= alloc_slot;
    end
  end

  // header without its marker, incomplete flag in bit 27
  logic [27:0] header [2];

  for (genvar s = 0; s < 2; s++) begin : g_header
    logic        load;
    logic        zero_label;
    logic        header_clk;
    logic [27:0] header_q;

    assign load = accept && alloc_slot == 1'(s);
    assign zero_label = relabel && accepted && accepted_slot == 1'(s);

    clock_gate u_gate (
      .clk     (clk),
      .enable  (load | zero_label),
      .scan_en (scan_en),
      .gclk    (header_clk)
    );

    // a slot is never loaded and relabelled in one cycle: the trigger after an accepted one
    // takes the other slot
    always_ff @(posedge header_clk)
      if (load) header_q <= {~complete, 3'b000, trigger_event, trigger_label, select_label};
      else header_q[15:0] <= {8'd0, header_q[7:0] - header_q[15:8]};

    assign header[s] = header_q;
  end

  // SRAM reads: word 0, then word 1
  logic              pend_valid;
  logic [RING_W-1:0] pend_ring;
  logic              pend_slot;
  logic              read_done;
  logic              read_done_slot;
  logic              word1_next;

  assign word1_next = read_valid & ~read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_word <= 1'b0;
      read_slot <= 1'b0;
      pend_valid <= 1'b0;
      pend_ring <= '0;
      pend_slot <= 1'b0;
      read_done <= 1'b0;
      read_done_slot <= 1'b0;
    end else begin
      // the port is taken by word 1 of the trigger before, so this one waits a cycle
      pend_valid <= start & word1_next;
      pend_ring <= select_ring;
      pend_slot <= alloc_slot;

      if (word1_next) begin
        read_word <= 1'b1;
      end else if (pend_valid) begin
        read_valid <= 1'b1;
        read_word <= 1'b0;
        read_slot <= pend_slot;
      end else begin
        read_valid <= start;
        read_word <= 1'b0;
        read_slot <= alloc_slot;
      end

      read_done <= read_valid & read_word;
      read_done_slot <= read_slot;
    end
  end

  // the ring holds for word 1
  logic ring_clk;

  clock_gate u_ring_gate (
    .clk     (clk),
    .enable  (~word1_next),
    .scan_en (scan_en),
    .gclk    (ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) read_ring <= '0;
    else read_ring <= pend_valid ? pend_ring : select_ring;
  end

  // tags: 0 is the header, 1 to 16 the words
  logic [4:0]         drain_count;
  logic [COUNT_W-1:0] in_use;
  logic               send_tag;
  logic               drain_end;
  logic               pop;
  logic               sent_last;

  assign send_tag = held[drain_slot] & ready[drain_slot] & (in_use < COUNT_W'(DEPTH));
  assign drain_end = send_tag & (drain_count == 5'd16);
  assign sent_last = l1_valid & l1_ready & l1_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      ready <= '0;
      alloc_slot <= 1'b0;
      drain_slot <= 1'b0;
      out_slot <= 1'b0;
      drain_count <= '0;
      in_use <= '0;
      tag_valid <= 1'b0;
      tag_header <= 1'b0;
      tag_slot <= 1'b0;
      tag_word <= '0;
    end else begin
      if (accept) begin
        held[alloc_slot] <= 1'b1;
        ready[alloc_slot] <= ~complete;
        alloc_slot <= ~alloc_slot;
      end
      if (read_done) ready[read_done_slot] <= 1'b1;
      if (drain_end) begin
        ready[drain_slot] <= 1'b0;
        drain_slot <= ~drain_slot;
      end
      if (sent_last) begin
        held[out_slot] <= 1'b0;
        out_slot <= ~out_slot;
      end

      if (send_tag) drain_count <= drain_end ? 5'd0 : drain_count + 5'd1;
      in_use <= in_use + COUNT_W'(send_tag) - COUNT_W'(pop);

      tag_valid <= send_tag;
      tag_header <= drain_count == 5'd0;
      tag_slot <= drain_slot;
      tag_word <= 4'(drain_count - 5'd1);
    end
  end

  // tail of the chain
  logic                  tail_valid;
  logic                  tail_header;
  logic                  tail_slot;
  logic [3:0]            tail_word;
  logic [RAM_DATA_W-1:0] tail_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_valid <= 1'b0;
      tail_header <= 1'b0;
      tail_slot <= 1'b0;
      tail_word <= '0;
      tail_data <= '0;
    end else begin
      tail_valid <= chain_valid;
      tail_header <= chain_header;
      tail_slot <= chain_slot;
      tail_word <= chain_word;
      tail_data <= chain_data;
    end
  end

  // an incomplete event sends zero words
  logic [RAM_DATA_W-1:0] push_data;
  logic                  push_last;

  always_comb begin
    if (tail_header) push_data = {4'b1010, header[tail_slot]};
    else if (header[tail_slot][27]) push_data = '0;
    else push_data = tail_data;
  end

  assign push_last = ~tail_header & (tail_word == 4'd15);

  // output buffer
  logic [RAM_DATA_W:0]  buffer [DEPTH];
  logic [INDEX_W-1:0]   write_index;
  logic [INDEX_W-1:0]   read_index;
  logic [COUNT_W-1:0]   buffer_count;

  for (genvar e = 0; e < DEPTH; e++) begin : g_buffer
    logic                entry_clk;
    logic [RAM_DATA_W:0] entry_q;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (tail_valid && write_index == INDEX_W'(e)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) entry_q <= {push_last, push_data};

    assign buffer[e] = entry_q;
  end

  logic [RAM_DATA_W:0] head;

  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++)
      if (read_index == INDEX_W'(e)) head = buffer[e];
  end

  assign pop = (buffer_count != '0) & (~l1_valid | l1_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      buffer_count <= '0;
    end else begin
      if (tail_valid) write_index <= (write_index == INDEX_W'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      if (pop) read_index <= (read_index == INDEX_W'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      buffer_count <= buffer_count + COUNT_W'(tail_valid) - COUNT_W'(pop);
    end
  end

  // output register, zero while nothing is offered
  logic out_clk;

  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (~l1_valid | l1_ready),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
      l1_last <= 1'b0;
      l1_data <= '0;
    end else if (pop) begin
      l1_valid <= 1'b1;
      {l1_last, l1_data} <= head;
    end else begin
      l1_valid <= 1'b0;
      l1_last <= 1'b0;
      l1_data <= '0;
    end
  end

endmodule
