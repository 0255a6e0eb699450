# CROSSINGS INSIDE THE PARTITIONS
# Read after the mode's constraints when both levels are timed flat. The
# top's own constraints see the partitions through their views, where these
# paths do not appear. Bounds and reasons are those of the partition.

# pix_clkG to core_clk carries the Gray write pointer, so the pair is held to one core_clk period; the
# set words, the pix-up level and the offset acknowledge and read data get the same bound
set_max_delay -ignore_clock_latency 888.9 -from [get_clocks pix_clk*] -to [get_clocks core_clk]
# No hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks pix_clk*] -to [get_clocks core_clk]
