// Sums eight valid differences per beam into a set of sixteen pixels.
module integrator
  import xtc_pkg::*;
(
  input  logic                           pix_clk,
  input  logic                           pix_rst_n,      // pix reset or core reset, seen in pix_clk
  input  logic                           enable,         // group enable, synchronized
  input  logic [(SAMPLE_W+1)*BEAMS-1:0]  diff_data,
  input  logic                           diff_valid,
  input  logic                           diff_sof,
  input  logic                           fifo_full,
  output logic                           set_write,
  output logic [SET_BITS-1:0]            set_data       // frame-start flag on top
);

  localparam int DIFF_W = SAMPLE_W + 1;

  logic                     running;        // a frame start has been seen
  logic [2:0]               sample_count;   // samples in the set so far, modulo eight
  logic                     set_done;
  logic                     set_flag;
  logic                     first_sample;
  logic                     discard;        // sets dropped until the next frame start
  logic [PIXEL_W*BEAMS-1:0] pixels;

  assign first_sample = diff_sof || (sample_count == 3'd0);

  // SET SEQUENCE
  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n || !enable) begin
      running      <= 1'b0;
      sample_count <= 3'd0;
      set_done     <= 1'b0;
    end else begin
      set_done <= 1'b0;
      if (diff_valid && diff_sof) begin
        running      <= 1'b1;
        sample_count <= 3'd1;
      end else if (diff_valid && running) begin
        sample_count <= sample_count + 3'd1;
        if (sample_count == 3'd7) begin
          set_done <= 1'b1;
        end
      end
    end
  end

  // ACCUMULATORS
  always_ff @(posedge pix_clk) begin
    if (diff_valid && first_sample) begin
      set_flag <= diff_sof;
    end
  end

  always_ff @(posedge pix_clk) begin
    for (int beam = 0; beam < BEAMS; beam++) begin
      if (diff_valid) begin
        if (first_sample) begin
          pixels[PIXEL_W*beam +: PIXEL_W] <= PIXEL_W'(signed'(diff_data[DIFF_W*beam +: DIFF_W]));
        end else begin
          pixels[PIXEL_W*beam +: PIXEL_W] <= pixels[PIXEL_W*beam +: PIXEL_W]
                                           + PIXEL_W'(signed'(diff_data[DIFF_W*beam +: DIFF_W]));
        end
      end
    end
  end

  // FIFO WRITE
  // A set that finds the FIFO full is dropped, and so is every later set of the group up to the
  // next frame start. The group then runs out of heads, and frame control counts a lost frame
  // instead of pairing its later sets with the other groups' earlier ones.
  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      discard <= 1'b0;
    end else if (set_done) begin
      discard <= fifo_full || (discard && !set_flag);
    end
  end

  assign set_write = set_done && !fifo_full && (!discard || set_flag);
  assign set_data  = {set_flag, pixels};

endmodule
