// Integrated clock gate for a group of rising-edge registers.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit's gate latches enable or test_enable while clk is low and ANDs it with clk, so the
  // gated clock never glitches. Simulation builds it from a latch and an AND gate.
  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
