# TARGETS
set targets {
  partition {
    utilization {55 61}
    layers {M1 M6}
    chains 4
    sides {
      south {pix_clk pix_rst_n adc_*}
      north {core_clk core_rst_sync_n row_data* set_* px_* upd_* pcfg_* sts_* scan_*}
      west {halo_w_*}
      east {halo_e_*}
    }
  }
  top {
    utilization {}
    layers {M1 M7}
    chains 19
    sides {
      south {pix_clk* pix_rst*_n adc* seq_* pixel*}
      north {core_clk core_rst_n reg_clk reg_rst_n cfg_* scan_*}
    }
  }
}
set sync_first_stage {(^|[./])meta($|[$\[])}

set failures {}
proc fail {item message} {
  lappend ::failures "FAIL $item: $message"
}

# INPUTS
set level $::env(LEVEL)
if {![dict exists $targets $level]} {
  error "LEVEL must be one of [dict keys $targets], not $level"
}
set target [dict get $targets $level]

# The level's settings are read in an interpreter of their own, so that
# nothing they set reaches this check.
set settings_file [file join [file dirname [info script]] $level settings.tcl]
set settings [interp create]
$settings eval [list source $settings_file]
proc setting {name} {
  if {![$::settings eval [list info exists $name]]} {
    return ""
  }
  return [$::settings eval [list set $name]]
}

read_lef [setting TECH_LEF]
foreach lef [concat [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set spare_area 0.0
set spare_prefix [setting SPARE_PREFIX]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {$spare_prefix ne "" && [string match ${spare_prefix}* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
# Spare cells are no part of the sizing, so the window leaves them out
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "Utilization %.1f%% without the spares, %.1f%% with their %.1f um2" \
  $utilization [expr {100.0 * ($cell_area + $spare_area) / $core_area}] $spare_area]
set window [dict get $target utilization]

# The window is a placement target. A routed layout (STAGE=final) holds the
# tree and repair cells as well, and is held to everything else.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
if {$stage ni {place final}} {
  error "STAGE must be place or final, not $stage"
}
if {$stage eq "final"} {
  puts [format "Utilization %.1f%% not held to the placement window on a final layout" $utilization]
} elseif {[llength $window] == 2} {
  lassign $window low high
  if {$utilization < $low || $utilization > $high} {
    fail utilization [format "%.1f%% of the core, not within %g to %g%%" $utilization $low $high]
  }
  set planned [setting CORE_UTILIZATION]
  if {$planned eq "" || $planned < $low || $planned > $high} {
    fail utilization "settings plan '$planned', not within $low to $high%"
  }
}

# KEEP-OUTS
# A macro's own halo counts where it has one, else the settings' halo.
set default_halo [setting MACRO_PLACE_HALO]
if {$default_halo eq ""} {
  set default_halo [setting MACRO_HALO]
}
if {[llength $default_halo] == 1} {
  lappend default_halo $default_halo
}
foreach macro $macros {
  set box [$macro getBBox]
  set halo [$macro getHalo]
  if {$halo ne "NULL"} {
    set keep_out [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  } elseif {[llength $default_halo] == 2} {
    lassign $default_halo halo_x halo_y
    set halo_x [expr {round($halo_x * $dbu)}]
    set halo_y [expr {round($halo_y * $dbu)}]
    set keep_out [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  } else {
    fail keep-out "[$macro getName] has no halo, and the settings give none"
    continue
  }
  lassign $keep_out x0 y0 x1 y1
  set inside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr inside
    }
  }
  if {$inside > 0} {
    fail keep-out "$inside cells inside the halo of [$macro getName]"
  }
}

# PIN SIDES
set die [$block getDieArea]
proc edge_of {box} {
  set die $::die
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

set sides [dict get $target sides]
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
        break
      }
    }
    if {$wanted ne ""} break
  }
  if {$wanted eq ""} {
    fail pins "$name has no edge in the interface"
    continue
  }
  set found {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend found [edge_of $box]
    }
  }
  if {[llength $found] == 0} {
    fail pins "$name is not placed"
  } elseif {[lsort -unique $found] ne $wanted} {
    fail pins "$name is on the [join [lsort -unique $found] {, }] edge, not the $wanted edge"
  }
}

