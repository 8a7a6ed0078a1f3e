module async_fifo #(
  parameter int          WIDTH        = 32,
  parameter int          WRITE_STAGES = 3,
  parameter int          READ_STAGES  = 3,
  parameter logic [15:0] SEED         = 16'h0001
) (
  input  logic             write_clock,
  input  logic             write_sync_clock,
  input  logic             write_reset_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic [3:0]       write_level,

  input  logic             read_clock,
  input  logic             read_sync_clock,
  input  logic             read_reset_n,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty,
  output logic             read_arriving
);

  logic [WIDTH-1:0] entries [8];

  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic [3:0] write_gray;
  logic [3:0] write_gray_synced;
  logic [3:0] write_gray_next;
  logic       write_full;
  logic       write_push;

  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic [3:0] read_gray;
  logic [3:0] read_gray_synced;
  logic [3:0] read_binary_synced;
  logic       read_pop;

  function automatic logic [3:0] binary(input logic [3:0] gray);
    binary[3] = gray[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
  endfunction

  // write side
  assign write_push = write_enable && !write_full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
    end
    else if (write_push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clock) begin
    for (int index = 0; index < 8; index++) begin
      if (write_push && write_binary[2:0] == 3'(index)) begin
        entries[index] <= write_data;
      end
    end
  end

  link_sync #(
    .WIDTH  (4),
    .STAGES (WRITE_STAGES),
    .SEED   (SEED)
  ) read_pointer_sync (
    .clock     (write_sync_clock),
    .reset_n   (write_reset_n),
    .data_in   (read_gray),
    .data_out  (read_gray_synced),
    .data_next ()
  );

  assign read_binary_synced[3] = read_gray_synced[3];
  assign read_binary_synced[2] = read_binary_synced[3] ^ read_gray_synced[2];
  assign read_binary_synced[1] = read_binary_synced[2] ^ read_gray_synced[1];
  assign read_binary_synced[0] = read_binary_synced[1] ^ read_gray_synced[0];

  assign write_level = write_binary - read_binary_synced;
  assign write_full = write_level[3];

  // read side
  link_sync #(
    .WIDTH  (4),
    .STAGES (READ_STAGES),
    .SEED   (~SEED)
  ) write_pointer_sync (
    .clock     (read_sync_clock),
    .reset_n   (read_reset_n),
    .data_in   (write_gray),
    .data_out  (write_gray_synced),
    .data_next (write_gray_next)
  );

  // a cleared write pointer taken outside reset shows as more than eight words
  read_words_held: assert property (@(posedge read_sync_clock) disable iff (!read_reset_n)
                                    4'(binary(write_gray_synced) - read_binary) <= 4'd8);

  assign read_empty = read_gray == write_gray_synced;
  assign read_arriving = read_gray != write_gray_next;
  assign read_pop = read_enable && !read_empty;
  assign read_binary_next = read_binary + 4'd1;
  assign read_data = entries[read_binary[2:0]];

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end
    else if (read_pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
