source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES

read_db $::env(RESULTS_DIR)/2_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE NET
set enable_port [$block findBTerm $SCAN_ENABLE]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $SCAN_ENABLE]
  $enable_port connect $enable_net
}

# FLOP SWAP
# Each flop is replaced by the scan flop of the same edge and drive, under
# its own name, and keeps its D, CLK and QN nets. SI stays open until the
# chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [string map $SCAN_SWAP [$master getName]]
  if {$twin eq [$master getName]} {
    continue
  }
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} {
    error "no scan flop $twin for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# SCAN OUTPUT TIES
# Synthesis drives each scan output from a tie cell, in places through a
# port buffer. Both go, and the port is left undriven for the last flop of
# its chain.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set ties {}
set freed_nets {}
foreach port [$block getBTerms] {
  if {![string match "scan_out*" [$port getName]]} {
    continue
  }
  set net [$port getNet]
  while {$net ne "NULL" && [set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match TIE* $cell]} {
      if {[llength [$net getBTerms]] > 0} {
        $driver disconnect
      }
      lappend ties $inst
      break
    }
    if {![string match BUF* $cell]} {
      error "[$port getName] is driven by $cell [$inst getName], not by a tie"
    }
    set net [[$inst findITerm A] getNet]
    lappend freed_nets $net
    odb::dbInst_destroy $inst
  }
}

foreach tie [lsort -unique $ties] {
  set loads 0
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      lappend freed_nets $net
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $tie
  }
}
foreach net [lsort -unique $freed_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# The new flops join the supply nets by the grid's rules.
global_connect

# SAVE
write_db $::env(RESULTS_DIR)/3_scan_swap.odb
write_def $::env(RESULTS_DIR)/3_scan_swap.def
