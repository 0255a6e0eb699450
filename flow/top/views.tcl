source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES

# One corner a session (ss, tt or ff): with more corners loaded, a view
# takes the slow clock-to-output into the fast one.
set corner $::env(VIEW_CORNER)
set map [list _SS_ _[string toupper $corner]_ _ss.lib _$corner.lib]
foreach lef [concat $ADDITIONAL_LEFS] { read_lef $lef }
foreach lib [concat $LIB_FILES $ADDITIONAL_LIBS] { read_liberty [string map $map $lib] }
read_db $::env(RESULTS_DIR)/final.odb

# The views leave out the driving cells, so that the chip's own drivers are
# counted once. The wires are read before the constraints, so that the port
# budgets count from the routed tree's mean arrival.
read_spef $::env(RESULTS_DIR)/final.spef
set ::timing_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ABSTRACT
# The chip crosses the block above M7 only, so every routing layer up to M7
# is closed over the die. The abstract is the same at every corner.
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
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$DESIGN_NAME.lef
}

# TIMING VIEW
write_timing_model -library_name ${DESIGN_NAME}_$corner $::env(VIEWS_DIR)/${DESIGN_NAME}_$corner.lib
