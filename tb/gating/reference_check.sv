// each unit below a new unit gate is compared, at every falling edge out of reset, with a copy of itself on
// the free-running clock that takes the same inputs; a change that the gate loses shows at the copy's
// outputs. Outputs of registers that reset does not clear are compared only while they are valid.

module config_reference (
  input logic         clock,
  input logic         reset_n,
  input logic         sample_taken,
  input logic         in_valid,
  input logic [31:0]  in_data,
  input logic         in_last,
  input logic         in_first,
  input logic         reply_ready,
  input logic [31:0]  missed_windows,
  input logic [31:0]  slot_overflows,
  input logic [31:0]  sync_timeouts,
  input logic [31:0]  detections,
  input logic [31:0]  transforms,
  input logic [31:0]  lost_words,
  input logic [7:0]   slot_busy,
  input logic [31:0]  fft4096_cycles,
  input logic         busy,
  input logic         in_ready,
  input logic         reply_valid,
  input logic [31:0]  reply_data,
  input logic         reply_last,
  input logic         reply_next,
  input logic [3:0]   channel_enable,
  input logic [95:0]  channel_frequency,
  input logic [31:0]  channel_sf_mask,
  input logic [127:0] channel_threshold,
  input logic [39:0]  channel_payload,
  input logic [95:0]  channel_chip_start,
  input logic [3:0]   channel_restart,
  input logic         release_request,
  input logic [2:0]   release_slot,
  input logic         update_next
);

  logic         free_busy;
  logic         free_in_ready;
  logic         free_reply_valid;
  logic [31:0]  free_reply_data;
  logic         free_reply_last;
  logic         free_reply_next;
  logic [3:0]   free_channel_enable;
  logic [95:0]  free_channel_frequency;
  logic [31:0]  free_channel_sf_mask;
  logic [127:0] free_channel_threshold;
  logic [39:0]  free_channel_payload;
  logic [95:0]  free_channel_chip_start;
  logic [3:0]   free_channel_restart;
  logic         free_release_request;
  logic [2:0]   free_release_slot;
  logic         free_update_next;

  config_regs reference (
    .clock              (clock),
    .reset_n            (reset_n),
    .sample_taken       (sample_taken),
    .busy               (free_busy),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .in_last            (in_last),
    .in_first           (in_first),
    .in_ready           (free_in_ready),
    .reply_valid        (free_reply_valid),
    .reply_data         (free_reply_data),
    .reply_last         (free_reply_last),
    .reply_ready        (reply_ready),
    .reply_next         (free_reply_next),
    .channel_enable     (free_channel_enable),
    .channel_frequency  (free_channel_frequency),
    .channel_sf_mask    (free_channel_sf_mask),
    .channel_threshold  (free_channel_threshold),
    .channel_payload    (free_channel_payload),
    .channel_chip_start (free_channel_chip_start),
    .channel_restart    (free_channel_restart),
    .release_request    (free_release_request),
    .release_slot       (free_release_slot),
    .update_next        (free_update_next),
    .missed_windows     (missed_windows),
    .slot_overflows     (slot_overflows),
    .sync_timeouts      (sync_timeouts),
    .detections         (detections),
    .transforms         (transforms),
    .lost_words         (lost_words),
    .slot_busy          (slot_busy),
    .fft4096_cycles     (fft4096_cycles)
  );

  always @(negedge clock) begin
    if (reset_n && {busy, in_ready, reply_valid, reply_data, reply_last, reply_next, channel_enable, channel_frequency,
                    channel_sf_mask, channel_threshold, channel_payload, channel_chip_start, channel_restart,
                    release_request, release_slot, update_next} !==
                   {free_busy, free_in_ready, free_reply_valid, free_reply_data, free_reply_last, free_reply_next,
                    free_channel_enable, free_channel_frequency, free_channel_sf_mask, free_channel_threshold,
                    free_channel_payload, free_channel_chip_start, free_channel_restart, free_release_request,
                    free_release_slot, free_update_next})
      $error("configuration registers differ from their free-running copy");
  end

