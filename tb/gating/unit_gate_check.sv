// a unit clock makes its last pulse at most LAST edges of the free clock after the last edge at which
// its activity was sampled high, or WORK_LAST edges after its work, which has a hold of its own; reset
// and scan mode hold the gates open, so they are left out
module unit_gate_check #(
  parameter string NAME = "",
  parameter int LAST = 0,
  parameter int WORK_LAST = 0
) (
  input logic clock,
  input logic reset_n,
  input logic scan_mode,
  input logic activity,
  input logic work,
  input logic gated_clock
);

  int idle_edges = 0;
  int work_edges = 0;
  bit pulsed = 1'b0;

  always @(posedge gated_clock) pulsed = 1'b1;

  always @(posedge clock) begin
    if (!reset_n || scan_mode || activity) idle_edges <= 0;
    else idle_edges <= idle_edges + 1;
    if (!reset_n || scan_mode || work) work_edges <= 0;
    else work_edges <= work_edges + 1;
  end

  // the gated edge is judged half a cycle later, after both edges have settled
  always @(negedge clock) begin
    if (pulsed && reset_n && !scan_mode && idle_edges > LAST && work_edges > WORK_LAST)
      $error("%s clock pulsed %0d edges after its last activity and %0d after its last work, at most %0d and %0d allowed",
             NAME, idle_edges, work_edges, LAST, WORK_LAST);
    pulsed = 1'b0;
  end

endmodule

bind weipa_demod unit_gate_check #(.NAME("dechirp"), .LAST(32)) dechirp_gate_check (
  .clock(core_clk), .reset_n(core_reset_n), .scan_mode(scan_mode), .activity(dechirp_activity), .work(1'b0),
  .gated_clock(dechirp_clock));

bind weipa_demod unit_gate_check #(.NAME("engine"), .LAST(8)) engine_gate_check (
  .clock(core_clk), .reset_n(core_reset_n), .scan_mode(scan_mode), .activity(engine_activity), .work(1'b0),
  .gated_clock(engine_clock));

bind weipa_demod unit_gate_check #(.NAME("peak"), .LAST(16)) peak_gate_check (
  .clock(core_clk), .reset_n(core_reset_n), .scan_mode(scan_mode), .activity(peak_activity), .work(1'b0),
  .gated_clock(peak_clock));

// the tracker is held open for 15 cycles after each chip that leaves the channelizer, and for no longer than
// its enable register's cycle after a written chip, its own work or a configuration update
bind weipa_demod unit_gate_check #(.NAME("tracker"), .LAST(16), .WORK_LAST(1)) tracker_gate_check (
  .clock(core_clk), .reset_n(core_reset_n), .scan_mode(scan_mode), .activity(chip_valid),
  .work(chip_written || tracker_busy || update_next), .gated_clock(tracker_clock));

// the channelizer datapath runs for 20 edges after the edge that accepts a sample
bind channelizer unit_gate_check #(.NAME("channelizer datapath"), .LAST(20)) unit_gate_check (
  .clock(root_clock), .reset_n(reset_n), .scan_mode(scan_mode), .activity(bb_valid && bb_ready), .work(1'b0),
  .gated_clock(unit_clock));
