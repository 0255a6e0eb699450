// Synchronizes an active-low reset pin to one clock, in assertion and release.
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_sync_n
);

  sync_cell u_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (rst_sync_n)
  );

endmodule
