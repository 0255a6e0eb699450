// Falling-edge capture of one ADC group.
module adc_capture
  import xtc_pkg::*;
(
  input  logic                       pix_clk,
  input  logic [SAMPLE_W*BEAMS-1:0]  adc_data,
  input  logic                       adc_valid,
  input  logic                       adc_sof,
  output logic [SAMPLE_W*BEAMS-1:0]  sample_data,
  output logic                       sample_valid,
  output logic                       sample_sof
);

  // These registers have no reset, so every ADC pin reaches its flip-flop without a gate in the
  // tight capture window. dark_subtract is reset and masks them until the pix reset has ended.
  always_ff @(negedge pix_clk) begin
    sample_data  <= adc_data;
    sample_valid <= adc_valid;
    sample_sof   <= adc_sof;
  end

endmodule
