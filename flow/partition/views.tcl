source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES

# One corner a session (ss, tt or ff): with more corners loaded, a view
# takes the slow clock-to-output into the fast one.
set corner $::env(VIEW_CORNER)
set corner_libs [string map [list _SS_ _[string toupper $corner]_] $LIB_FILES]
foreach lib $corner_libs { read_liberty $lib }
read_db $::env(RESULTS_DIR)/final.odb

# The timing views leave out the driving cells, which would otherwise add
# the clock port's driver into every arc. The wires are read first, so that
# the port budgets count from the routed tree's mean arrival.
read_spef $::env(RESULTS_DIR)/final.spef
set ::timing_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ABSTRACT
# The top crosses the partition only above its own layers, so every layer
# up to the highest is closed over the die. The abstract is the same at
# every corner and is written with the slow view.
if {$corner eq "ss"} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set highest [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $highest} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/views/$DESIGN_NAME.lef
}

# TIMING VIEW
report_clock_latency
write_timing_model -library_name ${DESIGN_NAME}_$corner $::env(RESULTS_DIR)/views/${DESIGN_NAME}_$corner.lib
