source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. eco.tcl]
source [file join [file dirname [info script]] .. gates.tcl]
set_thread_count $NUM_CORES

# READ DESIGN
# The routed and filled database of the release, with the scenes of 6_eco
set FAST_LIB_FILES [string map {_SS_ _FF_} $LIB_FILES]
foreach lib [concat $LIB_FILES $FAST_LIB_FILES] { read_liberty $lib }
read_db $::env(ECO_START_DB)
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
set SCENES {func_ss func_ff shift_ss shift_ff}
set RESULTS_DIR $::env(RESULTS_DIR)
set REPORTS_DIR $RESULTS_DIR/reports
file mkdir $REPORTS_DIR
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $PLATFORM_DIR/setRC.tcl
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT

proc time_extracted {spef} {
  global PLATFORM_DIR
  extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SDC_SHIFT_FILE)
  set_mode func
  read_spef $spef
}

# TIMING BEFORE
set SPEF $RESULTS_DIR/6_eco.spef
time_extracted $SPEF
set before [scene_slacks $SCENES]
lassign [layout_state $block] cells nets
set unwired [unwired_nets $block]

# PATCH
# The database's netlist is written out, and flow/eco_patch.py finds the net
# that takes the new function and the cone that computes it
set layout_netlist $REPORTS_DIR/eco_layout_netlist.txt
set stream [open $layout_netlist w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    lappend pins [[$iterm getMTerm] getName] [$net getName]
  }
  puts $stream [list I [$inst getName] [[$inst getMaster] getName] $pins]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] eq "NULL"} continue
  puts $stream [list P [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]]
}
close $stream
set PATCH $REPORTS_DIR/eco_patch.tcl
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] .. eco_patch.py] \
  --layout $layout_netlist --synth $::env(SYNTH_NETLIST_FILES) --liberty {*}$LIB_FILES \
  --tcl $PATCH --report $REPORTS_DIR/eco_patch.txt >@ stdout 2>@ stderr

proc scan_twin {master} {
  global SCAN_SWAP
  return [string map $SCAN_SWAP $master]
}

global_route -start_incremental
source $PATCH

# DEAD GATES
# Nets that lose their last pin with the dead gates go too
set dead_nets {}
foreach name $eco_removed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set dead_nets [[$iterm getNet] getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
foreach name [dict keys $dead_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# PLACEMENT
# Each new cell starts at the mean of the cells that it connects to, new
# cells taken as they are found. Fillers within reach of those points are
# taken out, every other cell is locked, and legalization moves only the new
# cells. The filler stage puts fillers back into the gaps that stay.
proc connected_mean {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![dict exists $placed [$peer getName]]} continue
      lassign [$peer getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} { return {} }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set new_cells [concat $eco_cells [lmap entry $eco_registers {lindex $entry 0}]]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { dict set placed [$inst getName] 1 }
}
set pending $new_cells
while {[llength $pending]} {
  set left {}
  foreach inst $pending {
    set point [connected_mean $inst $placed]
    if {![llength $point]} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if {[llength $left] == [llength $pending]} {
    error "no placed neighbour for [lmap inst $left {$inst getName}]"
  }
  set pending $left
}

set FILLER_REACH_X [expr {round(1.5 * $dbu)}]
set FILLER_REACH_Y [expr {round(0.27 * $dbu)}]
set fillers_removed {}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$other getLocation] other_x other_y
    if {abs($other_x - $x) <= $FILLER_REACH_X && abs($other_y - $y) <= $FILLER_REACH_Y} {
      lappend fillers_removed [$other getName]
      odb::dbInst_destroy $other
    }
  }
}

lassign [lock_unchanged $block $cells] locked put_back
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# CLOCK, SCAN ENABLE AND CHAIN
# A new register takes the clock leaf of its nearest peer, and joins the chain
# of its clock and edge just ahead of the chain's flop nearest to it, on that
# flop's scan enable net
proc nearest {inst names} {
  global block
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach name $names {
    set other [$block findInst $name]
    if {$other eq "NULL"} continue
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# A link may pass through port, hold and delay buffers
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc chain_flops {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] > 1} {
      error "chain $chain branches after [llength $flops] flops"
    }
    if {![llength $loads]} break
    set next [[lindex $loads 0] getInst]
    lappend flops [$next getName]
    set net [[$next findITerm QN] getNet]
  }
  if {![llength $flops]} {
    error "chain $chain has no flop"
  }
  return $flops
}

set stitched {}
foreach entry $eco_registers {
  lassign $entry inst peers clock edge
  set peer [nearest $inst $peers]
  [$inst findITerm CLK] connect [[$peer findITerm CLK] getNet]
  set chain [lindex [dict keys [dict filter $SCAN_CHAINS value [list $clock $edge]]] 0]
  set members [chain_flops $block $chain]
  set next [nearest $inst $members]
  set scan_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_net
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  lappend stitched [format "%s: clock leaf of %s, chain %s ahead of %s (%d flops before, %d after)" \
    [$inst getName] [$peer getName] $chain [$next getName] [llength $members] [llength [chain_flops $block $chain]]]
}

