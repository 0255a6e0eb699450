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
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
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
  if {$si eq "NULL"} continue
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
