source [file join [file dirname [info script]] layout.tcl]

# LIMIT
set limit 10.0                       ;# percent of the standard cell area

# MEASURE
# Hold repair names its buffers hold<N>. Inside a kept module the name is
# the last part of the hierarchical name.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set masters {}
set cells [standard_cells]
foreach inst $cells {
  set area [master_area [$inst getMaster]]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr masters [[$inst getMaster] getName]
  }
}
if {[llength $cells] == 0} { error "no standard cells in $layout" }
set share [expr {100.0 * $hold_area / $cell_area}]

# REPORT
puts [format "\nHold buffers, %s, recognized by the instance name hold<N>" $level]
puts [format "%-9s %7s %12s %6s %12s %7s %7s" level cells "area (um2)" hold "area (um2)" share limit]
puts [format "%-9s %7d %12.1f %6d %12.1f %6.2f%% %6.1f%%" $level [llength $cells] $cell_area $hold_count $hold_area $share $limit]
dict for {master count} $masters { puts [format "  %-28s %6d" $master $count] }
if {$share >= $limit} {
  puts [format "FAIL hold buffers, %.2f%% of the cell area, not under %.1f%%" $share $limit]
  exit 1
}
puts [format "PASS hold buffers, %.2f%% of the cell area" $share]
