set_units -time ps -capacitance fF

# CLOCKS
# Every clock pin runs at 100 MHz while the chains shift
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
foreach group {0 1 2 3} {
  create_clock -name pix_clk$group -period 10000 [get_ports pix_clk$group]
}

# MODE
# Shift mode: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
set adc_against_pin 0
set scan_budget 4000

source [file join [file dirname [info script]] placitas_xtc.common.sdc]
