source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES

read_db $::env(RESULTS_DIR)/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $SCAN_ENABLE] getNet]

# SCAN FLOPS
# Each flop is rebuilt as its scan twin of the same drive and threshold
# under the same name. SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name [string map $SCAN_SWAP [$master getName]]
  if {$twin_name eq [$master getName]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} { error "no scan twin $twin_name for [$inst getName]" }

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set region [$inst getRegion]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $scan_enable
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  if {$region ne "NULL"} { $region addInst $scan }
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# CHAIN OUTPUTS
# The netlist drives the top's own scan outputs low through a tie cell and
# perhaps a port buffer. Both are taken off, so that the last flop of each
# chain can drive the port.
proc remove_constant_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set inputs [lmap pin [$inst getITerms] {
      expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]}
    }]
    $iterm disconnect
    set loads 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { incr loads }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        set left 0
        foreach pin [$input getITerms] { if {[$pin isInputSignal]} { incr left } }
        if {$left == 0 && [llength [$input getBTerms]] == 0} {
          remove_constant_driver $input
          odb::dbNet_destroy $input
        }
      }
    }
  }
}

foreach chain $SCAN_CHAINS {
  set port [$block findBTerm "scan_out\[[lindex $chain 0]\]"]
  set net [$port getNet]
  if {[llength [$net getBTerms]] > 1} {
    # ports that share one constant net get a net each
    $port disconnect
    set net [odb::dbNet_create $block "[$port getName]_chain"]
    $port connect $net
  }
  remove_constant_driver $net
}

# SAVE
write_db $::env(RESULTS_DIR)/3_scan_swap.odb
write_def $::env(RESULTS_DIR)/3_scan_swap.def
