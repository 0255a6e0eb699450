// Pin registers, role routing and row mux of one bank pair.
module bank_ctrl
  import xtc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // ACTIVE PORT, FROM FRAME CONTROL
  input  logic                   active_next,
  input  logic                   pass_rd_next,
  input  logic                   copy_rd_next,
  input  logic [BANK_ADDR_W-1:0] act_row_next,

  // REGISTER READ OF THE ACTIVE BANK
  input  logic                   reg_rd_req,      // level, lowered after reg_rd_done
  input  logic [BANK_ADDR_W-1:0] reg_row,
  input  logic [3:0]             reg_tap,
  output logic                   reg_rd_done,
  output logic [COEF_W:0]        reg_rd_data,     // coefficient and its stored parity

  // SHADOW PORT, FROM THE SLICE
  input  logic                   sh_rd_next,
  input  logic                   sh_wr_next,
  input  logic [BANK_ADDR_W-1:0] sh_row_next,
  input  logic [ROW_BITS-1:0]    sh_wdata,        // slice result register
  output logic [ROW_BITS-1:0]    sh_rdata,
  output logic                   copy_wr_next,    // the copy owns the shadow port in the next cycle

  // PARTITION ROW
  output logic [ROW_BITS-1:0]    row_data,

  // BANK A PINS
  output logic                   a_ce,
  output logic                   a_we,
  output logic [BANK_ADDR_W-1:0] a_addr,
  output logic [BANK_W-1:0]      a_wdata,
  input  logic [BANK_W-1:0]      a_rdata,

  // BANK B PINS
  output logic                   b_ce,
  output logic                   b_we,
  output logic [BANK_ADDR_W-1:0] b_addr,
  output logic [BANK_W-1:0]      b_wdata,
  input  logic [BANK_W-1:0]      b_rdata
);

  logic                   active;          // role of the pins in this cycle
  logic                   active_d1;
  logic                   active_d2;
  logic                   read_sel;        // bank that was active in the previous cycle

  logic                   reg_grant;
  logic                   reg_taken;
  logic                   reg_rd;
  logic                   reg_rd_d;
  logic [3:0]             reg_tap_q;

  logic                   act_ce_next;
  logic [BANK_ADDR_W-1:0] act_addr_next;
  logic [BANK_ADDR_W-1:0] act_addr;
  logic                   copy_rd;
  logic                   pass_rd;
  logic                   pass_rd_d;
  logic                   sh_ce_next;
  logic                   sh_we_next;
  logic [BANK_ADDR_W-1:0] sh_addr_next;
  logic                   copy_wdata;
  logic                   slice_write;

  logic [ROW_BITS-1:0]    act_rdata;
  logic [ROW_BITS-1:0]    wdata_row;
  logic [COEF_W:0]        tap_word;
  logic                   read_word_clk;
  logic                   unused_rdata;
  logic                   active_ce;       // ce of the bank in the active role
  logic                   shadow_ce;

  // ACTIVE PORT
  // Passes come first. A register read waits for a cycle without one, and frame control pauses
  // the copy while a register access is under way.
  assign reg_grant     = reg_rd_req && !reg_taken && !pass_rd_next;
  assign act_ce_next   = pass_rd_next || reg_grant || copy_rd_next;
  assign act_addr_next = reg_grant ? reg_row : act_row_next;

  // SHADOW PORT
  assign copy_wr_next = copy_rd;
  assign sh_ce_next   = sh_rd_next || sh_wr_next || copy_wr_next;
  assign sh_we_next   = sh_wr_next || copy_wr_next;
  assign sh_addr_next = copy_wr_next ? act_addr : sh_row_next;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_ce   <= 1'b0;
      a_we   <= 1'b0;
      a_addr <= '0;
      b_ce   <= 1'b0;
      b_we   <= 1'b0;
      b_addr <= '0;
    end else if (active_next) begin
      a_ce   <= sh_ce_next;
      a_we   <= sh_we_next;
      a_addr <= sh_addr_next;
      b_ce   <= act_ce_next;
      b_we   <= 1'b0;
      b_addr <= act_addr_next;
    end else begin
      a_ce   <= act_ce_next;
      a_we   <= 1'b0;
      a_addr <= act_addr_next;
      b_ce   <= sh_ce_next;
      b_we   <= sh_we_next;
      b_addr <= sh_addr_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      active_d1  <= 1'b0;
      active_d2  <= 1'b0;
      read_sel   <= 1'b0;
      act_addr   <= '0;
      copy_rd    <= 1'b0;
      pass_rd    <= 1'b0;
      pass_rd_d  <= 1'b0;
      copy_wdata <= 1'b0;
    end else begin
      active     <= active_next;
      active_d1  <= active;
      active_d2  <= active_d1;
      read_sel   <= active;
      act_addr   <= act_addr_next;
      copy_rd    <= copy_rd_next;
      pass_rd    <= pass_rd_next;
      pass_rd_d  <= pass_rd;
      copy_wdata <= copy_wr_next;
    end
  end

  // READ DATA
  // Read data are used only in the cycle after a read of that bank.
  assign act_rdata = read_sel ? b_rdata[ROW_BITS-1:0] : a_rdata[ROW_BITS-1:0];
  assign sh_rdata  = read_sel ? a_rdata[ROW_BITS-1:0] : b_rdata[ROW_BITS-1:0];
  assign row_data  = pass_rd_d ? act_rdata : '0;

  assign unused_rdata = ^{a_rdata[BANK_W-1:ROW_BITS], b_rdata[BANK_W-1:ROW_BITS]};

  // WRITE DATA
  // A copy writes the row that the active bank returns in the same cycle. Bits above the row stay zero.
  assign wdata_row = copy_wdata ? act_rdata : sh_wdata;
  assign a_wdata   = {{(BANK_W-ROW_BITS){1'b0}}, wdata_row};
  assign b_wdata   = {{(BANK_W-ROW_BITS){1'b0}}, wdata_row};

  // REGISTER READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_taken <= 1'b0;
      reg_rd    <= 1'b0;
      reg_rd_d  <= 1'b0;
      reg_tap_q <= '0;
    end else begin
      if (reg_grant) begin
        reg_taken <= 1'b1;
        reg_tap_q <= reg_tap;
      end else if (!reg_rd_req) begin
        reg_taken <= 1'b0;
      end
      reg_rd   <= reg_grant;
      reg_rd_d <= reg_rd;
    end
  end

  always_comb begin
    tap_word = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      if (reg_tap_q == 4'(tap)) begin
        tap_word = act_rdata[13*tap +: 13];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rd_done <= 1'b0;
    end else begin
      reg_rd_done <= reg_rd_d;
    end
  end

  // The word is taken from the bank's read data, so its gate opens on reg_rd_d, a register.
  clock_gate u_gate_read_word (
    .clk         (clk),
    .enable      (reg_rd_d || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_word_clk)
  );

  always_ff @(posedge read_word_clk) begin
    if (!rst_n) begin
      reg_rd_data <= '0;
    end else if (reg_rd_d) begin
      reg_rd_data <= tap_word;
    end
  end

  // CHECKS
  assign slice_write = (active ? a_we : b_we) && !copy_wdata;
  assign active_ce   = active ? b_ce : a_ce;
  assign shadow_ce   = active ? a_ce : b_ce;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(active ? b_we : a_we));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(sh_rd_next && sh_wr_next));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) copy_wr_next |-> !(sh_rd_next || sh_wr_next));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(reg_grant && copy_rd_next));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pass_rd_next && copy_rd_next));
  // Each bank's clock is gated by its ce, so read data are good only in the cycle after a read.
  // Every use of the active bank's data, and each slice read, follows a cycle with that bank's ce.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   (pass_rd_d || copy_wdata || reg_rd_d) |-> $past(active_ce));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(sh_rd_next, 2) |-> $past(shadow_ce));
  // The roles seen by the read of a read-modify-write still hold at its write, so none straddles a swap.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   slice_write |-> ((active == active_d1) && (active_d1 == active_d2)));

endmodule
