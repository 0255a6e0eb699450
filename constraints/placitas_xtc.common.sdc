# UNCERTAINTY
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]
set_clock_uncertainty -setup 60 [get_clocks pix_clk*]
set_clock_uncertainty -hold 8 [get_clocks pix_clk*]

# DRIVERS AND LOADS
# Left out when timing views are written (timing_views set to 1), as at the partition
if {![info exists ::timing_views] || !$::timing_views} {
  source [file join [file dirname [info script]] placitas_xtc.drive.sdc]
}

# DUTY CYCLE
# Each forwarded pix_clkG may run at 45% to 55% duty, which moves its falling edge by 5% of the
# period either way. A path between the two edges has that much less for setup and for hold, as at
# the partition.
foreach clock [get_clocks pix_clk*] {
  set duty_shift [expr {0.05 * [get_property $clock period]}]
  foreach {from to} {-rise_from -fall_to -fall_from -rise_to} {
    set_clock_uncertainty -setup [expr {60 + $duty_shift}] $from $clock $to $clock
    set_clock_uncertainty -hold [expr {8 + $duty_shift}] $from $clock $to $clock
  }
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The banks have a typical view only, so they take 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# ADC GROUPS, PIX_CLKG AT THE PIN
# Data are valid 0.90 to 2.10 ns after the rising edge at the pin and are taken on the falling edge.
# In shift mode the same window counts from the mean arrival, as every other port does there,
# since the receiver's source-synchronous timing applies only in functional mode.
source /opt/signoff/sdc.tcl
foreach group {0 1 2 3} {
  set adc [get_ports [list adc${group}_data* adc${group}_valid adc${group}_sof]]
  if {$adc_against_pin} {
    set outside [list -clock pix_clk$group]
  } else {
    set outside [at_mean_arrival pix_clk$group]
  }
  set_input_delay {*}$outside -max 900 $adc
  set_input_delay {*}$outside -min 100 $adc
}

# SCAN SEQUENCER AND PIXEL STREAMS, CORE_CLK
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 445 [get_ports seq_*]
set_input_delay {*}$outside -min 0 [get_ports seq_*]
set_output_delay {*}$outside -max 360 [get_ports pixel*]
set_output_delay {*}$outside -min 0 [get_ports pixel*]

# REGISTER PORT, REG_CLK
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 4000 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside -max 4000 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ack cfg_rdata*}]

# SCAN
# Each chain end is timed against the clock of its flops, by the budget of the mode
foreach {clock chains} {
  pix_clk0 {0 1} pix_clk1 {4 5} pix_clk2 {8 9} pix_clk3 {12 13}
  core_clk {2 3 6 7 10 11 14 15 16 17} reg_clk {18}
} {
  set outside [at_mean_arrival $clock]
  set inputs [get_ports [lmap chain $chains {format {scan_in[%d]} $chain}]]
  set_input_delay {*}$outside -max $scan_budget $inputs
  set_input_delay {*}$outside -min 0 $inputs

  # The pix_clk registers sit inside the partitions, whose mean arrival can't be seen from here, so
  # the pix chains count from the pin. The falling-edge chains (4G+1) end on the falling edge and
  # are taken against it, or their half cycle would also have to carry the partition's insertion.
  foreach chain $chains {
    set output [get_ports [format {scan_out[%d]} $chain]]
    set edge [expr {[string match pix_clk* $clock] && $chain % 4 == 1 ? {-clock_fall} : {}}]
    set_output_delay {*}$outside {*}$edge -max $scan_budget $output
    set_output_delay {*}$outside {*}$edge -min 0 $output
  }
}

# RESETS
# core_rst_n is asynchronous: bounded to its synchronizer in core_clk by one core_clk period
set_max_delay 888.9 -from [get_ports core_rst_n] -to [get_pins u_core_rst_sync.u_sync.meta*/D]
# core_rst_n also enters reg_clk by a synchronizer of its own, bounded by one reg_clk period
set_max_delay 10000 -from [get_ports core_rst_n] -to [get_pins u_reg_port.u_core_rst_reg.u_sync.meta*/D]
# The release of core_rst_n has no hold relation to either clock
set_false_path -hold -from [get_ports core_rst_n]

# reg_rst_n is asynchronous: bounded to its synchronizer in reg_clk by one reg_clk period
set_max_delay 10000 -from [get_ports reg_rst_n] -to [get_pins u_reg_rst_sync.u_sync.meta*/D]
# reg_rst_n also enters core_clk by a synchronizer of its own, bounded by one core_clk period
set_max_delay 888.9 -from [get_ports reg_rst_n] -to [get_pins u_reg_port.u_reg_rst_core.u_sync.meta*/D]
# The release of reg_rst_n has no hold relation to either clock
set_false_path -hold -from [get_ports reg_rst_n]

# pix_rstG_n is asynchronous and runs to the synchronizer inside partition G, which bounds the
# other half of one pix_clk period
set_max_delay 1000 -from [get_ports pix_rst*_n]
# The release of pix_rstG_n has no hold relation to pix_clkG
set_false_path -hold -from [get_ports pix_rst*_n]

# CROSSINGS
# reg_clk to core_clk: the request level and the held address and write data, which core_clk takes
# two edges after the request reaches its synchronizer, so two core_clk periods
set_max_delay -ignore_clock_latency 1777.8 -from [get_clocks reg_clk] -to [get_clocks core_clk]
# No hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# core_clk to reg_clk: the acknowledge level and the held read data, which reg_clk takes two edges
# after the acknowledge reaches its synchronizer, so two reg_clk periods
set_max_delay -ignore_clock_latency 20000 -from [get_clocks core_clk] -to [get_clocks reg_clk]
# No hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
# core_clk to pix_clkG: the partitions take the offset request and data, the group enable and the
# synchronized core reset into pix_clk, behind synchronizers or as held data; one core_clk period,
# as inside the partition
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks core_clk] -to [get_clocks pix_clk*]
# No hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk*]
