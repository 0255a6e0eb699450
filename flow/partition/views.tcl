source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES

# The slow corner alone: with more corners loaded, a view takes the slow
# clock-to-output into the fast one.
foreach lib $LIB_FILES { read_liberty $lib }
read_db $::env(RESULTS_DIR)/4_place.odb

# The timing views leave out the driving cells, which would otherwise add
# the clock port's driver into every arc.
set ::timing_views 1
read_sdc $::env(SDC_FILE)
source $PLATFORM_DIR/setRC.tcl
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
estimate_parasitics -placement

# ABSTRACT
# The top crosses the partition only above its own layers, so every layer
# up to the highest is closed over the die, routed or not yet.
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

# TIMING VIEW
write_timing_model -library_name ${DESIGN_NAME}_ss $::env(RESULTS_DIR)/views/${DESIGN_NAME}_ss.lib
