// Set register, halo and the shifting pixel window of the unmixer.
module window
  import xtc_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        set_clk,     // core_clk while set_start or reset

  // PASS CONTROL
  input  logic                        set_start,
  input  logic                        set_pop,
  input  logic [PIXEL_W*BEAMS-1:0]    head_pixels,

  // HALO
  input  logic [HALO_BITS-1:0]        halo_w_in,
  input  logic [HALO_BITS-1:0]        halo_e_in,
  output logic [HALO_BITS-1:0]        halo_w_out,
  output logic [HALO_BITS-1:0]        halo_e_out,

  // OPERANDS
  output logic [PIXEL_W*TAPS-1:0]     taps,        // x[b-H] in the low bits
  output logic                        operand_valid,
  output logic [3:0]                  operand_beam
);

  localparam int SPAN = BEAMS + 2 * HALF;

  logic [PIXEL_W*BEAMS-1:0] set_pixels;
  logic [PIXEL_W*SPAN-1:0]  pixels;
  logic                     start_delayed;
  logic                     live_delayed;
  logic                     pass_active;
  logic                     pass_live;

  // SET REGISTER
  always_ff @(posedge set_clk) begin
    if (!core_rst_n) begin
      set_pixels <= '0;
    end else if (set_start) begin
      set_pixels <= set_pop ? head_pixels : '0;
    end
  end

  assign halo_w_out = set_pixels[0 +: HALO_BITS];
  assign halo_e_out = set_pixels[PIXEL_W*(BEAMS-HALF) +: HALO_BITS];

  // WINDOW
  always_ff @(posedge core_clk) begin
    if (start_delayed) begin
      pixels <= {halo_e_in, set_pixels, halo_w_in};
    end else begin
      pixels <= {{PIXEL_W{1'b0}}, pixels[PIXEL_W*SPAN-1:PIXEL_W]};
    end
  end

  assign taps = pixels[PIXEL_W*TAPS-1:0];

  // BEAM SEQUENCE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start_delayed <= 1'b0;
      live_delayed  <= 1'b0;
      pass_active   <= 1'b0;
      pass_live     <= 1'b0;
      operand_beam  <= 4'd0;
    end else begin
      start_delayed <= set_start;
      live_delayed  <= set_start && set_pop;
      if (start_delayed) begin
        pass_active  <= 1'b1;
        pass_live    <= live_delayed;
        operand_beam <= 4'd0;
      end else if (pass_active) begin
        operand_beam <= operand_beam + 4'd1;
        if (operand_beam == 4'(BEAMS - 1)) begin
          pass_active <= 1'b0;
        end
      end
    end
  end

  assign operand_valid = pass_active && pass_live;

  // CHECKS
  // Passes start at least BEAMS cycles apart.
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
                   !(set_start && (start_delayed || (pass_active && operand_beam < 4'(BEAMS - 2)))));

endmodule
