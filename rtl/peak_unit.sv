module peak_unit (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         result_valid,
  input  logic         result_last,
  input  logic [15:0]  result_tag,
  input  logic [11:0]  result_bin_a,
  input  logic [31:0]  result_data_a,
  input  logic [11:0]  result_bin_b,
  input  logic [31:0]  result_data_b,
  input  logic [31:0]  window_threshold,
  input  logic [31:0]  search_suspend,
  input  logic [3:0]   channel_restart,
  output logic         peak_valid,
  output logic [15:0]  peak_tag,
  output logic [11:0]  peak_bin,
  output logic [31:0]  peak_magnitude,
  output logic         peak_preamble
);

  function automatic logic better(input logic [31:0] magnitude, input logic [11:0] bin,
                                  input logic [31:0] other_magnitude, input logic [11:0] other_bin);
    better = magnitude > other_magnitude || (magnitude == other_magnitude && bin < other_bin);
  endfunction

  // input registers
  logic        job_open;
  logic        capture_valid;
  logic        capture_first;
  logic        capture_last;
  logic [31:0] capture_data [2];
  logic [11:0] capture_bin [2];
  logic [15:0] job_tag;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      job_open <= 1'b0;
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
      capture_last <= 1'b0;
    end else begin
      if (result_valid) begin
        job_open <= !result_last;
      end
      capture_valid <= result_valid;
      capture_first <= result_valid && !job_open;
      capture_last <= result_valid && result_last;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      capture_data[0] <= '0;
      capture_data[1] <= '0;
      capture_bin[0] <= '0;
      capture_bin[1] <= '0;
    end else if (result_valid) begin
      capture_data[0] <= result_data_a;
      capture_data[1] <= result_data_b;
      capture_bin[0] <= result_bin_a;
      capture_bin[1] <= result_bin_b;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      job_tag <= '0;
    end else if (result_valid && result_last) begin
      job_tag <= result_tag;
    end
  end

  // x*x in carry-save form from its symmetric partial products
  function automatic logic [63:0] square_terms_of(input logic [15:0] x);
    logic [31:0] row [16];
    logic [31:0] next [16];
    logic [14:0] y;
    logic        negative;
    int          count;
    int          used;

    // a negative x squares as y*y + 2y + 1 with y = ~x
    negative = x[15];
    y = x[14:0] ^ {15{negative}};
    for (int k = 0; k < 15; k++) begin
      row[k] = {32{y[k]}} & (((32'(y) >> (k + 1)) << (2*k + 2)) | (32'd1 << (2*k)));
    end
    row[15] = {16'd0, y & {15{negative}}, negative};

    // three to two compression down to two rows, modulo 2^32 since the square is below 2^31
    count = 16;
    while (count > 2) begin
      used = 0;
      for (int k = 0; k + 2 < count; k += 3) begin
        next[used] = row[k] ^ row[k+1] ^ row[k+2];
        next[used+1] = ((row[k] & row[k+1]) | (row[k] & row[k+2]) | (row[k+1] & row[k+2])) << 1;
        used += 2;
      end
      for (int k = count - count % 3; k < count; k++) begin
        next[used] = row[k];
        used += 1;
      end
      for (int k = 0; k < 16; k++) begin
        row[k] = next[k];
      end
      count = used;
    end
    square_terms_of = {row[0], row[1]};
  endfunction

  // squares, first stage
  // I*I and Q*Q are kept apart in carry-save form, which takes two compression
  // levels off the first stage and leaves them to the second, whose adder is short
  logic         square_valid;
  logic         square_first;
  logic         square_last;
  logic [11:0]  square_bin [2];
  logic [127:0] square_terms [2];

  for (genvar k = 0; k < 2; k++) begin : square
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        square_terms[k] <= '0;
        square_bin[k] <= '0;
      end else if (capture_valid) begin
        square_terms[k] <= {square_terms_of(capture_data[k][31:16]), square_terms_of(capture_data[k][15:0])};
        square_bin[k] <= capture_bin[k];
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last <= 1'b0;
    end else begin
      square_valid <= capture_valid;
      square_first <= capture_first;
      square_last <= capture_last;
    end
  end

  // squares, second stage: four rows to two, then magnitudes
  logic        magnitude_valid;
  logic        magnitude_first;
  logic        magnitude_last;
  logic [31:0] magnitude [2];
  logic [11:0] magnitude_bin [2];

  for (genvar k = 0; k < 2; k++) begin : sum
    logic [31:0] first_sum;
    logic [31:0] first_carry;
    logic [31:0] second_sum;
    logic [31:0] second_carry;
    logic [31:0] row [4];

    for (genvar r = 0; r < 4; r++) begin : rows
      assign row[r] = square_terms[k][32*r +: 32];
    end

    assign first_sum = row[0] ^ row[1] ^ row[2];
    assign first_carry = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    assign second_sum = first_sum ^ first_carry ^ row[3];
    assign second_carry = ((first_sum & first_carry) | (first_sum & row[3]) | (first_carry & row[3])) << 1;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        magnitude[k] <= '0;
        magnitude_bin[k] <= '0;
      end else if (square_valid) begin
        magnitude[k] <= second_sum + second_carry;
        magnitude_bin[k] <= square_bin[k];
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      magnitude_valid <= 1'b0;
      magnitude_first <= 1'b0;
      magnitude_last <= 1'b0;
    end else begin
      magnitude_valid <= square_valid;
      magnitude_first <= square_first;
      magnitude_last <= square_last;
    end
  end

  // larger of the pair
  logic        pick_valid;
  logic        pick_first;
  logic        pick_last;
  logic [31:0] pick_magnitude;
  logic [11:0] pick_bin;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pick_valid <= 1'b0;
      pick_first <= 1'b0;
      pick_last <= 1'b0;
    end else begin
      pick_valid <= magnitude_valid;
      pick_first <= magnitude_first;
      pick_last <= magnitude_last;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pick_magnitude <= '0;
      pick_bin <= '0;
    end else if (magnitude_valid) begin
      if (better(magnitude[1], magnitude_bin[1], magnitude[0], magnitude_bin[0])) begin
        pick_magnitude <= magnitude[1];
        pick_bin <= magnitude_bin[1];
      end else begin
        pick_magnitude <= magnitude[0];
        pick_bin <= magnitude_bin[0];
      end
    end
  end

  // running maximum over the job
  logic        best_done;
  logic [31:0] best_magnitude;
  logic [11:0] best_bin;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      best_done <= 1'b0;
    end else begin
      best_done <= pick_valid && pick_last;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      best_magnitude <= '0;
      best_bin <= '0;
    end else if (pick_valid && (pick_first || better(pick_magnitude, pick_bin, best_magnitude, best_bin))) begin
      best_magnitude <= pick_magnitude;
      best_bin <= pick_bin;
    end
  end

  // detection history per channel, spreading factor and parity
  logic [1:0]  job_kind;
  logic [1:0]  job_channel;
  logic [2:0]  job_sf_code;
  logic [2:0]  job_entry;
  logic [2:0]  length_by_sf [8];
  logic [11:0] run_bin_by_sf [8];

  assign job_kind = job_tag[15:14];
  assign job_channel = job_tag[13:12];
  assign job_sf_code = job_tag[11:9];
  assign job_entry = {job_tag[13:12], job_tag[5]};

  logic        check_valid;
  logic        check_update;
  logic        check_above;
  logic [2:0]  check_length;
  logic [11:0] check_run_bin;
  logic [2:0]  check_sf_code;
  logic [2:0]  check_entry;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= best_done;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      check_update <= 1'b0;
      check_above <= 1'b0;
      check_length <= '0;
      check_run_bin <= '0;
      check_sf_code <= '0;
      check_entry <= '0;
      peak_tag <= '0;
      peak_bin <= '0;
      peak_magnitude <= '0;
    end else if (best_done) begin
      // a restart in this cycle would otherwise be undone by the write-back
      check_update <= job_kind == 2'd0 && !search_suspend[8*job_channel + 5'(job_sf_code)] && !channel_restart[job_channel];
      // the tracker looks up the threshold of the window at the head of its jobs, which is this one
      check_above <= best_magnitude >= window_threshold && best_magnitude != '0;
      check_length <= length_by_sf[job_sf_code];
      check_run_bin <= run_bin_by_sf[job_sf_code];
      check_sf_code <= job_sf_code;
      check_entry <= job_entry;
      peak_tag <= job_tag;
      peak_bin <= best_bin;
      peak_magnitude <= best_magnitude;
    end
  end

  // run update
  logic [11:0] bin_mask;
  logic [11:0] distance;
  logic        run_match;
  logic        detected;
  logic        history_write;
  logic [2:0]  next_length;

  assign bin_mask = ~(12'hfff << ({1'b0, check_sf_code} + 4'd5));
  assign distance = (peak_bin - check_run_bin) & bin_mask;
  assign run_match = check_length != '0 && (distance == '0 || distance == 12'd1 || distance == bin_mask);
  assign detected = check_above && run_match && check_length == 3'd4;
  assign history_write = check_valid && check_update;

  always_comb begin
    if (!check_above || detected) begin
      next_length = '0;
    end else if (run_match) begin
      next_length = check_length + 3'd1;
    end else begin
      next_length = 3'd1;
    end
  end

  for (genvar sf = 0; sf < 8; sf++) begin : history
    logic [2:0]    run_length [8];
    logic [sf+4:0] run_bin [8];

    assign length_by_sf[sf] = run_length[job_entry];
    assign run_bin_by_sf[sf] = 12'(run_bin[job_entry]);

    for (genvar e = 0; e < 8; e++) begin : entry
      logic selected;
      logic pair_cleared;

      assign selected = history_write && check_sf_code == 3'(sf) && check_entry == 3'(e);
      assign pair_cleared = history_write && detected && check_sf_code == 3'(sf) && check_entry[2:1] == 2'(e >> 1);

      always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          run_length[e] <= '0;
        end else if (channel_restart[e >> 1] || pair_cleared) begin
          run_length[e] <= '0;
        end else if (selected) begin
          run_length[e] <= next_length;
        end
      end

      always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          run_bin[e] <= '0;
        end else if (selected && !run_match) begin
          run_bin[e] <= peak_bin[sf+4:0];
        end
      end
    end
  end

  // result
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      peak_valid <= 1'b0;
      peak_preamble <= 1'b0;
    end else begin
      peak_valid <= check_valid;
      peak_preamble <= history_write && detected;
    end
  end

endmodule
