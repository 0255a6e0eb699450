source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES

read_db $::env(RESULTS_DIR)/1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M7 straps are the top's supply pins and cross the partitions, which
# block M1 to M6.
define_pdn_grid -name core -voltage_domains CORE -pins $PDN_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M2 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer M5 -width $PDN_M5_WIDTH -spacing 0.072 -pitch $PDN_M5_PITCH \
  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $PDN_M6_WIDTH -spacing 0.096 -pitch $PDN_M6_PITCH \
  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $PDN_M7_WIDTH -spacing 0.128 -pitch $PDN_M7_PITCH \
  -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock V6 arrays put cuts 34 nm apart, and the rule deck asks for 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $PDN_V6_CUT_PITCH

# BANKS
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $BANK_MASTER \
  -halo [lrepeat 4 $MACRO_HALO]
add_pdn_stripe -grid banks -layer M5 -width $PDN_BANK_M5_WIDTH -spacing 0.072 \
  -pitch $PDN_BANK_M5_PITCH -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# PARTITIONS
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $PARTITION_MASTER
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $PDN_V6_CUT_PITCH

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# SAVE
write_db $::env(RESULTS_DIR)/2_pdn.odb
write_def $::env(RESULTS_DIR)/2_pdn.def