endmodule

bind weipa_demod config_reference config_reference (
  .clock(core_clk), .reset_n(core_reset_n), .sample_taken(sample_taken), .in_valid(in_valid), .in_data(in_data),
  .in_last(in_last), .in_first(in_first), .reply_ready(reply_ready), .missed_windows(missed_windows),
  .slot_overflows(slot_overflows), .sync_timeouts(sync_timeouts), .detections(detections), .transforms(transforms),
  .lost_words(lost_words), .slot_busy(slot_busy), .fft4096_cycles(fft4096_cycles), .busy(config_busy),
  .in_ready(in_ready), .reply_valid(reply_valid), .reply_data(reply_data), .reply_last(reply_last),
  .reply_next(reply_next), .channel_enable(channel_enable), .channel_frequency(channel_frequency),
  .channel_sf_mask(channel_sf_mask), .channel_threshold(channel_threshold), .channel_payload(channel_payload),
  .channel_chip_start(channel_chip_start), .channel_restart(channel_restart), .release_request(release_request),
  .release_slot(release_slot), .update_next(update_next));

module memory_reference (
  input logic        clock,
  input logic        reset_n,
  input logic        chip_next,
  input logic [1:0]  chip_next_channel,
  input logic        read_next,
  input logic [1:0]  read_next_channel,
  input logic        update_next,
  input logic        chip_valid,
  input logic [1:0]  chip_channel,
  input logic [7:0]  chip_i,
  input logic [7:0]  chip_q,
  input logic [7:0]  chip_sf_mask,
  input logic [3:0]  channel_enable,
  input logic [3:0]  channel_restart,
  input logic [95:0] channel_chip_start,
  input logic        read_request,
  input logic [1:0]  read_channel,
  input logic [9:0]  read_address,
  input logic [95:0] chip_count,
  input logic        chip_written,
  input logic [1:0]  written_channel,
  input logic [23:0] written_count,
  input logic [7:0]  written_sf_mask,
  input logic        read_valid,
  input logic [63:0] read_data
);

  logic [95:0] free_chip_count;
  logic        free_chip_written;
  logic [1:0]  free_written_channel;
  logic [23:0] free_written_count;
  logic [7:0]  free_written_sf_mask;
  logic        free_read_valid;
  logic [63:0] free_read_data;

  // scan mode holds the copy's gates open
  chip_memory reference (
    .clock              (clock),
    .reset_n            (reset_n),
    .scan_mode          (1'b1),
    .chip_next          (chip_next),
    .chip_next_channel  (chip_next_channel),
    .read_next          (read_next),
    .read_next_channel  (read_next_channel),
    .update_next        (update_next),
    .chip_valid         (chip_valid),
    .chip_channel       (chip_channel),
    .chip_i             (chip_i),
    .chip_q             (chip_q),
    .chip_sf_mask       (chip_sf_mask),
    .channel_enable     (channel_enable),
    .channel_restart    (channel_restart),
    .channel_chip_start (channel_chip_start),
    .chip_count         (free_chip_count),
    .chip_written       (free_chip_written),
    .written_channel    (free_written_channel),
    .written_count      (free_written_count),
    .written_sf_mask    (free_written_sf_mask),
    .read_request       (read_request),
    .read_channel       (read_channel),
    .read_address       (read_address),
    .read_valid         (free_read_valid),
    .read_data          (free_read_data)
  );

  always @(negedge clock) begin
    if (reset_n && ({chip_count, chip_written, read_valid} !== {free_chip_count, free_chip_written, free_read_valid} ||
                    chip_written && {written_channel, written_count, written_sf_mask} !==
                                    {free_written_channel, free_written_count, free_written_sf_mask} ||
                    read_valid && read_data !== free_read_data))
      $error("chip memory differs from its free-running copy");
  end

endmodule

bind weipa_demod memory_reference memory_reference (
  .clock(core_clk), .reset_n(core_reset_n), .chip_next(chip_next), .chip_next_channel(chip_next_channel),
  .read_next(memory_read_next), .read_next_channel(memory_read_next_channel), .update_next(update_next),
  .chip_valid(chip_valid), .chip_channel(chip_channel), .chip_i(chip_i), .chip_q(chip_q),
  .chip_sf_mask(chip_sf_mask), .channel_enable(channel_enable), .channel_restart(channel_restart),
  .channel_chip_start(channel_chip_start), .read_request(memory_read_request), .read_channel(memory_read_channel),
  .read_address(memory_read_address), .chip_count(chip_count), .chip_written(chip_written),
  .written_channel(written_channel), .written_count(written_count), .written_sf_mask(written_sf_mask),
  .read_valid(memory_read_valid), .read_data(memory_read_data));

module bank_reference (
  input logic        clock,
  input logic        reset_n,
  input logic        engine_read,
  input logic        engine_pair,
  input logic        engine_all_banks,
  input logic [11:0] engine_read_address_a,
  input logic [11:0] engine_read_address_b,
  input logic        engine_write,
  input logic [11:0] engine_write_address_a,
  input logic [11:0] engine_write_address_b,
  input logic [31:0] engine_write_data_a,
  input logic [31:0] engine_write_data_b,
  input logic        dechirp_write,
  input logic        dechirp_pair,
  input logic        dechirp_all_banks,
  input logic [11:0] dechirp_address,
  input logic [31:0] dechirp_data,
  input logic [31:0] engine_read_data_a,
  input logic [31:0] engine_read_data_b
);

  logic [31:0] free_read_data_a;
  logic [31:0] free_read_data_b;
  logic [2:0]  read_stage;

  working_banks reference (
    .clock                  (clock),
    .reset_n                (reset_n),
    .engine_read            (engine_read),
    .engine_pair            (engine_pair),
    .engine_all_banks       (engine_all_banks),
    .engine_read_address_a  (engine_read_address_a),
    .engine_read_address_b  (engine_read_address_b),
    .engine_read_data_a     (free_read_data_a),
    .engine_read_data_b     (free_read_data_b),
    .engine_write           (engine_write),
    .engine_write_address_a (engine_write_address_a),
    .engine_write_address_b (engine_write_address_b),
    .engine_write_data_a    (engine_write_data_a),
    .engine_write_data_b    (engine_write_data_b),
    .dechirp_write          (dechirp_write),
    .dechirp_pair           (dechirp_pair),
    .dechirp_all_banks      (dechirp_all_banks),
    .dechirp_address        (dechirp_address),
    .dechirp_data           (dechirp_data)
  );

  // read data is compared in the cycle in which the engine takes it, three cycles after its read
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) read_stage <= 3'd0;
    else read_stage <= {read_stage[1:0], engine_read};
  end

  always @(negedge clock) begin
    if (reset_n && read_stage[2] && {engine_read_data_a, engine_read_data_b} !== {free_read_data_a, free_read_data_b})
      $error("working banks differ from their free-running copy");
  end

