// Dark offset subtraction for the sixteen beams of a group.
module dark_subtract
  import xtc_pkg::*;
(
  input  logic                           pix_clk,
  input  logic                           pix_rst_n,
  input  logic [SAMPLE_W*BEAMS-1:0]      sample_data,
  input  logic                           sample_valid,
  input  logic                           sample_sof,
  input  logic [SAMPLE_W*BEAMS-1:0]      offsets,
  output logic [(SAMPLE_W+1)*BEAMS-1:0]  diff_data,      // 13-bit signed per beam
  output logic                           diff_valid,
  output logic                           diff_sof
);

  localparam int DIFF_W = SAMPLE_W + 1;

  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      diff_valid <= 1'b0;
      diff_sof   <= 1'b0;
    end else begin
      diff_valid <= sample_valid;
      diff_sof   <= sample_valid & sample_sof;
    end
  end

  always_ff @(posedge pix_clk) begin
    for (int beam = 0; beam < BEAMS; beam++) begin
      diff_data[DIFF_W*beam +: DIFF_W] <= {1'b0, sample_data[SAMPLE_W*beam +: SAMPLE_W]}
                                        - {1'b0, offsets[SAMPLE_W*beam +: SAMPLE_W]};
    end
  end

endmodule
