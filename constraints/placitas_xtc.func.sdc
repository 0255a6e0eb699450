set_units -time ps -capacitance fF

# CLOCKS
create_clock -name core_clk -period 888.9 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
foreach group {0 1 2 3} {
  create_clock -name pix_clk$group -period 2000 [get_ports pix_clk$group]
}

# MODE
# Functional mode: the flops take their data inputs, never the scan inputs
set_case_analysis 0 [get_ports scan_en]
set adc_against_pin 1
set scan_budget 300

source [file join [file dirname [info script]] placitas_xtc.common.sdc]
