// Input registers of the scan sequencer pins.
module seq_input
  import xtc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [GROUPS*BEAMS-1:0] seq_blank,
  input  logic [3:0]              seq_zone,
  input  logic [1:0]              seq_kind,
  input  logic                    seq_flyback,

  output logic [GROUPS*BEAMS-1:0] blank_q,
  output logic [3:0]              zone_q,
  output logic [1:0]              kind_q,
  output logic                    flyback_q
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blank_q   <= '0;
      zone_q    <= '0;
      kind_q    <= '0;
      flyback_q <= 1'b0;
    end else begin
      blank_q   <= seq_blank;
      zone_q    <= seq_zone;
      kind_q    <= seq_kind;
      flyback_q <= seq_flyback;
    end
  end

endmodule
