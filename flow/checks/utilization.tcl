source [file join [file dirname [info script]] layout.tcl]

# LIMITS
# The partition's core is sized for 58% with the scan flops. The final
# layout may read up to 7 points more, for the taps, the clock and scan
# enable trees, design repair and hold buffers that the sizing leaves out,
# and at most 1 point less, since the core is only rounded up to whole rows
# and sites.
set planned 58.0
set below 1.0
set above 7.0
set channel_limit 12.0               ;# um between neighboring partitions
set partition_master xtc_partition
set partition_count 4

set failures {}
switch $level {
  partition {
    # UTILIZATION
    # Cells over the core, taps included, fill and decaps left out
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + [master_area $master]}]
      }
    }
    set utilization [expr {100.0 * $cell_area / $core_area}]
    set low [expr {$planned - $below}]
    set high [expr {$planned + $above}]
    puts [format "\nUtilization, %s" $level]
    puts [format "%-9s %12s %12s %11s %8s %11s" level "core (um2)" "cells (um2)" utilization planned accepted]
    puts [format "%-9s %12.1f %12.1f %10.1f%% %7.1f%% %4.0f-%2.0f%%" $level $core_area $cell_area $utilization $planned $low $high]
    if {$utilization < $low || $utilization > $high} {
      lappend failures [format "utilization %.1f%%, not within %.0f to %.0f%%" $utilization $low $high]
    }
  }
  top {
    # CHANNELS
    # Partitions stand in one row, and each gap is measured between
    # neighboring outlines
    set partitions {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $partition_master} {
        set box [$inst getBBox]
        lappend partitions [list [$inst getName] [$box xMin] [$box xMax] [$box yMin]]
      }
    }
    set partitions [lsort -integer -index 1 $partitions]
    if {[llength $partitions] != $partition_count} {
      lappend failures "[llength $partitions] partitions, not $partition_count"
    }
    puts [format "\nChannels between partitions, %s, limit %.1f um" $level $channel_limit]
    puts [format "%-8s %-8s %10s %8s" west east "width (um)" result]
    foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
      set width [expr {double([lindex $east 1] - [lindex $west 2]) / $dbu}]
      set result pass
      if {$width > $channel_limit || $width < 0} {
        set result FAIL
        lappend failures [format "%s to %s: %.3f um" [lindex $west 0] [lindex $east 0] $width]
      }
      if {[lindex $east 3] != [lindex $west 3]} {
        set result FAIL
        lappend failures "[lindex $west 0] and [lindex $east 0] do not stand in one row"
      }
      puts [format "%-8s %-8s %10.3f %8s" [lindex $west 0] [lindex $east 0] $width $result]
    }
  }
}

# VERDICT
set name [dict get {partition utilization top channels} $level]
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures] > 0} {
  puts "FAIL $name"
  exit 1
}
puts "PASS $name"
