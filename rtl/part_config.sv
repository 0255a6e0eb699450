// Dark offsets and group enable of one partition, crossed into pix_clk.
module part_config
  import xtc_pkg::*;
(
  // CORE SIDE
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       pcfg_enable,
  input  logic                       pcfg_start,
  input  logic                       pcfg_we,
  input  logic [3:0]                 pcfg_beam,
  input  logic [SAMPLE_W-1:0]        pcfg_wdata,
  output logic                       pcfg_done,
  output logic [SAMPLE_W-1:0]        pcfg_rdata,
  output logic                       sts_pix_up,

  // PIX SIDE
  input  logic                       pix_clk,
  input  logic                       pix_rst_n,        // pix reset alone
  output logic                       enable_pix,
  output logic [SAMPLE_W*BEAMS-1:0]  offsets,

  // SCAN
  input  logic                       scan_en
);

  logic                request;          // core_clk level
  logic                request_pending;
  logic                acknowledge_core;
  logic                core_idle;
  logic                request_pix;
  logic                acknowledge;      // pix_clk level
  logic [SAMPLE_W-1:0] read_hold;        // held while acknowledge is high
  logic                pix_up;
  logic                read_done;        // core_clk, read data taken
  logic                read_clk;
  logic                access;           // pix_clk, the cycle that serves a request
  logic                access_clk;

  // CORE HANDSHAKE
  // A start that meets a handshake still returning to idle waits, because the acknowledge of the
  // earlier access could otherwise be taken for its own.
  assign core_idle = !request && !acknowledge_core;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request         <= 1'b0;
      request_pending <= 1'b0;
      pcfg_done       <= 1'b0;
    end else begin
      pcfg_done <= 1'b0;
      if ((pcfg_start || request_pending) && core_idle) begin
        request         <= 1'b1;
        request_pending <= 1'b0;
      end else if (pcfg_start) begin
        request_pending <= 1'b1;
      end
      if (read_done) begin
        request   <= 1'b0;
        pcfg_done <= 1'b1;
      end
    end
  end

  // CORE READ DATA
  assign read_done = request && acknowledge_core;

  clock_gate u_gate_read (
    .clk         (core_clk),
    .enable      (read_done || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!core_rst_n) begin
      pcfg_rdata <= '0;
    end else if (read_done) begin
      pcfg_rdata <= read_hold;
    end
  end

  sync_cell u_acknowledge_sync (
    .clk (core_clk),
    .d   (acknowledge),
    .q   (acknowledge_core)
  );

  // PIX HANDSHAKE
  sync_cell u_request_sync (
    .clk (pix_clk),
    .d   (request),
    .q   (request_pix)
  );

  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      acknowledge <= 1'b0;
    end else if (request_pix && !acknowledge) begin
      acknowledge <= 1'b1;
    end else if (!request_pix && acknowledge) begin
      acknowledge <= 1'b0;
    end
  end

  // ACCESS GATE
  // The offsets and the read hold share the gate of the access cycle. pcfg_we stays out of the
  // enable, so that no held core_clk input reaches a gate, and a read opens the gate without
  // writing an offset.
  assign access = request_pix && !acknowledge;

  clock_gate u_gate_access (
    .clk         (pix_clk),
    .enable      (access || !pix_rst_n),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  // OFFSETS
  // pcfg_we, pcfg_beam and pcfg_wdata are held by the core side until pcfg_done, so they are read here
  // without synchronizers.
  // Each beam is written through a constant slice and its own compare. A write to a variable
  // part-select is lowered by synthesis to a shift by a negative offset, which not every simulator of
  // the written netlist takes the same way.
  always_ff @(posedge access_clk) begin
    if (!pix_rst_n) begin
      offsets <= '0;
    end else if (access && pcfg_we) begin
      for (int beam = 0; beam < BEAMS; beam++) begin
        if (pcfg_beam == 4'(beam)) begin
          offsets[SAMPLE_W*beam +: SAMPLE_W] <= pcfg_wdata;
        end
      end
    end
  end

  always_ff @(posedge access_clk) begin
    if (access) begin
      read_hold <= pcfg_we ? pcfg_wdata : offsets[SAMPLE_W*pcfg_beam +: SAMPLE_W];
    end
  end

  // ENABLE AND STATUS
  sync_cell u_enable_sync (
    .clk (pix_clk),
    .d   (pcfg_enable),
    .q   (enable_pix)
  );

  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      pix_up <= 1'b0;
    end else begin
      pix_up <= 1'b1;
    end
  end

  sync_cell u_pix_up_sync (
    .clk (core_clk),
    .d   (pix_up),
    .q   (sts_pix_up)
  );

  // CHECKS
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
                   !(pcfg_start && (request || request_pending)));
  assert property (@(posedge pix_clk) disable iff (pix_rst_n !== 1'b1)
                   access |-> $stable({pcfg_we, pcfg_beam, pcfg_wdata}));

  // A start held for a second cycle would begin a second access.
  assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) pcfg_start |=> !pcfg_start);

endmodule
