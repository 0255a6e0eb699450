source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] .. skew_schedule.tcl]
set_thread_count $NUM_CORES

# READ DESIGN
# The scenes stand before the constraints are read, so that the port
# budgets find the tree's mean arrival at both corners.
set FAST_LIB_FILES [string map {_SS_ _FF_} $LIB_FILES]
set FAST_ADDITIONAL_LIBS $::env(ADDITIONAL_FAST_LIBS)
foreach lib [concat $LIB_FILES $ADDITIONAL_LIBS $FAST_LIB_FILES] { read_liberty $lib }
foreach lib $FAST_ADDITIONAL_LIBS {
  if {$lib ni $ADDITIONAL_LIBS} { read_liberty $lib }
}
read_db $::env(RESULTS_DIR)/5_cts.odb
set_mode shift
set_mode func
define_scene func_ss -mode func -liberty [concat $LIB_FILES $ADDITIONAL_LIBS]
define_scene func_ff -mode func -liberty [concat $FAST_LIB_FILES $FAST_ADDITIONAL_LIBS]
define_scene shift_ss -mode shift -liberty [concat $LIB_FILES $ADDITIONAL_LIBS]
define_scene shift_ff -mode shift -liberty [concat $FAST_LIB_FILES $FAST_ADDITIONAL_LIBS]
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SDC_SHIFT_FILE)
set_mode func
set PARTITION_VIEWS [dict create \
  func_ss [lsearch -inline -glob $ADDITIONAL_LIBS *$PARTITION_MASTER*] \
  func_ff [lsearch -inline -glob $FAST_ADDITIONAL_LIBS *$PARTITION_MASTER*]]
set block [ord::get_db_block]
file mkdir $::env(REPORTS_DIR)

# TIMING SETUP
# The partitions' abstracts close M1 to M6 over them, so the top crosses
# them on M7 alone.
source $PLATFORM_DIR/setRC.tcl
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Global routing keeps no tracks in reserve. The banks close M1 to M4, so
# wires across them run on M6 alone, and the logic of a pair that is placed
# beyond its banks fills those tracks. A reserve of a quarter overflowed
# there, and the router closes them without one.
set ROUTING_LAYER_ADJUSTMENT 0.0
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT

# GLOBAL ROUTE
# The router carries on past gcells that are over their adjusted capacity,
# and lists them in the congestion report only then. A few edges one or two
# tracks over are left to detailed routing, whose markers stop the flow.
# Anything more stops it before detailed routing.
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

proc route_globally {report stage} {
  file delete $report
  global_route -congestion_report_file $report -verbose
  set overflow [report_entries $report]
  puts "Global route overflow$stage: $overflow gcell edges"
  if {$overflow > 0} {
    error "global route overflows on $overflow gcell edges$stage, listed in $report"
  }
}

set CONGESTION_REPORT $::env(REPORTS_DIR)/6_congestion.rpt
route_globally $CONGESTION_REPORT ""
report_wire_length -summary -global_route

estimate_parasitics -global_routing
puts "At global route:"
report_core_clock func_ss [dict get $PARTITION_VIEWS func_ss]
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR ON GLOBAL ROUTES
# Global routes read setup some 25 ps worse than the routed, extracted layout
# (top-route-5: -29.6 against -5.4 ps), so setup is repaired here to a plain
# 10 ps and the rest is left to the ECO stage. At the full margin this repair
# crowded the north band until detailed routing left 733 markers. Design
# repair is left out: with a slew margin it buffered some 16,000 nets for
# wire length and edges into the blocks, and global routing no longer fitted.
set SETUP_MARGIN 10
set HOLD_MARGIN $REPAIR_HOLD_MARGIN
repair_timing -setup -setup_margin $SETUP_MARGIN -skip_pin_swap
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement -verbose

