source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

# One corner (ss, tt or ff) and one mode (func or shift) a session: with
# more corners loaded, a view takes the slow clock-to-output into the fast
# one. The layout holds the cells' and macros' abstracts.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set map [list _SS_ _[string toupper $corner]_ _ss.lib _$corner.lib]
foreach lib [concat $LIB_FILES $ADDITIONAL_LIBS] { read_liberty [string map $map $lib] }
read_db $::env(RESULTS_DIR)/final.odb

# The views leave out the driving cells, so that the chip's own drivers are
# counted once. The wires are read before the constraints, so that the port
# budgets count from the routed tree's mean arrival.
read_spef $::env(HANDOFF_DIR)/${DESIGN_NAME}_$corner.spef
set ::timing_views 1
set ::clock_tree_built 1
read_sdc constraints/$DESIGN_NAME.$mode.sdc

# ABSTRACT
# The chip crosses the block above M7 only, so every routing layer up to M7
# is closed over the die. The abstract is the same in every session and is
# written with the functional slow view.
if {$corner eq "ss" && $mode eq "func"} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set highest [[$tech findLayer $MAX_ROUTING_LAYER] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $highest} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$DESIGN_NAME.lef
}

# TIMING VIEW
set name ${DESIGN_NAME}_${mode}_$corner
write_timing_model -library_name $name -cell_name $DESIGN_NAME $::env(HANDOFF_DIR)/$name.lib
