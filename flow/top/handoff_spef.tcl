source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] { read_lef $lef }
read_def $::env(RESULTS_DIR)/final.def

# CUT RESISTANCE
# Ohms per cut, as sign-off sets them before it extracts. The technology
# LEF gives none, and without them every via would count as a short.
set CUT_RESISTANCE {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set tech [ord::get_db_tech]
dict for {layer ohms} $CUT_RESISTANCE {
  [$tech findLayer $layer] setResistance $ohms
}

# EXTRACTION
# ASAP7 has one set of extraction rules, so the three corners get the same
# parasitics, as at sign-off
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $::env(HANDOFF_DIR)/${DESIGN_NAME}_$corner.spef
}
