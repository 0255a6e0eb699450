source [file join [file dirname [info script]] settings.tcl]
set_thread_count $NUM_CORES

# READ DESIGN
read_lef $TECH_LEF
foreach lef $SC_LEF { read_lef $lef }
foreach lib $LIB_FILES { read_liberty $lib }
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $DESIGN_NAME

# MEASURED AREA
# The core is sized for the netlist after the scan swap, so the growth of
# every flop into its scan twin is counted here.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_growth 0.0
set flop_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set twin [string map $SCAN_SWAP [$master getName]]
  if {$twin ne [$master getName]} {
    set twin_master [$db findMaster $twin]
    set twin_area [expr {double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
    set flop_area [expr {$flop_area + $twin_area}]
  }
}
set scan_area [expr {$cell_area + $scan_growth}]
puts [format "Cell area %.1f um2, with scan flops %.1f um2, flops %.1f um2 (%.1f%%)" \
  $cell_area $scan_area $flop_area [expr {100.0 * $flop_area / $scan_area}]]

# DIE AND CORE
foreach lib [$db getLibs] {
  set site [$lib findSite $PLACE_SITE]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_target [expr {$scan_area / ($CORE_UTILIZATION / 100.0)}]
set core_width [expr {sqrt($core_target / $CORE_ASPECT_RATIO)}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {int(ceil($core_target / ($sites * $site_width) / $row_height))}]

# The outline is fixed at RTL freeze, and the utilization above only reports against it
puts [format "Outline from utilization: %d rows of %d sites" $rows $sites]
set sites $CORE_SITES
set rows $CORE_ROWS
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2 * $CORE_MARGIN}]
set die_height [expr {$core_height + 2 * $CORE_MARGIN}]
initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$CORE_MARGIN + $core_width}] [expr {$CORE_MARGIN + $core_height}]]
puts [format "Core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um, %.1f%% with scan" \
  $core_width $core_height $rows $sites $die_width $die_height \
  [expr {100.0 * $scan_area / ($core_width * $core_height)}]]

# TRACKS
source $MAKE_TRACKS

# TAPS
tapcell -distance $TAPCELL_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME

# PINS
proc ports_of {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

set band_low [expr {[lindex $HALO_PIN_BAND 0] * $die_height}]
set band_high [expr {[lindex $HALO_PIN_BAND 1] * $die_height}]
set row_low [expr {[lindex $ROW_PIN_SPAN 0] * $die_width}]
set row_high [expr {[lindex $ROW_PIN_SPAN 1] * $die_width}]
set clock_low [expr {[lindex $CLOCK_PIN_SPAN 0] * $die_width}]
set clock_high [expr {[lindex $CLOCK_PIN_SPAN 1] * $die_width}]
foreach {port edge} $PINS_CLOCK {
  set_io_pin_constraint -pin_names [ports_of $port] -region $edge:$clock_low-$clock_high
}
set_io_pin_constraint -pin_names [ports_of $PINS_SOUTH] -region bottom:*
set_io_pin_constraint -pin_names [ports_of $PINS_NORTH] -region top:*
set_io_pin_constraint -pin_names [ports_of $PINS_ROW] -region top:$row_low-$row_high
set_io_pin_constraint -pin_names [ports_of $PINS_WEST] -region left:$band_low-$band_high
set_io_pin_constraint -pin_names [ports_of $PINS_EAST] -region right:$band_low-$band_high

# Each beam's sample bits get their own stretch of the south edge, beam 0
# at the west, so that the capture registers spread along the edge in the
# order of the top's ADC pins.
set beam_pitch [expr {$die_width / $ADC_BEAMS}]
for {set beam 0} {$beam < $ADC_BEAMS} {incr beam} {
  set bits {}
  for {set bit 0} {$bit < $ADC_SAMPLE_BITS} {incr bit} {
    lappend bits "$ADC_BUS\[[expr {$beam * $ADC_SAMPLE_BITS + $bit}]\]"
  }
  set low [expr {$beam * $beam_pitch}]
  set high [expr {$low + $beam_pitch}]
  set_io_pin_constraint -pin_names [ports_of $bits] -region bottom:$low-$high
}
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V \
  -min_distance $IO_MIN_DISTANCE -min_distance_in_tracks \
  -corner_avoidance $IO_CORNER_AVOIDANCE

# SAVE
write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