endmodule

bind weipa_demod bank_reference bank_reference (
  .clock(core_clk), .reset_n(core_reset_n), .engine_read(engine_read), .engine_pair(engine_pair),
  .engine_all_banks(engine_all_banks), .engine_read_address_a(engine_read_address_a),
  .engine_read_address_b(engine_read_address_b), .engine_write(engine_write),
  .engine_write_address_a(engine_write_address_a), .engine_write_address_b(engine_write_address_b),
  .engine_write_data_a(engine_write_data_a), .engine_write_data_b(engine_write_data_b),
  .dechirp_write(dechirp_write), .dechirp_pair(dechirp_write_pair), .dechirp_all_banks(dechirp_write_all),
  .dechirp_address(dechirp_write_address), .dechirp_data(dechirp_write_data),
  .engine_read_data_a(engine_read_data_a), .engine_read_data_b(engine_read_data_b));

module link_reference (
  input logic        core_clock,
  input logic        fabric_clock,
  input logic        core_rst_n,
  input logic        fabric_rst_n,
  input logic        scan_mode,
  input logic        core_reset_n,
  input logic        fabric_reset_n,
  input logic [31:0] fab_in_data,
  input logic        fab_in_valid,
  input logic        fab_in_last,
  input logic        fab_out_ready,
  input logic        in_ready,
  input logic        word_valid,
  input logic [31:0] word_data,
  input logic        word_last,
  input logic        reply_valid,
  input logic [31:0] reply_data,
  input logic        reply_last,
  input logic        fab_in_ready,
  input logic [31:0] fab_out_data,
  input logic        fab_out_valid,
  input logic        fab_out_last,
  input logic        in_valid,
  input logic [31:0] in_data,
  input logic        in_last,
  input logic        in_first,
  input logic        in_arriving,
  input logic        word_ready,
  input logic        reply_ready,
  input logic        discard_next
);

  logic        free_fab_in_ready;
  logic [31:0] free_fab_out_data;
  logic        free_fab_out_valid;
  logic        free_fab_out_last;
  logic        free_in_valid;
  logic [31:0] free_in_data;
  logic        free_in_last;
  logic        free_in_first;
  logic        free_in_arriving;
  logic        free_word_ready;
  logic        free_reply_ready;
  logic        free_discard_next;

  fabric_if reference (
    .core_clock       (core_clock),
    .core_gated_clock (core_clock),
    .fabric_clock     (fabric_clock),
    .core_rst_n       (core_rst_n),
    .fabric_rst_n     (fabric_rst_n),
    .scan_mode        (scan_mode),
    .core_reset_n     (core_reset_n),
    .fabric_reset_n   (fabric_reset_n),
    .fab_in_data      (fab_in_data),
    .fab_in_valid     (fab_in_valid),
    .fab_in_last      (fab_in_last),
    .fab_in_ready     (free_fab_in_ready),
    .fab_out_data     (free_fab_out_data),
    .fab_out_valid    (free_fab_out_valid),
    .fab_out_last     (free_fab_out_last),
    .fab_out_ready    (fab_out_ready),
    .in_valid         (free_in_valid),
    .in_data          (free_in_data),
    .in_last          (free_in_last),
    .in_first         (free_in_first),
    .in_arriving      (free_in_arriving),
    .in_ready         (in_ready),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_last        (word_last),
    .word_ready       (free_word_ready),
    .reply_valid      (reply_valid),
    .reply_data       (reply_data),
    .reply_last       (reply_last),
    .reply_ready      (free_reply_ready),
    .discard_next     (free_discard_next)
  );

  always @(negedge core_clock) begin
    if (core_reset_n && ({fab_in_ready, fab_out_data, fab_out_valid, fab_out_last, in_valid, in_arriving, word_ready,
                          reply_ready, discard_next} !==
                         {free_fab_in_ready, free_fab_out_data, free_fab_out_valid, free_fab_out_last, free_in_valid,
                          free_in_arriving, free_word_ready, free_reply_ready, free_discard_next} ||
                         in_valid && {in_data, in_last, in_first} !== {free_in_data, free_in_last, free_in_first}))
      $error("link differs from its free-running copy");
  end

