// Banded unmixer: TAPS products per beam, adder tree, rounding and saturation.
module unmixer
  import xtc_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic [ROW_BITS-1:0]      row_data,
  input  logic [PIXEL_W*TAPS-1:0]  taps,
  input  logic                     operand_valid,
  output logic [OUT_W-1:0]         px_data,
  output logic                     px_valid,
  output logic                     sts_parity
);

  localparam int HALF_W     = 6;          // c is split into two halves
  localparam int PART_W     = PIXEL_W + HALF_W + 1;
  localparam int PART_SUM_W = PART_W + $clog2(TAPS);
  localparam int SUM_W      = COEF_W + PIXEL_W + $clog2(TAPS);
  localparam int ROUND_W    = SUM_W - 6;

  logic [ROW_BITS-1:0]          row;
  logic [TAPS-1:0]              odd_parity;

  logic signed [PART_W-1:0]     parts_low [TAPS];      // low half of c, unsigned, times x
  logic signed [PART_W-1:0]     parts_high [TAPS];     // high half of c, signed, times x
  logic signed [PART_SUM_W-1:0] sum_low_next;
  logic signed [PART_SUM_W-1:0] sum_high_next;
  logic signed [PART_SUM_W-1:0] sum_low;
  logic signed [PART_SUM_W-1:0] sum_high;
  logic signed [SUM_W-1:0]      total;
  logic signed [ROUND_W-1:0]    rounded;
  logic [ROUND_W-OUT_W:0]       rounded_top;
  logic [OUT_W-1:0]             saturated;
  logic                         product_valid;
  logic                         sum_valid;
  logic                         round_valid;

  // ROW REGISTER
  always_ff @(posedge core_clk) begin
    row <= row_data;
  end

  // PARITY
  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      odd_parity[tap] = ^row[13*tap +: 13];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sts_parity <= 1'b0;
    end else begin
      sts_parity <= operand_valid && (|odd_parity);
    end
  end

  // STAGE 1 PARTIAL PRODUCTS
  // Each 12 x 16 product is formed as two 6 x 16 products, so the multiplier fits one stage with
  // room for scan and layout. The halves are added back in stage 3.
  always_ff @(posedge core_clk) begin
    for (int tap = 0; tap < TAPS; tap++) begin
      parts_low[tap]  <= signed'({1'b0, row[13*tap +: HALF_W]})
                       * signed'(taps[PIXEL_W*tap +: PIXEL_W]);
      parts_high[tap] <= signed'(row[13*tap + HALF_W +: COEF_W - HALF_W])
                       * signed'(taps[PIXEL_W*tap +: PIXEL_W]);
    end
  end

  // STAGE 2 SUMS OF PARTIAL PRODUCTS
  always_comb begin
    sum_low_next  = '0;
    sum_high_next = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      sum_low_next  = sum_low_next + PART_SUM_W'(parts_low[tap]);
      sum_high_next = sum_high_next + PART_SUM_W'(parts_high[tap]);
    end
  end

  always_ff @(posedge core_clk) begin
    sum_low  <= sum_low_next;
    sum_high <= sum_high_next;
  end

  // STAGE 3 SUM AND ROUNDING
  assign total = (SUM_W'(sum_high) <<< HALF_W) + SUM_W'(sum_low) + SUM_W'(32);

  always_ff @(posedge core_clk) begin
    rounded <= ROUND_W'(total >>> 6);
  end

  // STAGE 4 SATURATION
  assign rounded_top = rounded[ROUND_W-1:OUT_W-1];

  always_comb begin
    if ((&rounded_top) || !(|rounded_top)) begin
      saturated = rounded[OUT_W-1:0];
    end else if (rounded[ROUND_W-1]) begin
      saturated = {1'b1, {(OUT_W-1){1'b0}}};
    end else begin
      saturated = {1'b0, {(OUT_W-1){1'b1}}};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
      round_valid   <= 1'b0;
      px_valid      <= 1'b0;
      px_data       <= '0;
    end else begin
      product_valid <= operand_valid;
      sum_valid     <= product_valid;
      round_valid   <= sum_valid;
      px_valid      <= round_valid;
      px_data       <= round_valid ? saturated : '0;
    end
  end

endmodule
