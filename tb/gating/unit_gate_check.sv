// a unit clock makes its last pulse at most LAST edges of the free clock after the last edge at which
// its activity was sampled high, or WORK_LAST edges after its work, which has a hold of its own; reset
// and scan_enable hold the gates open, so they are left out
module unit_gate_check #(
  parameter string NAME = "",
  parameter int LAST = 0,
  parameter int WORK_LAST = 0
) (
  input logic clock,
  input logic reset_n,
  input logic scan_enable,
  input logic activity,
  input logic work,
  input logic gated_clock
);

  int idle_edges = 0;
  int work_edges = 0;
  bit pulsed = 1'b0;

  always @(posedge gated_clock) pulsed = 1'b1;

  always @(posedge clock) begin
    if (!reset_n || scan_enable || activity) idle_edges <= 0;
    else idle_edges <= idle_edges + 1;
    if (!reset_n || scan_enable || work) work_edges <= 0;
    else work_edges <= work_edges + 1;
  end

  // the gated edge is judged half a cycle later, after both edges have settled
  always @(negedge clock) begin
    if (pulsed && reset_n && !scan_enable && idle_edges > LAST && work_edges > WORK_LAST)
      $error("%s clock pulsed %0d edges after its last activity and %0d after its last work, at most %0d and %0d allowed",
             NAME, idle_edges, work_edges, LAST, WORK_LAST);
    pulsed = 1'b0;
  end

endmodule

bind weipa_demod unit_gate_check #(.NAME("dechirp"), .LAST(32)) dechirp_gate_check (
  .clock(core_clk), .reset_n(core_reset_n), .scan_enable(scan_enable), .activity(dechirp_activity), .work(1'b0),
  .gated_clock(dechirp_clock));

bind weipa_demod unit_gate_check #(.NAME("engine"), .LAST(8)) engine_gate_check (
  .clock(core_clk), .reset_n(core_reset_n), .scan_enable(scan_enable), .activity(engine_activity), .work(1'b0),
  .gated_clock(engine_clock));

bind weipa_demod unit_gate_check #(.NAME("peak"), .LAST(16)) peak_gate_check (
  .clock(core_clk), .reset_n(core_reset_n), .scan_enable(scan_enable), .activity(peak_activity), .work(1'b0),
  .gated_clock(peak_clock));

// the tracker is held open for 15 cycles after each chip that leaves the channelizer, and for no longer than
// its enable register's cycle after a written chip, its own work or a configuration update
bind weipa_demod unit_gate_check #(.NAME("tracker"), .LAST(16), .WORK_LAST(1)) tracker_gate_check (
  .clock(core_clk), .reset_n(core_reset_n), .scan_enable(scan_enable), .activity(chip_valid),
  .work(chip_written || tracker_busy || update_next), .gated_clock(tracker_clock));

// the channelizer datapath runs for 20 edges after the edge that accepts a sample
bind channelizer unit_gate_check #(.NAME("channelizer datapath"), .LAST(20)) unit_gate_check (
  .clock(root_clock), .reset_n(reset_n), .scan_enable(scan_enable), .activity(bb_valid && bb_ready), .work(1'b0),
  .gated_clock(unit_clock));

// the configuration unit has no hold, so its clock stops one edge after its last activity
bind weipa_demod unit_gate_check #(.NAME("configuration"), .LAST(1)) config_gate_check (
  .clock(core_clk), .reset_n(core_reset_n), .scan_enable(scan_enable), .activity(config_activity), .work(1'b0),
  .gated_clock(config_clock));

// the link's core side has no hold either
bind weipa_demod unit_gate_check #(.NAME("link core side"), .LAST(1)) link_gate_check (
  .clock(core_clk), .reset_n(core_reset_n), .scan_enable(scan_enable), .activity(link_activity), .work(1'b0),
  .gated_clock(link_clock));

bind weipa_demod unit_gate_check #(.NAME("working banks"), .LAST(4)) bank_gate_check (
  .clock(core_clk), .reset_n(core_reset_n), .scan_enable(scan_enable), .activity(bank_activity), .work(1'b0),
  .gated_clock(bank_clock));

// each request gate of the chip memory, and its output gate, stop one edge after their last activity
bind chip_memory unit_gate_check #(.NAME("chip memory channel 0"), .LAST(1)) request_0_gate_check (
  .clock(clock), .reset_n(reset_n), .scan_enable(scan_enable), .activity(request_activity[0]), .work(1'b0),
  .gated_clock(request_clock[0]));

bind chip_memory unit_gate_check #(.NAME("chip memory channel 1"), .LAST(1)) request_1_gate_check (
  .clock(clock), .reset_n(reset_n), .scan_enable(scan_enable), .activity(request_activity[1]), .work(1'b0),
  .gated_clock(request_clock[1]));

bind chip_memory unit_gate_check #(.NAME("chip memory channel 2"), .LAST(1)) request_2_gate_check (
  .clock(clock), .reset_n(reset_n), .scan_enable(scan_enable), .activity(request_activity[2]), .work(1'b0),
  .gated_clock(request_clock[2]));

bind chip_memory unit_gate_check #(.NAME("chip memory channel 3"), .LAST(1)) request_3_gate_check (
  .clock(clock), .reset_n(reset_n), .scan_enable(scan_enable), .activity(request_activity[3]), .work(1'b0),
  .gated_clock(request_clock[3]));

bind chip_memory unit_gate_check #(.NAME("chip memory output"), .LAST(1)) output_gate_check (
  .clock(clock), .reset_n(reset_n), .scan_enable(scan_enable), .activity(output_activity), .work(1'b0),
  .gated_clock(output_clock));

// the channelizer's port registers stop one edge after their last activity, so in idle they are clocked on
// one edge in four
bind weipa_demod unit_gate_check #(.NAME("channelizer port"), .LAST(1)) channelizer_gate_check (
  .clock(core_clk), .reset_n(core_reset_n), .scan_enable(scan_enable), .activity(channelizer_activity), .work(1'b0),
  .gated_clock(channelizer_clock));

// bb_ready keeps the phase that it had while the port gate was always open: sampled high by the sixth
// edge that samples the synchronized reset high and by every fourth edge after it
module ready_phase_check (
  input logic clock,
  input logic reset_n,
  input logic bb_ready
);

  int edges = 0;

  always @(posedge clock) begin
    if (!reset_n) edges <= 0;
    else begin
      edges <= edges + 1;
      if (bb_ready != (edges >= 5 && (edges - 5) % 4 == 0))
        $error("bb_ready %0b at edge %0d out of reset, expected high at edges 6, 10, 14 and so on", bb_ready,
               edges + 1);
    end
  end

endmodule

bind weipa_demod ready_phase_check ready_phase_check (.clock(core_clk), .reset_n(core_reset_n), .bb_ready(bb_ready));
