set_units -time ps -capacitance fF

# CLOCKS
# Every clock pin runs at 100 MHz while the chains shift
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name pix_clk -period 10000 [get_ports pix_clk]

# MODE
# Shift mode: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
set scan_budget 4000

source [file join [file dirname [info script]] xtc_partition.common.sdc]
