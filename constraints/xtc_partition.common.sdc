# UNCERTAINTY
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks pix_clk]
set_clock_uncertainty -hold 8 [get_clocks pix_clk]

# DRIVERS AND LOADS
# Left out when the timing views are written (timing_views set to 1), because the driving cell of a
# clock port would otherwise be counted into every arc of the views
if {![info exists ::timing_views] || !$::timing_views} {
  source [file join [file dirname [info script]] xtc_partition.drive.sdc]
}

# DUTY CYCLE
# The forwarded pix_clk may run at 45% to 55% duty, which moves its falling edge by 5% of the period
# either way. A path between the two edges has that much less for setup and for hold, and a path
# on one edge is not affected.
set duty_shift [expr {0.05 * [get_property [get_clocks pix_clk] period]}]
foreach {from to} {-rise_from -fall_to -fall_from -rise_to} {
  set_clock_uncertainty -setup [expr {60 + $duty_shift}] $from [get_clocks pix_clk] $to [get_clocks pix_clk]
  set_clock_uncertainty -hold [expr {8 + $duty_shift}] $from [get_clocks pix_clk] $to [get_clocks pix_clk]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# ADC, PIX_CLK AT THE PIN
# The window of the top pins less 20 ps each way for the top wiring of bus and clock, taken on the
# falling edge of pix_clk
set adc [get_ports {adc_data* adc_valid adc_sof}]
set_input_delay -clock pix_clk -max 920 $adc
set_input_delay -clock pix_clk -min 80 $adc

# PASS CONTROL AND CONFIGURATION, CORE_CLK
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set from_top [get_ports {core_rst_sync_n set_pop set_start set_learn set_zone* set_blank* pcfg_enable pcfg_start pcfg_we pcfg_beam* pcfg_wdata*}]
set_input_delay {*}$outside -max 300 $from_top
set_input_delay {*}$outside -min 0 $from_top

set heads [get_ports {set_ready set_sof}]
set_output_delay {*}$outside -max 550 $heads
set_output_delay {*}$outside -min 0 $heads

set status [get_ports {pcfg_done pcfg_rdata* sts_pix_up sts_parity}]
set_output_delay {*}$outside -max 400 $status
set_output_delay {*}$outside -min 0 $status

# COEFFICIENT ROW, CORE_CLK
set_input_delay {*}$outside -max 450 [get_ports row_data*]
set_input_delay {*}$outside -min 0 [get_ports row_data*]

# HALO, CORE_CLK
set halo_in [get_ports {halo_w_in* halo_e_in*}]
set_input_delay {*}$outside -max 450 $halo_in
set_input_delay {*}$outside -min 0 $halo_in

set halo_out [get_ports {halo_w_out* halo_e_out*}]
set_output_delay {*}$outside -max 440 $halo_out
set_output_delay {*}$outside -min 0 $halo_out

# PIXELS AND OFFERS, CORE_CLK
set streams [get_ports {px_data* px_valid upd_*}]
set_output_delay {*}$outside -max 400 $streams
set_output_delay {*}$outside -min 0 $streams

# SCAN
# Each chain end is timed against the clock of its flops, by the budget of the mode
foreach {clock chains} {pix_clk {0 1} core_clk {2 3}} {
  set outside [at_mean_arrival $clock]
  set inputs [get_ports [lmap chain $chains {format {scan_in[%d]} $chain}]]
  set outputs [get_ports [lmap chain $chains {format {scan_out[%d]} $chain}]]
  set_input_delay {*}$outside -max $scan_budget $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $scan_budget $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

# RESETS
# pix_rst_n is asynchronous: its pin is bounded to the first synchronizer stage by half the pix_clk
# period, and the top bounds its own half
set_max_delay 1000 -from [get_ports pix_rst_n] -to [get_pins u_pix_reset.u_sync.meta*/D]
# The release of pix_rst_n has no hold relation to pix_clk
set_false_path -hold -from [get_ports pix_rst_n]

# CROSSINGS
# pix_clk to core_clk carries the Gray write pointer, so the pair is held to one core_clk period; the
# set words, the pix-up level and the offset acknowledge and read data get the same bound
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks pix_clk] -to [get_clocks core_clk]
# No hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks core_clk]
# core_clk to pix_clk carries the Gray read pointer, one core_clk period; the offset request and
# data, the group enable and the core reset into pix_clk get the same bound
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks core_clk] -to [get_clocks pix_clk]
# No hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk]