# MACRO ORIENTATION
# Banks stand in pairs, west and east of a channel, and each pair's pins
# must face that channel.
proc pin_side {macro} {
  set center [expr {([[$macro getBBox] xMin] + [[$macro getBBox] xMax]) / 2.0}]
  set sum 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  if {$count == 0} { return none }
  return [expr {$sum / $count < $center ? "west" : "east"}]
}

set banks {}
foreach macro $macros {
  if {[string match fakeram* [[$macro getMaster] getName]]} {
    lappend banks [list $macro [[$macro getBBox] xMin] [[$macro getBBox] yMin]]
  }
}
set banks [lsort -integer -index 2 [lsort -integer -index 1 $banks]]
if {[llength $banks] % 2} {
  fail orientation "[llength $banks] banks do not make pairs"
}
foreach {west east} $banks {
  if {$east eq ""} break
  set west [lindex $west 0]
  set east [lindex $east 0]
  if {[pin_side $west] ne "east" || [pin_side $east] ne "west"} {
    fail orientation "[$west getName] ([$west getOrient]) and [$east getName] ([$east getOrient]) do not face their channel"
  }
}

# SPARE CELLS
# Spares are found by name, spare_g<group>_<kind>. Each group must hold every
# kind of the settings once, at the top a clock gate in some groups, and two
# tie cells that drive exactly the group's inputs. Outputs stay open.
set spares {}
set groups {}
set kinds [dict keys [setting SPARE_KINDS]]
if {$spare_prefix ne ""} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ${spare_prefix}* $name]} continue
    if {![regexp "^${spare_prefix}(\[0-9\]+)_(\[a-z0-9\]+)\$" $name -> group kind]
        || ($kind ni $kinds && $kind ne "icg")} {
      fail spares "$name is no spare name of the settings"
      continue
    }
    dict set spares $name [list $inst $group $kind]
    dict lappend groups $group $kind
  }
}

proc spare_tie_of {inst} {
  lassign [dict get $::spares [$inst getName]] - group
  return [list ${::spare_prefix}${group}_tielo ${::spare_prefix}${group}_tiehi]
}

set kind_counts {}
set gate_boxes {}
set group_boxes {}
dict for {group members} $groups {
  foreach kind $kinds {
    set count [llength [lsearch -all -exact $members $kind]]
    if {$count != 1} { fail spares "group $group holds $count $kind cells, not 1" }
  }
  if {[llength [lsearch -all -exact $members icg]] > 1} { fail spares "group $group holds more than one clock gate" }
  foreach kind $members { dict incr kind_counts $kind }
}
dict for {name entry} $spares {
  lassign $entry inst group kind
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail spares "$name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  dict lappend group_boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$kind eq "icg"} { lappend gate_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {[$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax] && [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
      fail spares "$name stands in a placement blockage"
    }
  }

  # TIES AND LOADS
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin "$name/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
      set driver ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set driver [[$other getInst] getName] }
        }
      }
      if {$driver ni [spare_tie_of $inst] || [llength [$net getBTerms]] > 0} {
        fail spares "$pin is not tied to its own group's tie cell"
      }
    } elseif {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {$other eq $iterm} continue
        set load [$other getInst]
        if {$kind ni {tielo tiehi} || ![dict exists $spares [$load getName]]
            || [lindex [dict get $spares [$load getName]] 1] ne $group} {
          fail spares "$pin drives [$load getName]/[[$other getMTerm] getName]"
        }
      }
      if {[llength [$net getBTerms]] > 0} { fail spares "$pin drives a port" }
      if {[$net getSigType] eq "CLOCK"} { fail spares "$pin is on clock net [$net getName]" }
    }
  }
  if {[[$inst getMaster] isSequential] || $kind eq "icg"} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [$clock getName] ne "${spare_prefix}${group}_lo"} {
      fail spares "$name/CLK is not on its group's low tie"
    }
  }
}

