// One detector group: capture, integration, set FIFO and the banded unmixer.
module xtc_partition
  import xtc_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                   core_clk,
  input  logic                   pix_clk,
  input  logic                   core_rst_sync_n,   // synchronized and registered at the top
  input  logic                   pix_rst_n,         // raw pin reset

  // ADC, SOUTH
  input  logic [191:0]           adc_data,
  input  logic                   adc_valid,
  input  logic                   adc_sof,

  // COEFFICIENT ROW, NORTH
  input  logic [ROW_BITS-1:0]    row_data,

  // SET CONTROL, NORTH
  output logic                   set_ready,
  output logic                   set_sof,
  input  logic                   set_pop,
  input  logic                   set_start,
  input  logic                   set_learn,
  input  logic [3:0]             set_zone,
  input  logic [BEAMS-1:0]       set_blank,

  // HALO, WEST AND EAST
  input  logic [HALO_BITS-1:0]   halo_w_in,
  output logic [HALO_BITS-1:0]   halo_w_out,
  input  logic [HALO_BITS-1:0]   halo_e_in,
  output logic [HALO_BITS-1:0]   halo_e_out,

  // PIXEL STREAM, NORTH
  output logic [OUT_W-1:0]       px_data,
  output logic                   px_valid,

  // UPDATE OFFER, NORTH
  output logic                   upd_valid,
  output logic [3:0]             upd_beam,
  output logic [3:0]             upd_zone,
  output logic [ERR_W-1:0]       upd_err,
  output logic [2*HALO_BITS-1:0] upd_x,

  // CONFIGURATION, NORTH
  input  logic                   pcfg_enable,
  input  logic                   pcfg_start,
  input  logic                   pcfg_we,
  input  logic [3:0]             pcfg_beam,
  input  logic [SAMPLE_W-1:0]    pcfg_wdata,
  output logic                   pcfg_done,
  output logic [SAMPLE_W-1:0]    pcfg_rdata,

  // STATUS, NORTH
  output logic                   sts_pix_up,
  output logic                   sts_parity,

  // SCAN
  input  logic                   scan_en,
  input  logic [PART_CHAINS-1:0] scan_in,
  output logic [PART_CHAINS-1:0] scan_out
);

endmodule
