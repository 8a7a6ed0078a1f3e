module config_regs (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         sample_taken,
  output logic         busy,

  input  logic         in_valid,
  input  logic [31:0]  in_data,
  input  logic         in_last,
  input  logic         in_first,
  output logic         in_ready,

  output logic         reply_valid,
  output logic [31:0]  reply_data,
  output logic         reply_last,
  input  logic         reply_ready,
  output logic         reply_next,

  output logic [3:0]   channel_enable,
  output logic [95:0]  channel_frequency,
  output logic [31:0]  channel_sf_mask,
  output logic [127:0] channel_threshold,
  output logic [39:0]  channel_payload,
  output logic [95:0]  channel_chip_start,
  output logic [3:0]   channel_restart,
  output logic [31:0]  commit_sample,
  output logic         release_request,
  output logic [2:0]   release_slot,
  output logic         update_next,

  input  logic [31:0]  missed_windows,
  input  logic [31:0]  slot_overflows,
  input  logic [31:0]  sync_timeouts,
  input  logic [31:0]  detections,
  input  logic [31:0]  transforms,
  input  logic [31:0]  lost_words,
  input  logic [7:0]   slot_busy,
  input  logic [31:0]  fft4096_cycles
);

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_COMMIT = 4'd2;
  localparam logic [3:0] OPCODE_READ = 4'd3;
  localparam logic [3:0] OPCODE_RELEASE = 4'd4;
  localparam logic [3:0] TYPE_COMMIT_REPLY = 4'd2;

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_WRITE,
    PARSE_COMMIT
  } parse_state_t;

  typedef enum logic [1:0] {
    REPLY_IDLE,
    REPLY_COMMIT_SAMPLE,
    REPLY_READ
  } reply_state_t;

  logic               word_valid;
  logic [31:0]        word_data;
  logic               word_last;
  logic               word_first;
  logic               word_stall;
  logic               word_process;
  logic               header_process;
  logic               data_process;

  logic [3:0]         header_opcode;
  logic [3:0]         header_field;
  logic [7:0]         header_count;
  logic [15:0]        header_address;
  logic [4:0]         range_end;
  logic [3:0]         range_last_offset;
  logic               range_in_block;
  logic               channel_range;
  logic               status_range;
  logic               header_error;
  logic               data_error;
  logic               open_packet_error;
  logic [1:0]         error_increment;
  logic [1:0]         error_step;
  logic [32:0]        packet_errors_sum;

  parse_state_t       parse_state;
  logic [1:0]         write_channel;
  logic [2:0]         write_offset;
  logic [2:0]         write_remaining;
  logic               write_apply;
  logic [3:0]         header_mask;

  logic [5:0]         staged_valid;
  logic               staged_enable;
  logic [23:0]        staged_frequency;
  logic [7:0]         staged_sf_mask;
  logic [31:0]        staged_threshold;
  logic [9:0]         staged_payload;
  logic [23:0]        staged_chip_start;

  logic [3:0]         shadow_enable;
  logic [3:0][23:0]   shadow_frequency;
  logic [3:0][7:0]    shadow_sf_mask;
  logic [3:0][31:0]   shadow_threshold;
  logic [3:0][9:0]    shadow_payload;
  logic [3:0][23:0]   shadow_chip_start;

  logic [3:0]         active_enable;
  logic [3:0][23:0]   active_frequency;
  logic [3:0][7:0]    active_sf_mask;
  logic [3:0][31:0]   active_threshold;
  logic [3:0][9:0]    active_payload;
  logic [3:0][23:0]   active_chip_start;

  logic [31:0]        sample_count;
  logic [31:0]        sample_count_next;
  logic [31:0]        target_distance;
  logic [31:0]        packet_errors;

  logic               commit_pending;
  logic [31:0]        commit_target;
  logic [3:0]         commit_mask;
  logic               commit_accept;
  logic               commit_taken;
  logic               commit_rejected;
  logic               commit_due;
  logic               write_complete;
  logic               write_rejected;
  logic [31:0]        rejected_packets;
  logic               commit_reached;
  logic               commit_apply;
  logic               commit_late;
  logic               commit_reply_pending;
  logic               release_now;

  logic               read_pending;
  logic [31:0]        read_header;
  logic [7:0]         read_address;
  logic [3:0]         read_remaining;
  logic [1:0]         read_channel;
  logic [31:0]        register_value;

  reply_state_t       reply_state;
  logic               reply_advance;
  logic               reply_commit_done;
  logic               reply_read_done;

  // held inbound word
  // a read waits while the previous read reply is queued, and a commit waits
  // while the previous commit reply is queued, so each reply needs one holding place.
  // no word is taken between a commit's target and its apply, so that every packet
  // is taken or rejected on a count that the commit has either reached or not
  assign word_stall = word_valid &&
                      (commit_due ||
                       (word_first && header_opcode == OPCODE_READ && read_pending) ||
                       (!word_first && parse_state == PARSE_COMMIT && commit_reply_pending));
  assign in_ready = !word_stall;
  assign word_process = word_valid && !word_stall;
  assign header_process = word_process && word_first;
  assign data_process = word_process && !word_first;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end
    else if (in_ready) begin
      word_valid <= in_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (in_ready && in_valid) begin
      word_data <= in_data;
      word_last <= in_last;
      word_first <= in_first;
    end
  end

  // header checks
  assign header_opcode = word_data[31:28];
  assign header_field = word_data[27:24];
  assign header_count = word_data[23:16];
  assign header_address = word_data[15:0];

  // a mapped range never crosses a 16-word block, so only counts below 16
  // and the low address bits take part in the range check
  assign range_end = {1'b0, header_address[3:0]} + {1'b0, header_count[3:0]};
  assign range_last_offset = header_address[3:0] + header_count[3:0] - 4'd1;
  assign range_in_block = header_count != 8'd0 && header_count[7:4] == 4'd0 && range_end <= 5'd16;
  assign channel_range = range_in_block && header_address[15:8] == 8'd0 && header_address[7:4] >= 4'd1 &&
                         header_address[7:4] <= 4'd4 && range_last_offset <= 4'd5;
  assign status_range = range_in_block && header_address[15:4] == 12'h008 && range_last_offset <= 4'd12;

  always_comb begin
    case (header_opcode)
      OPCODE_WRITE: header_error = !channel_range || word_last;
      OPCODE_COMMIT: header_error = header_count != 8'd1 || word_last;
      OPCODE_READ: header_error = !(channel_range || status_range) || !word_last;
      OPCODE_RELEASE: header_error = header_count != 8'd0 || !word_last;
      default: header_error = 1'b1;
    endcase
  end

  assign open_packet_error = header_process && parse_state != PARSE_HEADER;
  assign data_error = data_process && ((parse_state == PARSE_WRITE && (write_remaining == 3'd1) != word_last) ||
                                       (parse_state == PARSE_COMMIT && !word_last));
  assign error_increment = {1'b0, open_packet_error} + {1'b0, header_process && header_error} + {1'b0, data_error};
  assign packet_errors_sum = {1'b0, packet_errors} + {31'd0, error_step};

  assign release_now = header_process && header_opcode == OPCODE_RELEASE && !header_error;

  // a pending commit holds the shadow of its channels, and the block holds one commit
  assign write_complete = data_process && parse_state == PARSE_WRITE && write_remaining == 3'd1 && word_last;
  assign write_rejected = write_complete && commit_pending && commit_mask[write_channel];
  assign commit_rejected = commit_accept && commit_pending;
  assign commit_taken = commit_accept && !commit_pending;

  // packet parser
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      parse_state <= PARSE_HEADER;
      write_apply <= 1'b0;
      staged_valid <= 6'd0;
      error_step <= 2'd0;
      packet_errors <= 32'd0;
      release_request <= 1'b0;
      release_slot <= 3'd0;
      read_pending <= 1'b0;
      rejected_packets <= 32'd0;
    end
    else begin
      write_apply <= 1'b0;
      release_request <= release_now;
      error_step <= error_increment;

      if (packet_errors_sum[32]) begin
        packet_errors <= 32'hffff_ffff;
      end
      else begin
        packet_errors <= packet_errors_sum[31:0];
      end

      if (release_now) begin
        release_slot <= header_field[2:0];
      end

      if ((write_rejected || commit_rejected) && rejected_packets != 32'hffff_ffff) begin
        rejected_packets <= rejected_packets + 32'd1;
      end

      if (reply_read_done) begin
        read_pending <= 1'b0;
      end

      if (header_process) begin
        parse_state <= PARSE_HEADER;
        staged_valid <= 6'd0;
        if (!header_error && header_opcode == OPCODE_WRITE) begin
          parse_state <= PARSE_WRITE;
        end
        if (!header_error && header_opcode == OPCODE_COMMIT) begin
          parse_state <= PARSE_COMMIT;
        end
        if (!header_error && header_opcode == OPCODE_READ) begin
          read_pending <= 1'b1;
        end
      end

      if (data_process && parse_state == PARSE_WRITE) begin
        staged_valid[write_offset] <= 1'b1;
        if (write_remaining == 3'd1 || word_last) begin
          parse_state <= PARSE_HEADER;
        end
        write_apply <= write_complete && !write_rejected;
      end

      if (data_process && parse_state == PARSE_COMMIT) begin
        parse_state <= PARSE_HEADER;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (header_process && header_opcode == OPCODE_WRITE) begin
      write_channel <= 2'(header_address[5:4] - 2'd1);
      write_offset <= header_address[2:0];
      write_remaining <= header_count[2:0];
    end

    if (header_process && header_opcode == OPCODE_COMMIT) begin
      header_mask <= header_field;
    end

    if (header_process && header_opcode == OPCODE_READ && !header_error) begin
      read_header <= word_data;
    end

    if (data_process && parse_state == PARSE_WRITE) begin
      write_offset <= write_offset + 3'd1;
      write_remaining <= write_remaining - 3'd1;
      case (write_offset)
        3'd0: staged_enable <= word_data[0];
        3'd1: staged_frequency <= word_data[23:0];
        3'd2: staged_sf_mask <= word_data[7:0];
        3'd3: staged_threshold <= word_data;
        3'd4: staged_payload <= word_data[9:0];
        default: staged_chip_start <= word_data[23:0];
      endcase
    end
  end

  // shadow registers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      shadow_enable <= 4'd0;
      shadow_frequency <= '0;
      shadow_sf_mask <= '0;
      shadow_threshold <= '0;
      shadow_payload <= '0;
      shadow_chip_start <= '0;
    end
    else if (write_apply) begin
      if (staged_valid[0]) begin
        shadow_enable[write_channel] <= staged_enable;
      end
      if (staged_valid[1]) begin
        shadow_frequency[write_channel] <= staged_frequency;
      end
      if (staged_valid[2]) begin
        shadow_sf_mask[write_channel] <= staged_sf_mask;
      end
      if (staged_valid[3]) begin
        shadow_threshold[write_channel] <= staged_threshold;
      end
      if (staged_valid[4]) begin
        shadow_payload[write_channel] <= staged_payload;
      end
      if (staged_valid[5]) begin
        shadow_chip_start[write_channel] <= staged_chip_start;
      end
    end
  end

  // sample count
  // the count wraps, so commit targets compare modulo 2^32
  assign sample_count_next = sample_taken ? sample_count + 32'd1 : sample_count;
  assign target_distance = sample_count - commit_target;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_count <= 32'd0;
    end
    else begin
      sample_count <= sample_count_next;
    end
  end

  // commit
  // the target compare is registered, so the active set changes two edges after
  // the count reaches the target, ahead of the channelizer's capture of sample target
  assign commit_accept = data_process && parse_state == PARSE_COMMIT && word_last;
  assign commit_apply = commit_pending && commit_reached;
  assign commit_due = commit_pending && !target_distance[31];
  assign update_next = commit_apply || release_now;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      commit_pending <= 1'b0;
      commit_reached <= 1'b0;
      commit_target <= 32'd0;
      commit_mask <= 4'd0;
      commit_late <= 1'b0;
      commit_sample <= 32'd0;
      commit_reply_pending <= 1'b0;
      channel_restart <= 4'd0;
    end
    else begin
      channel_restart <= 4'd0;
      commit_reached <= !target_distance[31] && !commit_taken;

      if (commit_taken) begin
        commit_pending <= 1'b1;
        commit_target <= word_data;
        commit_mask <= header_mask;
      end

      if (commit_apply) begin
        commit_pending <= 1'b0;
        commit_late <= sample_count != commit_target || sample_taken;
        commit_sample <= sample_count_next;
        commit_reply_pending <= 1'b1;
        channel_restart <= commit_mask & shadow_enable & ~active_enable;
      end

      if (reply_commit_done) begin
        commit_reply_pending <= 1'b0;
      end
    end
  end

  pending_shadow_held: assert property (@(posedge clock) disable iff (!reset_n)
                                        commit_pending && write_apply |-> !commit_mask[write_channel]);

  // active registers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active_enable <= 4'd0;
      active_frequency <= '0;
      active_sf_mask <= '0;
      active_threshold <= '0;
      active_payload <= '0;
      active_chip_start <= '0;
    end
    else begin
      for (int channel = 0; channel < 4; channel++) begin
        if (commit_apply && commit_mask[channel]) begin
          active_enable[channel] <= shadow_enable[channel];
          active_frequency[channel] <= shadow_frequency[channel];
          active_sf_mask[channel] <= shadow_sf_mask[channel];
          active_threshold[channel] <= shadow_threshold[channel];
          active_payload[channel] <= shadow_payload[channel];
          active_chip_start[channel] <= shadow_chip_start[channel];
        end
      end
    end
  end

  assign channel_enable = active_enable;
  assign channel_frequency = active_frequency;
  assign channel_sf_mask = active_sf_mask;
  assign channel_threshold = active_threshold;
  assign channel_payload = active_payload;
  assign channel_chip_start = active_chip_start;

  // register read
  assign read_channel = 2'(read_address[5:4] - 2'd1);

  always_comb begin
    register_value = 32'd0;
    if (read_address[7]) begin
      case (read_address[3:0])
        4'h0: register_value = sample_count;
        4'h1: register_value = missed_windows;
        4'h2: register_value = packet_errors;
        4'h3: register_value = {30'd0, commit_late, commit_pending};
        4'h4: register_value = commit_sample;
        4'h5: register_value = fft4096_cycles;
        4'h6: register_value = {24'd0, slot_busy};
        4'h7: register_value = slot_overflows;
        4'h8: register_value = sync_timeouts;
        4'h9: register_value = detections;
        4'hA: register_value = transforms;
        4'hB: register_value = lost_words;
        4'hC: register_value = rejected_packets;
        default: register_value = 32'd0;
      endcase
    end
    else begin
      case (read_address[2:0])
        3'd0: register_value = {31'd0, active_enable[read_channel]};
        3'd1: register_value = {8'd0, active_frequency[read_channel]};
        3'd2: register_value = {24'd0, active_sf_mask[read_channel]};
        3'd3: register_value = active_threshold[read_channel];
        3'd4: register_value = {22'd0, active_payload[read_channel]};
        3'd5: register_value = {8'd0, active_chip_start[read_channel]};
        default: register_value = 32'd0;
      endcase
    end
  end

  // work that changes a register at the next edge or later; with a word arriving or
  // a sample on its way, it is all that the unit gate waits for
  assign reply_next = reply_valid || reply_state != REPLY_IDLE || commit_reply_pending || read_pending;
  assign busy = word_valid || commit_due || commit_apply || reply_next;

  // reply packets
  // a commit reply waits for a read reply in progress to finish, and is sent
  // ahead of a read that has not started
  assign reply_advance = !reply_valid || reply_ready;
  assign reply_commit_done = reply_advance && reply_state == REPLY_COMMIT_SAMPLE;
  assign reply_read_done = reply_advance && reply_state == REPLY_READ && read_remaining == 4'd1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reply_state <= REPLY_IDLE;
      reply_valid <= 1'b0;
      reply_data <= 32'd0;
      reply_last <= 1'b0;
    end
    else if (reply_advance) begin
      case (reply_state)
        REPLY_IDLE: begin
          reply_last <= 1'b0;
          if (commit_reply_pending) begin
            reply_valid <= 1'b1;
            reply_data <= {TYPE_COMMIT_REPLY, commit_mask, commit_late, 23'd0};
            reply_state <= REPLY_COMMIT_SAMPLE;
          end
          else if (read_pending) begin
            reply_valid <= 1'b1;
            reply_data <= read_header;
            reply_state <= REPLY_READ;
          end
          else begin
            reply_valid <= 1'b0;
          end
        end
        REPLY_COMMIT_SAMPLE: begin
          reply_valid <= 1'b1;
          reply_data <= commit_sample;
          reply_last <= 1'b1;
          reply_state <= REPLY_IDLE;
        end
        default: begin
          reply_valid <= 1'b1;
          reply_data <= register_value;
          reply_last <= read_remaining == 4'd1;
          if (read_remaining == 4'd1) begin
            reply_state <= REPLY_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (header_process && header_opcode == OPCODE_READ && !header_error) begin
      read_address <= header_address[7:0];
      read_remaining <= header_count[3:0];
    end
    else if (reply_advance && reply_state == REPLY_READ) begin
      read_address <= read_address + 8'd1;
      read_remaining <= read_remaining - 4'd1;
    end
  end

endmodule