# COUNTS
# A final layout must hold every spare of its placed layout.
puts "Spares: [dict size $spares] cells in [dict size $groups] groups"
set kind_masters {}
dict for {name entry} $spares {
  lassign $entry inst group kind
  dict set kind_masters $kind [[$inst getMaster] getName]
}
foreach kind [concat $kinds icg] {
  if {[dict exists $kind_counts $kind]} {
    puts [format "  %-7s %4d  %s" $kind [dict get $kind_counts $kind] [dict get $kind_masters $kind]]
  }
}
if {$spare_prefix ne "" && [dict size $spares] == 0} {
  fail spares "the settings plan spare cells and the layout holds none"
}
if {[info exists ::env(SPARE_PLACED_LIST)]} {
  set placed {}
  set file [open $::env(SPARE_PLACED_LIST)]
  foreach line [split [read $file] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    if {[llength $line] != 4} { fail spares "unparsed line in $::env(SPARE_PLACED_LIST): $line" ; continue }
    lappend placed [lindex $line 0]
  }
  close $file
  set missing [lmap name $placed { expr {[dict exists $spares $name] ? [continue] : $name} }]
  if {[dict size $spares] < [llength $placed] || [llength $missing] > 0} {
    fail spares "[dict size $spares] spares, below the [llength $placed] placed; missing [lrange $missing 0 4]"
  }
  puts "Spares placed [llength $placed], final [dict size $spares]"
}

# DISTANCES
# Manhattan distance from each logic cell's centre to the nearest cell of a
# group, and at the top to the nearest spare clock gate
proc nearest {x y boxes} {
  set best 1e12
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
    set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
    if {$dx + $dy < $best} { set best [expr {$dx + $dy}] }
  }
  return $best
}
# Beside the partitions, in the channels between them and the strips at the
# core's edges, no group may stand, and cells there have a limit of their own.
set beside {}
foreach macro $macros {
  if {[[$macro getMaster] getName] eq [setting PARTITION_MASTER]} {
    set box [$macro getBBox]
    lappend beside [list [$box yMin] [$box yMax]]
  }
}
proc beside_partitions {y} {
  foreach span $::beside {
    if {$y >= [lindex $span 0] && $y < [lindex $span 1]} { return 1 }
  }
  return 0
}
set rules {}
if {[setting SPARE_REACH] ne ""} {
  set beside_limit [setting SPARE_CHANNEL_REACH_LIMIT]
  if {$beside_limit eq ""} { set beside_limit [setting SPARE_REACH] }
  lappend rules group [setting SPARE_REACH] $beside_limit [concat {*}[dict values $group_boxes]]
}
if {[setting SPARE_GATE_REACH_LIMIT] ne ""} {
  lappend rules "clock gate" [setting SPARE_GATE_REACH_LIMIT] [setting SPARE_GATE_REACH_LIMIT] $gate_boxes
}
foreach {rule limit beside_limit boxes} $rules {
  set worst 0
  set worst_cell ""
  set worst_beside 0
  set worst_beside_cell ""
  set far 0
  set cells 0
  if {[llength $boxes] == 0} {
    fail spares "no spare $rule to measure from"
    continue
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [dict exists $spares [$inst getName]]
        || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [nearest [expr {([$box xMin] + [$box xMax]) / 2}] $y $boxes]
    incr cells
    if {[beside_partitions $y]} {
      if {$distance > $worst_beside} {
        set worst_beside $distance
        set worst_beside_cell [$inst getName]
      }
      if {$distance > $beside_limit * $dbu} { incr far }
    } else {
      if {$distance > $worst} {
        set worst $distance
        set worst_cell [$inst getName]
      }
      if {$distance > $limit * $dbu} { incr far }
    }
  }
  puts [format "Spare %s distance: %d logic cells, farthest %.2f um (%s), limit %g um" \
    $rule $cells [expr {double($worst) / $dbu}] $worst_cell $limit]
  if {[llength $beside] > 0} {
    puts [format "  beside the partitions: farthest %.2f um (%s), limit %g um" \
      [expr {double($worst_beside) / $dbu}] $worst_beside_cell $beside_limit]
  }
  if {$far > 0} {
    fail spares [format "%d logic cells lie farther from a spare %s than their limit, the farthest %.2f um (%s) and %.2f um beside the partitions (%s)" \
      $far $rule [expr {double($worst) / $dbu}] $worst_cell [expr {double($worst_beside) / $dbu}] $worst_beside_cell]
  }
}

