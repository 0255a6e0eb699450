// Placitas-XTC top: four partitions, eight coefficient banks, the LMS engine and the register port.
module placitas_xtc
  import xtc_pkg::*;
(
  // CLOCKS AND RESETS, NORTH
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,

  // ADC GROUPS, SOUTH
  input  logic                  pix_clk0,
  input  logic                  pix_rst0_n,
  input  logic [191:0]          adc0_data,
  input  logic                  adc0_valid,
  input  logic                  adc0_sof,
  input  logic                  pix_clk1,
  input  logic                  pix_rst1_n,
  input  logic [191:0]          adc1_data,
  input  logic                  adc1_valid,
  input  logic                  adc1_sof,
  input  logic                  pix_clk2,
  input  logic                  pix_rst2_n,
  input  logic [191:0]          adc2_data,
  input  logic                  adc2_valid,
  input  logic                  adc2_sof,
  input  logic                  pix_clk3,
  input  logic                  pix_rst3_n,
  input  logic [191:0]          adc3_data,
  input  logic                  adc3_valid,
  input  logic                  adc3_sof,

  // SCAN SEQUENCER, SOUTH
  input  logic [63:0]           seq_blank,
  input  logic [3:0]            seq_zone,
  input  logic [1:0]            seq_kind,
  input  logic                  seq_flyback,

  // PIXEL STREAMS, SOUTH
  output logic [OUT_W-1:0]      pixel0_data,
  output logic                  pixel0_valid,
  output logic [OUT_W-1:0]      pixel1_data,
  output logic                  pixel1_valid,
  output logic [OUT_W-1:0]      pixel2_data,
  output logic                  pixel2_valid,
  output logic [OUT_W-1:0]      pixel3_data,
  output logic                  pixel3_valid,

  // REGISTER PORT, NORTH
  input  logic                  cfg_req,
  input  logic                  cfg_we,
  input  logic [15:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,

  // SCAN, NORTH
  input  logic                  scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

endmodule
