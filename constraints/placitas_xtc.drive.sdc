# DRIVERS
# Each input, clocks included, is driven by a buffer of moderate strength outside the block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# LOADS
# An input pin and some 25 um of wire behind each output
set_load 5 [all_outputs]
