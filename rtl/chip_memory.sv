module chip_memory (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        chip_next,
  input  logic [1:0]  chip_next_channel,
  input  logic        read_next,
  input  logic [1:0]  read_next_channel,
  input  logic        update_next,
  input  logic        chip_valid,
  input  logic [1:0]  chip_channel,
  input  logic [7:0]  chip_i,
  input  logic [7:0]  chip_q,
  input  logic [7:0]  chip_sf_mask,
  input  logic [31:0] chip_threshold,
  input  logic [9:0]  chip_payload,
  input  logic [3:0]  channel_enable,
  input  logic [3:0]  channel_restart,
  input  logic [95:0] channel_chip_start,
  output logic [95:0] chip_count,
  output logic        chip_written,
  output logic [1:0]  written_channel,
  output logic [23:0] written_count,
  output logic [7:0]  written_sf_mask,
  output logic [31:0] written_threshold,
  output logic [9:0]  written_payload,
  input  logic        read_request,
  input  logic [1:0]  read_channel,
  input  logic [9:0]  read_address,
  output logic        read_valid,
  output logic [63:0] read_data
);

  logic [3:0][23:0] count;
  logic [3:0]       hold_valid;
  logic [3:0][15:0] hold_chip;
  logic [3:0][7:0]  hold_mask;
  logic [3:0][31:0] hold_threshold;
  logic [3:0][9:0]  hold_payload;

  // read first, then the lowest held channel whose memory is free
  // a disabled channel's memory is not read, so a load started before the disable
  // gets no data for its remaining chips, and the tracker discards that load
  logic [3:0] read_select;
  logic [3:0] write_ready;
  logic [3:0] write_select;
  logic       write_go;
  logic [1:0] write_channel;

  always_comb begin
    write_channel = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      read_select[c] = read_request && read_channel == 2'(c) && channel_enable[c];
      write_ready[c] = hold_valid[c] && !read_select[c] && !channel_restart[c];
      if (write_ready[c]) begin
        write_channel = 2'(c);
      end
    end
  end

  assign write_go = write_ready != 4'd0;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      write_select[c] = write_go && write_channel == 2'(c);
    end
  end

  // request gates
  // each channel's registers and SRAM are clocked only on edges after a chip of the channel
  // leaves the channelizer or waits, after a read of the channel is issued, and after a
  // configuration update, which may restart the channel. The output registers are clocked
  // after any of these and after a read of any channel.
  logic [3:0] read_issued;
  logic [3:0] request_activity;
  logic [3:0] request_enable;
  logic [3:0] request_clock;
  logic       output_activity;
  logic       output_enable;
  logic       output_clock;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      request_activity[c] = (chip_next && chip_next_channel == 2'(c)) || (chip_valid && chip_channel == 2'(c)) ||
                            hold_valid[c] || (read_next && read_next_channel == 2'(c)) || read_select[c] ||
                            update_next;
    end
  end

  assign output_activity = request_activity != 4'd0 || read_next || read_request || read_issued != 4'd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_enable <= 4'd0;
      output_enable <= 1'b0;
    end else begin
      request_enable <= request_activity;
      output_enable <= output_activity;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : request
    clock_gate gate (
      .clock       (clock),
      .enable      (request_enable[c] || !reset_n),
      .test_enable (scan_enable),
      .gated_clock (request_clock[c])
    );
  end

  clock_gate output_gate (
    .clock       (clock),
    .enable      (output_enable || !reset_n),
    .test_enable (scan_enable),
    .gated_clock (output_clock)
  );

  // a restart drops a held chip and a chip arriving with it, both from the
  // run that is being ended, and starts the count at CHIP_START
  for (genvar c = 0; c < 4; c++) begin : channel
    logic        valid;
    logic [23:0] value;
    logic [15:0] chip;
    logic [7:0]  mask;
    logic [31:0] threshold;
    logic [9:0]  payload;

    always_ff @(posedge request_clock[c] or negedge reset_n) begin
      if (!reset_n) begin
        valid <= 1'b0;
        value <= '0;
      end else if (channel_restart[c]) begin
        valid <= 1'b0;
        value <= channel_chip_start[24*c +: 24];
      end else begin
        if (chip_valid && chip_channel == 2'(c)) begin
          valid <= 1'b1;
        end else if (write_select[c]) begin
          valid <= 1'b0;
        end
        if (write_select[c]) begin
          value <= value + 24'd1;
        end
      end
    end

    always_ff @(posedge request_clock[c]) begin
      if (chip_valid && chip_channel == 2'(c)) begin
        chip <= {chip_i, chip_q};
        mask <= chip_sf_mask;
        threshold <= chip_threshold;
        payload <= chip_payload;
      end
    end

    assign hold_valid[c] = valid;
    assign count[c] = value;
    assign hold_chip[c] = chip;
    assign hold_mask[c] = mask;
    assign hold_threshold[c] = threshold;
    assign hold_payload[c] = payload;
  end

  assign chip_count = count;

  // written event
  always_ff @(posedge output_clock or negedge reset_n) begin
    if (!reset_n) begin
      chip_written <= 1'b0;
    end else begin
      chip_written <= write_go;
    end
  end

  always_ff @(posedge output_clock) begin
    if (write_go) begin
      written_channel <= write_channel;
      written_count <= count[write_channel] + 24'd1;
      written_sf_mask <= hold_mask[write_channel];
      written_threshold <= hold_threshold[write_channel];
      written_payload <= hold_payload[write_channel];
    end
  end

  // memories, chip n of a channel at word (n % 4096) / 4, lane n % 4
  logic [3:0][63:0] memory_data;
  logic [3:0][63:0] read_word;
  logic [1:0]       read_channel_delayed;
  logic [1:0]       read_channel_late;

  for (genvar c = 0; c < 4; c++) begin : bank
    logic [9:0]  address;
    logic [63:0] write_mask;

    assign address = read_select[c] ? read_address : count[c][11:2];
    assign write_mask = 64'hffff << {count[c][1:0], 4'd0};

    sram_1p_1024x64 memory (
      .clock      (request_clock[c]),
      .read       (read_select[c]),
      .write      (write_select[c]),
      .address    (address),
      .write_data ({4{hold_chip[c]}}),
      .write_mask (write_mask),
      .read_data  (memory_data[c])
    );
  end

  // output register at each macro, selected afterwards
  for (genvar c = 0; c < 4; c++) begin : read_out
    logic        issued;
    logic [63:0] word;

    always_ff @(posedge request_clock[c] or negedge reset_n) begin
      if (!reset_n) begin
        issued <= 1'b0;
      end else begin
        issued <= read_select[c];
      end
    end

    always_ff @(posedge request_clock[c]) begin
      if (issued) begin
        word <= memory_data[c];
      end
    end

    assign read_issued[c] = issued;
    assign read_word[c] = word;
  end

  always_ff @(posedge output_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_issued != 4'd0;
    end
  end

  always_ff @(posedge output_clock) begin
    if (read_request) begin
      read_channel_delayed <= read_channel;
    end
    if (read_issued != 4'd0) begin
      read_channel_late <= read_channel_delayed;
    end
  end

  assign read_data = read_word[read_channel_late];

  // a disabled channel's memory stays still once its last chip is written
  for (genvar c = 0; c < 4; c++) begin : disabled
    idle_memory: assert property (@(posedge clock) disable iff (!reset_n)
      !channel_enable[c] && !hold_valid[c] && !(chip_valid && chip_channel == 2'(c)) |->
      !read_select[c] && !write_select[c]);

    still_memory: assert property (@(posedge clock) disable iff (!reset_n)
      !channel_enable[c] && !hold_valid[c] && !(chip_valid && chip_channel == 2'(c)) |=>
      $stable({count[c], hold_chip[c], hold_mask[c], hold_threshold[c], hold_payload[c]}));
  end

endmodule
