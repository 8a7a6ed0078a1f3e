module weipa_demod #(
  parameter int BUTTERFLIES = 1
) (
  input  logic        core_clk,
  input  logic        fabric_clk,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,
  input  logic [11:0] bb_i,
  input  logic [11:0] bb_q,
  input  logic        bb_valid,
  output logic        bb_ready,
  input  logic [31:0] fab_in_data,
  input  logic        fab_in_valid,
  input  logic        fab_in_last,
  output logic        fab_in_ready,
  output logic [31:0] fab_out_data,
  output logic        fab_out_valid,
  output logic        fab_out_last,
  input  logic        fab_out_ready,
  input  logic        scan_mode,
  input  logic        scan_enable,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // hold times in core cycles after a unit's last sign of activity
  localparam logic [4:0] DECHIRP_HOLD = 5'd31;
  localparam logic [2:0] ENGINE_HOLD = 3'd7;
  localparam logic [3:0] PEAK_HOLD = 4'd15;
  localparam logic [3:0] CHIP_HOLD = 4'd15;
  localparam logic [1:0] BANK_HOLD = 2'd3;

  logic         core_reset_n;
  logic         fabric_reset_n;

  logic         channelizer_clock;
  logic         dechirp_clock;
  logic         engine_clock;
  logic         peak_clock;
  logic         tracker_clock;
  logic         config_clock;
  logic         link_clock;
  logic         bank_clock;

  // configuration
  logic [3:0]   channel_enable;
  logic [95:0]  channel_frequency;
  logic [31:0]  channel_sf_mask;
  logic [127:0] channel_threshold;
  logic [39:0]  channel_payload;
  logic [95:0]  channel_chip_start;
  logic [3:0]   channel_restart;
  logic [31:0]  commit_sample;
  logic         release_request;
  logic [2:0]   release_slot;
  logic         update_next;

  // channelizer and chip memory
  logic         sample_taken;
  logic         ready_next;
  logic         chip_next;
  logic [1:0]   chip_next_channel;
  logic         chip_valid;
  logic [1:0]   chip_channel;
  logic [7:0]   chip_i;
  logic [7:0]   chip_q;
  logic [7:0]   chip_sf_mask;
  logic [31:0]  chip_threshold;
  logic [9:0]   chip_payload;
  logic [95:0]  chip_count;
  logic         chip_written;
  logic [1:0]   written_channel;
  logic [23:0]  written_count;
  logic [7:0]   written_sf_mask;
  logic [31:0]  written_threshold;
  logic [9:0]   written_payload;
  logic         memory_read_next;
  logic [1:0]   memory_read_next_channel;
  logic         memory_read_request;
  logic [1:0]   memory_read_channel;
  logic [9:0]   memory_read_address;
  logic         memory_read_valid;
  logic [63:0]  memory_read_data;

  // dechirp jobs
  logic         tracker_dechirp_start;
  logic         dechirp_start_held;
  logic         dechirp_job_start;
  logic [1:0]   dechirp_job_channel;
  logic [2:0]   dechirp_job_sf_code;
  logic [23:0]  dechirp_job_start_chip;
  logic         dechirp_job_down;
  logic         dechirp_job_pair;
  logic         dechirp_job_all_banks;
  logic [15:0]  dechirp_job_tag;
  logic         dechirp_busy;
  logic         dechirp_first_read;
  logic         dechirp_load_done;
  logic [15:0]  dechirp_load_done_tag;
  logic         dechirp_write;
  logic         dechirp_write_pair;
  logic         dechirp_write_all;
  logic [11:0]  dechirp_write_address;
  logic [31:0]  dechirp_write_data;

  // engine jobs and working banks
  logic         tracker_engine_start;
  logic         engine_start_held;
  logic         engine_job_start;
  logic [2:0]   engine_job_sf_code;
  logic         engine_job_pair;
  logic         engine_job_all_banks;
  logic [15:0]  engine_job_tag;
  logic         engine_busy;
  logic         engine_done;
  logic [31:0]  fft4096_cycles;
  logic         engine_read;
  logic         engine_pair;
  logic         engine_all_banks;
  logic [11:0]  engine_read_address_a;
  logic [11:0]  engine_read_address_b;
  logic [31:0]  engine_read_data_a;
  logic [31:0]  engine_read_data_b;
  logic         engine_write;
  logic [11:0]  engine_write_address_a;
  logic [11:0]  engine_write_address_b;
  logic [31:0]  engine_write_data_a;
  logic [31:0]  engine_write_data_b;

  // transform results and peaks
  logic         result_valid;
  logic         result_last;
  logic [15:0]  result_tag;
  logic [11:0]  result_bin_a;
  logic [31:0]  result_data_a;
  logic [11:0]  result_bin_b;
  logic [31:0]  result_data_b;
  logic [31:0]  search_suspend;
  logic [31:0]  window_threshold;
  logic         peak_valid;
  logic [15:0]  peak_tag;
  logic [11:0]  peak_bin;
  logic [31:0]  peak_magnitude;
  logic         peak_preamble;

  // tracker stream and counters
  logic         word_valid;
  logic [31:0]  word_data;
  logic         word_last;
  logic         word_ready;
  logic         word_next;
  logic [31:0]  missed_windows;
  logic [31:0]  slot_overflows;
  logic [31:0]  sync_timeouts;
  logic [31:0]  detections;
  logic [31:0]  transforms;
  logic [31:0]  lost_words;
  logic [7:0]   slot_busy;

  // fabric link, core side
  logic         in_valid;
  logic [31:0]  in_data;
  logic         in_last;
  logic         in_first;
  logic         in_arriving;
  logic         in_ready;
  logic         reply_valid;
  logic [31:0]  reply_data;
  logic         reply_last;
  logic         reply_ready;
  logic         reply_next;
  logic         discard_next;

  // gate enables and hold counters
  logic         dechirp_activity;
  logic         engine_activity;
  logic         peak_activity;
  logic         tracker_activity;
  logic         config_activity;
  logic         config_busy;
  logic         link_activity;
  logic         bank_activity;
  logic [4:0]   dechirp_hold;
  logic [2:0]   engine_hold;
  logic [3:0]   peak_hold;
  logic [3:0]   chip_hold;
  logic [1:0]   bank_hold;
  logic         tracker_busy;
  logic [7:0]   sample_cycles;
  logic [7:0]   sample_spacing;
  logic         channelizer_activity;
  logic         channelizer_enable;
  logic         dechirp_enable;
  logic         engine_enable;
  logic         peak_enable;
  logic         tracker_enable;
  logic         config_enable;
  logic         link_enable;
  logic         bank_enable;
  logic         point_enable;
  logic         point_clock;

  // only one butterfly a cycle is implemented
  if (BUTTERFLIES != 1) begin : unsupported_butterflies
    $fatal(1, "weipa_demod supports BUTTERFLIES = 1 only");
  end

  assign scan_out = 8'd0;

  // resets
  reset_sync core_reset_sync (
    .clock       (core_clk),
    .raw_reset_n (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_n     (core_reset_n)
  );

  reset_sync fabric_reset_sync (
    .clock       (fabric_clk),
    .raw_reset_n (fabric_rst_n),
    .scan_mode   (scan_mode),
    .reset_n     (fabric_reset_n)
  );

  // job starts
  // a job issued while its unit's gate is closed waits one cycle in a register
  // while the gate opens, and every other job passes straight through
  assign dechirp_job_start = (tracker_dechirp_start && dechirp_enable) || dechirp_start_held;
  assign engine_job_start = (tracker_engine_start && engine_enable) || engine_start_held;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      dechirp_start_held <= 1'b0;
      engine_start_held <= 1'b0;
    end
    else begin
      dechirp_start_held <= tracker_dechirp_start && !dechirp_enable;
      engine_start_held <= tracker_engine_start && !engine_enable;
    end
  end

  // a held job relies on the tracker keeping its operands for the extra cycle,
  // which it does because it never starts two jobs of one unit back to back
  held_dechirp_job: assert property (@(posedge core_clk) disable iff (!core_reset_n)
    !(dechirp_start_held && tracker_dechirp_start));

  held_engine_job: assert property (@(posedge core_clk) disable iff (!core_reset_n)
    !(engine_start_held && tracker_engine_start));

  // unit gate enables
  // each enable is set a cycle ahead from the unit's activity and stays up for a
  // hold time after it
  // the channelizer's port registers take a sample only when bb_ready is high, which is known
  // a cycle ahead from the free-running ready phase, and the channelizer gates its own datapath
  // from core_clk
  // the dechirp also stays open after chip writes and while the engine runs,
  // when the tracker usually issues, because a held job delays the schedule
  assign dechirp_activity = dechirp_busy || tracker_dechirp_start || dechirp_start_held || engine_busy ||
                            chip_written;
  assign engine_activity = engine_busy || tracker_engine_start || engine_start_held || dechirp_busy;
  assign peak_activity = engine_activity || result_valid || update_next;
  assign channelizer_activity = ready_next || (bb_valid && bb_ready) || update_next;
  // a chip is written a few cycles after it leaves the channelizer, so each chip holds the
  // tracker open for a while; update_next comes a cycle before a restart or release
  assign tracker_activity = chip_valid || chip_hold != 4'd0 || chip_written || tracker_busy || update_next;
  // an inbound word one edge before it shows, a sample one edge before it is counted, and the
  // configuration unit's own pending work
  assign config_activity = in_valid || in_arriving || config_busy || (bb_valid && bb_ready) || sample_taken;
  // the banks are accessed only by a dechirp or engine job, and the hold covers the three
  // cycles of a read
  assign bank_activity = dechirp_busy || tracker_dechirp_start || dechirp_start_held || engine_busy ||
                         tracker_engine_start || engine_start_held;
  // the link's core side moves only for an inbound word or an outbound word. A packet cut by a link
  // reset needs no term of its own, since its next word is always queued (link_cut_covered)
  assign link_activity = in_valid || in_arriving || word_next || reply_next;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      dechirp_hold <= 5'd0;
      engine_hold <= 3'd0;
      peak_hold <= 4'd0;
      chip_hold <= 4'd0;
      bank_hold <= 2'd0;
      channelizer_enable <= 1'b0;
      dechirp_enable <= 1'b0;
      engine_enable <= 1'b0;
      peak_enable <= 1'b0;
      tracker_enable <= 1'b0;
      config_enable <= 1'b1;
      link_enable <= 1'b0;
      bank_enable <= 1'b0;
    end
    else begin
      dechirp_hold <= dechirp_activity ? DECHIRP_HOLD : dechirp_hold - 5'(dechirp_hold != 5'd0);
      engine_hold <= engine_activity ? ENGINE_HOLD : engine_hold - 3'(engine_hold != 3'd0);
      peak_hold <= peak_activity ? PEAK_HOLD : peak_hold - 4'(peak_hold != 4'd0);
      chip_hold <= chip_valid ? CHIP_HOLD : chip_hold - 4'(chip_hold != 4'd0);
      bank_hold <= bank_activity ? BANK_HOLD : bank_hold - 2'(bank_hold != 2'd0);
      channelizer_enable <= channelizer_activity;
      dechirp_enable <= dechirp_activity || dechirp_hold != 5'd0;
      engine_enable <= engine_activity || engine_hold != 3'd0;
      peak_enable <= peak_activity || peak_hold != 4'd0;
      tracker_enable <= tracker_activity;
      config_enable <= config_activity;
      link_enable <= link_activity;
      bank_enable <= bank_activity || bank_hold != 2'd0;
    end
  end

  // least sample spacing since reset, up to 255 cycles, which gives the tracker a chip period that is
  // never too long; the count stops once it reaches the spacing, so it stands still while the stream does
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sample_cycles <= 8'd0;
      sample_spacing <= 8'hff;
    end
    else begin
      if (sample_taken) begin
        sample_cycles <= 8'd1;
      end else if (sample_cycles != 8'd0 && sample_cycles < sample_spacing) begin
        sample_cycles <= sample_cycles + 8'd1;
      end else if (sample_cycles != 8'd0) begin
        sample_cycles <= 8'd0;
      end
      if (sample_taken && sample_cycles != 8'd0 && sample_cycles < sample_spacing) begin
        sample_spacing <= sample_cycles;
      end
    end
  end

  // tracker gate checks
  tracker_chip_open: assert property (@(posedge core_clk) disable iff (!core_reset_n)
    chip_written |-> tracker_enable);

  tracker_gate_work: assert property (@(posedge core_clk) disable iff (!core_reset_n)
    tracker_enable |-> $past(chip_valid || chip_hold != 4'd0 || chip_written || tracker_busy || update_next));

  // a packet is open only while its next word waits in the tracker queue or the reply path, so the
  // link gate is open at the edge that sets the discard flag
  link_cut_covered: assert property (@(posedge core_clk) disable iff (!core_reset_n)
    discard_next |-> (word_next || reply_next));

  // every unit gate is held open while the core is in reset, so that each register also
  // takes its reset on a clock edge. A reset that is low from power-up never falls, and a
  // register model that clears only on a falling reset would keep its start value.
  clock_gate channelizer_gate (
    .clock       (core_clk),
    .enable      (channelizer_enable || !core_reset_n),
    .test_enable (scan_enable),
    .gated_clock (channelizer_clock)
  );

  clock_gate dechirp_gate (
    .clock       (core_clk),
    .enable      (dechirp_enable || !core_reset_n),
    .test_enable (scan_enable),
    .gated_clock (dechirp_clock)
  );

  clock_gate engine_gate (
    .clock       (core_clk),
    .enable      (engine_enable || !core_reset_n),
    .test_enable (scan_enable),
    .gated_clock (engine_clock)
  );

  clock_gate peak_gate (
    .clock       (core_clk),
    .enable      (peak_enable || !core_reset_n),
    .test_enable (scan_enable),
    .gated_clock (peak_clock)
  );

  clock_gate tracker_gate (
    .clock       (core_clk),
    .enable      (tracker_enable || !core_reset_n),
    .test_enable (scan_enable),
    .gated_clock (tracker_clock)
  );

  // the configuration enable leaves reset set, so that the commit compare takes its first value
  // at the first edge after reset
  clock_gate config_gate (
    .clock       (core_clk),
    .enable      (config_enable || !core_reset_n),
    .test_enable (scan_enable),
    .gated_clock (config_clock)
  );

  // the bank SRAM clock pins hang on this gate with their port registers
  clock_gate bank_gate (
    .clock       (core_clk),
    .enable      (bank_enable || !core_reset_n),
    .test_enable (scan_enable),
    .gated_clock (bank_clock)
  );

  // the pointer and reset synchronizers of the link stay on core_clk
  clock_gate link_gate (
    .clock       (core_clk),
    .enable      (link_enable || !core_reset_n),
    .test_enable (scan_enable),
    .gated_clock (link_clock)
  );

  // the tracker's window values are written only on the edge after a chip that ends on a 16-chip
  // point, so they and their leaf gates hang on a unit gate of their own
  assign point_enable = chip_written && written_count[3:0] == 4'd0;

  clock_gate point_gate (
    .clock       (core_clk),
    .enable      (point_enable || !core_reset_n),
    .test_enable (scan_enable),
    .gated_clock (point_clock)
  );

  // every enable of a disabled channel restarts it, and nothing else does, so the
  // channelizer, chip memory, peak unit and tracker all start its new run together
  restart_on_enable: assert property (@(posedge core_clk) disable iff (!core_reset_n)
    channel_restart == (channel_enable & ~$past(channel_enable)));

  // sample path
  channelizer u_channelizer (
    .root_clock        (core_clk),
    .clock             (channelizer_clock),
    .reset_n           (core_reset_n),
    .scan_enable       (scan_enable),
    .bb_i              (bb_i),
    .bb_q              (bb_q),
    .bb_valid          (bb_valid),
    .bb_ready          (bb_ready),
    .ready_next        (ready_next),
    .channel_enable    (channel_enable),
    .channel_frequency (channel_frequency),
    .channel_sf_mask   (channel_sf_mask),
    .channel_threshold (channel_threshold),
    .channel_payload   (channel_payload),
    .channel_restart   (channel_restart),
    .sample_taken      (sample_taken),
    .chip_next         (chip_next),
    .chip_next_channel (chip_next_channel),
    .chip_valid        (chip_valid),
    .chip_channel      (chip_channel),
    .chip_i            (chip_i),
    .chip_q            (chip_q),
    .chip_sf_mask      (chip_sf_mask),
    .chip_threshold    (chip_threshold),
    .chip_payload      (chip_payload)
  );

  chip_memory u_chip_memory (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .scan_enable        (scan_enable),
    .chip_next          (chip_next),
    .chip_next_channel  (chip_next_channel),
    .read_next          (memory_read_next),
    .read_next_channel  (memory_read_next_channel),
    .update_next        (update_next),
    .chip_valid         (chip_valid),
    .chip_channel       (chip_channel),
    .chip_i             (chip_i),
    .chip_q             (chip_q),
    .chip_sf_mask       (chip_sf_mask),
    .chip_threshold     (chip_threshold),
    .chip_payload       (chip_payload),
    .channel_enable     (channel_enable),
    .channel_restart    (channel_restart),
    .channel_chip_start (channel_chip_start),
    .chip_count         (chip_count),
    .chip_written       (chip_written),
    .written_channel    (written_channel),
    .written_count      (written_count),
    .written_sf_mask    (written_sf_mask),
    .written_threshold  (written_threshold),
    .written_payload    (written_payload),
    .read_request       (memory_read_request),
    .read_channel       (memory_read_channel),
    .read_address       (memory_read_address),
    .read_valid         (memory_read_valid),
    .read_data          (memory_read_data)
  );

  dechirp u_dechirp (
    .clock              (dechirp_clock),
    .reset_n            (core_reset_n),
    .job_start          (dechirp_job_start),
    .job_channel        (dechirp_job_channel),
    .job_sf_code        (dechirp_job_sf_code),
    .job_start_chip     (dechirp_job_start_chip),
    .job_down           (dechirp_job_down),
    .job_pair           (dechirp_job_pair),
    .job_all_banks      (dechirp_job_all_banks),
    .job_tag            (dechirp_job_tag),
    .busy               (dechirp_busy),
    .first_read         (dechirp_first_read),
    .read_request       (memory_read_request),
    .read_channel       (memory_read_channel),
    .read_next          (memory_read_next),
    .read_next_channel  (memory_read_next_channel),
    .read_address       (memory_read_address),
    .read_valid         (memory_read_valid),
    .read_data          (memory_read_data),
    .bank_write         (dechirp_write),
    .bank_write_pair    (dechirp_write_pair),
    .bank_write_all     (dechirp_write_all),
    .bank_write_address (dechirp_write_address),
    .bank_write_data    (dechirp_write_data),
    .load_done          (dechirp_load_done),
    .load_done_tag      (dechirp_load_done_tag)
  );

  // transform path
  working_banks u_working_banks (
    .clock                  (bank_clock),
    .reset_n                (core_reset_n),
    .engine_read            (engine_read),
    .engine_pair            (engine_pair),
    .engine_all_banks       (engine_all_banks),
    .engine_read_address_a  (engine_read_address_a),
    .engine_read_address_b  (engine_read_address_b),
    .engine_read_data_a     (engine_read_data_a),
    .engine_read_data_b     (engine_read_data_b),
    .engine_write           (engine_write),
    .engine_write_address_a (engine_write_address_a),
    .engine_write_address_b (engine_write_address_b),
    .engine_write_data_a    (engine_write_data_a),
    .engine_write_data_b    (engine_write_data_b),
    .dechirp_write          (dechirp_write),
    .dechirp_pair           (dechirp_write_pair),
    .dechirp_all_banks      (dechirp_write_all),
    .dechirp_address        (dechirp_write_address),
    .dechirp_data           (dechirp_write_data)
  );

  transform_engine u_transform_engine (
    .clock                  (engine_clock),
    .reset_n                (core_reset_n),
    .job_start              (engine_job_start),
    .job_sf_code            (engine_job_sf_code),
    .job_pair               (engine_job_pair),
    .job_all_banks          (engine_job_all_banks),
    .job_tag                (engine_job_tag),
    .busy                   (engine_busy),
    .engine_read            (engine_read),
    .engine_pair            (engine_pair),
    .engine_all_banks       (engine_all_banks),
    .engine_read_address_a  (engine_read_address_a),
    .engine_read_address_b  (engine_read_address_b),
    .engine_read_data_a     (engine_read_data_a),
    .engine_read_data_b     (engine_read_data_b),
    .engine_write           (engine_write),
    .engine_write_address_a (engine_write_address_a),
    .engine_write_address_b (engine_write_address_b),
    .engine_write_data_a    (engine_write_data_a),
    .engine_write_data_b    (engine_write_data_b),
    .result_valid           (result_valid),
    .result_last            (result_last),
    .result_tag             (result_tag),
    .result_bin_a           (result_bin_a),
    .result_data_a          (result_data_a),
    .result_bin_b           (result_bin_b),
    .result_data_b          (result_data_b),
    .done                   (engine_done),
    .fft4096_cycles         (fft4096_cycles)
  );

  peak_unit u_peak_unit (
    .clock             (peak_clock),
    .reset_n           (core_reset_n),
    .result_valid      (result_valid),
    .result_last       (result_last),
    .result_tag        (result_tag),
    .result_bin_a      (result_bin_a),
    .result_data_a     (result_data_a),
    .result_bin_b      (result_bin_b),
    .result_data_b     (result_data_b),
    .window_threshold  (window_threshold),
    .search_suspend    (search_suspend),
    .channel_restart   (channel_restart),
    .peak_valid        (peak_valid),
    .peak_tag          (peak_tag),
    .peak_bin          (peak_bin),
    .peak_magnitude    (peak_magnitude),
    .peak_preamble     (peak_preamble)
  );

  // scheduling and packets
  // a held job counts as busy for the tracker
  packet_tracker u_packet_tracker (
    .clock                  (tracker_clock),
    .reset_n                (core_reset_n),
    .point_clock            (point_clock),
    .chip_count             (chip_count),
    .chip_written           (chip_written),
    .written_channel        (written_channel),
    .written_count          (written_count),
    .written_sf_mask        (written_sf_mask),
    .written_threshold      (written_threshold),
    .written_payload        (written_payload),
    .channel_enable         (channel_enable),
    .channel_sf_mask        (channel_sf_mask),
    .sample_spacing         (sample_spacing),
    .channel_chip_start     (channel_chip_start),
    .commit_sample          (commit_sample),
    .channel_restart        (channel_restart),
    .dechirp_job_start      (tracker_dechirp_start),
    .dechirp_job_channel    (dechirp_job_channel),
    .dechirp_job_sf_code    (dechirp_job_sf_code),
    .dechirp_job_start_chip (dechirp_job_start_chip),
    .dechirp_job_down       (dechirp_job_down),
    .dechirp_job_pair       (dechirp_job_pair),
    .dechirp_job_all_banks  (dechirp_job_all_banks),
    .dechirp_job_tag        (dechirp_job_tag),
    .dechirp_busy           (dechirp_busy || dechirp_start_held),
    .dechirp_first_read     (dechirp_first_read),
    .dechirp_load_done      (dechirp_load_done),
    .engine_job_start       (tracker_engine_start),
    .engine_job_sf_code     (engine_job_sf_code),
    .engine_job_pair        (engine_job_pair),
    .engine_job_all_banks   (engine_job_all_banks),
    .engine_job_tag         (engine_job_tag),
    .engine_busy            (engine_busy || engine_start_held),
    .engine_done            (engine_done),
    .peak_valid             (peak_valid),
    .peak_tag               (peak_tag),
    .peak_bin               (peak_bin),
    .peak_magnitude         (peak_magnitude),
    .peak_preamble          (peak_preamble),
    .window_threshold       (window_threshold),
    .search_suspend         (search_suspend),
    .release_request        (release_request),
    .release_slot           (release_slot),
    .word_valid             (word_valid),
    .word_data              (word_data),
    .word_last              (word_last),
    .word_next              (word_next),
    .word_ready             (word_ready),
    .missed_windows         (missed_windows),
    .slot_overflows         (slot_overflows),
    .sync_timeouts          (sync_timeouts),
    .detections             (detections),
    .transforms             (transforms),
    .lost_words             (lost_words),
    .slot_busy              (slot_busy),
    .busy                   (tracker_busy)
  );

  // configuration and fabric link
  config_regs u_config_regs (
    .clock              (config_clock),
    .reset_n            (core_reset_n),
    .sample_taken       (sample_taken),
    .busy               (config_busy),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .in_last            (in_last),
    .in_first           (in_first),
    .in_ready           (in_ready),
    .reply_valid        (reply_valid),
    .reply_data         (reply_data),
    .reply_last         (reply_last),
    .reply_ready        (reply_ready),
    .reply_next         (reply_next),
    .channel_enable     (channel_enable),
    .channel_frequency  (channel_frequency),
    .channel_sf_mask    (channel_sf_mask),
    .channel_threshold  (channel_threshold),
    .channel_payload    (channel_payload),
    .channel_chip_start (channel_chip_start),
    .channel_restart    (channel_restart),
    .commit_sample      (commit_sample),
    .release_request    (release_request),
    .release_slot       (release_slot),
    .update_next        (update_next),
    .missed_windows     (missed_windows),
    .slot_overflows     (slot_overflows),
    .sync_timeouts      (sync_timeouts),
    .detections         (detections),
    .transforms         (transforms),
    .lost_words         (lost_words),
    .slot_busy          (slot_busy),
    .fft4096_cycles     (fft4096_cycles)
  );

  fabric_if u_fabric_if (
    .core_clock       (core_clk),
    .core_gated_clock (link_clock),
    .fabric_clock     (fabric_clk),
    .core_rst_n       (core_rst_n),
    .fabric_rst_n     (fabric_rst_n),
    .scan_mode        (scan_mode),
    .core_reset_n     (core_reset_n),
    .fabric_reset_n   (fabric_reset_n),
    .fab_in_data      (fab_in_data),
    .fab_in_valid     (fab_in_valid),
    .fab_in_last      (fab_in_last),
    .fab_in_ready     (fab_in_ready),
    .fab_out_data     (fab_out_data),
    .fab_out_valid    (fab_out_valid),
    .fab_out_last     (fab_out_last),
    .fab_out_ready    (fab_out_ready),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_last          (in_last),
    .in_first         (in_first),
    .in_arriving      (in_arriving),
    .in_ready         (in_ready),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_last        (word_last),
    .word_ready       (word_ready),
    .reply_valid      (reply_valid),
    .reply_data       (reply_data),
    .reply_last       (reply_last),
    .reply_ready      (reply_ready),
    .discard_next     (discard_next)
  );

endmodule
