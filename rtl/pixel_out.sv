// Output registers of the four pixel streams.
module pixel_out
  import xtc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [GROUPS*OUT_W-1:0] px_data,
  input  logic [GROUPS-1:0]       px_valid,

  output logic [GROUPS*OUT_W-1:0] pixel_data,
  output logic [GROUPS-1:0]       pixel_valid
);

  // Data are forced to zero with valid low, whatever the partition drives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_data  <= '0;
      pixel_valid <= '0;
    end else begin
      for (int group = 0; group < GROUPS; group++) begin
        pixel_valid[group]                <= px_valid[group];
        pixel_data[group*OUT_W +: OUT_W]  <= px_valid[group] ? px_data[group*OUT_W +: OUT_W] : '0;
      end
    end
  end

endmodule
