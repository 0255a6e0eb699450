// Shifts a pattern through every scan chain of a netlist and checks what comes out.
`timescale 1ns / 1ps

module scan_tb;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 10.0;       // 100 MHz on every clock pin
  localparam realtime SAMPLE = PERIOD / 8; // after the rising edge, before the falling one
  localparam realtime DRIVE = PERIOD / 4;
  localparam int FILL = MAX_LENGTH + 16;
  localparam int PATTERN = 256;
  localparam int CYCLES = FILL + PATTERN + MAX_LENGTH + 16;

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  always #(PERIOD / 2) clock = ~clock;

  // STIMULUS
  // Each chain gets its own LFSR sequence after a fill of zeros, so a chain
  // that picks up another chain's data does not pass.
  bit driven [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr = 16'hACE1 ^ 16'(chain * 16'h1F35);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle >= FILL && cycle < FILL + PATTERN) begin
          driven[chain][cycle] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end else begin
          driven[chain][cycle] = 1'b0;
        end
      end
    end
  endfunction

  initial begin
    make_patterns();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge clock);
      #(SAMPLE);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle] = scan_out[chain];
      #(DRIVE - SAMPLE);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = driven[chain][cycle];
    end
    check();
    $finish;
  end

  // CHECK
  // The bit driven in cycle n leaves a chain of L flops in cycle n + L,
  // inverted once for every inversion on the chain.
  function automatic int mismatches(int chain, int length, bit invert, int limit = CYCLES);
    int count = 0;
    for (int cycle = FILL; cycle < CYCLES && count < limit; cycle++) begin
      if (seen[chain][cycle] !== (driven[chain][cycle - length] ^ invert)) count++;
    end
    return count;
  endfunction

  // For the report: the length and polarity under which the output matches
  function automatic string found_as(int chain);
    for (int length = 0; length <= MAX_LENGTH; length++)
      for (int invert = 0; invert < 2; invert++)
        if (mismatches(chain, length, invert[0], 1) == 0)
          return $sformatf("comes out after %0d cycles%s", length, invert ? ", inverted" : "");
    return "does not come out";
  endfunction

  function automatic void check();
    int failed = 0;
    $display("%5s %7s %7s %10s  %s", "chain", "length", "invert", "mismatches", "result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      if (LENGTH[chain] < 0) begin
        $display("%5d %7s %7s %10s  FAIL: not traced in the netlist, pattern %s", chain, "-", "-", "-",
                 found_as(chain));
        failed++;
        continue;
      end
      errors = mismatches(chain, LENGTH[chain], INVERT[chain]);
      if (errors == 0) begin
        $display("%5d %7d %7d %10d  pass", chain, LENGTH[chain], INVERT[chain], errors);
      end else begin
        $display("%5d %7d %7d %10d  FAIL: pattern %s", chain, LENGTH[chain], INVERT[chain], errors,
                 found_as(chain));
        failed++;
      end
    end
    if (OFF_CHAIN > 0) begin
      $display("%0d of %0d scan flops are on no chain, %0d spares left out", OFF_CHAIN, SCAN_FLOPS, SPARE_FLOPS);
      failed++;
    end
    if (failed > 0) $error("SCAN FAIL: %0d of %0d chains, %0d spares left out", failed, CHAINS, SPARE_FLOPS);
    else $display("SCAN PASS: %0d chains, %0d scan flops, %0d spares left out", CHAINS, SCAN_FLOPS, SPARE_FLOPS);
  endfunction

endmodule
