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

  localparam int DIFF_W = SAMPLE_W + 1;

  logic                           pix_rst_sync_n;
  logic                           core_rst_pix_n;
  logic                           write_rst_stage_n;
  logic                           write_rst_n;
  logic                           read_rst_n;
  logic                           read_up;           // sts_pix_up, registered as the top does

  logic [SAMPLE_W*BEAMS-1:0]      sample_data;
  logic                           sample_valid;
  logic                           sample_sof;
  logic [SAMPLE_W*BEAMS-1:0]      offsets;
  logic [DIFF_W*BEAMS-1:0]        diff_data;
  logic                           diff_valid;
  logic                           diff_sof;
  logic                           enable_pix;
  logic                           fifo_full;
  logic                           set_write;
  logic [SET_BITS-1:0]            set_data;
  logic [PIXEL_W*BEAMS-1:0]       head_pixels;

  logic [PIXEL_W*TAPS-1:0]        taps;
  logic [2*HALO_BITS-1:0]         neighbors;
  logic                           operand_valid;
  logic [3:0]                     operand_beam;
  logic                           set_clk;

  // RESETS
  reset_sync u_pix_reset (
    .clk        (pix_clk),
    .rst_pin_n  (pix_rst_n),
    .rst_sync_n (pix_rst_sync_n)
  );

  reset_sync u_core_reset_pix (
    .clk        (pix_clk),
    .rst_pin_n  (core_rst_sync_n),
    .rst_sync_n (core_rst_pix_n)
  );

  // The FIFO write side is reset two pix_clk cycles after the pix-up flag falls. The read side sees
  // that flag through its synchronizer and one register, within three core_clk cycles, and is
  // already held in reset when the write pointer returns to zero.
  always_ff @(posedge pix_clk) begin
    write_rst_stage_n <= pix_rst_sync_n && core_rst_pix_n;
    write_rst_n       <= write_rst_stage_n;
  end

  // The read side leaves and enters reset in the cycle that frame control sees the group's pix
  // domain go up or down, since the top registers the pix-up level once more before frame control.
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      read_up <= 1'b0;
    end else begin
      read_up <= sts_pix_up;
    end
  end

  assign read_rst_n = core_rst_sync_n && read_up;

  // PIX DOMAIN
  adc_capture u_adc_capture (
    .pix_clk      (pix_clk),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .adc_sof      (adc_sof),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .sample_sof   (sample_sof)
  );

  dark_subtract u_dark_subtract (
    .pix_clk      (pix_clk),
    .pix_rst_n    (pix_rst_sync_n),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .sample_sof   (sample_sof),
    .offsets      (offsets),
    .diff_data    (diff_data),
    .diff_valid   (diff_valid),
    .diff_sof     (diff_sof)
  );

  integrator u_integrator (
    .pix_clk    (pix_clk),
    .pix_rst_n  (write_rst_n),
    .enable     (enable_pix),
    .diff_data  (diff_data),
    .diff_valid (diff_valid),
    .diff_sof   (diff_sof),
    .fifo_full  (fifo_full),
    .set_write  (set_write),
    .set_data   (set_data)
  );

  // CROSSINGS
  set_fifo u_set_fifo (
    .pix_clk     (pix_clk),
    .write_rst_n (write_rst_n),
    .set_write   (set_write),
    .set_data    (set_data),
    .fifo_full   (fifo_full),
    .core_clk    (core_clk),
    .read_rst_n  (read_rst_n),
    .set_pop     (set_pop),
    .set_ready   (set_ready),
    .set_sof     (set_sof),
    .head_pixels (head_pixels),
    .scan_en     (scan_en)
  );

  part_config u_part_config (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_sync_n),
    .pcfg_enable (pcfg_enable),
    .pcfg_start  (pcfg_start),
    .pcfg_we     (pcfg_we),
    .pcfg_beam   (pcfg_beam),
    .pcfg_wdata  (pcfg_wdata),
    .pcfg_done   (pcfg_done),
    .pcfg_rdata  (pcfg_rdata),
    .sts_pix_up  (sts_pix_up),
    .pix_clk     (pix_clk),
    .pix_rst_n   (pix_rst_sync_n),
    .enable_pix  (enable_pix),
    .offsets     (offsets),
    .scan_en     (scan_en)
  );

  // CORE DOMAIN
  // The set register and the pass's blank mask and zone load only at set_start, so the window and
  // the offer share one gate.
  clock_gate u_gate_set (
    .clk         (core_clk),
    .enable      (set_start || !core_rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  window u_window (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .set_clk       (set_clk),
    .set_start     (set_start),
    .set_pop       (set_pop),
    .head_pixels   (head_pixels),
    .halo_w_in     (halo_w_in),
    .halo_e_in     (halo_e_in),
    .halo_w_out    (halo_w_out),
    .halo_e_out    (halo_e_out),
    .taps          (taps),
    .operand_valid (operand_valid),
    .operand_beam  (operand_beam)
  );

  unmixer u_unmixer (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .row_data      (row_data),
    .taps          (taps),
    .operand_valid (operand_valid),
    .px_data       (px_data),
    .px_valid      (px_valid),
    .sts_parity    (sts_parity),
    .scan_en       (scan_en)
  );

  assign neighbors = {taps[PIXEL_W*TAPS-1 -: HALO_BITS], taps[HALO_BITS-1:0]};

  update_offer u_update_offer (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .set_clk       (set_clk),
    .set_start     (set_start),
    .set_pop       (set_pop),
    .set_learn     (set_learn),
    .set_zone      (set_zone),
    .set_blank     (set_blank),
    .neighbors     (neighbors),
    .operand_valid (operand_valid),
    .operand_beam  (operand_beam),
    .px_data       (px_data),
    .upd_valid     (upd_valid),
    .upd_beam      (upd_beam),
    .upd_zone      (upd_zone),
    .upd_err       (upd_err),
    .upd_x         (upd_x),
    .scan_en       (scan_en)
  );

  // SCAN
  // Chains are stitched after placement.
  logic unused_scan;

  assign scan_out    = '0;
  assign unused_scan = ^scan_in;

endmodule
