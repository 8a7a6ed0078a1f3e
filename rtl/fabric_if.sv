module fabric_if (
  input  logic        core_clock,
  input  logic        core_gated_clock,
  input  logic        fabric_clock,
  input  logic        core_rst_n,
  input  logic        fabric_rst_n,
  input  logic        scan_mode,
  input  logic        core_reset_n,
  input  logic        fabric_reset_n,

  input  logic [31:0] fab_in_data,
  input  logic        fab_in_valid,
  input  logic        fab_in_last,
  output logic        fab_in_ready,
  output logic [31:0] fab_out_data,
  output logic        fab_out_valid,
  output logic        fab_out_last,
  input  logic        fab_out_ready,

  output logic        in_valid,
  output logic [31:0] in_data,
  output logic        in_last,
  output logic        in_first,
  output logic        in_arriving,
  input  logic        in_ready,

  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,
  output logic        word_ready,
  input  logic        reply_valid,
  input  logic [31:0] reply_data,
  input  logic        reply_last,
  output logic        reply_ready,
  output logic        discard_next
);

  logic        core_seen_reset_n;
  logic        fabric_seen_reset_n;
  logic        fabric_seen_next_n;
  logic        fabric_link_reset_n;
  logic        core_link_reset_n;

  logic        inbound_valid;
  logic [31:0] inbound_data;
  logic        inbound_last;
  logic        in_packet;
  logic [3:0]  inbound_level;
  logic [4:0]  inbound_committed;
  logic        inbound_empty;

  logic        select_reply;
  logic        source_valid;
  logic [31:0] source_data;
  logic        source_last;
  logic        forward;
  logic        drop;
  logic        accept;
  logic        packet_open;
  logic        packet_from_reply;
  logic        last_from_reply;
  logic        discarding;
  logic [3:0]  outbound_level;
  logic        outbound_full;
  logic        outbound_empty;
  logic [32:0] outbound_word;
  logic        outbound_load;

  // link resets
  // each side of the link is cleared at once by its own port reset and two
  // edges after the other port reset falls, and leaves reset only with both high
  link_sync #(
    .WIDTH  (1),
    .STAGES (2),
    .SEED   (16'h3a5c)
  ) core_reset_sync (
    .clock     (fabric_clock),
    .reset_n   (fabric_rst_n),
    .data_in   (core_rst_n),
    .data_out  (core_seen_reset_n),
    .data_next ()
  );

  link_sync #(
    .WIDTH  (1),
    .STAGES (2),
    .SEED   (16'h9e21)
  ) fabric_reset_sync (
    .clock     (core_clock),
    .reset_n   (core_rst_n),
    .data_in   (fabric_rst_n),
    .data_out  (fabric_seen_reset_n),
    .data_next (fabric_seen_next_n)
  );

  assign fabric_link_reset_n = scan_mode ? fabric_rst_n : core_seen_reset_n;
  assign core_link_reset_n = scan_mode ? core_rst_n : fabric_seen_reset_n;

  // inbound port registers
  always_ff @(posedge fabric_clock or negedge fabric_reset_n) begin
    if (!fabric_reset_n) begin
      inbound_valid <= 1'b0;
      in_packet <= 1'b0;
    end
    else begin
      inbound_valid <= fab_in_valid && fab_in_ready;
      if (inbound_valid) begin
        in_packet <= !inbound_last;
      end
    end
  end

  always_ff @(posedge fabric_clock) begin
    if (fab_in_valid && fab_in_ready) begin
      inbound_data <= fab_in_data;
      inbound_last <= fab_in_last;
    end
  end

  // ready is granted only if the held word and one more word arriving at the
  // next edge both still fit, counting every word that ready has let in
  assign inbound_committed = {1'b0, inbound_level} + {4'd0, inbound_valid} + {4'd0, fab_in_ready};

  always_ff @(posedge fabric_clock or negedge fabric_link_reset_n) begin
    if (!fabric_link_reset_n) begin
      fab_in_ready <= 1'b0;
    end
    else begin
      fab_in_ready <= inbound_committed <= 5'd7;
    end
  end

  // inbound fifo
  // the pointer synchronizers are deeper than the other port reset's path, so a
  // lone reset clears the running side before a pointer that it cleared arrives
  async_fifo #(
    .WIDTH        (34),
    .WRITE_STAGES (3),
    .READ_STAGES  (4),
    .SEED         (16'h51e7)
  ) inbound_fifo (
    .write_clock      (fabric_clock),
    .write_sync_clock (fabric_clock),
    .write_reset_n    (fabric_link_reset_n),
    .write_enable     (inbound_valid),
    .write_data       ({!in_packet, inbound_last, inbound_data}),
    .write_level      (inbound_level),
    .read_clock       (core_gated_clock),
    .read_sync_clock  (core_clock),
    .read_reset_n     (core_link_reset_n),
    .read_enable      (in_ready),
    .read_data        ({in_first, in_last, in_data}),
    .read_empty       (inbound_empty),
    .read_arriving    (in_arriving)
  );

  assign in_valid = !inbound_empty;

  // outbound round robin at packet boundaries
  assign outbound_full = outbound_level == 4'd8;

  always_comb begin
    if (packet_open) begin
      select_reply = packet_from_reply;
    end
    else if (word_valid && reply_valid) begin
      select_reply = !last_from_reply;
    end
    else begin
      select_reply = reply_valid;
    end
  end

  assign source_valid = select_reply ? reply_valid : word_valid;
  assign source_data = select_reply ? reply_data : word_data;
  assign source_last = select_reply ? reply_last : word_last;

  // a packet cut by a link reset is drained to its last word and dropped, so
  // the fabric never receives a packet without its head
  assign forward = source_valid && !discarding && core_link_reset_n && !outbound_full;
  assign drop = source_valid && discarding;
  assign accept = forward || drop;
  assign word_ready = accept && !select_reply;
  assign reply_ready = accept && select_reply;

  // an open packet is cut when the link reset reaches the core side at the next edge. Only the
  // link gate assertion reads this, since the synchronizer's first stage may feed no logic
  assign discard_next = packet_open && !fabric_seen_next_n;

  always_ff @(posedge core_gated_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      packet_open <= 1'b0;
      packet_from_reply <= 1'b0;
      last_from_reply <= 1'b0;
      discarding <= 1'b0;
    end
    else begin
      if (accept) begin
        packet_open <= !source_last;
        packet_from_reply <= select_reply;
      end

      if (accept && source_last) begin
        last_from_reply <= select_reply;
      end

      if (accept && source_last) begin
        discarding <= 1'b0;
      end
      else if (!core_link_reset_n && packet_open) begin
        discarding <= 1'b1;
      end
    end
  end

  // outbound fifo
  async_fifo #(
    .WIDTH        (33),
    .WRITE_STAGES (4),
    .READ_STAGES  (3),
    .SEED         (16'hc40b)
  ) outbound_fifo (
    .write_clock      (core_gated_clock),
    .write_sync_clock (core_clock),
    .write_reset_n    (core_link_reset_n),
    .write_enable     (forward),
    .write_data       ({source_last, source_data}),
    .write_level      (outbound_level),
    .read_clock       (fabric_clock),
    .read_sync_clock  (fabric_clock),
    .read_reset_n     (fabric_link_reset_n),
    .read_enable      (outbound_load),
    .read_data        (outbound_word),
    .read_empty       (outbound_empty),
    .read_arriving    ()
  );

  // outbound port registers
  assign outbound_load = !fab_out_valid || fab_out_ready;

  always_ff @(posedge fabric_clock or negedge fabric_link_reset_n) begin
    if (!fabric_link_reset_n) begin
      fab_out_valid <= 1'b0;
      fab_out_last <= 1'b0;
      fab_out_data <= 32'd0;
    end
    else if (outbound_load) begin
      fab_out_valid <= !outbound_empty;
      if (!outbound_empty) begin
        fab_out_last <= outbound_word[32];
        fab_out_data <= outbound_word[31:0];
      end
    end
  end

endmodule
