source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES

# READ DESIGN
foreach lib $LIB_FILES { read_liberty $lib }
read_db $::env(RESULTS_DIR)/3_scan_swap.odb
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# TIMING SETUP
source $PLATFORM_DIR/setRC.tcl
# The platform's clock wire (51 ohm/um) is a thin wire. The tree is routed
# on M5 and above, so it is estimated from that layer.
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER $ROUTING_LAYER_ADJUSTMENT

# SPARE CELLS
source [file join [file dirname [info script]] .. spares.tcl]

# GLOBAL PLACEMENT
# The scan enable keeps its flat net here, so that its tree is built by
# location once the flops stand.
set_dont_touch [get_nets $SCAN_ENABLE]
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY
unset_dont_touch [get_nets $SCAN_ENABLE]

# SCAN CHAINS
# Flops are ordered along a serpentine over the core, bands running east
# and west in turn, and the chains of one clock edge share that order in
# equal parts.
proc serpentine {insts} {
  set count [llength $insts]
  set bands [expr {max(1, int(sqrt($count / 4.0)))}]
  set by_y [lsort -integer -index 2 [lmap inst $insts {
    list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
  }]]
  set ordered {}
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $count / $bands}]
    set last [expr {($band + 1) * $count / $bands - 1}]
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $direction -index 1 [lrange $by_y $first $last]] {
      lappend ordered [lindex $entry 0]
    }
  }
  return $ordered
}

# Flops behind one clock gate stay together on a chain, in the order in
# which the serpentine first meets them, so that neighbours on a chain share
# a branch of the tree and shift paths need few hold buffers
proc gated_order {insts} {
  set rank {}
  set keyed {}
  foreach inst $insts {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    set gate ""
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [[$driver getInst] getName]
    }
    if {![dict exists $rank $gate]} { dict set rank $gate [dict size $rank] }
    lappend keyed [list [dict get $rank $gate] $inst]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

proc chain_flops {clock edge} {
  set flops {}
  foreach inst [all_registers -cells -${edge}_clock $clock] {
    lappend flops [sta::sta_to_db_inst $inst]
  }
  return $flops
}

set chained 0
foreach group [lsort -unique [dict values $SCAN_CHAINS]] {
  set chains [dict keys [dict filter $SCAN_CHAINS value $group]]
  set order [gated_order [serpentine [chain_flops {*}$group]]]
  set count [llength $order]
  set part 0
  foreach chain $chains {
    set first [expr {$part * $count / [llength $chains]}]
    set last [expr {($part + 1) * $count / [llength $chains] - 1}]
    set flops [lrange $order $first $last]
    incr part

    # A chain must not end on the first stage of a synchronizer, so the
    # last flop that is not one moves to the end.
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
      if {![regexp $SYNC_FIRST_STAGE [[lindex $flops $index] getName]]} {
        break
      }
    }
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $net
    }
    set link 0
    foreach flop $flops {
      [$flop findITerm SI] connect $net
      set qn [$flop findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain${chain}_$link"]
        $qn connect $net
      }
      incr link
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out connect $net
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
    puts "Scan chain $chain: $link flops on $group, last [[lindex $flops end] getName]"
    incr chained $link
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![is_spare $inst]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  error "$chained of $scan_flops scan flops are on a chain"
}

# SCAN ENABLE TREE
# Loads are split into near-square clusters, bands by y and runs by x, and
# each cluster gets a buffer at its centre. The buffers' inputs are
# clustered again until the port drives few enough.
proc cluster_pins {pins fanout} {
  set points [lmap pin $pins {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]
  set count [llength $points]
  set clusters [expr {int(ceil(double($count) / $fanout))}]
  set bands [expr {max(1, int(round(sqrt($clusters))))}]
  set by_y [lsort -integer -index 2 $points]
  set result {}
  for {set band 0} {$band < $bands} {incr band} {
    set band_points [lsort -integer -index 1 \
      [lrange $by_y [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]]
    set runs [expr {int(ceil(double([llength $band_points]) / $fanout))}]
    for {set run 0} {$run < $runs} {incr run} {
      set size [llength $band_points]
      lappend result [lrange $band_points [expr {$run * $size / $runs}] [expr {($run + 1) * $size / $runs - 1}]]
    }
  }
  return $result
}

set dbu [$block getDbUnitsPerMicron]
set pins [get_pins -of_objects [get_nets $SCAN_ENABLE] -filter "direction == input"]
set level 0
while {[llength $pins] > $SCAN_ENABLE_FANOUT} {
  set inputs {}
  foreach cluster [cluster_pins $pins $SCAN_ENABLE_FANOUT] {
    set x 0.0
    set y 0.0
    foreach point $cluster {
      set x [expr {$x + [lindex $point 1]}]
      set y [expr {$y + [lindex $point 2]}]
    }
    set location [list [expr {$x / [llength $cluster] / $dbu}] [expr {$y / [llength $cluster] / $dbu}]]
    set buffer [insert_buffer -buffer_cell $SCAN_ENABLE_BUFFER \
      -load_pins [lmap point $cluster {lindex $point 0}] -location $location \
      -buffer_name ${SCAN_ENABLE}_buf$level -net_name ${SCAN_ENABLE}_$level]
    lappend inputs [get_pins [get_full_name $buffer]/A]
  }
  puts "Scan enable level $level: [llength $inputs] buffers"
  set pins $inputs
  incr level
}

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced cells are not placed"
}

# REPORTS
# The clocks are still ideal, so the falling-edge ADC capture, which is
# planned with at least 100 ps of insertion, shows here without it.
estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -format end
report_checks -path_delay max -fields {slew cap input_pins fanout}

# The same paths once more with the capture registers' planned insertion as
# latency. It is set for this report alone and is not kept.
set capture_clock_pins [all_registers -fall_clock pix_clk -clock_pins]
set_clock_latency $CAPTURE_INSERTION $capture_clock_pins
puts "With $CAPTURE_INSERTION ps of capture insertion:"
report_wns
report_tns
report_worst_slack -max
unset_clock_latency $capture_clock_pins

# STATIC DROP
# The grid is fed along its M6 straps, where the top's M7 straps land, and
# every input toggles in one cycle of ten. This is an estimate for the grid's
# pitch; sign-off measures the drop with the workload's activity.
set_power_activity -input -activity 0.1
analyze_power_grid -net VDD -source_type STRAPS
analyze_power_grid -net VSS -source_type STRAPS

# SAVE
write_db $::env(RESULTS_DIR)/4_place.odb
write_def $::env(RESULTS_DIR)/4_place.def
