// Picks one blanked beam per learning pass and offers its error and neighbors to the LMS engine.
module update_offer
  import xtc_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       set_clk,       // core_clk while set_start or reset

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
  output logic [2*HALO_BITS-1:0]     upd_x,

  // SCAN
  input  logic                       scan_en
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

  logic                   offer_chosen;
  logic                   choice_clk;
  logic                   neighbor_clk;
  logic                   error_clk;
  logic                   offer_clk;

  // PASS CAPTURE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      learn_pass <= 1'b0;
    end else begin
      learn_pass <= set_start && set_pop && set_learn;
    end
  end

  always_ff @(posedge set_clk) begin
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

  assign chosen_beam  = (|blank_above) ? first_above : first_any;
  assign offer_chosen = learn_pass && (|blank);

  clock_gate u_gate_choice (
    .clk         (core_clk),
    .enable      (offer_chosen || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (choice_clk)
  );

  always_ff @(posedge choice_clk) begin
    if (!core_rst_n) begin
      pointer <= 4'd15;
      slot    <= 1'b0;
    end else if (offer_chosen) begin
      pointer <= chosen_beam;
      slot    <= !slot;
    end
  end

  always_ff @(posedge choice_clk) begin
    if (offer_chosen) begin
      slot_beam[slot] <= chosen_beam;
      slot_zone[slot] <= pass_zone;
    end
  end

  // NEIGHBOR CAPTURE
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (offer_chosen) begin
      armed <= 1'b1;
    end else if (operand_match) begin
      armed <= 1'b0;
    end
  end

  always_ff @(posedge choice_clk) begin
    if (offer_chosen) begin
      armed_beam <= chosen_beam;
      armed_slot <= slot;
    end
  end

  assign operand_match = armed && operand_valid && (operand_beam == armed_beam);

  clock_gate u_gate_neighbors (
    .clk         (core_clk),
    .enable      (operand_match || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (neighbor_clk)
  );

  always_ff @(posedge neighbor_clk) begin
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

  clock_gate u_gate_error (
    .clk         (core_clk),
    .enable      (match_delay[UNMIX_STAGES-1] || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    if (match_delay[UNMIX_STAGES-1]) begin
      error <= px_data;
    end
  end

  // OFFER
  // The offer registers load zeros in the cycle after an offer, so their gate stays open for that
  // cycle as well.
  clock_gate u_gate_offer (
    .clk         (core_clk),
    .enable      (match_delay[UNMIX_STAGES] || upd_valid || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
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
                   !(offer_chosen && armed && !operand_match));

  // Each offer is valid for one cycle, because the LMS engine queues one offer for every cycle of
  // upd_valid. upd_valid stays high into a second cycle only when the next offer follows at once
  // (the last beam of one pass and the first beam of the next). Between offers every field is zero,
  // which is what the closed offer gate holds.
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
                   (upd_valid && !match_delay[UNMIX_STAGES]) |=> !upd_valid);
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
                   !upd_valid |-> (upd_beam == '0 && upd_zone == '0 && upd_err == '0 && upd_x == '0));

endmodule
