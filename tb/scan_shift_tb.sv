// Scan shift of the top netlist: a random pattern through each of the 20 chains, which must
// come out after exactly the chain's length, with the chain's polarity. Lengths and
// polarities come from the layouts as +chain_length_K and +chain_inverted_K.
`timescale 1ns/1ps
module scan_shift_tb;
  import weymouth_pkg::*;

  localparam real SHIFT_PERIOD = 50.0;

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

  // Both clocks run together at the shift rate, so a chain may pass from one domain to the other.
  logic clk = 1'b0;
  always #(SHIFT_PERIOD / 2) clk = ~clk;
  assign clk_core = clk;
  assign clk_reg = clk;

  int expected [SCAN_CHAINS];
  int inverted [SCAN_CHAINS];
  // one entry a cycle, a bit for each chain
  logic [SCAN_CHAINS-1:0] sent [$];
  logic [SCAN_CHAINS-1:0] seen [$];

  // the delay at which the output repeats the input, from the first that fits, or -1
  function automatic int delay_of(int chain, logic flip, int from, int cycles);
    for (int delay = from; delay < cycles - 64; delay++) begin
      bit fits = 1'b1;
      for (int t = delay; t < cycles && fits; t++)
        if (seen[t][chain] !== (sent[t - delay][chain] ^ flip)) fits = 1'b0;
      if (fits) return delay;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int cycles;
    int failures;

    longest = 0;
    failures = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), expected[chain])) begin
        $display("scan: no +chain_length_%0d", chain);
        failures++;
      end
      if (!$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), inverted[chain])) inverted[chain] = 0;
      if (expected[chain] > longest) longest = expected[chain];
    end
    cycles = 2 * longest + 128;

    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    hit_inner_valid = '0;
    hit_inner_data = '0;
    hit_outer_valid = '0;
    hit_outer_data = '0;
    l1_ready = 1'b0;
    fcmd_valid = 1'b0;
    fcmd_code = '0;
    fcmd_phase0 = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    // Each falling edge takes the output that the last rising edge shifted out, then offers
    // the next input bit.
    for (int t = 0; t < cycles; t++) begin
      logic [SCAN_CHAINS-1:0] pattern;
      @(negedge clk);
      pattern = SCAN_CHAINS'({$urandom, $urandom});
      seen.push_back(scan_out);
      sent.push_back(pattern);
      scan_in = pattern;
    end

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      logic flip;
      int delay;
      flip = inverted[chain] != 0;
      delay = delay_of(chain, flip, 1, cycles);
      if (delay == expected[chain]) begin
        $display("scan: chain %0d shifts through %0d flip-flops%s", chain, delay, flip ? ", inverted" : "");
      end else begin
        failures++;
        if (delay < 0 && delay_of(chain, !flip, 1, cycles) >= 0)
          $display("scan: chain %0d has the wrong polarity", chain);
        else if (delay < 0) begin
          int ones;
          ones = 0;
          for (int t = cycles / 2; t < cycles; t++) ones += int'(seen[t][chain] === 1'b1);
          $display("scan: chain %0d is broken: no delay up to %0d cycles repeats the pattern, %0d of the last %0d outputs are 1",
                   chain, cycles - 64, ones, cycles - cycles / 2);
        end
        else
          $display("scan: chain %0d is %0d flip-flops long, %0d expected (too %0s)", chain, delay, expected[chain],
                   delay > expected[chain] ? "long" : "short");
      end
    end

    $display("scan: %0d chains, %0d cycles", SCAN_CHAINS, cycles);
    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d chains", failures);
    $finish;
  end

endmodule
