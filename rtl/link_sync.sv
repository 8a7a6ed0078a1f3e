module link_sync #(
  parameter int          WIDTH  = 1,
  parameter int          STAGES = 2,
  parameter logic [15:0] SEED   = 16'h0001
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out,
  output logic [WIDTH-1:0] data_next
);

  logic [WIDTH-1:0]             first_stage;
  logic [STAGES-2:0][WIDTH-1:0] next_stages;
  logic [WIDTH-1:0]             captured;

`ifdef LINK_LATE_CAPTURE
  // simulation only: a changed input is taken one edge late at random, at most
  // once in a row, as a first stage that resolves late would take it
  logic [15:0] pattern = SEED;
  logic        held = 1'b0;
  logic        late;

  assign late = pattern[0] && !held && data_in != first_stage;
  assign captured = late ? first_stage : data_in;

  always_ff @(posedge clock) begin
    pattern <= {pattern[14:0], ~(pattern[15] ^ pattern[14] ^ pattern[12] ^ pattern[3])};
    held <= late;
  end
`else
  assign captured = data_in;
`endif

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= '0;
      next_stages <= '0;
    end
    else begin
      first_stage <= captured;
      next_stages[0] <= first_stage;
      for (int stage = 1; stage < STAGES - 1; stage++) begin
        next_stages[stage] <= next_stages[stage - 1];
      end
    end
  end

  assign data_out = next_stages[STAGES-2];

  // the value that data_out takes at the next edge
  if (STAGES > 2) begin : deep
    assign data_next = next_stages[STAGES-3];
  end else begin : shallow
    assign data_next = first_stage;
  end

endmodule
