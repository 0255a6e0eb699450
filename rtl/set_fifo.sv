// Four-set FIFO from pix_clk into core_clk with Gray pointers.
module set_fifo
  import xtc_pkg::*;
(
  // WRITE SIDE, PIX_CLK
  input  logic                      pix_clk,
  input  logic                      write_rst_n,
  input  logic                      set_write,
  input  logic [SET_BITS-1:0]       set_data,
  output logic                      fifo_full,

  // READ SIDE, CORE_CLK
  input  logic                      core_clk,
  input  logic                      read_rst_n,
  input  logic                      set_pop,
  output logic                      set_ready,
  output logic                      set_sof,
  output logic [PIXEL_W*BEAMS-1:0]  head_pixels,

  // SCAN
  input  logic                      scan_en
);

  localparam int DEPTH = 4;
  localparam int PTR_W = 3;

  logic [SET_BITS-1:0] entries [DEPTH];

  logic [PTR_W-1:0] write_bin;
  logic [PTR_W-1:0] write_gray;
  logic [PTR_W-1:0] write_bin_next;
  logic [PTR_W-1:0] read_gray_pix;     // read pointer seen in pix_clk

  logic [PTR_W-1:0] read_bin;
  logic [PTR_W-1:0] read_gray;
  logic [PTR_W-1:0] read_bin_next;
  logic [PTR_W-1:0] read_gray_next;
  logic [PTR_W-1:0] write_gray_core;   // write pointer seen in core_clk
  logic             pop_accepted;
  logic             ready_next;
  logic             head_written;

  // WRITE POINTER
  assign write_bin_next = write_bin + PTR_W'(1);

  always_ff @(posedge pix_clk) begin
    if (!write_rst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (set_write) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // ENTRIES
  // Each entry has a gate of its own, open only in the cycle that writes it.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = set_write && (write_bin[1:0] == 2'(entry));

    clock_gate u_gate_entry (
      .clk         (pix_clk),
      .enable      (entry_write || !write_rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // A word of its own in each entry, since one array under four clocks reads as a memory
    logic [SET_BITS-1:0] word;

    always_ff @(posedge entry_clk) begin
      if (entry_write) begin
        word <= set_data;
      end
    end

    assign entries[entry] = word;
  end

  for (genvar bit_index = 0; bit_index < PTR_W; bit_index++) begin : g_read_sync
    sync_cell u_sync (
      .clk (pix_clk),
      .d   (read_gray[bit_index]),
      .q   (read_gray_pix[bit_index])
    );
  end

  assign fifo_full = (write_gray == {~read_gray_pix[2:1], read_gray_pix[0]});

  // READ POINTER
  for (genvar bit_index = 0; bit_index < PTR_W; bit_index++) begin : g_write_sync
    sync_cell u_sync (
      .clk (core_clk),
      .d   (write_gray[bit_index]),
      .q   (write_gray_core[bit_index])
    );
  end

  assign pop_accepted   = set_pop && set_ready;
  assign read_bin_next  = read_bin + PTR_W'(pop_accepted);
  assign read_gray_next = read_bin_next ^ (read_bin_next >> 1);
  assign ready_next     = (read_gray_next != write_gray_core);

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
      set_ready <= 1'b0;
      set_sof   <= 1'b0;
    end else begin
      read_bin  <= read_bin_next;
      read_gray <= read_gray_next;
      set_ready <= ready_next;
      set_sof   <= ready_next && entries[read_bin_next[1:0]][SET_BITS-1];
    end
  end

  // HEAD WORD
  // Entries are written in pix_clk. The head is read only while the synchronized write pointer
  // shows it written. The pointers qualify it, not set_ready, to keep that port register lightly
  // loaded.
  assign head_written = (read_gray != write_gray_core);
  assign head_pixels  = head_written ? entries[read_bin[1:0]][PIXEL_W*BEAMS-1:0] : '0;

  // CHECKS
  // The write side comes out of a reset pipeline that is unknown until pix_clk has run a few cycles.
  assert property (@(posedge pix_clk) disable iff (write_rst_n !== 1'b1) !(set_write && fifo_full));
  assert property (@(posedge core_clk) disable iff (read_rst_n !== 1'b1) !(set_pop && !set_ready));

endmodule
