// Crossing bookkeeping and the central control register. The fast command reaches us through
// the east-edge register and a station, so the station shows the pins of two cycles ago, which
// have the phase of the present cycle. The central register describes the hits one cycle ahead
// of the region pins, because one more station lies between them, and a three-cycle copy of it
// brings the ring number back in step with the fast commands for the L1 readout.
module top_ctrl
  import weymouth_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // from the east-edge register
  input  logic              fcmd_live,
  input  logic              fcmd_valid,
  input  logic [2:0]        fcmd_code,
  input  logic              fcmd_phase0,

  // window settings from the register file
  input  logic [BEND_W-1:0] bend_lo,
  input  logic [BEND_W-1:0] bend_hi,
  input  logic [TIME_W-1:0] time_win,
  input  logic [TOT_W-1:0]  tot_win,
  input  logic              enable,
  input  logic              l1_mask,

  output logic [CTRL_W-1:0] ctrl,

  // present cycle, for the output frame
  output logic              cycle_known,
  output logic              cycle_phase0,

  // to the L1 readout, in step with the station
  output logic              trigger,
  output logic [RING_W-1:0] trigger_ring,
  output logic [7:0]        trigger_label,
  output logic              relabel,
  output logic [7:0]        trigger_event,
  output logic [8:0]        written,

  // register values
  output logic [7:0]        crossing_label,
  output logic [7:0]        event_number
);

  // station at the centre
  logic       station_live;
  logic       station_valid;
  logic [2:0] station_code;
  logic       station_phase0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      station_live <= 1'b0;
      station_valid <= 1'b0;
      station_code <= '0;
      station_phase0 <= 1'b0;
    end else begin
      station_live <= fcmd_live;
      station_valid <= fcmd_valid;
      station_code <= fcmd_code;
      station_phase0 <= fcmd_phase0;
    end
  end

  assign cycle_known = station_live;
  assign cycle_phase0 = station_phase0;

  // central control register
  logic              new_crossing;
  logic              ctrl_run;
  logic [RING_W-1:0] ctrl_ring;

  assign new_crossing = station_live & station_phase0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= '0;
    end else begin
      ctrl[CTRL_BEND_LO +: BEND_W] <= bend_lo;
      ctrl[CTRL_BEND_HI +: BEND_W] <= bend_hi;
      ctrl[CTRL_TIME_WIN +: TIME_W] <= time_win;
      ctrl[CTRL_TOT_WIN +: TOT_W] <= tot_win;
      ctrl[CTRL_ENABLE] <= enable;
      ctrl[CTRL_PHASE] <= ~station_phase0;
      ctrl[CTRL_RING +: RING_W] <= ctrl_ring + RING_W'(new_crossing & ctrl_run);
      ctrl[CTRL_RUN] <= ctrl_run | new_crossing;
    end
  end

  assign ctrl_run = ctrl[CTRL_RUN];
  assign ctrl_ring = ctrl[CTRL_RING +: RING_W];

  // run and ring in step with the station
  logic [3:0]        run_delay;
  logic [RING_W-1:0] ring_delay [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_delay <= '0;
      ring_delay[0] <= '0;
      ring_delay[1] <= '0;
      ring_delay[2] <= '0;
    end else begin
      run_delay <= {run_delay[2:0], ctrl_run};
      ring_delay[0] <= ctrl_ring;
      ring_delay[1] <= ring_delay[0];
      ring_delay[2] <= ring_delay[1];
    end
  end

  logic step_run;
  logic step_run_before;

  assign step_run = run_delay[2];
  assign step_run_before = run_delay[3];
  assign trigger_ring = ring_delay[2];

  // fast commands
  logic       bc0;
  logic       ec0;
  logic       label_step;
  logic [7:0] label_q;

  // a masked trigger takes no event; BC0 and EC0 still act
  assign trigger = station_valid & station_code[0] & ~l1_mask;
  assign bc0 = station_valid & station_code[1];
  assign ec0 = station_valid & station_code[2];

  // The label moves on with the ring, so both are 0 on the first crossing with run. A BC0 in
  // either cycle of a crossing labels the whole crossing 0: in phase 0 it comes before the
  // trigger label is formed, and in phase 1 relabel tells the readout to set the label of a
  // trigger that it took in phase 0.
  assign label_step = station_phase0 & step_run & step_run_before;
  assign trigger_label = bc0 ? 8'd0 : label_q + 8'(label_step);
  assign trigger_event = ec0 ? 8'd0 : event_number;
  assign relabel = bc0 & ~station_phase0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_q <= '0;
      event_number <= '0;
    end else begin
      label_q <= trigger_label;
      event_number <= trigger_event + 8'(trigger);
    end
  end

  // CROSSING shows a crossing's label once both of its cycles have been seen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) crossing_label <= '0;
    else if (!station_phase0) crossing_label <= trigger_label;
  end

  // crossings written since reset, stopping at 256
  logic written_step;

  assign written_step = step_run & step_run_before & ~station_phase0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) written <= '0;
    else written <= written + 9'(written_step && !written[8]);
  end

endmodule
