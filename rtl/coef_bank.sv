// One 256 x 128 coefficient bank behind its own clock gate.
module coef_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic bank_clk;

  // Most of the bank's power is drawn at its clock pin, so the bank sees an edge only with ce high.
  // ce is a pin register of bank control. The macro has no reset, so the enable has no reset term.
  // Without an edge rdata keeps the last read in place of undefined data, and bank control uses
  // read data only in the cycle after a read.
  clock_gate u_gate_bank (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  fakeram_256x128 u_ram (
    .clk     (bank_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
