// Counts how often each clock-gated group of a partition loads at the power workload.
module partition_duty #(
  parameter string GROUP = "",
  parameter int    FLOPS = 0
) (
  input logic clk,
  input logic rst_n,
  input logic load
);

  longint enabled    = 0;
  longint total      = 0;
  bit     counted    = 0;
  bit     reset_seen = 0;
  longint window_enabled = 0;   // inside the workload's throughput and power window
  longint window_total   = 0;

  // Only the first partition is counted, because the power check takes its activity from u_part0.
  function automatic bit in_first_partition(string path);
    for (int index = 0; index + 8 <= path.len(); index++) begin
      if (path.substr(index, index + 7) == ".u_part0") return 1'b1;
    end
    return 1'b0;
  endfunction

  initial counted = in_first_partition($sformatf("%m"));

  // Registers start from random contents, so cycles before the first reset are left out.
  always @(posedge clk) begin
    if (rst_n === 1'b0) reset_seen <= 1'b1;
    if (counted && reset_seen && rst_n === 1'b1) begin
      total++;
      if (load === 1'b1) enabled++;
      if (placitas_xtc_tb.window_to > 0 && $realtime >= placitas_xtc_tb.window_from
          && $realtime < placitas_xtc_tb.window_to) begin
        window_total++;
        if (load === 1'b1) window_enabled++;
      end
    end
  end

  final begin
    if (counted) begin
      $display("DUTY %-16s %5d %9d %9d %7.2f  window %7.2f of %0d", GROUP, FLOPS, enabled, total,
               (total == 0) ? 0.0 : 100.0 * real'(enabled) / real'(total),
               (window_total == 0) ? 0.0 : 100.0 * real'(window_enabled) / real'(window_total),
               window_total);
    end
  end

endmodule

// GATED GROUPS
bind window partition_duty #(.GROUP("set"), .FLOPS(276)) u_duty_set (
  .clk (core_clk), .rst_n (core_rst_n), .load (set_start));

bind update_offer partition_duty #(.GROUP("offer_choice"), .FLOPS(26)) u_duty_choice (
  .clk (core_clk), .rst_n (core_rst_n), .load (learn_pass && (|blank)));

bind update_offer partition_duty #(.GROUP("offer_neighbors"), .FLOPS(256)) u_duty_neighbors (
  .clk (core_clk), .rst_n (core_rst_n), .load (operand_match));

bind update_offer partition_duty #(.GROUP("offer_error"), .FLOPS(22)) u_duty_error (
  .clk (core_clk), .rst_n (core_rst_n), .load (match_delay[3]));

bind update_offer partition_duty #(.GROUP("offer_out"), .FLOPS(159)) u_duty_out (
  .clk (core_clk), .rst_n (core_rst_n), .load (match_delay[4] || upd_valid));

bind unmixer partition_duty #(.GROUP("unmixer_out"), .FLOPS(23)) u_duty_output (
  .clk (core_clk), .rst_n (core_rst_n), .load (round_valid || px_valid));

bind set_fifo partition_duty #(.GROUP("fifo_entry0"), .FLOPS(257)) u_duty_entry0 (
  .clk (pix_clk), .rst_n (write_rst_n), .load (set_write && write_bin[1:0] == 2'd0));

bind set_fifo partition_duty #(.GROUP("fifo_entry1"), .FLOPS(257)) u_duty_entry1 (
  .clk (pix_clk), .rst_n (write_rst_n), .load (set_write && write_bin[1:0] == 2'd1));

bind set_fifo partition_duty #(.GROUP("fifo_entry2"), .FLOPS(257)) u_duty_entry2 (
  .clk (pix_clk), .rst_n (write_rst_n), .load (set_write && write_bin[1:0] == 2'd2));

bind set_fifo partition_duty #(.GROUP("fifo_entry3"), .FLOPS(257)) u_duty_entry3 (
  .clk (pix_clk), .rst_n (write_rst_n), .load (set_write && write_bin[1:0] == 2'd3));

bind part_config partition_duty #(.GROUP("offset_access"), .FLOPS(204)) u_duty_access (
  .clk (pix_clk), .rst_n (pix_rst_n), .load (request_pix && !acknowledge));

bind part_config partition_duty #(.GROUP("offset_read"), .FLOPS(12)) u_duty_read (
  .clk (core_clk), .rst_n (core_rst_n), .load (request && acknowledge_core));

// UNGATED, FOR REFERENCE
// These registers load in every cycle. The rows count the cycles in which the loaded value is used.
bind window partition_duty #(.GROUP("ref_window"), .FLOPS(384)) u_duty_window (
  .clk (core_clk), .rst_n (core_rst_n), .load (start_delayed || (|pixels)));

bind unmixer partition_duty #(.GROUP("ref_unmixer"), .FLOPS(527)) u_duty_unmixer (
  .clk (core_clk), .rst_n (core_rst_n), .load (operand_valid || product_valid || sum_valid));

bind dark_subtract partition_duty #(.GROUP("ref_difference"), .FLOPS(208)) u_duty_difference (
  .clk (pix_clk), .rst_n (pix_rst_n), .load (sample_valid));
