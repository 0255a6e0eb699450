// Shared sizes of the partition and the top.
package xtc_pkg;

  // SIZING
  localparam int TAPS      = 9;
  localparam int HALF      = (TAPS - 1) / 2;
  localparam int BEAMS     = 16;              // beams per partition
  localparam int GROUPS    = 4;
  localparam int SAMPLE_W  = 12;
  localparam int PIXEL_W   = 16;
  localparam int COEF_W    = 12;
  localparam int OUT_W     = 22;
  localparam int ERR_W     = OUT_W;
  localparam int ROW_BITS  = 13 * TAPS;      // each coefficient carries its even parity bit
  localparam int HALO_BITS = PIXEL_W * HALF;
  localparam int SET_BITS  = PIXEL_W * BEAMS + 1;
  localparam int STEP_W    = 6;
  localparam int STEP_MAX  = 40;
  localparam int DITHER_W  = 41;
  localparam int BANK_ADDR_W = 8;
  localparam int BANK_W    = 128;

  // SCAN CHAINS
  localparam int PART_CHAINS = 4;            // pix rise, pix fall, core, core
  localparam int TOP_CHAINS  = GROUPS * PART_CHAINS + 3;

  // BANK STATES
  typedef enum logic [1:0] {
    BANK_EQUAL   = 2'd0,
    BANK_NEWER   = 2'd1,
    BANK_OLDER   = 2'd2,
    BANK_RESTORE = 2'd3
  } bank_state_t;

endpackage
