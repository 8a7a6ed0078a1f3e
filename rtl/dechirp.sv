module dechirp (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        job_start,
  input  logic [1:0]  job_channel,
  input  logic [2:0]  job_sf_code,
  input  logic [23:0] job_start_chip,
  input  logic        job_down,
  input  logic        job_pair,
  input  logic        job_all_banks,
  input  logic [15:0] job_tag,
  output logic        busy,
  output logic        first_read,
  output logic        read_request,
  output logic [1:0]  read_channel,
  output logic        read_next,
  output logic [1:0]  read_next_channel,
  output logic [9:0]  read_address,
  input  logic        read_valid,
  input  logic [63:0] read_data,
  output logic        bank_write,
  output logic        bank_write_pair,
  output logic        bank_write_all,
  output logic [11:0] bank_write_address,
  output logic [31:0] bank_write_data,
  output logic        load_done,
  output logic [15:0] load_done_tag
);

  // job parameters
  logic        accept;
  logic [12:0] point_total;
  logic [1:0]  offset;
  logic [11:0] last_address;
  logic [6:0]  last_block;

  // a point count is 32 shifted left by the size code, so the last address ends in five ones; only the
  // blocks of 32 above them are held
  assign last_address = {last_block, 5'b11111};

  assign accept = job_start && !busy;
  assign point_total = 13'd32 << job_sf_code;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      first_read <= 1'b0;
    end else begin
      first_read <= accept;
      if (accept) begin
        busy <= 1'b1;
      end else if (load_done) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (accept) begin
      read_channel <= job_channel;
      bank_write_pair <= job_pair;
      bank_write_all <= job_all_banks;
      load_done_tag <= job_tag;
      offset <= job_start_chip[1:0];
      last_block <= 7'((8'd1 << job_sf_code) - 8'd1);
    end
  end

  // word reads, one every four cycles, starting with the word that holds the first chip
  logic [10:0] words_left;
  logic [1:0]  read_wait;

  assign read_next = accept || (words_left != 11'd0 && read_wait == 2'd0);
  assign read_next_channel = accept ? job_channel : read_channel;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_request <= 1'b0;
      words_left <= 11'd0;
      read_wait <= 2'd0;
    end else if (accept) begin
      read_request <= 1'b1;
      words_left <= 11'(point_total[12:2] - 11'd1 + 11'(job_start_chip[1:0] != 2'd0));
      read_wait <= 2'd3;
    end else if (words_left != 11'd0) begin
      read_request <= read_wait == 2'd0;
      read_wait <= read_wait - 2'd1;
      if (read_wait == 2'd0) begin
        words_left <= words_left - 11'd1;
      end
    end else begin
      read_request <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (accept) begin
      read_address <= job_start_chip[11:2];
    end else if (words_left != 11'd0 && read_wait == 2'd0) begin
      read_address <= read_address + 10'd1;
    end
  end

  // chip slots run one a cycle from the cycle after the first read, lane by
  // lane through each word, so every chip meets its word two cycles later
  logic        slot_active;
  logic [1:0]  skip_left;
  logic [12:0] points_left;
  logic        chip_request;

  assign chip_request = slot_active && skip_left == 2'd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_active <= 1'b0;
      skip_left <= 2'd0;
      points_left <= 13'd0;
    end else if (first_read) begin
      slot_active <= 1'b1;
      skip_left <= offset;
      points_left <= last_address + 13'd1;
    end else if (slot_active && skip_left != 2'd0) begin
      skip_left <= skip_left - 2'd1;
    end else if (chip_request) begin
      slot_active <= points_left != 13'd1;
      points_left <= points_left - 13'd1;
    end
  end

  // reference phase by second differences, phi(n + 1) - phi(n) = ((2n + 1) << (15 - SF)) - 32768.
  // a down reference runs the phase backwards, because the table gives
  // sin(-p) = -sin(p) and cos(-p) = cos(p) exactly
  logic [15:0] first_step;
  logic [15:0] curvature;
  logic [15:0] chirp_phase;
  logic [15:0] chirp_step;
  logic [15:0] chirp_curvature;

  assign first_step = 16'h8000 | (16'd1 << (4'd10 - {1'b0, job_sf_code}));
  assign curvature = 16'd1 << (4'd11 - {1'b0, job_sf_code});

  always_ff @(posedge clock) begin
    if (accept) begin
      chirp_phase <= 16'd0;
      chirp_step <= job_down ? -first_step : first_step;
      chirp_curvature <= job_down ? -curvature : curvature;
    end else if (chip_request) begin
      chirp_phase <= chirp_phase + chirp_step;
      chirp_step <= chirp_step + chirp_curvature;
    end
  end

  logic [13:0] sine;
  logic [13:0] cosine;

  sine_table chirp_table (
    .clock   (clock),
    .request (chip_request),
    .phase   (chirp_phase),
    .sine    (sine),
    .cosine  (cosine),
    .valid   ()
  );

  // word buffer and table wait
  logic [63:0] word;
  logic        table1_valid;
  logic        table2_valid;

  always_ff @(posedge clock) begin
    if (read_valid) begin
      word <= read_data;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      table1_valid <= 1'b0;
      table2_valid <= 1'b0;
    end else begin
      table1_valid <= chip_request;
      table2_valid <= table1_valid;
    end
  end

  // multiplier operands, chip {I, Q} from its lane
  logic              operand_valid;
  logic [1:0]        operand_lane;
  logic [15:0]       lane_chip;
  logic signed [7:0] operand_real;
  logic signed [7:0] operand_imag;
  logic signed [13:0] operand_cosine;
  logic signed [13:0] operand_sine;

  assign lane_chip = word[{operand_lane, 4'd0} +: 16];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= table2_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (accept) begin
      operand_lane <= job_start_chip[1:0];
    end else if (table2_valid) begin
      operand_lane <= operand_lane + 2'd1;
    end
    if (table2_valid) begin
      operand_real <= lane_chip[15:8];
      operand_imag <= lane_chip[7:0];
      operand_cosine <= cosine;
      operand_sine <= sine;
    end
  end

  // products
  logic               product_valid;
  logic signed [21:0] product_real_cosine;
  logic signed [21:0] product_imag_sine;
  logic signed [21:0] product_imag_cosine;
  logic signed [21:0] product_real_sine;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (operand_valid) begin
      product_real_cosine <= operand_real * operand_cosine;
      product_imag_sine <= operand_imag * operand_sine;
      product_imag_cosine <= operand_imag * operand_cosine;
      product_real_sine <= operand_real * operand_sine;
    end
  end

  // multiply by the conjugate reference and round to 16 bits
  logic signed [22:0] point_real;
  logic signed [22:0] point_imag;

  assign point_real = 23'(product_real_cosine) + 23'(product_imag_sine) + 23'sd32;
  assign point_imag = 23'(product_imag_cosine) - 23'(product_real_sine) + 23'sd32;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bank_write <= 1'b0;
      load_done <= 1'b0;
    end else begin
      bank_write <= product_valid;
      load_done <= bank_write && bank_write_address == last_address;
    end
  end

  always_ff @(posedge clock) begin
    if (accept) begin
      bank_write_address <= 12'hfff;
    end else if (product_valid) begin
      bank_write_address <= bank_write_address + 12'd1;
    end
    if (product_valid) begin
      bank_write_data <= {point_real[21:6], point_imag[21:6]};
    end
  end

endmodule
