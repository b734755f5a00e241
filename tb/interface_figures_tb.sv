// Figures of the interface, measured on the top RTL at its ports: the cycle in which the header
// of a trigger's event is offered (complete and incomplete events, triggers in both phases,
// the stream idle and l1_ready at 1), the clk_reg cycles from reg_req rising to reg_ack rising
// and from reg_req falling to reg_ack falling, over accesses started at many offsets between
// the two clocks, and the cycle in which a trigger reaches the readout (the readout's trigger
// input, the only figure read inside the design). As in the bench, inputs change and outputs
// are sampled in the middle of each cycle. Prints FIGURE lines, then FIGURES DONE, or FIGURES
// FAIL when a measurement did not come.
`timescale 1ns / 1ps

module interface_figures_tb;
  import weymouth_pkg::*;

  localparam real CORE_NS = 13.333;
  localparam real REG_NS = 100.0;

  logic                        clk_core = 0;
  logic                        rst_core_n = 1;
  logic                        clk_reg = 0;
  logic                        rst_reg_n = 1;
  logic [4*LINK_HITS-1:0]      hit_inner_valid = '0;
  logic [4*LINK_W-1:0]         hit_inner_data = '0;
  logic [4*LINK_HITS-1:0]      hit_outer_valid = '0;
  logic [4*LINK_W-1:0]         hit_outer_data = '0;
  logic [OUT_LANES-1:0]        stub_valid;
  logic                        stub_first;
  logic [OUT_LANES*STUB_W-1:0] stub_data;
  logic                        l1_valid;
  logic                        l1_last;
  logic [RAM_DATA_W-1:0]       l1_data;
  logic                        l1_ready = 1;
  logic                        fcmd_valid = 0;
  logic [3:0]                  fcmd_code = '0;
  logic                        fcmd_phase0 = 0;
  logic                        reg_req = 0;
  logic                        reg_write = 0;
  logic [REG_ADDR_W-1:0]       reg_addr = '0;
  logic [REG_DATA_W-1:0]       reg_wdata = '0;
  logic                        reg_ack;
  logic [REG_DATA_W-1:0]       reg_rdata;
  logic                        scan_en = 0;
  logic                        test_mode = 0;
  logic [19:0]                 scan_in = '0;
  logic [19:0]                 scan_out;

  weymouth dut (.*);

  int errors = 0;
  int cyc = 0;

  always #(CORE_NS / 2) clk_core = ~clk_core;
  initial begin
    #(REG_NS / 4);
    forever #(REG_NS / 2) clk_reg = ~clk_reg;
  end

  // core cycle k: inputs move and outputs are read in its middle
  event core_mid;
  always @(posedge clk_core) begin
    cyc++;
    #(CORE_NS / 2);
    fcmd_phase0 = (cyc % 2 == 0);
    -> core_mid;
  end

  // a trigger in cycle t; returns the cycle offsets of the header and of the readout's trigger
  task automatic trigger_at_phase(int phase, output int header_at, output int readout_at);
    int t;
    header_at = -1;
    readout_at = -1;
    @(core_mid);
    while (cyc % 2 != phase) @(core_mid);
    t = cyc;
    fcmd_valid = 1;
    fcmd_code = 4'b0001;
    fork
      begin
        @(core_mid);
        fcmd_valid = 0;
        fcmd_code = '0;
      end
      begin
        for (int n = 0; n < 60 && header_at < 0; n++) begin
          if (readout_at < 0 && dut.u_l1_readout.trigger) readout_at = cyc - t;
          if (l1_valid) header_at = cyc - t;
          if (header_at < 0) @(core_mid);
        end
      end
    join
    // let the event leave before the next trigger
    repeat (40) @(core_mid);
  endtask

  task automatic measure_triggers(string kind);
    int header_at;
    int readout_at;
    for (int phase = 0; phase < 2; phase++) begin
      trigger_at_phase(phase, header_at, readout_at);
      if (header_at < 0 || readout_at < 0) begin
        $display("FAIL %s trigger in phase %0d: no header or no trigger at the readout", kind, phase);
        errors++;
      end else begin
        $display("FIGURE header_%s_phase%0d_cycles %0d", kind, phase, header_at);
        $display("FIGURE readout_%s_phase%0d_cycles %0d", kind, phase, readout_at);
      end
    end
  endtask

  // one access started at a given offset after a clk_reg edge, in clk_reg cycles (sampled in
  // the middle of each clk_reg cycle)
  int ack_rise_max = -1;
  int ack_rise_min = 1000;
  int ack_fall_max = -1;

  task automatic access(real offset_ns);
    int n;
    @(posedge clk_reg);
    #(offset_ns);
    reg_write = 1'b0;
    reg_addr = 8'h00;
    reg_req = 1;
    n = 0;
    @(posedge clk_reg);
    #(REG_NS / 2);
    n = 1;
    while (!reg_ack && n < 40) begin
      @(posedge clk_reg);
      #(REG_NS / 2);
      n++;
    end
    if (!reg_ack) begin
      $display("FAIL access at %0.1f ns: no reg_ack", offset_ns);
      errors++;
      return;
    end
    if (n > ack_rise_max) ack_rise_max = n;
    if (n < ack_rise_min) ack_rise_min = n;
    if (reg_rdata != 16'h5346) begin
      $display("FAIL access at %0.1f ns: ID read %h", offset_ns, reg_rdata);
      errors++;
    end
    reg_req = 0;
    n = 0;
    @(posedge clk_reg);
    #(REG_NS / 2);
    n = 1;
    while (reg_ack && n < 40) begin
      @(posedge clk_reg);
      #(REG_NS / 2);
      n++;
    end
    if (n > ack_fall_max) ack_fall_max = n;
  endtask

  initial begin
    // both resets fall with test_mode high, which takes them straight to every flip-flop
    #1;
    test_mode = 1;
    #1;
    rst_core_n = 0;
    rst_reg_n = 0;
    #1;
    test_mode = 0;
    #(3 * REG_NS);
    rst_core_n = 1;
    rst_reg_n = 1;
    repeat (20) @(core_mid);

    // incomplete: the selected crossing lies before the reset
    measure_triggers("incomplete");

    // complete: after L1_LATENCY (100) crossings
    repeat (220) @(core_mid);
    measure_triggers("complete");

    // register port: accesses started at 0 to 99 ns after a clk_reg edge, in 3 ns steps
    for (int k = 0; k < 34; k++) access(0.5 + 3.0 * k);
    if (ack_rise_max < 0) begin
      $display("FAIL no access was measured");
      errors++;
    end else begin
      $display("FIGURE reg_ack_rise_clk_reg_cycles %0d to %0d", ack_rise_min, ack_rise_max);
      $display("FIGURE reg_ack_fall_clk_reg_cycles_max %0d", ack_fall_max);
    end

    if (errors == 0) $display("FIGURES DONE");
    else $display("FIGURES FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(1ms);
    $display("FIGURES FAIL (watchdog)");
    $finish;
  end

endmodule
