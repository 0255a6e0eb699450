// Offer queues, step products with dithered rounding, and issue of LMS updates to the slices.
module lms_engine
  import xtc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // OFFERS FROM THE PARTITIONS
  input  logic [GROUPS-1:0]                 upd_valid,
  input  logic [GROUPS*4-1:0]               upd_beam,
  input  logic [GROUPS*4-1:0]               upd_zone,
  input  logic [GROUPS*ERR_W-1:0]           upd_err,
  input  logic [GROUPS*2*HALO_BITS-1:0]     upd_x,

  // CONTROL
  input  logic [STEP_W-1:0]                 step_shift,
  input  bank_state_t                       state,
  input  logic                              hold,            // a frame-start pass waits

  // SLICES
  output logic [GROUPS-1:0]                 lms_push,
  output logic [BANK_ADDR_W-1:0]            lms_row,
  output logic [2*HALF*(COEF_W+1)-1:0]      lms_q,
  input  logic [GROUPS-1:0]                 lms_release,

  // EVENTS
  output logic [GROUPS-1:0]                 ev_drop_full,
  output logic                              ev_drop_state
);

  localparam int NEIGHBORS = 2 * HALF;
  localparam int X_BITS    = NEIGHBORS * PIXEL_W;
  localparam int E_LOW     = ERR_W / 2;              // e = e_high * 2^11 + e_low
  localparam int PART_IN_W = E_LOW + 1;              // each half of e as a signed operand
  localparam int DIGITS    = PIXEL_W / 2;            // radix-4 digits of x
  localparam int HALF_D    = DIGITS / 2;
  localparam int DIGIT_B   = 3;                      // negative, one, two
  localparam int PART_W    = PART_IN_W + 2 * HALF_D + 1;   // a sum of four digit rows
  localparam int PROD_W    = ERR_W + PIXEL_W;        // 38
  localparam int WIDE_W    = STEP_MAX + 2;           // a product sign-extended past the largest shift
  localparam int ROUND_W   = STEP_MAX;               // r = D mod 2^s never reaches bit 40
  localparam int STEP_Q_W  = COEF_W + 1;
  localparam int TAKE_GAP  = 4;

  // QUEUES
  logic [1:0]             count   [GROUPS];
  logic [BANK_ADDR_W-1:0] q_row   [GROUPS][2];
  logic [ERR_W-1:0]       q_err   [GROUPS][2];
  logic [X_BITS-1:0]      q_x     [GROUPS][2];
  logic [GROUPS-1:0]      nonempty;
  logic [GROUPS-1:0]      pop;
  logic [GROUPS-1:0]      drop_full;

  // TAKE
  logic [1:0]             gap;
  logic [1:0]             last;
  logic                   take;
  logic [1:0]             take_group;
  logic                   blocked;          // issue was occupied and did not leave in the last cycle

  // STAGE 1, PARTIAL PRODUCTS
  logic                   s1_valid;
  logic [1:0]             s1_pair;
  logic [BANK_ADDR_W-1:0] s1_row;
  logic [ERR_W-1:0]       s1_err;
  logic [DIGIT_B*DIGITS-1:0] s1_digits [NEIGHBORS];
  logic [STEP_W-1:0]      s1_shift;
  logic [DIGIT_B*DIGITS-1:0] take_digits [NEIGHBORS];
  logic [PART_W-1:0]      s1_ll [NEIGHBORS];
  logic [PART_W-1:0]      s1_lh [NEIGHBORS];
  logic [PART_W-1:0]      s1_hl [NEIGHBORS];
  logic [PART_W-1:0]      s1_hh [NEIGHBORS];

  // STAGE 2, PRODUCT
  logic                   s2_valid;
  logic [1:0]             s2_pair;
  logic [BANK_ADDR_W-1:0] s2_row;
  logic [STEP_W-1:0]      s2_shift;
  logic [PART_W-1:0]      s2_ll [NEIGHBORS];
  logic [PART_W-1:0]      s2_lh [NEIGHBORS];
  logic [PART_W-1:0]      s2_hl [NEIGHBORS];
  logic [PART_W-1:0]      s2_hh [NEIGHBORS];
  logic [PROD_W-1:0]      s2_product [NEIGHBORS];

  // STAGE 3, SHIFT
  logic                   s3_valid;
  logic [1:0]             s3_pair;
  logic [BANK_ADDR_W-1:0] s3_row;
  logic [STEP_W-1:0]      s3_shift;
  logic [PROD_W-1:0]      s3_product  [NEIGHBORS];
  logic [ROUND_W-1:0]     s3_mask;
  logic [STEP_Q_W-1:0]    s3_quotient [NEIGHBORS];
  logic [ROUND_W-1:0]     s3_rest     [NEIGHBORS];
  logic [NEIGHBORS-1:0]   s3_fits;          // the shifted product fits in 13 bits
  logic [NEIGHBORS-1:0]   s3_negative;
  logic [WIDE_W-1:0]      s3_high_mask;     // bits from s + 12 up

  // STAGE 4, DITHER
  logic                   s4_valid;
  logic [1:0]             s4_pair;
  logic [BANK_ADDR_W-1:0] s4_row;
  logic [ROUND_W-1:0]     s4_mask;
  logic [STEP_Q_W-1:0]    s4_quotient [NEIGHBORS];
  logic [ROUND_W-1:0]     s4_rest     [NEIGHBORS];
  logic [NEIGHBORS-1:0]   s4_fits;
  logic [NEIGHBORS-1:0]   s4_negative;
  logic [ROUND_W-1:0]     s4_dither;
  logic [ROUND_W-1:0]     s4_round;
  logic [STEP_Q_W-1:0]    s4_step [NEIGHBORS];
  logic                   s4_move;

  // ISSUE
  logic                   issue_valid;
  logic [1:0]             issue_pair;
  logic                   stale;
  logic                   issue_drop;
  logic                   issue_push;
  logic                   issue_leave;
  logic [GROUPS-1:0]      credit;
  logic [DITHER_W-1:0]    dither      [GROUPS];
  logic [DITHER_W-1:0]    dither_next [GROUPS];

  // OFFER QUEUES
  // An offer that meets a full queue is dropped, unless the same cycle takes from that queue.
  for (genvar group = 0; group < GROUPS; group++) begin : g_queue
    logic [BANK_ADDR_W-1:0] in_row;
    logic                   push;

    assign in_row           = {upd_zone[4*group +: 4], upd_beam[4*group +: 4]};
    assign nonempty[group]  = (count[group] != 2'd0);
    assign pop[group]       = take && (take_group == 2'(group));
    assign drop_full[group] = upd_valid[group] && (count[group] == 2'd2) && !pop[group];
    assign push             = upd_valid[group] && !drop_full[group];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[group] <= 2'd0;
      end else begin
        count[group] <= count[group] + 2'(push) - 2'(pop[group]);
      end
    end

    always_ff @(posedge clk) begin
      if (pop[group]) begin
        q_row[group][0] <= q_row[group][1];
        q_err[group][0] <= q_err[group][1];
        q_x[group][0]   <= q_x[group][1];
      end
      if (push && ((count[group] == 2'd0) || ((count[group] == 2'd1) && pop[group]))) begin
        q_row[group][0] <= in_row;
        q_err[group][0] <= upd_err[ERR_W*group +: ERR_W];
        q_x[group][0]   <= upd_x[X_BITS*group +: X_BITS];
      end
      if (push && (((count[group] == 2'd1) && !pop[group]) || (count[group] == 2'd2))) begin
        q_row[group][1] <= in_row;
        q_err[group][1] <= upd_err[ERR_W*group +: ERR_W];
        q_x[group][1]   <= upd_x[X_BITS*group +: X_BITS];
      end
    end
  end

  // ROUND ROBIN
  always_comb begin
    take_group = last;
    for (int step = GROUPS; step >= 1; step--) begin
      if (nonempty[2'(last + 2'(step))]) begin
        take_group = 2'(last + 2'(step));
      end
    end
  end

  // Stages 1 to 3 never wait. Only stage 4 waits for issue, and no take follows a cycle in which
  // either of them waited, so two updates never meet in stage 4.
  assign take = (gap == 2'd0) && !blocked && (|nonempty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap     <= 2'd0;
      last    <= 2'(GROUPS - 1);
      blocked <= 1'b0;
    end else begin
      blocked <= (issue_valid && !issue_leave) || (s4_valid && !s4_move);
      if (take) begin
        gap  <= 2'(TAKE_GAP - 1);
        last <= take_group;
      end else if (gap != 2'd0) begin
        gap  <= gap - 2'd1;
      end
    end
  end

  // STAGE 1
  // x is recoded into radix-4 digits as it is taken, and each product is summed in four parts (the
  // halves of e by the halves of the digits), so that stage 1 holds only short digit rows.
  function automatic logic [DIGIT_B-1:0] booth_digit(input logic [2:0] bits);
    logic negative;
    logic one;
    logic two;
    negative = bits[2];
    one      = bits[1] ^ bits[0];
    two      = (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]);
    return {negative, one, two};
  endfunction

  function automatic logic [PART_W-1:0] digit_sum(input logic [DIGIT_B*HALF_D-1:0] digits,
                                                  input logic [PART_IN_W-1:0] operand);
    logic signed [PART_IN_W:0] magnitude;
    logic signed [PART_IN_W:0] row;
    logic signed [PART_W-1:0]  sum;
    logic [PART_W-1:0]         carry_in;
    sum      = '0;
    carry_in = '0;
    for (int digit = 0; digit < HALF_D; digit++) begin
      logic negative;
      logic one;
      logic two;
      {negative, one, two} = digits[DIGIT_B*digit +: DIGIT_B];
      if (one) begin
        magnitude = {operand[PART_IN_W-1], operand};
      end else if (two) begin
        magnitude = {operand, 1'b0};
      end else begin
        magnitude = '0;
      end
      row = negative ? ~magnitude : magnitude;
      sum = sum + (PART_W'(row) <<< (2 * digit));
      carry_in[2*digit] = negative;
    end
    return sum + carry_in;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= take;
    end
  end

  for (genvar neighbor = 0; neighbor < NEIGHBORS; neighbor++) begin : g_recode
    logic [PIXEL_W:0] x_padded;

    assign x_padded = {q_x[take_group][0][PIXEL_W*neighbor +: PIXEL_W], 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
      assign take_digits[neighbor][DIGIT_B*digit +: DIGIT_B] = booth_digit(x_padded[2*digit +: 3]);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      s1_pair   <= take_group;
      s1_row    <= q_row[take_group][0];
      s1_err    <= q_err[take_group][0];
      s1_digits <= take_digits;
      s1_shift  <= step_shift;
    end
  end

  for (genvar neighbor = 0; neighbor < NEIGHBORS; neighbor++) begin : g_part
    logic [PART_IN_W-1:0]      e_high;
    logic [PART_IN_W-1:0]      e_low;
    logic [DIGIT_B*HALF_D-1:0] d_low;
    logic [DIGIT_B*HALF_D-1:0] d_high;

    assign e_high = {s1_err[ERR_W-1], s1_err[ERR_W-1:E_LOW]};
    assign e_low  = {1'b0, s1_err[E_LOW-1:0]};
    assign d_low  = s1_digits[neighbor][0 +: DIGIT_B*HALF_D];
    assign d_high = s1_digits[neighbor][DIGIT_B*HALF_D +: DIGIT_B*HALF_D];

    assign s1_ll[neighbor] = digit_sum(d_low, e_low);
    assign s1_lh[neighbor] = digit_sum(d_low, e_high);
    assign s1_hl[neighbor] = digit_sum(d_high, e_low);
    assign s1_hh[neighbor] = digit_sum(d_high, e_high);
  end

  // STAGE 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_pair  <= s1_pair;
    s2_row   <= s1_row;
    s2_shift <= s1_shift;
    s2_ll    <= s1_ll;
    s2_lh    <= s1_lh;
    s2_hl    <= s1_hl;
    s2_hh    <= s1_hh;
  end

  // p = LL + LH * 2^11 + HL * 2^8 + HH * 2^19
  for (genvar neighbor = 0; neighbor < NEIGHBORS; neighbor++) begin : g_product
    logic signed [PART_W-1:0] low_low;
    logic signed [PART_W-1:0] low_high;
    logic signed [PART_W-1:0] high_low;
    logic signed [PART_W-1:0] high_high;

    assign low_low   = s2_ll[neighbor];
    assign low_high  = s2_lh[neighbor];
    assign high_low  = s2_hl[neighbor];
    assign high_high = s2_hh[neighbor];

    assign s2_product[neighbor] = PROD_W'(low_low)
                                  + (PROD_W'(low_high) << E_LOW)
                                  + (PROD_W'(high_low) << (2 * HALF_D))
                                  + (PROD_W'(high_high) << (E_LOW + 2 * HALF_D));
  end

  // STAGE 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_pair    <= s2_pair;
    s3_row     <= s2_row;
    s3_shift   <= s2_shift;
    s3_product <= s2_product;
  end

  // With p = P * 2^s + L and 0 <= L < 2^s, (p + r) >>> s = P + carry(L + r), so the dither enters
  // only in stage 4. The bits of L from s up are set, so that carry leaves the top of the sum.
  for (genvar index = 0; index < ROUND_W; index++) begin : g_mask
    assign s3_mask[index] = (STEP_W'(index) < s3_shift);
  end

  // The fit test looks at the product bits from s + 12 up, beside the shifter rather than after it.
  for (genvar index = 0; index < WIDE_W; index++) begin : g_high_mask
    if (index < STEP_Q_W - 1) begin : g_below
      assign s3_high_mask[index] = 1'b0;
    end else begin : g_above
      assign s3_high_mask[index] = (STEP_W'(index - (STEP_Q_W - 1)) >= s3_shift);
    end
  end

  for (genvar neighbor = 0; neighbor < NEIGHBORS; neighbor++) begin : g_shift
    logic signed [PROD_W-1:0] product;
    logic signed [WIDE_W-1:0] wide;
    logic [WIDE_W-1:0]        differ;

    assign product = s3_product[neighbor];
    assign wide    = WIDE_W'(product);
    assign differ  = wide ^ {WIDE_W{wide[WIDE_W-1]}};

    assign s3_fits[neighbor]     = !(|(differ & s3_high_mask));
    assign s3_negative[neighbor] = wide[WIDE_W-1];
    assign s3_quotient[neighbor] = STEP_Q_W'(wide >>> s3_shift);
    assign s3_rest[neighbor]     = wide[ROUND_W-1:0] | ~s3_mask;
  end

  // STAGE 4
  // An update of the partition whose update leaves issue in this cycle waits one cycle, so that it
  // reads the dither already advanced.
  assign s4_move = !s4_valid || !issue_valid || (issue_leave && !(issue_push && (issue_pair == s4_pair)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else if (s4_move) begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_move) begin
      s4_pair     <= s3_pair;
      s4_row      <= s3_row;
      s4_mask     <= s3_mask;
      s4_quotient <= s3_quotient;
      s4_rest     <= s3_rest;
      s4_fits     <= s3_fits;
      s4_negative <= s3_negative;
    end
  end

  assign s4_dither = dither[s4_pair][ROUND_W-1:0];
  assign s4_round  = s4_dither & s4_mask;

  for (genvar neighbor = 0; neighbor < NEIGHBORS; neighbor++) begin : g_step
    logic [ROUND_W:0] sum;

    assign sum = {1'b0, s4_rest[neighbor]} + {1'b0, s4_round};

    always_comb begin
      if (!s4_fits[neighbor]) begin
        s4_step[neighbor] = s4_negative[neighbor] ? {1'b1, {(STEP_Q_W-1){1'b0}}} : {1'b0, {(STEP_Q_W-1){1'b1}}};
      end else if (s4_quotient[neighbor] == {1'b0, {(STEP_Q_W-1){1'b1}}}) begin
        s4_step[neighbor] = s4_quotient[neighbor];
      end else begin
        s4_step[neighbor] = s4_quotient[neighbor] + STEP_Q_W'(sum[ROUND_W]);
      end
    end
  end

  // ISSUE
  // Taking an update means leaving issue. One taken in OLDER or RESTORE is dropped. Any other waits
  // for its slice to be free and for no frame-start pass to be waiting.
  assign stale       = (state == BANK_OLDER) || (state == BANK_RESTORE);
  assign issue_drop  = issue_valid && stale;
  assign issue_push  = issue_valid && !stale && !hold && credit[issue_pair];
  assign issue_leave = issue_drop || issue_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (!issue_valid || issue_leave) begin
      issue_valid <= s4_valid && s4_move;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid && s4_move) begin
      issue_pair <= s4_pair;
      lms_row    <= s4_row;
      for (int neighbor = 0; neighbor < NEIGHBORS; neighbor++) begin
        lms_q[STEP_Q_W*neighbor +: STEP_Q_W] <= s4_step[neighbor];
      end
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_issue
    assign lms_push[group]    = issue_push && (issue_pair == 2'(group));
    assign dither_next[group] = {dither[group][DITHER_W-2:0], dither[group][DITHER_W-1] ^ dither[group][2]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[group] <= 1'b1;
      end else if (lms_push[group]) begin
        credit[group] <= 1'b0;
      end else if (lms_release[group]) begin
        credit[group] <= 1'b1;
      end
    end

    // D advances once for each update that is written, which is each one pushed to a slice.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dither[group] <= DITHER_W'(1);
      end else if (lms_push[group]) begin
        dither[group] <= dither_next[group];
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_drop_full  <= '0;
      ev_drop_state <= 1'b0;
    end else begin
      ev_drop_full  <= drop_full;
      ev_drop_state <= issue_drop;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) (|lms_push) |-> (!stale && !hold));
  assert property (@(posedge clk) disable iff (!rst_n) (s4_valid && !s4_move) |-> !s3_valid);

endmodule
