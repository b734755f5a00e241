// Behavioural stand-in for the top, built on weymouth_model, used to try the bench itself.
// It keeps the port timing of the interface (frame at c0+14, trigger read at t+4, two event
// slots, handshake through two-stage synchronisers) and applies both masks of CTRL.
// FAULT=n plants one known error.
`ifndef BEHAV_FAULT
`define BEHAV_FAULT 0
`endif

module weymouth
  import weymouth_pkg::*;
  import weymouth_model::*;
#(
  parameter int FAULT = `BEHAV_FAULT
) (
  input  logic                     clk_core,
  input  logic                     rst_core_n,
  input  logic                     clk_reg,
  input  logic                     rst_reg_n,
  input  logic [4*LINK_HITS-1:0]   hit_inner_valid,
  input  logic [4*LINK_W-1:0]      hit_inner_data,
  input  logic [4*LINK_HITS-1:0]   hit_outer_valid,
  input  logic [4*LINK_W-1:0]      hit_outer_data,
  output logic [OUT_LANES-1:0]     stub_valid,
  output logic                     stub_first,
  output logic [OUT_LANES*STUB_W-1:0] stub_data,
  output logic                     l1_valid,
  output logic                     l1_last,
  output logic [RAM_DATA_W-1:0]    l1_data,
  input  logic                     l1_ready,
  input  logic                     fcmd_valid,
  input  logic [3:0]               fcmd_code,
  input  logic                     fcmd_phase0,
  input  logic                     reg_req,
  input  logic                     reg_write,
  input  logic [REG_ADDR_W-1:0]    reg_addr,
  input  logic [REG_DATA_W-1:0]    reg_wdata,
  output logic                     reg_ack,
  output logic [REG_DATA_W-1:0]    reg_rdata,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  assign scan_out = '0;

  // resets
  logic core_ok;
  logic reg_ok;
  logic core_ok_in_reg;
  logic reg_ok_in_core;

  reset_sync u_core_reset (.clk(clk_core), .rst_in_n(rst_core_n), .test_mode(test_mode), .rst_out_n(core_ok));
  reset_sync u_reg_reset (.clk(clk_reg), .rst_in_n(rst_reg_n), .test_mode(test_mode), .rst_out_n(reg_ok));
  reset_sync u_core_in_reg (.clk(clk_reg), .rst_in_n(rst_core_n), .test_mode(test_mode), .rst_out_n(core_ok_in_reg));
  reset_sync u_reg_in_core (.clk(clk_core), .rst_in_n(rst_reg_n & rst_core_n), .test_mode(test_mode), .rst_out_n(reg_ok_in_core));

  // core state
  hit_history hist = new();
  int         n;
  logic [1:0] phase_pipe;
  bit         run;
  bit         run_hist[HISTORY];
  reg_set_t   regs;
  reg_set_t   window_regs[HISTORY];
  la_state_t [REGIONS-1:0] la;
  logic [7:0] label;
  logic [7:0] crossing;
  logic [7:0] next_number;
  logic [7:0] ring;
  int         ring_cycle[256];
  int         written;
  logic [7:0] dropped;
  logic [15:0] zero_tot;
  frame_t     pending_half;

  typedef struct packed {
    int         cycle;
    logic [7:0] number;
    logic [7:0] label;
    logic [8:0] latency;
    int         written;
    int         sel_cycle;
  } trig_t;

  trig_t trig_q[$];
  logic [31:0] event_q[$];
  int events_held;
  int event_ends[$];

  // register handshake, core side
  logic req_meta;
  logic req_sync;
  logic core_ack;
  logic [15:0] core_rdata;

  always @(posedge clk_core or negedge core_ok) begin
    if (!core_ok) begin
      n <= 0;
      phase_pipe <= '0;
      run <= 0;
      regs <= reset_regs();
      la <= no_duplicates();
      label <= 8'hFF;
      crossing <= 8'd0;
      next_number <= 0;
      ring <= 0;
      written <= 0;
      dropped <= 0;
      zero_tot <= 0;
      stub_valid <= '0;
      stub_first <= 0;
      stub_data <= '0;
      pending_half <= '0;
      trig_q.delete();
      event_q.delete();
      events_held <= 0;
      event_ends.delete();
      l1_valid <= 0;
      l1_last <= 0;
      l1_data <= 0;
      core_ack <= 0;
      core_rdata <= 0;
    end else begin
      core_cycle();
    end
  end

  always @(posedge clk_core or negedge reg_ok_in_core)
    if (!reg_ok_in_core) begin
      req_meta <= 0;
      req_sync <= 0;
    end else begin
      req_meta <= reg_to_core;
      req_sync <= req_meta;
    end

  task automatic core_cycle();
    cycle_hits_t hits;
    bit phase0 = phase_pipe[1];
    trigger_t trig;
    command_state_t state;
    trig_t t;
    int c0;
    window_result_t res;
    frame_t frame;
    logic [EVENT_WORDS-1:0][31:0] words;
    bit complete;
    int zt;
    logic [3:0] first_mask;
    logic [3:0] second_mask;
    logic [3:0] code;

    phase_pipe <= {phase_pipe[0], fcmd_phase0};
    if (n >= 3 && phase0) run <= 1;
    run_hist[n % HISTORY] = (n >= 3) && (run || phase0);

    for (int r = 0; r < REGIONS; r++)
      for (int p = 0; p < LINK_HITS; p++) begin
        hits[r][0][p] = link_hit(hit_inner_valid, hit_inner_data, r, p);
        hits[r][1][p] = link_hit(hit_outer_valid, hit_outer_data, r, p);
      end
    if (FAULT == 1 && hits[1][1][0][15:8] < 8'd3) hits[1][1][0] = '0;
    hist.put(n, run_hist[n % HISTORY] ? hits : '0);
    zt = zero_tot_hits(hit_inner_valid, hit_inner_data) + zero_tot_hits(hit_outer_valid, hit_outer_data);
    if (run_hist[n % HISTORY]) zero_tot <= (int'(zero_tot) + zt > 65535) ? 16'hFFFF : zero_tot + 16'(zt);
    window_regs[n % HISTORY] = regs;

    // stub frame: window c0 leaves in cycles c0+14 and c0+15
    c0 = n - 13;
    if (c0 >= 3 && was_phase0(c0)) begin
      bit ok = run_hist[c0 % HISTORY] && run_hist[(c0 + 1) % HISTORY] &&
               run_hist[(c0 + 2) % HISTORY] && run_hist[(c0 + 3) % HISTORY];
      reg_set_t wr = window_regs[(c0 + 4) % HISTORY];
      if (FAULT == 2 && c0 % 8 == 0) wr.bend_hi = wr.bend_hi - 5'd1;
      res = hist.window(c0, wr, la, ok);
      la <= next_state(res);

      // The concentrator takes a region's kept stubs 0 and 1 in cycle c0+10 and 2 and 3 in
      // c0+11, and each pair meets stub_mask as it stands in its own cycle.
      first_mask = window_regs[(c0 + 10) % HISTORY].stub_mask;
      second_mask = window_regs[(c0 + 11) % HISTORY].stub_mask;
      if (FAULT == 7) begin
        first_mask[3] = 1'b0;
        second_mask[3] = 1'b0;
      end
      frame = concentrate(res, first_mask, second_mask);
      if (FAULT == 3 && frame.valid[1]) frame.data[1][19:18] = frame.data[1][19:18] + 2'd1;
      stub_first <= 1;
      stub_valid <= frame.valid[3:0];
      for (int lane = 0; lane < 4; lane++)
        stub_data[STUB_W*lane +: STUB_W] <= frame.valid[lane] ? frame.data[lane] : '0;
      pending_half <= frame;
    end else begin
      stub_first <= 0;
      stub_valid <= pending_half.valid[7:4];
      for (int lane = 0; lane < 4; lane++)
        stub_data[STUB_W*lane +: STUB_W] <= pending_half.valid[4 + lane] ? pending_half.data[4 + lane] : '0;
      pending_half <= '0;
    end

    // fast commands
    state.label = label;
    state.next_number = next_number;
    if (run_hist[n % HISTORY]) begin
      code = masked_code(fcmd_code, regs.l1_mask);
      if (FAULT == 8 && regs.l1_mask) code[CMD_BC0] = 1'b0;
      state = apply_commands(state, phase0, fcmd_valid, code, trig);
      label <= state.label;
      if (!phase0) crossing <= state.label;
      // a BC0 in phase 1 labels the whole crossing 0, the phase-0 trigger before it too
      if (!phase0 && fcmd_valid && code[CMD_BC0])
        foreach (trig_q[i]) if (trig_q[i].cycle == n - 1) trig_q[i].label = 8'd0;
      next_number <= state.next_number;
      if (trig.trigger) begin
        t.cycle = n;
        t.number = trig.number;
        t.label = trig.label;
        t.latency = regs.latency;
        t.written = written;
        t.sel_cycle = ring_cycle[(int'(ring) - int'(regs.latency)) & 255];
        trig_q.push_back(t);
      end
    end

    // crossing written: ring advances with every crossing
    if (!phase0 && run_hist[n % HISTORY] && run_hist[(n - 1) % HISTORY]) begin
      ring_cycle[ring] = n - 1;
      ring <= ring + 1;
      if (written < 256) written <= written + 1;
    end

    // readout: a trigger reaches it four cycles later
    while (event_ends.size() > 0 && event_ends[0] < n) begin
      void'(event_ends.pop_front());
      events_held--;
    end
    if (trig_q.size() > 0 && trig_q[0].cycle + 4 == n) begin
      t = trig_q.pop_front();
      if (events_held >= 2 || (FAULT == 4 && t.number == 8'd5)) begin
        if (dropped != 8'hFF) dropped <= dropped + 1;
      end else begin
        events_held++;
        complete = t.written >= int'(t.latency);
        words = complete ? hist.crossing_words(t.sel_cycle) : '0;
        if (FAULT == 5) words[5] = words[4];
        event_q.push_back(event_header(!complete, t.number, t.label, t.latency));
        for (int w = 0; w < EVENT_WORDS; w++) event_q.push_back(words[w]);
      end
    end

    // L1 port
    if (l1_valid && l1_ready) begin
      if (l1_last) event_ends.push_back(n);
      l1_valid <= 0;
      l1_last <= 0;
      l1_data <= 0;
      if (event_q.size() > 0) send_next();
    end else if (!l1_valid && event_q.size() > 0) send_next();

    // register access
    if (req_sync && !core_ack) begin
      core_ack <= 1;
      core_rdata <= read_now(reg_addr);
      if (reg_write) begin
        regs <= write_reg(regs, reg_addr, reg_wdata);
        if (reg_addr == ADDR_L1_DROPPED) dropped <= 0;
        if (reg_addr == ADDR_ZERO_TOT) zero_tot <= 0;
      end
    end else if (!req_sync)
      core_ack <= 0;

    n <= n + 1;
  endtask

  logic phase_seen[HISTORY];
  always @(posedge clk_core) phase_seen[n % HISTORY] = phase_pipe[1];
  function automatic bit was_phase0(int c);
    return phase_seen[c % HISTORY];
  endfunction

  task automatic send_next();
    int left = event_q.size();
    l1_data <= event_q.pop_front();
    l1_valid <= 1;
    l1_last <= (left - 1) % (EVENT_WORDS + 1) == 0;
  endtask

  function automatic logic [15:0] read_now(logic [7:0] addr);
    case (addr)
      ADDR_L1_DROPPED: return 16'(dropped);
      ADDR_ZERO_TOT: return zero_tot;
      ADDR_CROSSING: return 16'(crossing);
      ADDR_EVENT_NUM: return 16'(next_number);
      default: return read_reg(regs, addr);
    endcase
  endfunction

  // register handshake, register-port side
  logic ack_meta;
  logic ack_sync;
  logic done;
  logic reg_to_core;
  assign reg_to_core = reg_req && !done && reg_ok;

  always @(posedge clk_reg or negedge reg_ok)
    if (!reg_ok) begin
      ack_meta <= 0;
      ack_sync <= 0;
      done <= 0;
      reg_rdata <= 0;
    end else begin
      ack_meta <= core_ack;
      ack_sync <= ack_meta;
      if (!reg_req) done <= 0;
      else if (ack_sync && !done) begin
        done <= 1;
        reg_rdata <= core_rdata;
      end
    end

  assign reg_ack = (FAULT == 6) ? done : done && core_ok_in_reg;

endmodule
