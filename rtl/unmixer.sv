// Banded unmixer: TAPS products per beam in carry-save form, a shared adder tree, rounding and saturation.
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
  output logic                     sts_parity,
  input  logic                     scan_en
);

  localparam int SUM_W   = COEF_W + PIXEL_W + $clog2(TAPS);
  localparam int ROUND_W = SUM_W - 6;
  localparam int DIGITS  = COEF_W / 2;                 // radix-4 digits of c
  localparam int DIGIT_W = PIXEL_W + 1;                // x times a digit
  localparam int WORDS   = TAPS * (DIGITS + 1) + 1;    // digit rows, last negations, constant
  localparam int LEVELS  = levels_to_two(WORDS);
  localparam int SPLIT   = LEVELS - 5;                 // adder levels before the stage 1 registers

  typedef logic [SUM_W-1:0] word_t;

  // Each three-input adder level turns n words into n - n/3.
  function automatic int words_after(int levels);
    int count;
    count = WORDS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_to_two(int count);
    int levels;
    levels = 0;
    for (int remaining = count; remaining > 2; remaining = remaining - remaining / 3) begin
      levels++;
    end
    return levels;
  endfunction

  // Digit rows are kept as unsigned words with the sign bit inverted, so that none needs sign
  // extension. The constant takes back the 2^16 that this adds per row, and holds the rounding 32.
  function automatic word_t bias();
    word_t value;
    value = SUM_W'(32);
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        value = value - (SUM_W'(1) << (DIGIT_W - 1 + 2 * digit));
      end
    end
    return value;
  endfunction

  localparam int STAGE1_WORDS = words_after(SPLIT);

  logic [ROW_BITS-1:0]          row;
  logic [TAPS-1:0]              odd_parity;

  word_t                        rows [WORDS];
  word_t                        partial [STAGE1_WORDS];  // stage 1
  word_t                        sum_word;                // stage 2
  word_t                        carry_word;
  logic signed [SUM_W-1:0]      total;
  logic signed [ROUND_W-1:0]    rounded;                 // stage 3
  logic [ROUND_W-OUT_W:0]       rounded_top;
  logic [OUT_W-1:0]             saturated;
  logic                         product_valid;
  logic                         sum_valid;
  logic                         round_valid;
  logic                         output_clk;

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

  // DIGIT ROWS
  // Radix-4 digits of c select 0, x or 2x, inverted when negative. The +1 of a negative row sits in
  // the two free bits below the next row of the tap, and that of the last row in a word of its own.
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic [COEF_W:0]           c_padded;
    logic signed [PIXEL_W-1:0] x;
    logic [DIGITS-1:0]         negative;

    assign c_padded = {row[13*tap +: COEF_W], 1'b0};
    assign x        = taps[PIXEL_W*tap +: PIXEL_W];

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic [2:0]         bits;
      logic               one;
      logic               two;
      logic [DIGIT_W-1:0] magnitude;
      logic [DIGIT_W-1:0] product;

      assign bits            = c_padded[2*digit +: 3];
      assign one             = bits[1] ^ bits[0];
      assign two             = (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]);
      assign negative[digit] = bits[2];
      assign magnitude       = one ? {x[PIXEL_W-1], x} : (two ? {x, 1'b0} : '0);
      assign product         = negative[digit] ? ~magnitude : magnitude;

      if (digit == 0) begin : g_first
        assign rows[(DIGITS+1)*tap] = SUM_W'({~product[DIGIT_W-1], product[DIGIT_W-2:0]});
      end else begin : g_next
        assign rows[(DIGITS+1)*tap + digit] =
          SUM_W'({~product[DIGIT_W-1], product[DIGIT_W-2:0], 1'b0, negative[digit-1]}) << (2 * digit - 2);
      end
    end

    assign rows[(DIGITS+1)*tap + DIGITS] = SUM_W'(negative[DIGITS-1]) << (2 * DIGITS - 2);
  end

  assign rows[WORDS-1] = bias();

  // ADDER TREE
  // Levels of three-input adders, with their registers after level SPLIT and after the last level.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = words_after(level);

    word_t words [COUNT];

    if (level == 0) begin : g_rows
      assign words = rows;
    end else if (level == SPLIT + 1) begin : g_from_stage1
      localparam int TRIPLES = STAGE1_WORDS / 3;

      for (genvar index = 0; index < TRIPLES; index++) begin : g_add
        assign words[2*index]   = partial[3*index] ^ partial[3*index+1] ^ partial[3*index+2];
        assign words[2*index+1] = ((partial[3*index] & partial[3*index+1])
                                   | (partial[3*index] & partial[3*index+2])
                                   | (partial[3*index+1] & partial[3*index+2])) << 1;
      end
      for (genvar index = 3 * TRIPLES; index < STAGE1_WORDS; index++) begin : g_pass
        assign words[index - TRIPLES] = partial[index];
      end
    end else begin : g_add_level
      localparam int PREVIOUS = words_after(level - 1);
      localparam int TRIPLES  = PREVIOUS / 3;

      for (genvar index = 0; index < TRIPLES; index++) begin : g_add
        word_t first;
        word_t second;
        word_t third;

        assign first            = g_level[level-1].words[3*index];
        assign second           = g_level[level-1].words[3*index+1];
        assign third            = g_level[level-1].words[3*index+2];
        assign words[2*index]   = first ^ second ^ third;
        assign words[2*index+1] = ((first & second) | (first & third) | (second & third)) << 1;
      end
      for (genvar index = 3 * TRIPLES; index < PREVIOUS; index++) begin : g_pass
        assign words[index - TRIPLES] = g_level[level-1].words[index];
      end
    end
  end

  // STAGE 1 PARTIAL SUMS
  always_ff @(posedge core_clk) begin
    partial <= g_level[SPLIT].words;
  end

  // STAGE 2 SUM AND CARRY
  always_ff @(posedge core_clk) begin
    sum_word   <= g_level[LEVELS].words[0];
    carry_word <= g_level[LEVELS].words[1];
  end

  // STAGE 3 ADDITION AND ROUNDING
  assign total = sum_word + carry_word;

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
    end else begin
      product_valid <= operand_valid;
      sum_valid     <= product_valid;
      round_valid   <= sum_valid;
    end
  end

  // OUTPUT REGISTERS
  // These load zeros in the cycle after the last pixel of a pass, so their gate stays open for that
  // cycle as well.
  clock_gate u_gate_output (
    .clk         (core_clk),
    .enable      (round_valid || px_valid || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!core_rst_n) begin
      px_valid <= 1'b0;
      px_data  <= '0;
    end else begin
      px_valid <= round_valid;
      px_data  <= round_valid ? saturated : '0;
    end
  end

  // CHECKS
  // The closed output gate holds zeros between passes.
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !px_valid |-> px_data == '0);

endmodule
