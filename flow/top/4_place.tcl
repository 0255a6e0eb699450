source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES

# READ DESIGN
foreach lib [concat $LIB_FILES $ADDITIONAL_LIBS] { read_liberty $lib }
read_db $::env(RESULTS_DIR)/3_scan_swap.odb
read_sdc $::env(SDC_FILE)
# The functional SDC holds scan_en at 0. Here it is left free, so that it
# gets a buffer tree and the shift paths are repaired with the rest.
unset_case_analysis [get_ports $SCAN_ENABLE]
source $PLATFORM_DIR/setRC.tcl
# The stock clock estimate is 51 ohm/um, and the tree is built on M5 at 19.
set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARTITION CHAINS
# The partitions' own chains run from port to port through them. This is
# checked before placement, which may buffer the ports.
foreach inst $PARTITION_INSTANCES {
  regexp {([0-9]+)$} $inst -> g
  for {set i 0} {$i < $PARTITION_CHAINS} {incr i} {
    set index [expr {$g * $PARTITION_CHAINS + $i}]
    foreach {pin port} [list scan_in\[$i\] scan_in\[$index\] scan_out\[$i\] scan_out\[$index\]] {
      set iterm [[$block findInst $inst] findITerm $pin]
      if {[$iterm getNet] ne [[$block findBTerm $port] getNet]} {
        error "$inst/$pin is not wired to port $port"
      }
    }
  }
}

# SPARE CELLS
source [file join [file dirname [info script]] .. spares.tcl]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $PLACE_DENSITY

# SCAN CHAINS
# Chains 16 and 17 share the core_clk flops, cut in two along a snake over
# bands of the die, and chain 18 takes the reg_clk flops. Each flop's SI is
# driven by the QN of the one before it, so the chains invert.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc clock_port {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} { return [[lindex $ports 0] getName] }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
      continue
    }
    set inputs [lmap pin [[$driver getInst] getITerms] {
      expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]}
    }]
    if {[llength $inputs] != 1} break
    set net [lindex $inputs 0]
  }
  return ""
}

proc snake_order {insts band} {
  global dbu
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Flops behind one clock gate stay together on a chain, in the order in
# which the snake first meets them, so that neighbours on a chain share a
# branch of the tree and shift paths need few hold buffers
proc gate_of {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return ""
}

proc gated_order {insts band} {
  set rank {}
  set keyed {}
  foreach inst [snake_order $insts $band] {
    set gate [gate_of $inst]
    if {![dict exists $rank $gate]} { dict set rank $gate [dict size $rank] }
    lappend keyed [list [dict get $rank $gate] $inst]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

set flops {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [is_spare $inst]} continue
  dict lappend flops [clock_port [[$inst findITerm CLK] getNet]] $inst
}
set chains {}
foreach chain $SCAN_CHAINS {
  lassign $chain index clock
  dict lappend chains $clock $index
}
dict for {clock members} $flops {
  if {![dict exists $chains $clock]} {
    error "[llength $members] scan flops on '$clock', which has no chain"
  }
  puts "Scan flops on $clock: [llength $members]"
}
dict for {clock indexes} $chains {
  if {![dict exists $flops $clock]} { error "no scan flops on $clock" }
  set ordered [gated_order [dict get $flops $clock] $SCAN_BAND]
  set share [expr {int(ceil(double([llength $ordered]) / [llength $indexes]))}]
  set start 0
  foreach index $indexes {
    set members [lrange $ordered $start [expr {$start + $share - 1}]]
    incr start $share

    # end on a flop that is not the first stage of a synchronizer
    set last [expr {[llength $members] - 1}]
    while {$last > 0 && [regexp $SYNC_FIRST_STAGE [[lindex $members $last] getName]]} { incr last -1 }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set qn [$inst findITerm QN]
      set net [$qn getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $qn connect $net
      }
    }

    # The port moves onto the last flop's output net.
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $net
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    puts "Chain $index on $clock: [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
  }
}

# PORT BUFFERS
# Every port that switches gets a buffer beside its pin. Without one, the ADC
# and pix reset inputs would run straight into the partitions. The clock
# ports are left out: core_clk and reg_clk drive their trees, and each
# pix_clk runs straight to its partition's tree.
buffer_ports -inputs -outputs

# REPAIR
# The fanout limit gives scan_en and the reset net their buffer trees.
set_max_fanout $MAX_FANOUT [current_design]
estimate_parasitics -placement
repair_design

# LEGALIZE
detailed_placement
improve_placement
check_placement -verbose

# TIMING AT SS
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $::env(REPORTS_DIR)/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/4_place_hold.rpt
file delete $::env(REPORTS_DIR)/4_place_paths.rpt
foreach entry $REPORT_PATHS {
  lassign $entry name selection
  puts "Worst path: $name"
  eval report_checks -path_delay max $selection -format end -digits 1
  eval report_checks -path_delay max $selection -digits 1 >> \$::env(REPORTS_DIR)/4_place_paths.rpt
}

# IR DROP
# Cells draw their power from default activities. Each bank is given its
# 4 mW, and each partition the figure of its own placed run.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $BANK_MASTER} {
    set_pdnsim_inst_power -inst [$inst getName] -power $BANK_POWER
  } elseif {$master eq $PARTITION_MASTER} {
    set_pdnsim_inst_power -inst [$inst getName] -power $PARTITION_POWER
  }
}
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $SUPPLY_VOLTAGE : 0}]
  analyze_power_grid -net $net -source_type FULL \
    -voltage_file $::env(REPORTS_DIR)/4_place_ir_$net.csv
}

# SAVE
write_db $::env(RESULTS_DIR)/4_place.odb
write_def $::env(RESULTS_DIR)/4_place.def
