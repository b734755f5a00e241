// Cases for weymouth_model worked out by hand from the specification
module model_tb;
  import weymouth_pkg::*;
  import weymouth_model::*;

  int errors = 0;
  int checks = 0;

  task automatic expect_int(string what, int seen, int wanted);
    checks++;
    if (seen != wanted) begin
      errors++;
      $error("%s: %0d, expected %0d", what, seen, wanted);
    end
  endtask

  task automatic expect_stub(string what, cand_t cand, bit valid, int strip, int bend, int ts,
                             int outer, int ocross);
    checks++;
    if (cand.valid !== valid ||
        (valid && (int'(cand.strip) != strip || int'(cand.bend) != bend || int'(cand.ts) != ts ||
                   int'(cand.outer) != outer || int'(cand.ocross) != ocross))) begin
      errors++;
      $error("%s: valid %b strip %0d bend %0d ts %0d outer %0d/%0d, expected valid %b strip %0d bend %0d ts %0d outer %0d/%0d",
             what, cand.valid, cand.strip, cand.bend, cand.ts, cand.outer, cand.ocross,
             valid, strip, bend, ts, outer, ocross);
    end
  endtask

  function automatic logic [15:0] hit(int strip, int fine, int tot);
    return {8'(strip), 4'(fine), 4'(tot)};
  endfunction

  initial begin
    cycle_hits_t ph0;
    cycle_hits_t ph1;
    cycle_hits_t empty = '0;
    crossing_slots_t e;
    crossing_slots_t l;
    crossing_slots_t none = '0;
    reg_set_t regs = reset_regs();
    reg_set_t wide;
    region_result_t res;
    window_result_t win;
    frame_t frame;
    la_state_t no_la;
    logic [EVENT_WORDS-1:0][31:0] words;
    command_state_t state;
    trigger_t trig;
    logic [4*LINK_HITS-1:0] valid;
    logic [4*LINK_W-1:0] data;

    for (int i = 0; i < SLOTS; i++) no_la[i] = 3'(NO_SLOT);
    wide = regs;
    wide.bend_lo = 5'h10;
    wide.bend_hi = 5'h0F;

    // input filter: ToT 0 is counted and dropped, an absent position is ignored
    valid = '0;
    data = '0;
    valid[4] = 1'b1;
    data[16*4 +: 16] = hit(10, 3, 0);
    valid[5] = 1'b1;
    data[16*5 +: 16] = hit(10, 3, 2);
    data[16*6 +: 16] = hit(10, 3, 2);
    expect_int("zero ToT count", zero_tot_hits(valid, data), 1);
    expect_int("dropped ToT 0", int'(link_hit(valid, data, 1, 1)), 0);
    expect_int("kept hit", int'(link_hit(valid, data, 1, 2)), int'(hit(10, 3, 2)));
    expect_int("absent position", int'(link_hit(valid, data, 2, 0)), 0);

    // outer slots: own hits of both phases, then the low neighbour's, then the high one's
    ph0 = '0;
    ph1 = '0;
    ph0[1][1][2] = hit(100, 1, 1);
    ph1[1][1][0] = hit(101, 1, 1);
    ph0[0][1][1] = hit(250, 1, 1);
    ph1[0][1][0] = hit(241, 1, 1);
    ph0[0][1][0] = hit(239, 1, 1);
    ph0[2][1][0] = hit(14, 1, 1);
    ph0[2][1][1] = hit(15, 1, 1);
    ph1[2][1][2] = hit(3, 1, 1);
    e = assign_slots(ph0, ph1, 1, 100);
    expect_int("slot 0 own phase 0", int'($signed(e.outer[0].strip)), 100);
    expect_int("slot 1 own phase 1", int'($signed(e.outer[1].strip)), 101);
    expect_int("slot 2 low phase 0", int'($signed(e.outer[2].strip)), 250 - 256);
    expect_int("slot 3 low phase 1", int'($signed(e.outer[3].strip)), 241 - 256);
    expect_int("slot 4 high phase 0", int'($signed(e.outer[4].strip)), 14 + 256);
    if (SLOTS > 5) expect_int("slot 5 high phase 1", int'($signed(e.outer[5].strip)), 3 + 256);
    expect_int("boundary hits dropped", e.boundary_dropped, 6 - SLOTS);
    expect_int("slot 4 cycle", e.outer[4].cycle, 100);

    // the edge regions get nothing from outside, and own phase-1 hits take slots first
    ph0 = '0;
    ph1 = '0;
    for (int k = 0; k < 3; k++) begin
      ph0[1][1][k] = hit(2 + k, 2, 2);
      ph1[0][1][k] = hit(5 + k, 2, 2);
    end
    ph0[0][1][0] = hit(7, 2, 2);
    e = assign_slots(ph0, ph1, 0, 0);
    expect_int("region 0 own", e.own_outer, 4);
    expect_int("region 0 slot 4 from the high side", int'($signed(e.outer[4].strip)), 258);
    if (SLOTS > 5) expect_int("region 0 slot 5 from the high side", int'($signed(e.outer[5].strip)), 259);
    expect_int("region 0 high hits dropped", e.boundary_dropped, 7 - SLOTS);
    e = assign_slots(ph0, ph1, 3, 0);
    expect_int("region 3 nothing", int'(e.outer[0].valid), 0);

    // extended strips at the extremes of the bend range
    ph0 = '0;
    ph1 = '0;
    ph0[1][0][0] = hit(0, 5, 5);
    ph0[0][1][0] = hit(240, 5, 5);
    ph0[1][0][1] = hit(255, 5, 5);
    ph0[2][1][0] = hit(14, 5, 5);
    e = assign_slots(ph0, ph1, 1, 0);
    res = eval_region(e, none, wide, no_la, 1'b1);
    expect_stub("bend -16 across the low edge", res.kept[0], 1, 0, -16, 5, 0, 0);
    expect_stub("bend 15 across the high edge", res.kept[1], 1, 255, 15, 5, 1, 0);

    // pair checks at the limits: bend -4 and 4, time 2, ToT 3
    ph0 = '0;
    ph1 = '0;
    ph0[2][0][0] = hit(50, 4, 8);
    ph0[2][1][0] = hit(46, 6, 5);
    e = assign_slots(ph0, ph1, 2, 0);
    res = eval_region(e, none, regs, no_la, 1'b1);
    expect_stub("limits met", res.kept[0], 1, 50, -4, 5, 0, 0);
    ph0[2][1][0] = hit(45, 6, 5);
    res = eval_region(assign_slots(ph0, ph1, 2, 0), none, regs, no_la, 1'b1);
    expect_stub("bend -5", res.kept[0], 0, 0, 0, 0, 0, 0);
    ph0[2][1][0] = hit(54, 7, 5);
    res = eval_region(assign_slots(ph0, ph1, 2, 0), none, regs, no_la, 1'b1);
    expect_stub("time 3", res.kept[0], 0, 0, 0, 0, 0, 0);
    ph0[2][1][0] = hit(54, 6, 12);
    res = eval_region(assign_slots(ph0, ph1, 2, 0), none, regs, no_la, 1'b1);
    expect_stub("ToT 4", res.kept[0], 0, 0, 0, 0, 0, 0);

    // stub time across the crossings: inner late in E (15), outer early in L (16+1)
    ph0 = '0;
    ph1 = '0;
    ph1[2][0][0] = hit(80, 15, 4);
    e = assign_slots(ph0, ph1, 2, 0);
    ph0 = '0;
    ph0[2][1][0] = hit(81, 1, 4);
    l = assign_slots(ph0, empty, 2, 2);
    res = eval_region(e, l, regs, no_la, 1'b1);
    expect_stub("EL stub time 16", res.kept[0], 1, 80, 1, 16, 0, 1);
    expect_int("EL stub word", int'(stub_word(res.kept[0])), (80 << 10) | (1 << 5) | (0 << 1) | 1);

    // best match: equal |bend| goes to the earlier crossing, then to the lower slot
    ph0 = '0;
    ph1 = '0;
    ph0[3][0][0] = hit(120, 8, 6);
    ph0[3][1][0] = hit(122, 8, 6);
    ph0[3][1][1] = hit(118, 8, 6);
    ph0[3][1][2] = hit(121, 9, 6);
    e = assign_slots(ph0, empty, 3, 0);
    ph1 = '0;
    ph1[3][0][0] = hit(121, 2, 6);
    ph1[3][1][0] = hit(121, 1, 6);
    l = assign_slots(ph1, empty, 3, 2);
    res = eval_region(e, l, regs, no_la, 1'b1);
    expect_stub("EE smallest bend", res.kept[0], 1, 120, 1, 8, 2, 0);
    expect_stub("LA within its time window", res.kept[1], 1, 121, 0, 17, 0, 1);
    regs.time_win = 4'd15;
    res = eval_region(e, l, regs, no_la, 1'b1);
    expect_stub("EL across the crossings", res.kept[1], 1, 120, 1, 12, 0, 1);
    expect_stub("LA prefers E on a tie", res.kept[2], 1, 121, 0, 13, 2, 0);
    regs.time_win = 4'd2;
    ph0[3][1][2] = hit(125, 9, 6);
    e = assign_slots(ph0, empty, 3, 0);
    res = eval_region(e, none, regs, no_la, 1'b1);
    expect_stub("lower slot on a tie", res.kept[0], 1, 120, 2, 8, 0, 0);

    // duplicate: I and O1 in crossing n, O2 in n+1
    ph1 = '0;
    ph1[0][0][0] = hit(60, 15, 7);
    ph1[0][1][0] = hit(61, 14, 8);
    e = assign_slots(empty, ph1, 0, 2);
    ph0 = '0;
    ph0[0][1][0] = hit(59, 0, 6);
    l = assign_slots(ph0, empty, 0, 4);
    res = eval_region(none, e, regs, no_la, 1'b1);
    expect_stub("window (n-1,n) LA", res.kept[0], 1, 60, 1, 30, 0, 1);
    expect_int("window (n-1,n) LA pairs outer slot 0", int'(res.next_la[0]), 0);
    res = eval_region(e, l, regs, res.next_la, 1'b1);
    expect_int("window (n,n+1) duplicate dropped", int'(res.duplicates), 1);
    expect_stub("window (n,n+1) EL", res.kept[0], 1, 60, -1, 15, 0, 1);
    expect_int("window (n,n+1) keeps one", int'(res.kept[1].valid), 0);
    res = eval_region(e, l, regs, no_la, 1'b1);
    expect_stub("without the previous LA, EE is kept", res.kept[0], 1, 60, 1, 14, 0, 0);

    // keep four, in the order EE, EL, LA; nothing with enable 0
    ph0 = '0;
    ph1 = '0;
    for (int k = 0; k < 3; k++) begin
      ph0[1][0][k] = hit(20 + 40 * k, 3, 3);
      ph0[1][1][k] = hit(21 + 40 * k, 3, 3);
      ph1[1][0][k] = hit(140 + 40 * k, 3, 3);
      ph1[1][1][k] = hit(140 + 40 * k, 4, 3);
    end
    e = assign_slots(ph0, ph1, 1, 0);
    res = eval_region(e, e, regs, no_la, 1'b1);
    expect_int("candidates, EE and LA of every slot", int'(res.candidates), 2 * SLOTS);
    expect_stub("kept 0 is EE[0]", res.kept[0], 1, 20, 1, 3, 0, 0);
    expect_stub("kept 3 is EE[3]", res.kept[3], 1, 140, 0, 3, 3, 0);
    regs.enable = 1'b0;
    res = eval_region(e, e, regs, no_la, 1'b1);
    expect_int("enable 0 keeps nothing", int'(res.kept[0].valid), 0);
    expect_int("enable 0 leaves no duplicates", int'(res.next_la[0]), NO_SLOT);
    regs.enable = 1'b1;
    res = eval_region(e, e, regs, no_la, 1'b0);
    expect_int("no run keeps nothing", int'(res.kept[0].valid), 0);

    // concentrator: |bend|, then region, then the region's order
    win = '0;
    for (int r = 0; r < REGIONS; r++)
      for (int k = 0; k < 4; k++) begin
        win[r].kept[k].valid = 1'b1;
        win[r].kept[k].strip = 8'(10 * r + k);
        win[r].kept[k].bend = (k % 2 == 0) ? 6'sd2 : -6'sd2;
      end
    win[3].kept[3].bend = 6'sd1;
    win[2].kept[0].valid = 1'b0;
    frame = concentrate(win);
    expect_int("rank 0 smallest bend", int'(frame.data[0]), int'({2'd3, 8'd33, 5'd1, 5'd0}));
    expect_int("rank 1 region 0 first", int'(frame.data[1]), int'({2'd0, 8'd0, 5'd2, 5'd0}));
    expect_int("rank 4 region 0 stub 3", int'(frame.data[4]), int'({2'd0, 8'd3, 5'h1E, 5'd0}));
    expect_int("rank 7 region 1 stub 2", int'(frame.data[7]), int'({2'd1, 8'd12, 5'd2, 5'd0}));
    expect_int("eight lanes", int'(frame.valid), 8'hFF);
    win = '0;
    frame = concentrate(win);
    expect_int("empty frame", int'(frame.valid), 0);

    // L1 words: first four hits of a layer, two to a word
    ph0 = '0;
    ph1 = '0;
    ph0[2][1][0] = hit(1, 1, 1);
    ph0[2][1][2] = hit(2, 2, 2);
    ph1[2][1][0] = hit(3, 3, 3);
    ph1[2][1][1] = hit(4, 4, 4);
    ph1[2][1][2] = hit(5, 5, 5);
    ph1[1][0][1] = hit(6, 6, 6);
    words = event_words(ph0, ph1);
    expect_int("region 2 outer word 0", int'(words[10]), int'({hit(2, 2, 2), hit(1, 1, 1)}));
    expect_int("region 2 outer word 1", int'(words[11]), int'({hit(4, 4, 4), hit(3, 3, 3)}));
    expect_int("region 1 inner word 0", int'(words[4]), int'({16'h0, hit(6, 6, 6)}));
    expect_int("region 0 empty", int'(words[0]), 0);

    // header: label minus latency modulo 256
    expect_int("header latency 100", int'(event_header(1'b0, 8'd7, 8'd20, 9'd100)),
               int'(32'hA007_14B0));
    expect_int("header latency 256", int'(event_header(1'b1, 8'd255, 8'd9, 9'd256)),
               int'(32'hA8FF_0909));

    // fast commands
    state.label = 8'd41;
    state.next_number = 8'd17;
    state = apply_commands(state, 1'b1, 1'b1, 4'b0011, trig);
    expect_int("trigger with BC0 label", int'(trig.label), 0);
    expect_int("trigger with BC0 number", int'(trig.number), 17);
    state = apply_commands(state, 1'b0, 1'b1, 4'b0101, trig);
    expect_int("trigger with EC0 number", int'(trig.number), 0);
    expect_int("next number after it", int'(state.next_number), 1);
    state = apply_commands(state, 1'b1, 1'b1, 4'b1000, trig);
    expect_int("reserved flag alone", int'(trig.trigger), 0);
    expect_int("label advances", int'(state.label), 1);
    state = apply_commands(state, 1'b0, 1'b0, 4'b0111, trig);
    expect_int("flags without valid", int'(trig.trigger) + int'(state.next_number), 1);

    // registers
    regs = reset_regs();
    expect_int("ID", int'(read_reg(regs, ADDR_ID)), 16'h5346);
    expect_int("latency reset", int'(read_reg(regs, ADDR_L1_LATENCY)), 100);
    expect_int("latency 2 stores 4", int'(read_reg(write_reg(regs, ADDR_L1_LATENCY, 16'd2), ADDR_L1_LATENCY)), 4);
    expect_int("latency 300 stores 256", int'(read_reg(write_reg(regs, ADDR_L1_LATENCY, 16'd300), ADDR_L1_LATENCY)), 256);
    expect_int("latency field only", int'(read_reg(write_reg(regs, ADDR_L1_LATENCY, 16'h0405), ADDR_L1_LATENCY)), 5);
    expect_int("BEND_LO bits above", int'(read_reg(write_reg(regs, ADDR_BEND_LO, 16'hFFF3), ADDR_BEND_LO)), 16'h13);
    expect_int("read-only ID", int'(read_reg(write_reg(regs, ADDR_ID, 16'h1234), ADDR_ID)), 16'h5346);
    expect_int("unknown address", int'(read_reg(regs, 8'h42)), 0);

    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
