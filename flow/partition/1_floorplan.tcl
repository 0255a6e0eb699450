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
# The pins stand where release 1.2 froze them, so that the top's floorplan
# and routing hold. Every port must have a row in the table and every row
# a port.
set table [open $PIN_TABLE]
set placed {}
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name layer x y width height
  if {[$block findBTerm $name] eq "NULL"} { error "pin table row $name has no port" }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  dict set placed $name 1
}
close $table
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed [$port getName]]} { error "port [$port getName] has no row in $PIN_TABLE" }
}
puts "Pins placed from the table: [dict size $placed]"

# SAVE
write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
