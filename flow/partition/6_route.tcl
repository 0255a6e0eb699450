source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES

# READ DESIGN
# The scenes stand before the constraints are read, so that the port
# budgets find the tree's mean arrival at both corners.
set FAST_LIB_FILES [string map {_SS_ _FF_} $LIB_FILES]
foreach lib [concat $LIB_FILES $FAST_LIB_FILES] { read_liberty $lib }
read_db $::env(RESULTS_DIR)/5_cts.odb
set_mode shift
set_mode func
define_scene func_ss -mode func -liberty $LIB_FILES
define_scene func_ff -mode func -liberty $FAST_LIB_FILES
define_scene shift_ss -mode shift -liberty $LIB_FILES
define_scene shift_ff -mode shift -liberty $FAST_LIB_FILES
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SDC_SHIFT_FILE)
set_mode func
file mkdir $::env(RESULTS_DIR)/reports

# TIMING SETUP
source $PLATFORM_DIR/setRC.tcl
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT

# GLOBAL ROUTE
# The router carries on past gcells that are over their adjusted capacity,
# and lists them in the congestion report only then. The adjustment keeps a
# quarter of the tracks back, so a few edges one or two tracks over it are
# left to detailed routing, whose markers stop the flow. Anything more stops
# it before detailed routing.
set OVERFLOW_EDGES 3
set OVERFLOW_TRACKS 2
proc report_entries {report} {
  global OVERFLOW_EDGES OVERFLOW_TRACKS
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set count [regexp -all -line {^violation type:} $text]
  set worst 0
  foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
    set worst [expr {max($worst, $usage - $capacity)}]
  }
  if {$count > 0} {
    puts "Global route: $count gcell edges over the adjusted capacity, by up to $worst tracks"
  }
  if {$count <= $OVERFLOW_EDGES && $worst <= $OVERFLOW_TRACKS} {
    return 0
  }
  return $count
}

set CONGESTION_REPORT $::env(RESULTS_DIR)/reports/6_congestion.rpt
file delete $CONGESTION_REPORT
global_route -congestion_report_file $CONGESTION_REPORT -verbose
set overflow [report_entries $CONGESTION_REPORT]
puts "Global route overflow: $overflow gcell edges"
if {$overflow > 0} {
  error "global route overflows on $overflow gcell edges, listed in $CONGESTION_REPORT"
}
report_wire_length -summary -global_route

estimate_parasitics -global_routing
puts "At global route:"
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR ON GLOBAL ROUTES
# The margins are those of the clock tree stage.
set SETUP_MARGIN $REPAIR_SETUP_MARGIN
set HOLD_MARGIN $REPAIR_HOLD_MARGIN
repair_timing -setup -setup_margin $SETUP_MARGIN -skip_pin_swap
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement -verbose
global_route -congestion_report_file $CONGESTION_REPORT -verbose
set overflow [report_entries $CONGESTION_REPORT]
puts "Global route overflow after repair: $overflow gcell edges"
if {$overflow > 0} {
  error "global route overflows on $overflow gcell edges after repair, listed in $CONGESTION_REPORT"
}
estimate_parasitics -global_routing
puts "After repair at global route:"
report_worst_slack -max
report_worst_slack -min
report_tns

# ANTENNAS
# The kit's technology LEF has no antenna rules, so nothing is expected
# here. The check stays for a rule added later.
set antennas [check_antennas]

# DETAILED ROUTE
set DRC_REPORT $::env(RESULTS_DIR)/reports/6_route_drc.rpt
file delete $DRC_REPORT
detailed_route -output_drc $DRC_REPORT -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
if {![file exists $DRC_REPORT]} {
  error "the router wrote no report of its markers"
}
set markers [report_entries $DRC_REPORT]
report_wire_length -summary -detailed_route
puts "Router markers $markers, antenna violations $antennas"

# SAVE
# A route with markers is kept only in the reports, for a look, and stops
# the flow here.
if {$markers > 0} {
  write_db $::env(RESULTS_DIR)/reports/6_route_unclean.odb
  error "detailed route left $markers markers"
}
write_db $::env(RESULTS_DIR)/6_route.odb
write_def $::env(RESULTS_DIR)/6_route.def

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_route.spef
read_spef $::env(RESULTS_DIR)/6_route.spef

# The port budgets are read again on the extracted tree, and the wires once
# more after them for the output loads.
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SDC_SHIFT_FILE)
set_mode func
read_spef $::env(RESULTS_DIR)/6_route.spef
source [file join [file dirname [info script]] clock_report.tcl]
report_clock_trees func_ss func_ff
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
foreach scene {func_ss func_ff shift_ss shift_ff} {
  puts "Scene $scene:"
  report_checks -scenes $scene -path_delay max -format end -group_path_count 3
  report_checks -scenes $scene -path_delay min -format end -group_path_count 3
}
report_checks -scenes func_ss -path_delay max -fields {slew cap input_pins fanout}
report_checks -scenes func_ff -path_delay min -fields {slew cap input_pins fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators
