module reset_sync (
  input  logic clock,
  input  logic raw_reset_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic released_n;

  sync_2ff #(
    .WIDTH (1)
  ) release_sync (
    .clock    (clock),
    .reset_n  (raw_reset_n),
    .data_in  (1'b1),
    .data_out (released_n)
  );

  // the port reset drives the domain directly in scan mode
  assign reset_n = scan_mode ? raw_reset_n : released_n;

endmodule
