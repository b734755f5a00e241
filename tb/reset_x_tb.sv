// Four-state check that control outputs and SRAM strobes are known once a reset has acted
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import weymouth_pkg::*;

  localparam real CORE_PERIOD = 13.333;
  localparam real REG_HALF_PERIOD = 50.0;
  localparam int HOLD_CYCLES = 40;
  localparam int RUN_CYCLES = 64;

  // ports
  logic                        clk_core;
  logic                        rst_core_n;
  logic                        clk_reg;
  logic                        rst_reg_n;
  logic [4*LINK_HITS-1:0]      hit_inner_valid;
  logic [4*LINK_W-1:0]         hit_inner_data;
  logic [4*LINK_HITS-1:0]      hit_outer_valid;
  logic [4*LINK_W-1:0]         hit_outer_data;
  logic [OUT_LANES-1:0]        stub_valid;
  logic                        stub_first;
  logic [OUT_LANES*STUB_W-1:0] stub_data;
  logic                        l1_valid;
  logic                        l1_last;
  logic [RAM_DATA_W-1:0]       l1_data;
  logic                        l1_ready;
  logic                        fcmd_valid;
  logic [3:0]                  fcmd_code;
  logic                        fcmd_phase0;
  logic                        reg_req;
  logic                        reg_write;
  logic [REG_ADDR_W-1:0]       reg_addr;
  logic [REG_DATA_W-1:0]       reg_wdata;
  logic                        reg_ack;
  logic [REG_DATA_W-1:0]       reg_rdata;
  logic                        scan_en;
  logic                        test_mode;
  logic [SCAN_CHAINS-1:0]      scan_in;
  logic [SCAN_CHAINS-1:0]      scan_out;

  weymouth dut (.*);

  // clocks, clk_reg with an unrelated phase
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    #37.3;
    forever #(REG_HALF_PERIOD) clk_reg = ~clk_reg;
  end

  // idle inputs, with the crossing phase alternating as the interface requires
  initial begin
    hit_inner_valid = '0;
    hit_inner_data = '0;
    hit_outer_valid = '0;
    hit_outer_data = '0;
    l1_ready = 1'b1;
    fcmd_valid = 1'b0;
    fcmd_code = '0;
    fcmd_phase0 = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  always @(posedge clk_core) fcmd_phase0 <= ~fcmd_phase0;

  // Checks, mid-cycle. Data buses are left out, because the SRAMs start with X contents.
  bit checking = 0;
  int cycles_checked = 0;
  int unknowns = 0;
  int frames = 0;

  task automatic judge(string name, bit unknown);
    if (unknown) begin
      unknowns++;
      if (unknowns <= 40) $error("reset-x: %s is X or Z at %0.1f ns", name, $realtime);
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      cycles_checked++;
      if (stub_first === 1'b1) frames++;
      judge("stub_valid", $isunknown(stub_valid));
      judge("stub_first", $isunknown(stub_first));
      judge("l1_valid", $isunknown(l1_valid));
      judge("l1_last", $isunknown(l1_last));
      judge("reg_ack", $isunknown(reg_ack));
      for (int r = 0; r < 4; r++) begin
        judge($sformatf("u_region%0d.stub_out_valid", r), $isunknown(dut.stub_out_valid[r]));
        judge($sformatf("u_region%0d.ft_out_valid", r), $isunknown(dut.ft_out_valid[r]));
        judge($sformatf("u_region%0d.ram_inner_csb", r), $isunknown(dut.ram_inner_csb[r]));
        judge($sformatf("u_region%0d.ram_inner_web", r), $isunknown(dut.ram_inner_web[r]));
        judge($sformatf("u_region%0d.ram_outer_csb", r), $isunknown(dut.ram_outer_csb[r]));
        judge($sformatf("u_region%0d.ram_outer_web", r), $isunknown(dut.ram_outer_web[r]));
      end
      for (int k = 0; k < 8; k++) begin
        judge($sformatf("read_csb[%0d]", k), $isunknown(dut.read_csb[k]));
      end
    end
  end

  // A reset has acted once two edges of the slower clock have passed while it is held.
  task automatic wait_core(int count);
    repeat (count) @(posedge clk_core);
  endtask

  initial begin
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (2) @(posedge clk_reg);
    checking = 1;

    // both resets, released in different cycles
    wait_core(HOLD_CYCLES);
    #1 rst_reg_n = 1'b1;
    wait_core(3);
    #2 rst_core_n = 1'b1;
    wait_core(RUN_CYCLES);

    // core reset alone
    #3 rst_core_n = 1'b0;
    wait_core(HOLD_CYCLES);
    #1 rst_core_n = 1'b1;
    wait_core(RUN_CYCLES);

    // register-port reset alone
    #4 rst_reg_n = 1'b0;
    wait_core(HOLD_CYCLES);
    #1 rst_reg_n = 1'b1;
    wait_core(RUN_CYCLES);

    // A frame leaves every crossing once the core runs, so a quiet stub_first means that the
    // check saw a stopped design.
    if (frames < RUN_CYCLES / 4) begin
      $error("reset-x: only %0d output frames after the releases, the core did not run", frames);
      $display("RESET-X FAIL");
    end else if (unknowns == 0) begin
      $display("reset-x: %0d cycles checked, %0d output frames, no control output unknown", cycles_checked, frames);
      $display("RESET-X PASS");
    end else begin
      $error("reset-x: %0d unknown values in %0d cycles", unknowns, cycles_checked);
      $display("RESET-X FAIL");
    end
    $finish;
  end

  // guard against a hang
  initial begin
    #100us;
    $error("reset-x: time-out");
    $display("RESET-X FAIL");
    $finish;
  end

endmodule
