source [file join [file dirname [info script]] layout.tcl]

# LIMIT
set limit 28.0                       ;# percent of the standard cells

# MEASURE
set counts {R 0 L 0 SL 0}
set cells [standard_cells]
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} { error "$name is no ASAP7 standard cell" }
  dict incr counts $flavor
}
if {[llength $cells] == 0} { error "no standard cells in $layout" }
set share [expr {100.0 * [dict get $counts SL] / [llength $cells]}]

# REPORT
puts [format "\nThreshold flavors, %s, share of standard cells" $level]
puts [format "%-9s %7s %7s %7s %7s %7s %7s" level cells RVT LVT SLVT share limit]
puts [format "%-9s %7d %7d %7d %7d %6.2f%% %6.1f%%" $level [llength $cells] \
  [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $limit]
if {$share > $limit} {
  puts [format "FAIL SLVT share, %.2f%% of the cells, over %.1f%%" $share $limit]
  exit 1
}
puts [format "PASS SLVT share, %.2f%% of the cells" $share]