# SKEW SCHEDULE ON GLOBAL ROUTES
# Global routes read the groups' long trees some 25 ps later than the
# extracted route does (top-route-7 took a 25 ps pad off here and came out
# 15 ps early), so the offset is only reported. The ECO stage sets the pads
# on the extracted route.
estimate_parasitics -global_routing
dict for {group plan} $skew_schedule {
  set members [group_members $group $plan]
  set reference [balanced_reference [dict get $plan clock]]
  puts [format "Scheduled %s on global routes: offset %+.1f ps, plan %+d" \
    $group [group_offset $members $reference [dict get $plan clock]] [dict get $plan offset]]
}
route_globally $CONGESTION_REPORT " after repair"
estimate_parasitics -global_routing
puts "After repair at global route:"
report_worst_slack -max
report_worst_slack -min
report_tns

# ANTENNAS
# The kit's technology LEF has no antenna rules, so nothing is expected
# here. Bridges cure what a rule added later would find.
set antennas [check_antennas]
if {$antennas > 0} {
  repair_antennas -jumper_only
  set antennas [check_antennas]
}

# DETAILED ROUTE
set DRC_REPORT $::env(REPORTS_DIR)/6_route_drc.rpt
file delete $DRC_REPORT
detailed_route -output_drc $DRC_REPORT -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
if {![file exists $DRC_REPORT]} {
  error "the router wrote no report of its markers"
}
report_wire_length -summary -detailed_route

# Markers between supply wires and a block's obstruction belong to the
# grid, which routing can't move. They are listed and left to sign-off;
# any marker on a signal net stops the flow.
proc markers_by_kind {report} {
  set grid {}
  set signal {}
  set channel [open $report]
  set text [read $channel]
  close $channel
  foreach {entry kind sources box} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*(bbox[^\n]*)} $text] {
    set nets [regexp -all -inline {net:(\S+)} $sources]
    set supply 1
    foreach {match net} $nets {
      if {$net ni {VDD VSS}} { set supply 0 }
    }
    if {$supply} { lappend grid "$kind: $sources, $box" } else { lappend signal "$kind: $sources, $box" }
  }
  return [list $grid $signal]
}

lassign [markers_by_kind $DRC_REPORT] grid_markers signal_markers

# Markers left in the crowded channels sit on a few hundred nets. Their
# wires are taken up and routed again around the rest, three times at most.
set REROUTE_ROUNDS 3
for {set round 1} {[llength $signal_markers] > 0 && $round <= $REROUTE_ROUNDS} {incr round} {
  set retried {}
  foreach marker $signal_markers {
    foreach {match name} [regexp -all -inline {net:(\S+)} $marker] {
      if {$name ni {VDD VSS}} { dict set retried $name 1 }
    }
  }
  foreach name [dict keys $retried] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "Route again, round $round: [llength $signal_markers] markers on [dict size $retried] nets"
  file delete $DRC_REPORT
  detailed_route -output_drc $DRC_REPORT -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
  lassign [markers_by_kind $DRC_REPORT] grid_markers signal_markers
}
puts "Router markers [llength $signal_markers] on signal nets, [llength $grid_markers] on the grid, antenna violations $antennas"
foreach marker $grid_markers { puts "Grid marker $marker" }

# SAVE
# A route with markers on signal nets is kept only in the reports, for a
# look, and stops the flow here.
if {[llength $signal_markers] > 0} {
  write_db $::env(REPORTS_DIR)/6_route_unclean.odb
  error "detailed route left [llength $signal_markers] markers on signal nets"
}
write_db $::env(RESULTS_DIR)/6_route.odb
write_def $::env(RESULTS_DIR)/6_route.def

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_route.spef
read_spef $::env(RESULTS_DIR)/6_route.spef
foreach scene {func_ss func_ff} {
  report_core_clock $scene [dict get $PARTITION_VIEWS $scene]
  report_pixel_clocks $scene [dict get $PARTITION_VIEWS $scene]
}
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
