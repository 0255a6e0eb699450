# DRIVERS
# Each input, clocks included, is driven by a top buffer of moderate strength
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# LOADS
# A register pin and some 25 um of top wire behind each output
set_load 5 [all_outputs]
