// Read-modify-write of one shadow bank for LMS updates and register accesses.
module lms_slice
  import xtc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // LMS OPERATION FROM THE ENGINE
  input  logic                   lms_push,         // loads the operation buffer, which must be free
  input  logic                   lms_pending,      // registered, high in every cycle of lms_push
  input  logic [BANK_ADDR_W-1:0] lms_row,
  input  logic [2*HALF*(COEF_W+1)-1:0] lms_q,     // neighbor steps, lowest k in the low bits
  output logic                   lms_release,      // the buffer is free again

  // REGISTER OPERATION
  input  logic                   reg_req,          // level, inputs held until reg_done
  input  logic                   reg_we,
  input  logic [BANK_ADDR_W-1:0] reg_row,
  input  logic [3:0]             reg_tap,          // below TAPS
  input  logic [COEF_W-1:0]      reg_wdata,
  output logic                   reg_done,
  output logic [COEF_W:0]        reg_rdata,        // coefficient and its stored parity

  // CONDITIONS
  input  logic                   hold,             // no register operation starts
  input  bank_state_t            state,
  input  logic                   copy_wr_next,     // the copy owns the shadow port in the next cycle

  // SHADOW PORT
  output logic                   sh_rd_next,
  output logic                   sh_wr_next,
  output logic [BANK_ADDR_W-1:0] sh_row_next,
  output logic [ROW_BITS-1:0]    result,           // new row, written in the cycle after it is formed
  input  logic [ROW_BITS-1:0]    sh_rdata,

  // STATUS AND EVENTS
  output logic                   busy,
  output logic                   shadow_write,     // the shadow is written in this cycle
  output logic                   ev_applied
);

  localparam int STEP_Q_W = COEF_W + 1;

  typedef enum logic [1:0] {
    OP_LMS      = 2'd0,
    OP_REG_WR   = 2'd1,
    OP_REG_RD   = 2'd2
  } op_kind_t;

  logic                   lms_wait;         // buffered, not yet started
  logic                   lms_held;         // buffer in use until the new row is formed
  logic [BANK_ADDR_W-1:0] lms_buf_row;
  logic [STEP_Q_W-1:0]    lms_step [2*HALF];
  logic [2*HALF-1:0]      lms_zero;
  logic [2*HALF-1:0]      lms_negative;

  logic                   reg_taken;
  logic [COEF_W:0]        reg_word;         // word and parity of the register operation
  logic [3:0]             reg_word_tap;
  logic                   reg_ok;
  logic                   port_free;
  logic                   take_reg;
  logic                   take_lms;
  logic [BANK_ADDR_W-1:0] take_row;

  logic                   s0_valid;
  op_kind_t               s0_kind;
  logic [BANK_ADDR_W-1:0] s0_row;
  logic                   s0_forward;
  logic                   s1_valid;
  op_kind_t               s1_kind;
  logic [BANK_ADDR_W-1:0] s1_row;
  logic                   s1_forward;
  logic                   s1_writes;

  logic [ROW_BITS-1:0]    row_in;
  logic [ROW_BITS-1:0]    lms_row_new;
  logic [ROW_BITS-1:0]    reg_row_new;
  logic [COEF_W:0]        read_word;

  logic                   slice_clk;

  // CLOCK GATE
  // One gate serves the step buffer, the register word and the result. Its enable terms are
  // registers. The result register closes the slice's loop through the bank, so the gate opens on
  // s1_valid, known a cycle ahead, and not on the write decoded from it.
  clock_gate u_gate_slice (
    .clk         (clk),
    .enable      (lms_pending || reg_req || s1_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  // OPERATION BUFFER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lms_wait <= 1'b0;
      lms_held <= 1'b0;
    end else begin
      if (lms_push) begin
        lms_wait <= 1'b1;
        lms_held <= 1'b1;
      end else begin
        if (take_lms) begin
          lms_wait <= 1'b0;
        end
        if (s1_valid && (s1_kind == OP_LMS)) begin
          lms_held <= 1'b0;
        end
      end
    end
  end

  // The negated step and its sign are kept ready, to keep them out of the loop below.
  always_ff @(posedge slice_clk) begin
    if (!rst_n) begin
      lms_buf_row <= '0;
    end else if (lms_push) begin
      lms_buf_row <= lms_row;
    end
  end

  always_ff @(posedge slice_clk) begin
    if (lms_push) begin
      for (int neighbor = 0; neighbor < 2 * HALF; neighbor++) begin
        lms_step[neighbor]     <= lms_q[STEP_Q_W*neighbor +: STEP_Q_W];
        lms_zero[neighbor]     <= (lms_q[STEP_Q_W*neighbor +: STEP_Q_W] == '0);
        lms_negative[neighbor] <= lms_q[STEP_Q_W*neighbor + STEP_Q_W - 1];
      end
    end
  end

  // START
  // One read may follow another at once. A third waits for the first write, because the single-port
  // bank takes no read in a write cycle. The register port wins a tie.
  assign port_free = !(s1_valid && s1_writes) && !copy_wr_next;
  assign reg_ok    = reg_req && !reg_taken && !hold
                     && (reg_we ? ((state == BANK_EQUAL) || (state == BANK_NEWER))
                                : (state != BANK_RESTORE));
  assign take_reg  = port_free && reg_ok;
  assign take_lms  = port_free && !take_reg && lms_wait;
  assign take_row  = take_reg ? reg_row : lms_buf_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_taken <= 1'b0;
    end else if (take_reg) begin
      reg_taken <= 1'b1;
    end else if (!reg_req) begin
      reg_taken <= 1'b0;
    end
  end

  // The register operation's word and tap are taken into the slice with the operation, so that
  // the wires from the register file end on registers. The inputs are held until reg_done.
  always_ff @(posedge slice_clk) begin
    if (take_reg) begin
      reg_word     <= {^reg_wdata, reg_wdata};
      reg_word_tap <= reg_tap;
    end
  end

  // PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid   <= 1'b0;
      s0_kind    <= OP_LMS;
      s0_row     <= '0;
      s0_forward <= 1'b0;
      s1_valid   <= 1'b0;
      s1_kind    <= OP_LMS;
      s1_row     <= '0;
      s1_forward <= 1'b0;
    end else begin
      s0_valid   <= take_reg || take_lms;
      s0_kind    <= take_reg ? (reg_we ? OP_REG_WR : OP_REG_RD) : OP_LMS;
      s0_forward <= s0_valid && (s0_kind != OP_REG_RD) && (s0_row == take_row);
      if (take_reg || take_lms) begin
        s0_row <= take_row;
      end
      s1_valid   <= s0_valid;
      s1_kind    <= s0_kind;
      s1_row     <= s0_row;
      s1_forward <= s0_forward;
    end
  end

  assign s1_writes = (s1_kind != OP_REG_RD);

  // SHADOW REQUESTS
  assign sh_rd_next  = take_reg || take_lms;
  assign sh_wr_next  = s1_valid && s1_writes;
  assign sh_row_next = sh_wr_next ? s1_row : take_row;

  // NEW ROW
  // The loop from the bank output through the forward mux, subtraction and saturation ends in result.
  assign row_in = s1_forward ? result : sh_rdata;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic signed [COEF_W-1:0]   coef;
    logic                       parity;
    logic [COEF_W-1:0]          lms_coef;
    logic                       lms_parity;

    assign coef   = row_in[13*tap +: COEF_W];
    assign parity = row_in[13*tap + COEF_W];

    if (tap == HALF) begin : g_center
      assign lms_coef   = coef;
      assign lms_parity = parity;
    end else begin : g_neighbor
      localparam int NEIGHBOR = (tap < HALF) ? tap : tap - 1;

      logic [COEF_W+1:0] sum;
      logic              overflow;
      logic              unchanged;

      // c - q saturates to the coefficient itself only at the end of the range it moves toward.
      assign sum       = {{2{coef[COEF_W-1]}}, coef} - {lms_step[NEIGHBOR][STEP_Q_W-1], lms_step[NEIGHBOR]};
      assign overflow  = (sum[COEF_W+1:COEF_W-1] != 3'b000) && (sum[COEF_W+1:COEF_W-1] != 3'b111);
      assign unchanged = lms_zero[NEIGHBOR]
                         || (lms_negative[NEIGHBOR] && (coef == 12'h7FF))
                         || (!lms_negative[NEIGHBOR] && (coef == 12'h800));

      always_comb begin
        if (!overflow) begin
          lms_coef = sum[COEF_W-1:0];
        end else if (sum[COEF_W+1]) begin
          lms_coef = 12'h800;
        end else begin
          lms_coef = 12'h7FF;
        end
      end

      // Both saturation values have an odd number of ones.
      assign lms_parity = unchanged ? parity : (overflow || (^sum[COEF_W-1:0]));
    end

    assign lms_row_new[13*tap +: 13] = {lms_parity, lms_coef};
    assign reg_row_new[13*tap +: 13] = (reg_word_tap == 4'(tap)) ? reg_word : row_in[13*tap +: 13];
  end

  always_comb begin
    read_word = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      if (reg_word_tap == 4'(tap)) begin
        read_word = row_in[13*tap +: 13];
      end
    end
  end

  always_ff @(posedge slice_clk) begin
    if (s1_valid && s1_writes) begin
      result <= (s1_kind == OP_LMS) ? lms_row_new : reg_row_new;
    end
  end

  // DONE AND EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_done     <= 1'b0;
      shadow_write <= 1'b0;
      ev_applied   <= 1'b0;
    end else begin
      reg_done     <= s1_valid && (s1_kind != OP_LMS);
      shadow_write <= s1_valid && s1_writes;
      ev_applied   <= s1_valid && (s1_kind == OP_LMS);
    end
  end

  always_ff @(posedge slice_clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (s1_valid && (s1_kind == OP_REG_RD)) begin
      reg_rdata <= read_word;
    end else if (s1_valid) begin
      reg_rdata <= '0;
    end
  end

  assign lms_release = ev_applied;
  assign busy        = lms_held || s0_valid || s1_valid;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lms_push |-> !lms_held);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lms_push |-> lms_pending);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   take_lms |-> ((state == BANK_EQUAL) || (state == BANK_NEWER)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(sh_rd_next && sh_wr_next));

endmodule