# ROUTE
# Wires of nets whose pins changed or moved are taken off, and the router
# connects them again around the wires that stay
set changes [layout_changes $block $cells $nets]
set removed_wires 0
foreach name [dict get $changes nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed_wires
  }
}
dict set changes rerouted [expr {[unwired_nets $block] - $unwired}]
global_route -end_incremental

set notes {}
set DRC_REPORT $REPORTS_DIR/8_function_eco_drc.rpt
file delete $DRC_REPORT
set start [clock milliseconds]
detailed_route -output_drc $DRC_REPORT -bottom_routing_layer $MIN_ROUTING_LAYER \
  -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
set markers [tcl::mathop::+ {*}[router_markers $DRC_REPORT]]
for {set round 1} {$markers > 0 && $round <= 2} {incr round} {
  set retried [marker_nets $DRC_REPORT]
  foreach name $retried {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  lappend notes [format "Route again, round %d: %d markers on %d nets" $round $markers [llength $retried]]
  file delete $DRC_REPORT
  detailed_route -output_drc $DRC_REPORT -bottom_routing_layer $MIN_ROUTING_LAYER \
    -top_routing_layer $MAX_ROUTING_LAYER -verbose 1
  set markers [tcl::mathop::+ {*}[router_markers $DRC_REPORT]]
}
lappend notes [format "Detailed route %.0f s, router markers %d" \
  [expr {([clock milliseconds] - $start) / 1000.0}] $markers]
if {$markers > 0} {
  write_db $REPORTS_DIR/8_function_eco_unclean.odb
  error "ECO route left $markers markers"
}

# TIMING AFTER
# The patch must cost no scene its margin. A scene that ends under its
# margin and worse than before stops the stage, since mending it would be a
# repair round of its own, within the goals' allowance.
time_extracted $SPEF
set after [scene_slacks $SCENES]
set worse {}
foreach scene $SCENES {
  foreach {side margin} [list max $REPAIR_SETUP_MARGIN min $REPAIR_HOLD_MARGIN] {
    set slack [lindex [dict get $after $scene $side] 0]
    if {$slack < $margin && $slack < [lindex [dict get $before $scene $side] 0] - 0.5} {
      lappend worse [format "%s %s %.2f ps (%.2f before)" $scene $side $slack \
        [lindex [dict get $before $scene $side] 0]]
    }
  }
}
if {[llength $worse]} {
  write_db $REPORTS_DIR/8_function_eco_slack.odb
  error "the patch cost these scenes their margin: [join $worse {, }]"
}

# CLOCK GATES
set gate_failures [report_gates]

# SAVE
write_db $RESULTS_DIR/6_eco.odb
write_def $RESULTS_DIR/6_eco.def

# REPORT
set channel [open $REPORTS_DIR/eco_patch.txt]
set patch_report [string trim [read $channel]]
close $channel
set channel [open $REPORTS_DIR/eco.txt w+]
puts $channel "Functional ECO of $DESIGN_NAME on [file tail $::env(ECO_START_DB)]"
puts $channel [format "Margins: setup %.1f ps, hold %.1f ps" $REPAIR_SETUP_MARGIN $REPAIR_HOLD_MARGIN]
puts $channel ""
puts $channel $patch_report
puts $channel ""
puts $channel [format "%-9s %9s %9s %9s %9s" scene setup hold setup hold]
puts $channel [format "%-9s %9s %9s %9s %9s" "" before before after after]
foreach scene $SCENES {
  puts $channel [format "%-9s %9.2f %9.2f %9.2f %9.2f" $scene \
    [lindex [dict get $before $scene max] 0] [lindex [dict get $before $scene min] 0] \
    [lindex [dict get $after $scene max] 0] [lindex [dict get $after $scene min] 0]]
}
puts $channel ""
set removed [dict get $changes removed]
set fillers [llength [lsearch -all -glob $removed FILLER*]]
puts $channel [format "Cells added    %d" [llength [dict get $changes added]]]
puts $channel [format "Cells removed  %d, and %d fillers" [expr {[llength $removed] - $fillers}] $fillers]
puts $channel [format "Cells resized  %d" [llength [dict get $changes resized]]]
puts $channel [format "Cells moved    %d" [llength [dict get $changes moved]]]
puts $channel [format "Nets rerouted  %d, wires taken off %d" [llength [dict get $changes nets]] $removed_wires]
foreach line $notes { puts $channel $line }
foreach line $stitched { puts $channel $line }
seek $channel 0
puts [read $channel]
close $channel
