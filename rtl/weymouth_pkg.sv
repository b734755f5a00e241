// Shared sizes and field layouts of both levels
package weymouth_pkg;

  // hit slots per layer and crossing (accepted range 4 to 6)
  localparam int SLOTS = 5;

  // hit: strip, fine time, time over threshold
  localparam int HIT_W = 16;
  localparam int STRIP_W = 8;
  localparam int TIME_W = 4;
  localparam int TOT_W = 4;
  localparam int LINK_HITS = 3;
  localparam int LINK_W = LINK_HITS * HIT_W;

  // boundary exchange between neighbouring regions
  localparam int NBR_W = 64;
  localparam int NBR_HITS = NBR_W / HIT_W;
  localparam int EDGE_ZONE = 16;

  // stubs: 18 bits at a region port, 20 with the region field at the top
  localparam int BEND_W = 5;
  localparam int RSTUB_W = STRIP_W + BEND_W + TIME_W + 1;
  localparam int STUB_W = RSTUB_W + 2;
  localparam int REGION_STUBS = 4;
  localparam int OUT_LANES = 4;

  // control bus from the top to each region
  localparam int CTRL_BEND_LO = 0;
  localparam int CTRL_BEND_HI = 5;
  localparam int CTRL_TIME_WIN = 10;
  localparam int CTRL_TOT_WIN = 14;
  localparam int CTRL_ENABLE = 18;
  localparam int CTRL_PHASE = 19;
  localparam int CTRL_RING = 20;
  localparam int CTRL_RUN = 28;
  localparam int CTRL_W = 29;

  // L1 ring
  localparam int RAM_ADDR_W = 9;
  localparam int RAM_DATA_W = 32;
  localparam int RING_W = 8;
  localparam int LATENCY_MIN = 4;
  localparam int LATENCY_MAX = 256;
  localparam int EVENT_WORDS = 16;

  // register port
  localparam int REG_ADDR_W = 8;
  localparam int REG_DATA_W = 16;

  // scan chains: four a region, four at the top
  localparam int REGION_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = 4 * REGION_CHAINS + TOP_CHAINS;

endpackage
