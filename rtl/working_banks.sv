module working_banks (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        engine_read,
  input  logic        engine_pair,
  input  logic        engine_all_banks,
  input  logic [11:0] engine_read_address_a,
  input  logic [11:0] engine_read_address_b,
  output logic [31:0] engine_read_data_a,
  output logic [31:0] engine_read_data_b,
  input  logic        engine_write,
  input  logic [11:0] engine_write_address_a,
  input  logic [11:0] engine_write_address_b,
  input  logic [31:0] engine_write_data_a,
  input  logic [31:0] engine_write_data_b,
  input  logic        dechirp_write,
  input  logic        dechirp_pair,
  input  logic        dechirp_all_banks,
  input  logic [11:0] dechirp_address,
  input  logic [31:0] dechirp_data
);

  function automatic logic [1:0] bank_of(input logic [11:0] address, input logic pair, input logic all_banks);
    bank_of = {all_banks ? address[11] : pair, ^address[10:0]};
  endfunction

  // bank numbers of the requests
  logic [1:0] read_bank_a;
  logic [1:0] read_bank_b;
  logic [1:0] write_bank_a;
  logic [1:0] write_bank_b;
  logic [1:0] dechirp_bank;

  assign read_bank_a = bank_of(engine_read_address_a, engine_pair, engine_all_banks);
  assign read_bank_b = bank_of(engine_read_address_b, engine_pair, engine_all_banks);
  assign write_bank_a = bank_of(engine_write_address_a, engine_pair, engine_all_banks);
  assign write_bank_b = bank_of(engine_write_address_b, engine_pair, engine_all_banks);
  assign dechirp_bank = bank_of(dechirp_address, dechirp_pair, dechirp_all_banks);

  // port registers and macros
  logic [3:0]  read_enable;
  logic [3:0]  output_load;
  logic [3:0]  write_enable;
  logic [9:0]  read_address [4];
  logic [9:0]  write_address [4];
  logic [31:0] write_data [4];
  logic [31:0] read_data [4];
  logic [31:0] output_data [4];

  for (genvar k = 0; k < 4; k++) begin : bank
    logic read_hit_a;
    logic read_hit_b;
    logic engine_hit_a;
    logic engine_hit_b;
    logic engine_owner;
    logic dechirp_hit;
    logic write_request;

    assign read_hit_a = engine_read && read_bank_a == 2'(k);
    assign read_hit_b = engine_read && read_bank_b == 2'(k);

    // the engine owns its pair for every cycle it writes, so a dechirp write there is refused
    assign engine_owner = engine_write && (engine_all_banks || engine_pair == 1'(k >> 1));
    assign engine_hit_a = engine_owner && write_bank_a == 2'(k);
    assign engine_hit_b = engine_owner && write_bank_b == 2'(k);
    assign dechirp_hit = !engine_owner && dechirp_write && dechirp_bank == 2'(k);
    assign write_request = engine_hit_a || engine_hit_b || dechirp_hit;

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        read_enable[k] <= 1'b0;
        output_load[k] <= 1'b0;
        write_enable[k] <= 1'b0;
      end else begin
        read_enable[k] <= read_hit_a || read_hit_b;
        output_load[k] <= read_enable[k];
        write_enable[k] <= write_request;
      end
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        read_address[k] <= '0;
      end else if (read_hit_a || read_hit_b) begin
        read_address[k] <= read_hit_a ? engine_read_address_a[10:1] : engine_read_address_b[10:1];
      end
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        write_address[k] <= '0;
        write_data[k] <= '0;
      end else if (write_request) begin
        if (engine_hit_a) begin
          write_address[k] <= engine_write_address_a[10:1];
          write_data[k] <= engine_write_data_a;
        end else if (engine_hit_b) begin
          write_address[k] <= engine_write_address_b[10:1];
          write_data[k] <= engine_write_data_b;
        end else begin
          write_address[k] <= dechirp_address[10:1];
          write_data[k] <= dechirp_data;
        end
      end
    end

    sram_2p_1024x32 memory (
      .clock         (clock),
      .read_enable   (read_enable[k]),
      .read_address  (read_address[k]),
      .read_data     (read_data[k]),
      .write_enable  (write_enable[k]),
      .write_address (write_address[k]),
      .write_data    (write_data[k])
    );

    // no logic between the macro output and this register
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        output_data[k] <= '0;
      end else if (output_load[k]) begin
        output_data[k] <= read_data[k];
      end
    end
  end

  // bank select follows the read three cycles behind
  logic [2:1] read_stage;
  logic [1:0] select_a [3];
  logic [1:0] select_b [3];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[1], engine_read};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      select_a[0] <= '0;
      select_b[0] <= '0;
    end else if (engine_read) begin
      select_a[0] <= read_bank_a;
      select_b[0] <= read_bank_b;
    end
  end

  for (genvar s = 1; s < 3; s++) begin : select_delay
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        select_a[s] <= '0;
        select_b[s] <= '0;
      end else if (read_stage[s]) begin
        select_a[s] <= select_a[s-1];
        select_b[s] <= select_b[s-1];
      end
    end
  end

  assign engine_read_data_a = output_data[select_a[2]];
  assign engine_read_data_b = output_data[select_b[2]];

  // scheduling guarantees
  always @(posedge clock) begin
    if (engine_read) begin
      no_shared_bank: assert (read_bank_a != read_bank_b);
    end
    if (dechirp_write && engine_write) begin
      no_refused_load: assert (!engine_all_banks && !dechirp_all_banks && engine_pair != dechirp_pair);
    end
  end

endmodule
