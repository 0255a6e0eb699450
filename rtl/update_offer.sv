// Picks one blanked beam per learning pass and offers its error and neighbors to the LMS engine.
module update_offer
  import xtc_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,

  // PASS
  input  logic                       set_start,
  input  logic                       set_pop,
  input  logic                       set_learn,
  input  logic [3:0]                 set_zone,
  input  logic [BEAMS-1:0]           set_blank,

  // UNMIXER
  input  logic [2*HALO_BITS-1:0]     neighbors,     // x[b-H] in the low bits, center left out
  input  logic                       operand_valid,
  input  logic [3:0]                 operand_beam,
  input  logic [OUT_W-1:0]           px_data,

  // OFFER
  output logic                       upd_valid,
  output logic [3:0]                 upd_beam,
  output logic [3:0]                 upd_zone,
  output logic [ERR_W-1:0]           upd_err,
  output logic [2*HALO_BITS-1:0]     upd_x
);

  localparam int UNMIX_STAGES = 4;

  logic                   learn_pass;       // cycle after set_start of a live learning pass
  logic [BEAMS-1:0]       blank;
  logic [3:0]             pass_zone;
  logic [3:0]             pointer;
  logic [BEAMS-1:0]       blank_above;
  logic [3:0]             first_above;
  logic [3:0]             first_any;
  logic [3:0]             chosen_beam;

  logic                   armed;
  logic [3:0]             armed_beam;
  logic                   slot;             // offers alternate between two slots
  logic                   armed_slot;
  logic [3:0]             slot_beam [2];
  logic [3:0]             slot_zone [2];
  logic [2*HALO_BITS-1:0] slot_x [2];
  logic                   operand_match;

  logic [UNMIX_STAGES:0]  match_delay;
  logic [UNMIX_STAGES:0]  slot_delay;
  logic [ERR_W-1:0]       error;

  // PASS CAPTURE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      learn_pass <= 1'b0;
    end else begin
      learn_pass <= set_start && set_pop && set_learn;
    end
  end

  always_ff @(posedge core_clk) begin
    if (set_start) begin
      blank     <= set_blank;
      pass_zone <= set_zone;
    end
  end

  // BEAM CHOICE
  // The first blanked beam above the pointer wins, else the first blanked beam from 0, so the last
  // beam offered is found again only when no other beam is blanked.
  always_comb begin
    for (int beam = 0; beam < BEAMS; beam++) begin
      blank_above[beam] = blank[beam] && (4'(beam) > pointer);
    end
  end

  always_comb begin
    first_above = 4'd0;
    first_any   = 4'd0;
    for (int beam = BEAMS - 1; beam >= 0; beam--) begin
      if (blank_above[beam]) begin
        first_above = 4'(beam);
      end
      if (blank[beam]) begin
        first_any = 4'(beam);
      end
    end
  end

  assign chosen_beam = (|blank_above) ? first_above : first_any;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pointer <= 4'd15;
      slot    <= 1'b0;
    end else if (learn_pass && (|blank)) begin
      pointer <= chosen_beam;
      slot    <= !slot;
    end
  end

  always_ff @(posedge core_clk) begin
    if (learn_pass && (|blank)) begin
      slot_beam[slot] <= chosen_beam;
      slot_zone[slot] <= pass_zone;
    end
  end

  // NEIGHBOR CAPTURE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (learn_pass && (|blank)) begin
      armed <= 1'b1;
    end else if (operand_match) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (learn_pass && (|blank)) begin
      armed_beam <= chosen_beam;
      armed_slot <= slot;
    end
  end

  assign operand_match = armed && operand_valid && (operand_beam == armed_beam);

  always_ff @(posedge core_clk) begin
    if (operand_match) begin
      slot_x[armed_slot] <= neighbors;
    end
  end

  // ERROR CAPTURE
  // The match travels beside the unmixer stages and meets the beam's pixel at px_data.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      match_delay <= '0;
    end else begin
      match_delay <= {match_delay[UNMIX_STAGES-1:0], operand_match};
    end
  end

  always_ff @(posedge core_clk) begin
    slot_delay <= {slot_delay[UNMIX_STAGES-1:0], armed_slot};
  end

  always_ff @(posedge core_clk) begin
    if (match_delay[UNMIX_STAGES-1]) begin
      error <= px_data;
    end
  end

  // OFFER
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      upd_valid <= 1'b0;
      upd_beam  <= '0;
      upd_zone  <= '0;
      upd_err   <= '0;
      upd_x     <= '0;
    end else if (match_delay[UNMIX_STAGES]) begin
      upd_valid <= 1'b1;
      upd_beam  <= slot_beam[slot_delay[UNMIX_STAGES]];
      upd_zone  <= slot_zone[slot_delay[UNMIX_STAGES]];
      upd_err   <= error;
      upd_x     <= slot_x[slot_delay[UNMIX_STAGES]];
    end else begin
      upd_valid <= 1'b0;
      upd_beam  <= '0;
      upd_zone  <= '0;
      upd_err   <= '0;
      upd_x     <= '0;
    end
  end

  // CHECKS
  // The beam of an offer reaches the operand registers before the next pass arms another.
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
                   !(learn_pass && (|blank) && armed && !operand_match));

endmodule