endmodule

bind weipa_demod link_reference link_reference (
  .core_clock(core_clk), .fabric_clock(fabric_clk), .core_rst_n(core_rst_n), .fabric_rst_n(fabric_rst_n),
  .scan_mode(scan_mode), .core_reset_n(core_reset_n), .fabric_reset_n(fabric_reset_n), .fab_in_data(fab_in_data),
  .fab_in_valid(fab_in_valid), .fab_in_last(fab_in_last), .fab_out_ready(fab_out_ready), .in_ready(in_ready),
  .word_valid(word_valid), .word_data(word_data), .word_last(word_last), .reply_valid(reply_valid),
  .reply_data(reply_data), .reply_last(reply_last), .fab_in_ready(fab_in_ready), .fab_out_data(fab_out_data),
  .fab_out_valid(fab_out_valid), .fab_out_last(fab_out_last), .in_valid(in_valid), .in_data(in_data),
  .in_last(in_last), .in_first(in_first), .in_arriving(in_arriving), .word_ready(word_ready),
  .reply_ready(reply_ready), .discard_next(discard_next));

module channelizer_reference (
  input logic        clock,
  input logic        reset_n,
  input logic        scan_mode,
  input logic [11:0] bb_i,
  input logic [11:0] bb_q,
  input logic        bb_valid,
  input logic [3:0]  channel_enable,
  input logic [95:0] channel_frequency,
  input logic [31:0] channel_sf_mask,
  input logic [3:0]  channel_restart,
  input logic        bb_ready,
  input logic        ready_next,
  input logic        sample_taken,
  input logic        chip_next,
  input logic [1:0]  chip_next_channel,
  input logic        chip_valid,
  input logic [1:0]  chip_channel,
  input logic [7:0]  chip_i,
  input logic [7:0]  chip_q,
  input logic [7:0]  chip_sf_mask
);

  logic       free_bb_ready;
  logic       free_ready_next;
  logic       free_sample_taken;
  logic       free_chip_next;
  logic [1:0] free_chip_next_channel;
  logic       free_chip_valid;
  logic [1:0] free_chip_channel;
  logic [7:0] free_chip_i;
  logic [7:0] free_chip_q;
  logic [7:0] free_chip_sf_mask;

  channelizer reference (
    .root_clock        (clock),
    .clock             (clock),
    .reset_n           (reset_n),
    .scan_mode         (scan_mode),
    .bb_i              (bb_i),
    .bb_q              (bb_q),
    .bb_valid          (bb_valid),
    .bb_ready          (free_bb_ready),
    .ready_next        (free_ready_next),
    .channel_enable    (channel_enable),
    .channel_frequency (channel_frequency),
    .channel_sf_mask   (channel_sf_mask),
    .channel_restart   (channel_restart),
    .sample_taken      (free_sample_taken),
    .chip_next         (free_chip_next),
    .chip_next_channel (free_chip_next_channel),
    .chip_valid        (free_chip_valid),
    .chip_channel      (free_chip_channel),
    .chip_i            (free_chip_i),
    .chip_q            (free_chip_q),
    .chip_sf_mask      (free_chip_sf_mask)
  );

  always @(negedge clock) begin
    if (reset_n && ({bb_ready, ready_next, sample_taken, chip_next, chip_valid} !==
                    {free_bb_ready, free_ready_next, free_sample_taken, free_chip_next, free_chip_valid} ||
                    chip_next && chip_next_channel !== free_chip_next_channel ||
                    chip_valid && {chip_channel, chip_i, chip_q, chip_sf_mask} !==
                                  {free_chip_channel, free_chip_i, free_chip_q, free_chip_sf_mask}))
      $error("channelizer differs from its copy with free-running port registers");
  end

endmodule

bind weipa_demod channelizer_reference channelizer_reference (
  .clock(core_clk), .reset_n(core_reset_n), .scan_mode(scan_mode), .bb_i(bb_i), .bb_q(bb_q), .bb_valid(bb_valid),
  .channel_enable(channel_enable), .channel_frequency(channel_frequency), .channel_sf_mask(channel_sf_mask),
  .channel_restart(channel_restart), .bb_ready(bb_ready), .ready_next(ready_next), .sample_taken(sample_taken),
  .chip_next(chip_next), .chip_next_channel(chip_next_channel), .chip_valid(chip_valid), .chip_channel(chip_channel),
  .chip_i(chip_i), .chip_q(chip_q), .chip_sf_mask(chip_sf_mask));
