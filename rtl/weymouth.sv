// Weymouth-SF top level: four region partitions, the concentrator that sorts their stubs,
// the L1 ring of eight SRAMs with its readout, the fast-command input and the register port.
module weymouth
  import weymouth_pkg::*;
(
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

  // resets. Each link_rst_n falls with either reset, and each side of the register-port
  // handshake takes its own through a synchroniser and clears its handshake state with it.
  logic core_rst_n;
  logic reg_rst_n;
  logic core_link_rst_n;
  logic reg_link_rst_n;
  logic both_rst_n;

  assign both_rst_n = rst_core_n & rst_reg_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_n)
  );

  reset_sync u_core_link_reset (
    .clk       (clk_core),
    .rst_in_n  (both_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_link_rst_n)
  );

  reset_sync u_reg_link_reset (
    .clk       (clk_reg),
    .rst_in_n  (both_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_link_rst_n)
  );

  // fast command
  logic       fcmd_live;
  logic       fcmd_edge_valid;
  logic [2:0] fcmd_edge_code;
  logic       fcmd_edge_phase0;

  top_fcmd u_fcmd (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .fcmd_valid  (fcmd_valid),
    .fcmd_code   (fcmd_code[2:0]),
    .fcmd_phase0 (fcmd_phase0),
    .live        (fcmd_live),
    .valid       (fcmd_edge_valid),
    .code        (fcmd_edge_code),
    .phase0      (fcmd_edge_phase0)
  );

  // register port and register file
  logic                  request;
  logic                  request_write;
  logic [REG_ADDR_W-1:0] request_addr;
  logic [REG_DATA_W-1:0] request_wdata;
  logic                  core_ack;
  logic [REG_DATA_W-1:0] core_rdata;

  top_reg_port u_reg_port (
    .clk           (clk_reg),
    .rst_n         (reg_rst_n),
    .link_rst_n    (reg_link_rst_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata)
  );

  logic [4*3-1:0]    zero_tot_count;
  logic              dropped;
  logic [7:0]        crossing_label;
  logic [7:0]        event_number;
  logic              enable;
  logic              l1_mask;
  logic [3:0]        stub_mask;
  logic [BEND_W-1:0] bend_lo;
  logic [BEND_W-1:0] bend_hi;
  logic [TIME_W-1:0] time_win;
  logic [TOT_W-1:0]  tot_win;
  logic [8:0]        latency;

  top_reg_file u_reg_file (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .link_rst_n     (core_link_rst_n),
    .scan_en        (scan_en),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .zero_tot_count (zero_tot_count),
    .dropped        (dropped),
    .crossing_label (crossing_label),
    .event_number   (event_number),
    .enable         (enable),
    .l1_mask        (l1_mask),
    .stub_mask      (stub_mask),
    .bend_lo        (bend_lo),
    .bend_hi        (bend_hi),
    .time_win       (time_win),
    .tot_win        (tot_win),
    .latency        (latency)
  );

  // crossing logic and control bus
  logic [CTRL_W-1:0] ctrl;
  logic              cycle_known;
  logic              cycle_phase0;
  logic              trigger;
  logic [RING_W-1:0] trigger_ring;
  logic [7:0]        trigger_label;
  logic              relabel;
  logic [7:0]        trigger_event;
  logic [8:0]        written;

  top_ctrl u_ctrl (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .fcmd_live      (fcmd_live),
    .fcmd_valid     (fcmd_edge_valid),
    .fcmd_code      (fcmd_edge_code),
    .fcmd_phase0    (fcmd_edge_phase0),
    .bend_lo        (bend_lo),
    .bend_hi        (bend_hi),
    .time_win       (time_win),
    .tot_win        (tot_win),
    .enable         (enable),
    .l1_mask        (l1_mask),
    .ctrl           (ctrl),
    .cycle_known    (cycle_known),
    .cycle_phase0   (cycle_phase0),
    .trigger        (trigger),
    .trigger_ring   (trigger_ring),
    .trigger_label  (trigger_label),
    .relabel        (relabel),
    .trigger_event  (trigger_event),
    .written        (written),
    .crossing_label (crossing_label),
    .event_number   (event_number)
  );

  logic [CTRL_W-1:0] region_ctrl [4];

  top_ctrl_station u_ctrl_station0 (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .ctrl_in  (ctrl),
    .ctrl_out (region_ctrl[0])
  );

  top_ctrl_station u_ctrl_station1 (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .ctrl_in  (ctrl),
    .ctrl_out (region_ctrl[1])
  );

  top_ctrl_station u_ctrl_station2 (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .ctrl_in  (ctrl),
    .ctrl_out (region_ctrl[2])
  );

  top_ctrl_station u_ctrl_station3 (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .ctrl_in  (ctrl),
    .ctrl_out (region_ctrl[3])
  );

  // regions, west to east, the east pair mirrored
  logic [NBR_W-1:0]        nbr_a_out [4];
  logic [NBR_W-1:0]        nbr_b_out [4];
  logic [NBR_W-1:0]        nbr_a_in [4];
  logic [NBR_W-1:0]        nbr_b_in [4];
  logic [1:0]              ft_in_valid [4];
  logic [2*RSTUB_W-1:0]    ft_in_data [4];
  logic [1:0]              ft_out_valid [4];
  logic [2*RSTUB_W-1:0]    ft_out_data [4];
  logic [1:0]              stub_out_valid [4];
  logic [2*RSTUB_W-1:0]    stub_out_data [4];
  logic [RAM_DATA_W-1:0]   ram_inner_din [4];
  logic [RAM_ADDR_W-1:0]   ram_inner_addr [4];
  logic                    ram_inner_csb [4];
  logic                    ram_inner_web [4];
  logic [RAM_DATA_W-1:0]   ram_outer_din [4];
  logic [RAM_ADDR_W-1:0]   ram_outer_addr [4];
  logic                    ram_outer_csb [4];
  logic                    ram_outer_web [4];

  // boundary hits: 0B-1A, 1B-2B, 2A-3B, open outer ends
  assign nbr_a_in[0] = '0;
  assign nbr_b_in[0] = nbr_a_out[1];
  assign nbr_a_in[1] = nbr_b_out[0];
  assign nbr_b_in[1] = nbr_b_out[2];
  assign nbr_b_in[2] = nbr_b_out[1];
  assign nbr_a_in[2] = nbr_b_out[3];
  assign nbr_b_in[3] = nbr_a_out[2];
  assign nbr_a_in[3] = '0;

  // outer regions' stubs pass through their inner neighbour
  assign ft_in_valid[0] = '0;
  assign ft_in_data[0] = '0;
  assign ft_in_valid[1] = stub_out_valid[0];
  assign ft_in_data[1] = stub_out_data[0];
  assign ft_in_valid[2] = stub_out_valid[3];
  assign ft_in_data[2] = stub_out_data[3];
  assign ft_in_valid[3] = '0;
  assign ft_in_data[3] = '0;

  region u_region0 (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .mirrored        (1'b0),
    .ctrl_in         (region_ctrl[0]),
    .hit_inner_valid (hit_inner_valid[LINK_HITS*0 +: LINK_HITS]),
    .hit_inner_data  (hit_inner_data[LINK_W*0 +: LINK_W]),
    .hit_outer_valid (hit_outer_valid[LINK_HITS*0 +: LINK_HITS]),
    .hit_outer_data  (hit_outer_data[LINK_W*0 +: LINK_W]),
    .nbr_a_in        (nbr_a_in[0]),
    .nbr_a_out       (nbr_a_out[0]),
    .nbr_b_in        (nbr_b_in[0]),
    .nbr_b_out       (nbr_b_out[0]),
    .ft_in_valid     (ft_in_valid[0]),
    .ft_in_data      (ft_in_data[0]),
    .ft_out_valid    (ft_out_valid[0]),
    .ft_out_data     (ft_out_data[0]),
    .stub_out_valid  (stub_out_valid[0]),
    .stub_out_data   (stub_out_data[0]),
    .ram_inner_din   (ram_inner_din[0]),
    .ram_inner_addr  (ram_inner_addr[0]),
    .ram_inner_csb   (ram_inner_csb[0]),
    .ram_inner_web   (ram_inner_web[0]),
    .ram_outer_din   (ram_outer_din[0]),
    .ram_outer_addr  (ram_outer_addr[0]),
    .ram_outer_csb   (ram_outer_csb[0]),
    .ram_outer_web   (ram_outer_web[0]),
    .zero_tot_count  (zero_tot_count[2:0])
  );

  region u_region1 (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .mirrored        (1'b0),
    .ctrl_in         (region_ctrl[1]),
    .hit_inner_valid (hit_inner_valid[LINK_HITS*1 +: LINK_HITS]),
    .hit_inner_data  (hit_inner_data[LINK_W*1 +: LINK_W]),
    .hit_outer_valid (hit_outer_valid[LINK_HITS*1 +: LINK_HITS]),
    .hit_outer_data  (hit_outer_data[LINK_W*1 +: LINK_W]),
    .nbr_a_in        (nbr_a_in[1]),
    .nbr_a_out       (nbr_a_out[1]),
    .nbr_b_in        (nbr_b_in[1]),
    .nbr_b_out       (nbr_b_out[1]),
    .ft_in_valid     (ft_in_valid[1]),
    .ft_in_data      (ft_in_data[1]),
    .ft_out_valid    (ft_out_valid[1]),
    .ft_out_data     (ft_out_data[1]),
    .stub_out_valid  (stub_out_valid[1]),
    .stub_out_data   (stub_out_data[1]),
    .ram_inner_din   (ram_inner_din[1]),
    .ram_inner_addr  (ram_inner_addr[1]),
    .ram_inner_csb   (ram_inner_csb[1]),
    .ram_inner_web   (ram_inner_web[1]),
    .ram_outer_din   (ram_outer_din[1]),
    .ram_outer_addr  (ram_outer_addr[1]),
    .ram_outer_csb   (ram_outer_csb[1]),
    .ram_outer_web   (ram_outer_web[1]),
    .zero_tot_count  (zero_tot_count[5:3])
  );

  region u_region2 (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .mirrored        (1'b1),
    .ctrl_in         (region_ctrl[2]),
    .hit_inner_valid (hit_inner_valid[LINK_HITS*2 +: LINK_HITS]),
    .hit_inner_data  (hit_inner_data[LINK_W*2 +: LINK_W]),
    .hit_outer_valid (hit_outer_valid[LINK_HITS*2 +: LINK_HITS]),
    .hit_outer_data  (hit_outer_data[LINK_W*2 +: LINK_W]),
    .nbr_a_in        (nbr_a_in[2]),
    .nbr_a_out       (nbr_a_out[2]),
    .nbr_b_in        (nbr_b_in[2]),
    .nbr_b_out       (nbr_b_out[2]),
    .ft_in_valid     (ft_in_valid[2]),
    .ft_in_data      (ft_in_data[2]),
    .ft_out_valid    (ft_out_valid[2]),
    .ft_out_data     (ft_out_data[2]),
    .stub_out_valid  (stub_out_valid[2]),
    .stub_out_data   (stub_out_data[2]),
    .ram_inner_din   (ram_inner_din[2]),
    .ram_inner_addr  (ram_inner_addr[2]),
    .ram_inner_csb   (ram_inner_csb[2]),
    .ram_inner_web   (ram_inner_web[2]),
    .ram_outer_din   (ram_outer_din[2]),
    .ram_outer_addr  (ram_outer_addr[2]),
    .ram_outer_csb   (ram_outer_csb[2]),
    .ram_outer_web   (ram_outer_web[2]),
    .zero_tot_count  (zero_tot_count[8:6])
  );

  region u_region3 (
    .clk_core        (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .mirrored        (1'b1),
    .ctrl_in         (region_ctrl[3]),
    .hit_inner_valid (hit_inner_valid[LINK_HITS*3 +: LINK_HITS]),
    .hit_inner_data  (hit_inner_data[LINK_W*3 +: LINK_W]),
    .hit_outer_valid (hit_outer_valid[LINK_HITS*3 +: LINK_HITS]),
    .hit_outer_data  (hit_outer_data[LINK_W*3 +: LINK_W]),
    .nbr_a_in        (nbr_a_in[3]),
    .nbr_a_out       (nbr_a_out[3]),
    .nbr_b_in        (nbr_b_in[3]),
    .nbr_b_out       (nbr_b_out[3]),
    .ft_in_valid     (ft_in_valid[3]),
    .ft_in_data      (ft_in_data[3]),
    .ft_out_valid    (ft_out_valid[3]),
    .ft_out_data     (ft_out_data[3]),
    .stub_out_valid  (stub_out_valid[3]),
    .stub_out_data   (stub_out_data[3]),
    .ram_inner_din   (ram_inner_din[3]),
    .ram_inner_addr  (ram_inner_addr[3]),
    .ram_inner_csb   (ram_inner_csb[3]),
    .ram_inner_web   (ram_inner_web[3]),
    .ram_outer_din   (ram_outer_din[3]),
    .ram_outer_addr  (ram_outer_addr[3]),
    .ram_outer_csb   (ram_outer_csb[3]),
    .ram_outer_web   (ram_outer_web[3]),
    .zero_tot_count  (zero_tot_count[11:9])
  );

  // the top's own chains are stitched in layout
  assign scan_out[SCAN_CHAINS-1:4*REGION_CHAINS] = '0;

  // stubs of the inner regions
  logic [1:0]           station_valid [4];
  logic [2*RSTUB_W-1:0] station_data [4];

  top_stub_station u_stub_station1 (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .in_valid  (stub_out_valid[1]),
    .in_data   (stub_out_data[1]),
    .out_valid (station_valid[1]),
    .out_data  (station_data[1])
  );

  top_stub_station u_stub_station2 (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .in_valid  (stub_out_valid[2]),
    .in_data   (stub_out_data[2]),
    .out_valid (station_valid[2]),
    .out_data  (station_data[2])
  );

  assign station_valid[0] = ft_out_valid[1];
  assign station_data[0] = ft_out_data[1];
  assign station_valid[3] = ft_out_valid[2];
  assign station_data[3] = ft_out_data[2];

  // concentrator
  top_concentrator u_concentrator (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .in_valid     ({station_valid[3], station_valid[2], station_valid[1], station_valid[0]}),
    .in_data      ({station_data[3], station_data[2], station_data[1], station_data[0]}),
    .stub_mask    (stub_mask),
    .cycle_known  (cycle_known),
    .cycle_phase0 (cycle_phase0),
    .stub_valid   (stub_valid),
    .stub_first   (stub_first),
    .stub_data    (stub_data)
  );

  // L1 readout
  logic              read_valid;
  logic [RING_W-1:0] read_ring;
  logic              read_word;
  logic              read_slot;

  // bus position 0 is the readout's tag register, 8 the last station
  logic                  bus_valid [9];
  logic                  bus_header [9];
  logic                  bus_slot [9];
  logic [3:0]            bus_word [9];
  logic [RAM_DATA_W-1:0] bus_data [9];

  assign bus_data[0] = '0;

  top_l1_readout u_l1_readout (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .trigger       (trigger),
    .trigger_ring  (trigger_ring),
    .trigger_label (trigger_label),
    .relabel       (relabel),
    .trigger_event (trigger_event),
    .written       (written),
    .latency       (latency),
    .dropped       (dropped),
    .read_valid    (read_valid),
    .read_ring     (read_ring),
    .read_word     (read_word),
    .read_slot     (read_slot),
    .tag_valid     (bus_valid[0]),
    .tag_header    (bus_header[0]),
    .tag_slot      (bus_slot[0]),
    .tag_word      (bus_word[0]),
    .chain_valid   (bus_valid[8]),
    .chain_header  (bus_header[8]),
    .chain_slot    (bus_slot[8]),
    .chain_word    (bus_word[8]),
    .chain_data    (bus_data[8]),
    .l1_valid      (l1_valid),
    .l1_last       (l1_last),
    .l1_data       (l1_data),
    .l1_ready      (l1_ready)
  );

  // L1 SRAMs with their read stations, station 2r+layer holding event words 4r+2*layer+w
  logic                  read_csb [8];
  logic [RAM_ADDR_W-1:0] read_addr [8];
  logic [RAM_DATA_W-1:0] read_data [8];

  l1_ram u_ram_inner0 (
    .clk        (clk_core),
    .write_csb  (ram_inner_csb[0]),
    .write_web  (ram_inner_web[0]),
    .write_addr (ram_inner_addr[0]),
    .write_data (ram_inner_din[0]),
    .read_csb   (read_csb[0]),
    .read_addr  (read_addr[0]),
    .read_data  (read_data[0])
  );

  l1_ram u_ram_outer0 (
    .clk        (clk_core),
    .write_csb  (ram_outer_csb[0]),
    .write_web  (ram_outer_web[0]),
    .write_addr (ram_outer_addr[0]),
    .write_data (ram_outer_din[0]),
    .read_csb   (read_csb[1]),
    .read_addr  (read_addr[1]),
    .read_data  (read_data[1])
  );

  l1_ram u_ram_inner1 (
    .clk        (clk_core),
    .write_csb  (ram_inner_csb[1]),
    .write_web  (ram_inner_web[1]),
    .write_addr (ram_inner_addr[1]),
    .write_data (ram_inner_din[1]),
    .read_csb   (read_csb[2]),
    .read_addr  (read_addr[2]),
    .read_data  (read_data[2])
  );

  l1_ram u_ram_outer1 (
    .clk        (clk_core),
    .write_csb  (ram_outer_csb[1]),
    .write_web  (ram_outer_web[1]),
    .write_addr (ram_outer_addr[1]),
    .write_data (ram_outer_din[1]),
    .read_csb   (read_csb[3]),
    .read_addr  (read_addr[3]),
    .read_data  (read_data[3])
  );

  l1_ram u_ram_inner2 (
    .clk        (clk_core),
    .write_csb  (ram_inner_csb[2]),
    .write_web  (ram_inner_web[2]),
    .write_addr (ram_inner_addr[2]),
    .write_data (ram_inner_din[2]),
    .read_csb   (read_csb[4]),
    .read_addr  (read_addr[4]),
    .read_data  (read_data[4])
  );

  l1_ram u_ram_outer2 (
    .clk        (clk_core),
    .write_csb  (ram_outer_csb[2]),
    .write_web  (ram_outer_web[2]),
    .write_addr (ram_outer_addr[2]),
    .write_data (ram_outer_din[2]),
    .read_csb   (read_csb[5]),
    .read_addr  (read_addr[5]),
    .read_data  (read_data[5])
  );

  l1_ram u_ram_inner3 (
    .clk        (clk_core),
    .write_csb  (ram_inner_csb[3]),
    .write_web  (ram_inner_web[3]),
    .write_addr (ram_inner_addr[3]),
    .write_data (ram_inner_din[3]),
    .read_csb   (read_csb[6]),
    .read_addr  (read_addr[6]),
    .read_data  (read_data[6])
  );

  l1_ram u_ram_outer3 (
    .clk        (clk_core),
    .write_csb  (ram_outer_csb[3]),
    .write_web  (ram_outer_web[3]),
    .write_addr (ram_outer_addr[3]),
    .write_data (ram_outer_din[3]),
    .read_csb   (read_csb[7]),
    .read_addr  (read_addr[7]),
    .read_data  (read_data[7])
  );

  // Chain order: readout, outer1, inner1, inner0, outer0, outer3, inner3, inner2, outer2 and
  // back. Each stack's two stations are neighbours and the chain starts and ends beside the
  // centre gap. A station's words depend on its INDEX alone, not on its place in the chain.
  top_read_station #(.INDEX(0)) u_read_station_inner0 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .read_valid     (read_valid),
    .read_ring      (read_ring),
    .read_word      (read_word),
    .read_slot      (read_slot),
    .ram_read_csb   (read_csb[0]),
    .ram_read_addr  (read_addr[0]),
    .ram_read_data  (read_data[0]),
    .tag_in_valid   (bus_valid[2]),
    .tag_in_header  (bus_header[2]),
    .tag_in_slot    (bus_slot[2]),
    .tag_in_word    (bus_word[2]),
    .data_in        (bus_data[2]),
    .tag_out_valid  (bus_valid[3]),
    .tag_out_header (bus_header[3]),
    .tag_out_slot   (bus_slot[3]),
    .tag_out_word   (bus_word[3]),
    .data_out       (bus_data[3])
  );

  top_read_station #(.INDEX(1)) u_read_station_outer0 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .read_valid     (read_valid),
    .read_ring      (read_ring),
    .read_word      (read_word),
    .read_slot      (read_slot),
    .ram_read_csb   (read_csb[1]),
    .ram_read_addr  (read_addr[1]),
    .ram_read_data  (read_data[1]),
    .tag_in_valid   (bus_valid[3]),
    .tag_in_header  (bus_header[3]),
    .tag_in_slot    (bus_slot[3]),
    .tag_in_word    (bus_word[3]),
    .data_in        (bus_data[3]),
    .tag_out_valid  (bus_valid[4]),
    .tag_out_header (bus_header[4]),
    .tag_out_slot   (bus_slot[4]),
    .tag_out_word   (bus_word[4]),
    .data_out       (bus_data[4])
  );

  top_read_station #(.INDEX(2)) u_read_station_inner1 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .read_valid     (read_valid),
    .read_ring      (read_ring),
    .read_word      (read_word),
    .read_slot      (read_slot),
    .ram_read_csb   (read_csb[2]),
    .ram_read_addr  (read_addr[2]),
    .ram_read_data  (read_data[2]),
    .tag_in_valid   (bus_valid[1]),
    .tag_in_header  (bus_header[1]),
    .tag_in_slot    (bus_slot[1]),
    .tag_in_word    (bus_word[1]),
    .data_in        (bus_data[1]),
    .tag_out_valid  (bus_valid[2]),
    .tag_out_header (bus_header[2]),
    .tag_out_slot   (bus_slot[2]),
    .tag_out_word   (bus_word[2]),
    .data_out       (bus_data[2])
  );

  top_read_station #(.INDEX(3)) u_read_station_outer1 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .read_valid     (read_valid),
    .read_ring      (read_ring),
    .read_word      (read_word),
    .read_slot      (read_slot),
    .ram_read_csb   (read_csb[3]),
    .ram_read_addr  (read_addr[3]),
    .ram_read_data  (read_data[3]),
    .tag_in_valid   (bus_valid[0]),
    .tag_in_header  (bus_header[0]),
    .tag_in_slot    (bus_slot[0]),
    .tag_in_word    (bus_word[0]),
    .data_in        (bus_data[0]),
    .tag_out_valid  (bus_valid[1]),
    .tag_out_header (bus_header[1]),
    .tag_out_slot   (bus_slot[1]),
    .tag_out_word   (bus_word[1]),
    .data_out       (bus_data[1])
  );

  top_read_station #(.INDEX(4)) u_read_station_inner2 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .read_valid     (read_valid),
    .read_ring      (read_ring),
    .read_word      (read_word),
    .read_slot      (read_slot),
    .ram_read_csb   (read_csb[4]),
    .ram_read_addr  (read_addr[4]),
    .ram_read_data  (read_data[4]),
    .tag_in_valid   (bus_valid[6]),
    .tag_in_header  (bus_header[6]),
    .tag_in_slot    (bus_slot[6]),
    .tag_in_word    (bus_word[6]),
    .data_in        (bus_data[6]),
    .tag_out_valid  (bus_valid[7]),
    .tag_out_header (bus_header[7]),
    .tag_out_slot   (bus_slot[7]),
    .tag_out_word   (bus_word[7]),
    .data_out       (bus_data[7])
  );

  top_read_station #(.INDEX(5)) u_read_station_outer2 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .read_valid     (read_valid),
    .read_ring      (read_ring),
    .read_word      (read_word),
    .read_slot      (read_slot),
    .ram_read_csb   (read_csb[5]),
    .ram_read_addr  (read_addr[5]),
    .ram_read_data  (read_data[5]),
    .tag_in_valid   (bus_valid[7]),
    .tag_in_header  (bus_header[7]),
    .tag_in_slot    (bus_slot[7]),
    .tag_in_word    (bus_word[7]),
    .data_in        (bus_data[7]),
    .tag_out_valid  (bus_valid[8]),
    .tag_out_header (bus_header[8]),
    .tag_out_slot   (bus_slot[8]),
    .tag_out_word   (bus_word[8]),
    .data_out       (bus_data[8])
  );

  top_read_station #(.INDEX(6)) u_read_station_inner3 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .read_valid     (read_valid),
    .read_ring      (read_ring),
    .read_word      (read_word),
    .read_slot      (read_slot),
    .ram_read_csb   (read_csb[6]),
    .ram_read_addr  (read_addr[6]),
    .ram_read_data  (read_data[6]),
    .tag_in_valid   (bus_valid[5]),
    .tag_in_header  (bus_header[5]),
    .tag_in_slot    (bus_slot[5]),
    .tag_in_word    (bus_word[5]),
    .data_in        (bus_data[5]),
    .tag_out_valid  (bus_valid[6]),
    .tag_out_header (bus_header[6]),
    .tag_out_slot   (bus_slot[6]),
    .tag_out_word   (bus_word[6]),
    .data_out       (bus_data[6])
  );

  top_read_station #(.INDEX(7)) u_read_station_outer3 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .read_valid     (read_valid),
    .read_ring      (read_ring),
    .read_word      (read_word),
    .read_slot      (read_slot),
    .ram_read_csb   (read_csb[7]),
    .ram_read_addr  (read_addr[7]),
    .ram_read_data  (read_data[7]),
    .tag_in_valid   (bus_valid[4]),
    .tag_in_header  (bus_header[4]),
    .tag_in_slot    (bus_slot[4]),
    .tag_in_word    (bus_word[4]),
    .data_in        (bus_data[4]),
    .tag_out_valid  (bus_valid[5]),
    .tag_out_header (bus_header[5]),
    .tag_out_slot   (bus_slot[5]),
    .tag_out_word   (bus_word[5]),
    .data_out       (bus_data[5])
  );

  // outputs with no reader
  logic unused_ends;

  assign unused_ends = ^{nbr_a_out[0], nbr_a_out[3], ft_out_valid[0], ft_out_data[0],
                         ft_out_valid[3], ft_out_data[3], scan_in[SCAN_CHAINS-1:4*REGION_CHAINS],
                         fcmd_code[3]};

endmodule
