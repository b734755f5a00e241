// Register file in the clk_core domain. The level request from the register port comes in
// through a synchroniser, and its rising edge performs the access exactly once and raises the
// acknowledge, which falls again after the request does. A register-port reset reaches this
// side only through a synchroniser (link_up), which clears the handshake in clk_core and
// leaves the registers alone; no register here is cleared by the register port's reset, and
// the read data is on no reset. The hits dropped for ToT 0 come from the four regions, are
// registered at the centre, summed and added into ZERO_TOT.
module top_reg_file
  import weymouth_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  link_rst_n,
  input  logic                  scan_en,

  // from and to the register port
  input  logic                  request,
  input  logic                  request_write,
  input  logic [REG_ADDR_W-1:0] request_addr,
  input  logic [REG_DATA_W-1:0] request_wdata,
  output logic                  core_ack,
  output logic [REG_DATA_W-1:0] core_rdata,

  // events to count and values to read
  input  logic [4*3-1:0]        zero_tot_count,
  input  logic                  dropped,
  input  logic [7:0]            crossing_label,
  input  logic [7:0]            event_number,

  // settings
  output logic                  enable,
  output logic                  l1_mask,
  output logic [3:0]            stub_mask,
  output logic [BEND_W-1:0]     bend_lo,
  output logic [BEND_W-1:0]     bend_hi,
  output logic [TIME_W-1:0]     time_win,
  output logic [TOT_W-1:0]      tot_win,
  output logic [8:0]            latency
);

  localparam logic [REG_ADDR_W-1:0] ADDR_ID = 8'h00;
  localparam logic [REG_ADDR_W-1:0] ADDR_CTRL = 8'h01;
  localparam logic [REG_ADDR_W-1:0] ADDR_BEND_LO = 8'h02;
  localparam logic [REG_ADDR_W-1:0] ADDR_BEND_HI = 8'h03;
  localparam logic [REG_ADDR_W-1:0] ADDR_TIME_WIN = 8'h04;
  localparam logic [REG_ADDR_W-1:0] ADDR_TOT_WIN = 8'h05;
  localparam logic [REG_ADDR_W-1:0] ADDR_L1_LATENCY = 8'h06;
  localparam logic [REG_ADDR_W-1:0] ADDR_L1_DROPPED = 8'h07;
  localparam logic [REG_ADDR_W-1:0] ADDR_ZERO_TOT = 8'h08;
  localparam logic [REG_ADDR_W-1:0] ADDR_CROSSING = 8'h09;
  localparam logic [REG_ADDR_W-1:0] ADDR_EVENT_NUM = 8'h0A;
  localparam logic [REG_DATA_W-1:0] ID_VALUE = 16'h5346;

  // handshake: cleared by the core reset, and in clk_core while the register port's reset is
  // seen (link_rst_n is low from the moment either reset falls until two clk_core edges after
  // both have risen)
  logic request_seen;
  logic link_up;
  logic request_ok;
  logic done;
  logic access;
  logic write_access;

  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  sync_cell u_link_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link_rst_n),
    .q     (link_up)
  );

  assign request_ok = request_seen & link_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_ack <= 1'b0;
    else core_ack <= request_ok;
  end

  // A copy of the acknowledge that the core reset sets, so that the access and the clock
  // gates that it enables can only fall as that reset comes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) done <= 1'b1;
    else done <= request_ok;
  end

  assign access = request_ok & ~done;
  assign write_access = access & request_write;

  // L1_LATENCY: bits above [8:0] are dropped, then the value is clamped to 4..256
  logic [8:0] latency_field;
  logic [8:0] latency_write;
  logic       latency_clk;

  assign latency_field = request_wdata[8:0];
  assign latency_write = (latency_field < 9'(LATENCY_MIN)) ? 9'(LATENCY_MIN)
                       : (latency_field > 9'(LATENCY_MAX)) ? 9'(LATENCY_MAX) : latency_field;

  clock_gate u_latency_gate (
    .clk     (clk),
    .enable  (write_access && request_addr == ADDR_L1_LATENCY),
    .scan_en (scan_en),
    .gclk    (latency_clk)
  );

  always_ff @(posedge latency_clk or negedge rst_n) begin
    if (!rst_n) latency <= 9'h064;
    else latency <= latency_write;
  end

  // bits above every field
  logic unused_wdata;

  assign unused_wdata = ^request_wdata[REG_DATA_W-1:9];

  // window settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
      l1_mask <= 1'b0;
      stub_mask <= '0;
      bend_lo <= 5'h1C;
      bend_hi <= 5'h04;
      time_win <= 4'h2;
      tot_win <= 4'h3;
    end else if (write_access) begin
      case (request_addr)
        ADDR_CTRL: begin
          enable <= request_wdata[0];
          l1_mask <= request_wdata[1];
          stub_mask <= request_wdata[5:2];
        end
        ADDR_BEND_LO: bend_lo <= request_wdata[BEND_W-1:0];
        ADDR_BEND_HI: bend_hi <= request_wdata[BEND_W-1:0];
        ADDR_TIME_WIN: time_win <= request_wdata[TIME_W-1:0];
        ADDR_TOT_WIN: tot_win <= request_wdata[TOT_W-1:0];
        default: ;
      endcase
    end
  end

  // counters, where a clearing write wins over a count in the same cycle
  logic       clear_dropped;
  logic       clear_zero_tot;
  logic [7:0] dropped_count;

  assign clear_dropped = write_access & (request_addr == ADDR_L1_DROPPED);
  assign clear_zero_tot = write_access & (request_addr == ADDR_ZERO_TOT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) dropped_count <= '0;
    else if (clear_dropped) dropped_count <= '0;
    else dropped_count <= dropped_count + 8'(dropped & (dropped_count != 8'hFF));
  end

  // ZERO_TOT: region counts registered at the centre, then summed
  logic [2:0]  zero_count [4];
  logic [4:0]  zero_sum;
  logic [16:0] zero_total;
  logic [15:0] zero_tot;

  assign zero_total = {1'b0, zero_tot} + 17'(zero_sum);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 4; r++) zero_count[r] <= '0;
      zero_sum <= '0;
      zero_tot <= '0;
    end else begin
      for (int r = 0; r < 4; r++) zero_count[r] <= zero_tot_count[3*r +: 3];
      zero_sum <= 5'(zero_count[0]) + 5'(zero_count[1]) + 5'(zero_count[2]) + 5'(zero_count[3]);
      if (clear_zero_tot) zero_tot <= '0;
      else zero_tot <= zero_total[16] ? 16'hFFFF : zero_total[15:0];
    end
  end

  // read data
  logic [REG_DATA_W-1:0] read_value;

  always_comb begin
    case (request_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = 16'({stub_mask, l1_mask, enable});
      ADDR_BEND_LO: read_value = 16'(bend_lo);
      ADDR_BEND_HI: read_value = 16'(bend_hi);
      ADDR_TIME_WIN: read_value = 16'(time_win);
      ADDR_TOT_WIN: read_value = 16'(tot_win);
      ADDR_L1_LATENCY: read_value = 16'(latency);
      ADDR_L1_DROPPED: read_value = 16'(dropped_count);
      ADDR_ZERO_TOT: read_value = zero_tot;
      ADDR_CROSSING: read_value = 16'(crossing_label);
      ADDR_EVENT_NUM: read_value = 16'(event_number);
      default: read_value = '0;
    endcase
  end

  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (access),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) core_rdata <= request_write ? '0 : read_value;

endmodule
