module channelizer (
  input  logic        root_clock,
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic [11:0] bb_i,
  input  logic [11:0] bb_q,
  input  logic        bb_valid,
  output logic        bb_ready,
  output logic        ready_next,
  input  logic [3:0]  channel_enable,
  input  logic [95:0] channel_frequency,
  input  logic [31:0] channel_sf_mask,
  input  logic [127:0] channel_threshold,
  input  logic [39:0] channel_payload,
  input  logic [3:0]  channel_restart,
  output logic        sample_taken,
  output logic        chip_next,
  output logic [1:0]  chip_next_channel,
  output logic        chip_valid,
  output logic [1:0]  chip_channel,
  output logic [7:0]  chip_i,
  output logic [7:0]  chip_q,
  output logic [7:0]  chip_sf_mask,
  output logic [31:0] chip_threshold,
  output logic [9:0]  chip_payload
);

  // sample port
  // the ready phase runs on the root clock, since the port gate's enable is taken from it.
  // It starts on the second edge after reset, where the port gate of earlier releases opened.
  logic        ready_started;
  logic [1:0]  ready_phase;
  logic [11:0] port_i;
  logic [11:0] port_q;

  assign ready_next = ready_started && ready_phase == 2'd3;

  always_ff @(posedge root_clock or negedge reset_n) begin
    if (!reset_n) begin
      ready_started <= 1'b0;
      ready_phase <= 2'd0;
      bb_ready <= 1'b0;
    end else begin
      ready_started <= 1'b1;
      if (ready_started) begin
        ready_phase <= ready_phase + 2'd1;
        bb_ready <= ready_next;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sample_taken <= 1'b0;
    end else begin
      sample_taken <= bb_valid && bb_ready;
    end
  end

  // taken only with a sample, which is the only value the snapshot reads
  always_ff @(posedge clock) begin
    if (bb_valid && bb_ready) begin
      port_i <= bb_i;
      port_q <= bb_q;
    end
  end

  // a restart pulse may come at any time before the next sample, so it is held
  // until that sample takes its configuration snapshot
  logic [3:0] restart_pending;
  logic [3:0] restart_request;

  assign restart_request = restart_pending | channel_restart;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      restart_pending <= 4'd0;
    end else if (sample_taken) begin
      restart_pending <= 4'd0;
    end else begin
      restart_pending <= restart_request;
    end
  end

  // unit clock gate, held open until the last chip of a sample has left, and in reset
  // it hangs from the root clock, not from the port clock, so that the leaf gates
  // below it stay two gates deep
  logic [4:0] drain_count;
  logic       unit_enable;
  logic       unit_clock;

  always_ff @(posedge root_clock or negedge reset_n) begin
    if (!reset_n) begin
      drain_count <= 5'd0;
      unit_enable <= 1'b0;
    end else begin
      unit_enable <= (bb_valid && bb_ready) || drain_count != 5'd0;
      if (bb_valid && bb_ready) begin
        drain_count <= 5'd19;
      end else if (drain_count != 5'd0) begin
        drain_count <= drain_count - 5'd1;
      end
    end
  end

  clock_gate unit_gate (
    .clock       (root_clock),
    .enable      (unit_enable || !reset_n),
    .test_enable (scan_enable),
    .gated_clock (unit_clock)
  );

  // configuration snapshot
  logic [11:0] sample_i;
  logic [11:0] sample_q;
  logic [3:0]  snapshot_enable;
  logic [95:0] snapshot_frequency;
  logic [31:0] snapshot_sf_mask;
  logic [127:0] snapshot_threshold;
  logic [39:0] snapshot_payload;
  logic [3:0]  snapshot_restart;

  always_ff @(posedge unit_clock) begin
    if (sample_taken) begin
      sample_i <= port_i;
      sample_q <= port_q;
      snapshot_enable <= channel_enable;
      snapshot_restart <= restart_request;
    end
  end

  // a channel's values are read only in its own slot, which a disabled channel does
  // not get, so they are taken only while the channel is enabled
  always_ff @(posedge unit_clock) begin
    for (int c = 0; c < 4; c++) begin
      if (sample_taken && channel_enable[c]) begin
        snapshot_frequency[c*24 +: 24] <= channel_frequency[c*24 +: 24];
        snapshot_sf_mask[c*8 +: 8] <= channel_sf_mask[c*8 +: 8];
        snapshot_threshold[c*32 +: 32] <= channel_threshold[c*32 +: 32];
        snapshot_payload[c*10 +: 10] <= channel_payload[c*10 +: 10];
      end
    end
  end

  // channel issue, one channel a cycle
  logic       issue_active;
  logic [1:0] issue_channel;

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      issue_active <= 1'b0;
      issue_channel <= 2'd0;
    end else if (sample_taken) begin
      issue_active <= 1'b1;
      issue_channel <= 2'd0;
    end else if (issue_active) begin
      issue_active <= issue_channel != 2'd3;
      issue_channel <= issue_channel + 2'd1;
    end
  end

  // oscillator and decimation counters
  logic [3:0][23:0] nco_phase;
  logic [3:0][1:0]  decimation_phase;
  logic [3:0][3:0]  output_count;
  logic [3:0][7:0]  chip_mask;
  logic [3:0][31:0] chip_thresholds;
  logic [3:0][9:0]  chip_payloads;

  logic        nco_valid;
  logic        nco_restart;
  logic [23:0] nco_now;
  logic [23:0] nco_next;
  logic [1:0]  sample_index;
  logic [3:0]  output_index;
  logic        nco_dump;
  logic        nco_compute;
  logic [3:0]  output_index_next;

  // row select, which names the channel of the next enabled slot ahead of it and
  // moves only after an enabled slot or at a snapshot, so that a disabled slot
  // changes no row read and no operand
  logic [1:0] row_channel;
  logic [1:0] first_enabled;
  logic [1:0] next_enabled;

  always_comb begin
    first_enabled = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (channel_enable[c]) begin
        first_enabled = 2'(c);
      end
    end
    next_enabled = issue_channel;
    for (int step = 3; step >= 1; step--) begin
      if (snapshot_enable[issue_channel + 2'(step)]) begin
        next_enabled = issue_channel + 2'(step);
      end
    end
  end

  always_ff @(posedge unit_clock) begin
    if (sample_taken) begin
      if (channel_enable != 4'd0) begin
        row_channel <= first_enabled;
      end
    end else if (nco_valid) begin
      row_channel <= next_enabled;
    end
  end

  // first stage reads
  assign nco_valid = issue_active && snapshot_enable[issue_channel];
  assign nco_restart = snapshot_restart[row_channel];
  assign nco_now = nco_restart ? 24'd0 : nco_phase[row_channel];
  assign nco_next = nco_now + snapshot_frequency[row_channel*24 +: 24];
  assign sample_index = nco_restart ? 2'd0 : decimation_phase[row_channel];
  assign output_index = nco_restart ? 4'd0 : output_count[row_channel];
  assign nco_dump = sample_index == 2'd3;
  assign nco_compute = nco_dump && output_index[0];
  assign output_index_next = !nco_dump ? output_index : output_index == 4'd11 ? 4'd10 : output_index + 4'd1;

  // the output count stops at 10 and 11, enough to know every filter tap is filled
  always_ff @(posedge unit_clock) begin
    for (int c = 0; c < 4; c++) begin
      if (nco_valid && row_channel == c) begin
        nco_phase[c] <= nco_next;
        decimation_phase[c] <= sample_index + 2'd1;
        if (nco_dump || nco_restart) begin
          output_count[c] <= output_index_next;
        end
        if (nco_compute) begin
          chip_mask[c] <= snapshot_sf_mask[c*8 +: 8];
          chip_thresholds[c] <= snapshot_threshold[c*32 +: 32];
          chip_payloads[c] <= snapshot_payload[c*10 +: 10];
        end
      end
    end
  end

  // the first stage's reads move only after an enabled slot or a new snapshot,
  // so a disabled channel's slot leaves the sine port and the row inputs still
  still_slot_reads: assert property (@(posedge unit_clock) disable iff (!reset_n)
    !$past(nco_valid) && !$past(sample_taken) |-> $stable({nco_now, nco_next, sample_index, output_index}));

  row_ahead: assert property (@(posedge unit_clock) disable iff (!reset_n)
    nco_valid |-> row_channel == issue_channel);

  // mixer sine port
  logic [13:0] sine;
  logic [13:0] cosine;

  sine_table mixer_table (
    .clock   (unit_clock),
    .request (nco_valid),
    .phase   (nco_now[23:8]),
    .sine    (sine),
    .cosine  (cosine),
    .valid   ()
  );

  // table wait, two stages
  logic        table1_valid;
  logic [1:0]  table1_channel;
  logic        table1_restart;
  logic        table1_dump;
  logic        table1_compute;
  logic [3:0]  table1_index;
  logic [11:0] table1_i;
  logic [11:0] table1_q;
  logic        table2_valid;
  logic [1:0]  table2_channel;
  logic        table2_restart;
  logic        table2_dump;
  logic        table2_compute;
  logic [3:0]  table2_index;
  logic [11:0] table2_i;
  logic [11:0] table2_q;

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      table1_valid <= 1'b0;
      table2_valid <= 1'b0;
    end else begin
      table1_valid <= nco_valid;
      table2_valid <= table1_valid;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (nco_valid) begin
      table1_channel <= row_channel;
      table1_restart <= nco_restart;
      table1_dump <= nco_dump;
      table1_compute <= nco_compute;
      table1_index <= output_index;
      table1_i <= sample_i;
      table1_q <= sample_q;
    end
    if (table1_valid) begin
      table2_channel <= table1_channel;
      table2_restart <= table1_restart;
      table2_dump <= table1_dump;
      table2_compute <= table1_compute;
      table2_index <= table1_index;
      table2_i <= table1_i;
      table2_q <= table1_q;
    end
  end

  // mixer operands
  logic               operand_valid;
  logic [1:0]         operand_channel;
  logic               operand_restart;
  logic               operand_dump;
  logic               operand_compute;
  logic [3:0]         operand_index;
  logic signed [11:0] operand_i;
  logic signed [11:0] operand_q;
  logic signed [13:0] operand_cosine;
  logic signed [13:0] operand_sine;

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= table2_valid;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (table2_valid) begin
      operand_channel <= table2_channel;
      operand_restart <= table2_restart;
      operand_dump <= table2_dump;
      operand_compute <= table2_compute;
      operand_index <= table2_index;
      operand_i <= table2_i;
      operand_q <= table2_q;
      operand_cosine <= cosine;
      operand_sine <= sine;
    end
  end

  // each 12x14 product is split on the table value into a signed upper seven
  // bits and an unsigned lower seven bits, and the halves are summed in the next stage
  logic signed [6:0]  cosine_high;
  logic signed [7:0]  cosine_low;
  logic signed [6:0]  sine_high;
  logic signed [7:0]  sine_low;

  assign cosine_high = operand_cosine[13:7];
  assign cosine_low = $signed({1'b0, operand_cosine[6:0]});
  assign sine_high = operand_sine[13:7];
  assign sine_low = $signed({1'b0, operand_sine[6:0]});

  logic               product_valid;
  logic [1:0]         product_channel;
  logic               product_restart;
  logic               product_dump;
  logic               product_compute;
  logic [3:0]         product_index;
  logic signed [18:0] product_i_cosine_high;
  logic signed [18:0] product_i_cosine_low;
  logic signed [18:0] product_q_sine_high;
  logic signed [18:0] product_q_sine_low;
  logic signed [18:0] product_q_cosine_high;
  logic signed [18:0] product_q_cosine_low;
  logic signed [18:0] product_i_sine_high;
  logic signed [18:0] product_i_sine_low;

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (operand_valid) begin
      product_channel <= operand_channel;
      product_restart <= operand_restart;
      product_dump <= operand_dump;
      product_compute <= operand_compute;
      product_index <= operand_index;
      product_i_cosine_high <= operand_i * cosine_high;
      product_i_cosine_low <= operand_i * cosine_low;
      product_q_sine_high <= operand_q * sine_high;
      product_q_sine_low <= operand_q * sine_low;
      product_q_cosine_high <= operand_q * cosine_high;
      product_q_cosine_low <= operand_q * cosine_low;
      product_i_sine_high <= operand_i * sine_high;
      product_i_sine_low <= operand_i * sine_low;
    end
  end

  // mixer sums and rounding
  logic signed [27:0] mix_i;
  logic signed [27:0] mix_q;

  assign mix_i = ((28'(product_i_cosine_high) + 28'(product_q_sine_high)) <<< 7)
               + 28'(product_i_cosine_low) + 28'(product_q_sine_low) + 28'sd4096;
  assign mix_q = ((28'(product_q_cosine_high) - 28'(product_i_sine_high)) <<< 7)
               + 28'(product_q_cosine_low) - 28'(product_i_sine_low) + 28'sd4096;

  logic               mixed_valid;
  logic [1:0]         mixed_channel;
  logic               mixed_restart;
  logic               mixed_dump;
  logic               mixed_compute;
  logic [3:0]         mixed_index;
  logic signed [13:0] mixed_i;
  logic signed [13:0] mixed_q;

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      mixed_valid <= 1'b0;
    end else begin
      mixed_valid <= product_valid;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (product_valid) begin
      mixed_channel <= product_channel;
      mixed_restart <= product_restart;
      mixed_dump <= product_dump;
      mixed_compute <= product_compute;
      mixed_index <= product_index;
      mixed_i <= mix_i[26:13];
      mixed_q <= mix_q[26:13];
    end
  end

  // integrators, one per stage, each row read and written in its own stage,
  // which is safe because a channel comes back at most every fourth cycle
  logic [3:0][19:0] integrator1_i;
  logic [3:0][19:0] integrator1_q;
  logic [19:0]      stored1_i;
  logic [19:0]      stored1_q;
  logic [19:0]      sum1_i;
  logic [19:0]      sum1_q;

  assign stored1_i = mixed_restart ? 20'd0 : integrator1_i[mixed_channel];
  assign stored1_q = mixed_restart ? 20'd0 : integrator1_q[mixed_channel];
  assign sum1_i = stored1_i + 20'(mixed_i);
  assign sum1_q = stored1_q + 20'(mixed_q);

  always_ff @(posedge unit_clock) begin
    for (int c = 0; c < 4; c++) begin
      if (mixed_valid && mixed_channel == c) begin
        integrator1_i[c] <= sum1_i;
        integrator1_q[c] <= sum1_q;
      end
    end
  end

  logic        integrated1_valid;
  logic [1:0]  integrated1_channel;
  logic        integrated1_restart;
  logic        integrated1_dump;
  logic        integrated1_compute;
  logic [3:0]  integrated1_index;
  logic [19:0] integrated1_i;
  logic [19:0] integrated1_q;

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      integrated1_valid <= 1'b0;
    end else begin
      integrated1_valid <= mixed_valid;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (mixed_valid) begin
      integrated1_channel <= mixed_channel;
      integrated1_restart <= mixed_restart;
      integrated1_dump <= mixed_dump;
      integrated1_compute <= mixed_compute;
      integrated1_index <= mixed_index;
      integrated1_i <= sum1_i;
      integrated1_q <= sum1_q;
    end
  end

  logic [3:0][19:0] integrator2_i;
  logic [3:0][19:0] integrator2_q;
  logic [19:0]      stored2_i;
  logic [19:0]      stored2_q;
  logic [19:0]      sum2_i;
  logic [19:0]      sum2_q;

  assign stored2_i = integrated1_restart ? 20'd0 : integrator2_i[integrated1_channel];
  assign stored2_q = integrated1_restart ? 20'd0 : integrator2_q[integrated1_channel];
  assign sum2_i = stored2_i + integrated1_i;
  assign sum2_q = stored2_q + integrated1_q;

  always_ff @(posedge unit_clock) begin
    for (int c = 0; c < 4; c++) begin
      if (integrated1_valid && integrated1_channel == c) begin
        integrator2_i[c] <= sum2_i;
        integrator2_q[c] <= sum2_q;
      end
    end
  end

  logic        integrated2_valid;
  logic [1:0]  integrated2_channel;
  logic        integrated2_restart;
  logic        integrated2_dump;
  logic        integrated2_compute;
  logic [3:0]  integrated2_index;
  logic [19:0] integrated2_i;
  logic [19:0] integrated2_q;

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      integrated2_valid <= 1'b0;
    end else begin
      integrated2_valid <= integrated1_valid;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (integrated1_valid) begin
      integrated2_channel <= integrated1_channel;
      integrated2_restart <= integrated1_restart;
      integrated2_dump <= integrated1_dump;
      integrated2_compute <= integrated1_compute;
      integrated2_index <= integrated1_index;
      integrated2_i <= sum2_i;
      integrated2_q <= sum2_q;
    end
  end

  logic [3:0][19:0] integrator3_i;
  logic [3:0][19:0] integrator3_q;
  logic [19:0]      stored3_i;
  logic [19:0]      stored3_q;
  logic [19:0]      sum3_i;
  logic [19:0]      sum3_q;

  assign stored3_i = integrated2_restart ? 20'd0 : integrator3_i[integrated2_channel];
  assign stored3_q = integrated2_restart ? 20'd0 : integrator3_q[integrated2_channel];
  assign sum3_i = stored3_i + integrated2_i;
  assign sum3_q = stored3_q + integrated2_q;

  always_ff @(posedge unit_clock) begin
    for (int c = 0; c < 4; c++) begin
      if (integrated2_valid && integrated2_channel == c) begin
        integrator3_i[c] <= sum3_i;
        integrator3_q[c] <= sum3_q;
      end
    end
  end

  // only every fourth sample of a channel goes on to the combs
  logic        integrated3_valid;
  logic [1:0]  integrated3_channel;
  logic        integrated3_compute;
  logic [3:0]  integrated3_index;
  logic [19:0] integrated3_i;
  logic [19:0] integrated3_q;

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      integrated3_valid <= 1'b0;
    end else begin
      integrated3_valid <= integrated2_valid && integrated2_dump;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (integrated2_valid && integrated2_dump) begin
      integrated3_channel <= integrated2_channel;
      integrated3_compute <= integrated2_compute;
      integrated3_index <= integrated2_index;
      integrated3_i <= sum3_i;
      integrated3_q <= sum3_q;
    end
  end

  // combs, one per stage, with their delays read as zero for the first
  // output after a restart
  logic [3:0][19:0] comb1_i;
  logic [3:0][19:0] comb1_q;
  logic [19:0]      delay1_i;
  logic [19:0]      delay1_q;

  assign delay1_i = integrated3_index == 4'd0 ? 20'd0 : comb1_i[integrated3_channel];
  assign delay1_q = integrated3_index == 4'd0 ? 20'd0 : comb1_q[integrated3_channel];

  always_ff @(posedge unit_clock) begin
    for (int c = 0; c < 4; c++) begin
      if (integrated3_valid && integrated3_channel == c) begin
        comb1_i[c] <= integrated3_i;
        comb1_q[c] <= integrated3_q;
      end
    end
  end

  logic        combed1_valid;
  logic [1:0]  combed1_channel;
  logic        combed1_compute;
  logic [3:0]  combed1_index;
  logic [19:0] combed1_i;
  logic [19:0] combed1_q;

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      combed1_valid <= 1'b0;
    end else begin
      combed1_valid <= integrated3_valid;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (integrated3_valid) begin
      combed1_channel <= integrated3_channel;
      combed1_compute <= integrated3_compute;
      combed1_index <= integrated3_index;
      combed1_i <= integrated3_i - delay1_i;
      combed1_q <= integrated3_q - delay1_q;
    end
  end

  logic [3:0][19:0] comb2_i;
  logic [3:0][19:0] comb2_q;
  logic [19:0]      delay2_i;
  logic [19:0]      delay2_q;

  assign delay2_i = combed1_index == 4'd0 ? 20'd0 : comb2_i[combed1_channel];
  assign delay2_q = combed1_index == 4'd0 ? 20'd0 : comb2_q[combed1_channel];

  always_ff @(posedge unit_clock) begin
    for (int c = 0; c < 4; c++) begin
      if (combed1_valid && combed1_channel == c) begin
        comb2_i[c] <= combed1_i;
        comb2_q[c] <= combed1_q;
      end
    end
  end

  logic        combed2_valid;
  logic [1:0]  combed2_channel;
  logic        combed2_compute;
  logic [3:0]  combed2_index;
  logic [19:0] combed2_i;
  logic [19:0] combed2_q;

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      combed2_valid <= 1'b0;
    end else begin
      combed2_valid <= combed1_valid;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (combed1_valid) begin
      combed2_channel <= combed1_channel;
      combed2_compute <= combed1_compute;
      combed2_index <= combed1_index;
      combed2_i <= combed1_i - delay2_i;
      combed2_q <= combed1_q - delay2_q;
    end
  end

  logic [3:0][19:0] comb3_i;
  logic [3:0][19:0] comb3_q;
  logic [19:0]      delay3_i;
  logic [19:0]      delay3_q;

  assign delay3_i = combed2_index == 4'd0 ? 20'd0 : comb3_i[combed2_channel];
  assign delay3_q = combed2_index == 4'd0 ? 20'd0 : comb3_q[combed2_channel];

  always_ff @(posedge unit_clock) begin
    for (int c = 0; c < 4; c++) begin
      if (combed2_valid && combed2_channel == c) begin
        comb3_i[c] <= combed2_i;
        comb3_q[c] <= combed2_q;
      end
    end
  end

  logic        cic_valid;
  logic [1:0]  cic_channel;
  logic        cic_compute;
  logic [3:0]  cic_index;
  logic [19:0] cic_i;
  logic [19:0] cic_q;

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      cic_valid <= 1'b0;
    end else begin
      cic_valid <= combed2_valid;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (combed2_valid) begin
      cic_channel <= combed2_channel;
      cic_compute <= combed2_compute;
      cic_index <= combed2_index;
      cic_i <= combed2_i - delay3_i;
      cic_q <= combed2_q - delay3_q;
    end
  end

  // halfband delay line split by phase: outputs that make a chip only ever sit
  // at even taps (even line, x[2] to x[10]) and the others only at odd taps,
  // where x[5] is the one nonzero tap (odd line, x[1] to x[5])
  logic [3:0][19:0] even1_i;
  logic [3:0][19:0] even2_i;
  logic [3:0][19:0] even3_i;
  logic [3:0][19:0] even4_i;
  logic [3:0][19:0] even5_i;
  logic [3:0][19:0] odd1_i;
  logic [3:0][19:0] odd3_i;
  logic [3:0][19:0] odd5_i;
  logic [3:0][19:0] even1_q;
  logic [3:0][19:0] even2_q;
  logic [3:0][19:0] even3_q;
  logic [3:0][19:0] even4_q;
  logic [3:0][19:0] even5_q;
  logic [3:0][19:0] odd1_q;
  logic [3:0][19:0] odd3_q;
  logic [3:0][19:0] odd5_q;

  always_ff @(posedge unit_clock) begin
    for (int c = 0; c < 4; c++) begin
      if (cic_valid && cic_channel == c && cic_compute) begin
        even1_i[c] <= cic_i;
        even2_i[c] <= even1_i[c];
        even3_i[c] <= even2_i[c];
        even4_i[c] <= even3_i[c];
        even5_i[c] <= even4_i[c];
        even1_q[c] <= cic_q;
        even2_q[c] <= even1_q[c];
        even3_q[c] <= even2_q[c];
        even4_q[c] <= even3_q[c];
        even5_q[c] <= even4_q[c];
      end
      if (cic_valid && cic_channel == c && !cic_compute) begin
        odd1_i[c] <= cic_i;
        odd3_i[c] <= odd1_i[c];
        odd5_i[c] <= odd3_i[c];
        odd1_q[c] <= cic_q;
        odd3_q[c] <= odd1_q[c];
        odd5_q[c] <= odd3_q[c];
      end
    end
  end

  // taps not yet filled since the restart read as zero
  logic [19:0] tap2_i;
  logic [19:0] tap4_i;
  logic [19:0] tap5_i;
  logic [19:0] tap6_i;
  logic [19:0] tap8_i;
  logic [19:0] tap10_i;
  logic [19:0] tap2_q;
  logic [19:0] tap4_q;
  logic [19:0] tap5_q;
  logic [19:0] tap6_q;
  logic [19:0] tap8_q;
  logic [19:0] tap10_q;

  assign tap2_i = cic_index >= 4'd2 ? even1_i[cic_channel] : 20'd0;
  assign tap4_i = cic_index >= 4'd4 ? even2_i[cic_channel] : 20'd0;
  assign tap5_i = cic_index >= 4'd5 ? odd5_i[cic_channel] : 20'd0;
  assign tap6_i = cic_index >= 4'd6 ? even3_i[cic_channel] : 20'd0;
  assign tap8_i = cic_index >= 4'd8 ? even4_i[cic_channel] : 20'd0;
  assign tap10_i = cic_index >= 4'd10 ? even5_i[cic_channel] : 20'd0;
  assign tap2_q = cic_index >= 4'd2 ? even1_q[cic_channel] : 20'd0;
  assign tap4_q = cic_index >= 4'd4 ? even2_q[cic_channel] : 20'd0;
  assign tap5_q = cic_index >= 4'd5 ? odd5_q[cic_channel] : 20'd0;
  assign tap6_q = cic_index >= 4'd6 ? even3_q[cic_channel] : 20'd0;
  assign tap8_q = cic_index >= 4'd8 ? even4_q[cic_channel] : 20'd0;
  assign tap10_q = cic_index >= 4'd10 ? even5_q[cic_channel] : 20'd0;

  // symmetric tap pairs
  logic               preadd_valid;
  logic [1:0]         preadd_channel;
  logic signed [20:0] preadd_outer_i;
  logic signed [20:0] preadd_second_i;
  logic signed [20:0] preadd_inner_i;
  logic signed [19:0] preadd_center_i;
  logic signed [20:0] preadd_outer_q;
  logic signed [20:0] preadd_second_q;
  logic signed [20:0] preadd_inner_q;
  logic signed [19:0] preadd_center_q;

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      preadd_valid <= 1'b0;
    end else begin
      preadd_valid <= cic_valid && cic_compute;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (cic_valid && cic_compute) begin
      preadd_channel <= cic_channel;
      preadd_outer_i <= $signed(cic_i) + $signed(tap10_i);
      preadd_second_i <= $signed(tap2_i) + $signed(tap8_i);
      preadd_inner_i <= $signed(tap4_i) + $signed(tap6_i);
      preadd_center_i <= tap5_i;
      preadd_outer_q <= $signed(cic_q) + $signed(tap10_q);
      preadd_second_q <= $signed(tap2_q) + $signed(tap8_q);
      preadd_inner_q <= $signed(tap4_q) + $signed(tap6_q);
      preadd_center_q <= tap5_q;
    end
  end

  // halfband coefficients 3, -25, 150 and 256, in two partial sums
  logic               partial_valid;
  logic [1:0]         partial_channel;
  logic signed [25:0] partial_outer_i;
  logic signed [29:0] partial_inner_i;
  logic signed [25:0] partial_outer_q;
  logic signed [29:0] partial_inner_q;

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= preadd_valid;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (preadd_valid) begin
      partial_channel <= preadd_channel;
      partial_outer_i <= 26'sd3 * preadd_outer_i - 26'sd25 * preadd_second_i;
      partial_inner_i <= 30'sd150 * preadd_inner_i + 30'sd256 * preadd_center_i;
      partial_outer_q <= 26'sd3 * preadd_outer_q - 26'sd25 * preadd_second_q;
      partial_inner_q <= 30'sd150 * preadd_inner_q + 30'sd256 * preadd_center_q;
    end
  end

  logic               filtered_valid;
  logic [1:0]         filtered_channel;
  logic signed [29:0] filtered_i;
  logic signed [29:0] filtered_q;

  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      filtered_valid <= 1'b0;
    end else begin
      filtered_valid <= partial_valid;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (partial_valid) begin
      filtered_channel <= partial_channel;
      filtered_i <= 30'(partial_outer_i) + partial_inner_i;
      filtered_q <= 30'(partial_outer_q) + partial_inner_q;
    end
  end

  // round to nearest with ties away from zero, then saturate to eight bits
  logic signed [29:0] rounding_i;
  logic signed [29:0] rounding_q;
  logic signed [12:0] rounded_i;
  logic signed [12:0] rounded_q;
  logic [7:0]         limited_i;
  logic [7:0]         limited_q;

  assign rounding_i = filtered_i + 30'sd65536 - 30'(filtered_i[29]);
  assign rounding_q = filtered_q + 30'sd65536 - 30'(filtered_q[29]);
  assign rounded_i = rounding_i[29:17];
  assign rounded_q = rounding_q[29:17];
  assign limited_i = rounded_i > 13'sd127 ? 8'h7f : rounded_i < -13'sd128 ? 8'h80 : rounded_i[7:0];
  assign limited_q = rounded_q > 13'sd127 ? 8'h7f : rounded_q < -13'sd128 ? 8'h80 : rounded_q[7:0];

  // a chip whose channel restarts after its sample was taken belongs to the old
  // run, so it is dropped and the chip count starts again from zero
  logic [3:0] chip_pending;
  logic [3:0] chip_drop;
  logic       chip_keep;
  logic [3:0] chip_leaving;
  logic [3:0] chip_starting;
  logic [3:0] chip_restarted;
  logic       chip_change;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      chip_leaving[c] = filtered_valid && filtered_channel == 2'(c);
      chip_starting[c] = nco_valid && nco_compute && row_channel == 2'(c);
    end
  end

  assign chip_restarted = chip_pending & channel_restart;
  assign chip_change = filtered_valid || (nco_valid && nco_compute) || chip_restarted != 4'd0;

  // one enable for the flags of all channels, so that synthesis can gate them
  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      chip_pending <= 4'd0;
      chip_drop <= 4'd0;
    end else if (chip_change) begin
      chip_pending <= (chip_pending | chip_starting) & ~chip_leaving;
      chip_drop <= ~chip_leaving & ((chip_starting & restart_request) | (~chip_starting & (chip_drop | chip_restarted)));
    end
  end

  assign chip_keep = !chip_drop[filtered_channel] && !channel_restart[filtered_channel];
  assign chip_next = filtered_valid;
  assign chip_next_channel = filtered_channel;

  // chip output
  always_ff @(posedge unit_clock or negedge reset_n) begin
    if (!reset_n) begin
      chip_valid <= 1'b0;
    end else begin
      chip_valid <= filtered_valid && chip_keep;
    end
  end

  always_ff @(posedge unit_clock) begin
    if (filtered_valid) begin
      chip_channel <= filtered_channel;
      chip_i <= limited_i;
      chip_q <= limited_q;
      chip_sf_mask <= chip_mask[filtered_channel];
      chip_threshold <= chip_thresholds[filtered_channel];
      chip_payload <= chip_payloads[filtered_channel];
    end
  end

  // a disabled channel's state row stays still once the snapshots have shown it
  // disabled for 16 cycles, by when its last enabled sample has left the filters.
  // Snapshots are at least four cycles apart, so every fourth cycle is sampled
  for (genvar c = 0; c < 4; c++) begin : disabled
    still_row: assert property (@(posedge root_clock) disable iff (!reset_n)
      !snapshot_enable[c] && !$past(snapshot_enable[c], 4) && !$past(snapshot_enable[c], 8) &&
      !$past(snapshot_enable[c], 12) && !$past(snapshot_enable[c], 16) |=>
      $stable({nco_phase[c], decimation_phase[c], output_count[c], chip_mask[c], chip_thresholds[c], chip_payloads[c],
               integrator1_i[c], integrator1_q[c], integrator2_i[c], integrator2_q[c],
               integrator3_i[c], integrator3_q[c], comb1_i[c], comb1_q[c], comb2_i[c], comb2_q[c],
               comb3_i[c], comb3_q[c], even1_i[c], even2_i[c], even3_i[c], even4_i[c], even5_i[c],
               even1_q[c], even2_q[c], even3_q[c], even4_q[c], even5_q[c],
               odd1_i[c], odd3_i[c], odd5_i[c], odd1_q[c], odd3_q[c], odd5_q[c]}));
  end

endmodule