# SPARE LIST
# The other checks leave out exactly the instances named here
if {[info exists ::env(SPARE_LIST)]} {
  set file [open $::env(SPARE_LIST) w]
  puts $file "# instance master group kind"
  foreach name [lsort [dict keys $spares]] {
    lassign [dict get $spares $name] inst group kind
    puts $file "$name [[$inst getMaster] getName] $group $kind"
  }
  close $file
}

# SCAN CHAINS
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return 1 }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} { return 1 }
  }
  return 0
}

# The next flop of a chain is the SI load of a flop's output, found through
# any buffers that repair put in between, as many as a long wire to a port
# takes. A chain that enters a hardened block goes on from the block's scan
# output of the same index, where the count of buffers starts again.
set buffer_depth 32
proc next_link {net depth} {
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} { return [list port $port] }
  }
  foreach iterm [loads_of $net] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SI"} { return [list flop $inst] }
    if {[[$inst getMaster] isBlock] && [regexp {^scan_in(\[[0-9]+\])$} $pin -> index]} {
      set output [$inst findITerm "scan_out$index"]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        return [next_link [$output getNet] $::buffer_depth]
      }
    }
  }
  if {$depth > 0} {
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set link [next_link [$output getNet] [expr {$depth - 1}]]
            if {$link ne ""} { return $link }
          }
        }
      }
    }
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [dict exists $spares [$inst getName]]} continue
  dict set scan_flops [$inst getName] 0
  if {[$si getNet] eq "NULL" || ![driven [$si getNet]]} {
    fail scan "[$inst getName] has no driver on SI"
  }
}

set chains 0
foreach port [$block getBTerms] {
  if {![string match scan_in* [$port getName]]} continue
  set net [$port getNet]
  set last ""
  set length 0
  while {$net ne "NULL"} {
    set link [next_link $net $buffer_depth]
    if {$link eq ""} {
      fail scan "the chain from [$port getName] ends without reaching a scan output"
      break
    }
    lassign $link kind object
    if {$kind eq "port"} {
      incr chains
      if {$last ne "" && [regexp $sync_first_stage [$last getName]]} {
        fail scan "the chain from [$port getName] ends on a synchronizer's first stage, [$last getName]"
      }
      break
    }
    if {[dict exists $spares [$object getName]]} {
      fail spares "the chain from [$port getName] runs through spare [$object getName]"
      break
    }
    if {[dict get $scan_flops [$object getName]]} {
      fail scan "the chain from [$port getName] runs through [$object getName] twice"
      break
    }
    dict set scan_flops [$object getName] 1
    set last $object
    incr length
    set net [[$object findITerm QN] getNet]
  }
}
if {$chains != [dict get $target chains]} {
  fail scan "$chains chains, not [dict get $target chains]"
}
set off_chain [llength [dict keys [dict filter $scan_flops value 0]]]
if {$off_chain > 0} {
  fail scan "$off_chain scan flops are on no chain"
}

# ROUTING LAYERS
lassign [dict get $target layers] lowest highest
set highest_level [[$tech findLayer $highest] getRoutingLevel]
set low_layer [setting MIN_ROUTING_LAYER]
if {$low_layer eq "" || [$tech findLayer $low_layer] eq "NULL"
    || [[$tech findLayer $low_layer] getRoutingLevel] < [[$tech findLayer $lowest] getRoutingLevel]} {
  fail layers "MIN_ROUTING_LAYER is '$low_layer', not within $lowest to $highest"
}
if {[setting MAX_ROUTING_LAYER] ne $highest} {
  fail layers "MAX_ROUTING_LAYER is '[setting MAX_ROUTING_LAYER]', not $highest"
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $highest_level} {
        fail layers "pin [$port getName] is on [[$box getTechLayer] getName], above $highest"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest_level} {
        fail layers "[$net getName] has wires on [$layer getName], above $highest"
        break
      }
    }
  }
}

# VERDICT
puts [format "%s: utilization %.1f%%, %d macros, %d scan flops in %d chains" \
  [$block getName] $utilization [llength $macros] [dict size $scan_flops] $chains]
foreach failure [lsort -unique $failures] {
  puts $failure
}
if {[llength $failures] > 0} {
  exit 1
}
puts "Floorplan check passed"
