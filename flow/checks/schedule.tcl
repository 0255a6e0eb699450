source [file join [file dirname [info script]] load.tcl]

# The tree is measured as built, without the derates of the timing checks
unset_timing_derate

# MEASURE
# Each member's offset is its arrival less the mean arrival of the
# balanced registers of its clock.
set failures {}
set rows {}
dict for {group plan} $skew_schedule {
  set clock [get_clocks [dict get $plan clock]]
  set members [dict get $schedule_pins $group]
  if {[llength $members] != [dict get $plan count]} {
    lappend failures "$group: [llength $members] members, not [dict get $plan count]"
    continue
  }
  set registers [dict values [dict merge [register_insertions $clock rise] [register_insertions $clock fall]]]
  lassign [summary $registers] count low reference
  set edge_time [clock_edge_time $clock rise]
  set offsets {}
  foreach pin $members {
    set offset [expr {[get_property $pin arrival_max_rise] - $edge_time - $reference}]
    lappend offsets $offset
    if {abs($offset - [dict get $plan offset]) > $skew_tolerance} {
      lappend failures [format "%s: %s at %+.1f ps, plan %+d" $group [get_full_name $pin] $offset [dict get $plan offset]]
    }
    if {abs($offset) > $skew_offset_limit} {
      lappend failures [format "%s: %s at %+.1f ps, over %d" $group [get_full_name $pin] $offset $skew_offset_limit]
    }
  }
  lassign [summary $offsets] count low mean high
  set verdict [expr {[llength [lsearch -all -glob $failures "$group:*"]] ? "FAIL" : "pass"}]
  lappend rows [list $group [get_full_name $clock] $count $reference [dict get $plan offset] $low $mean $high $verdict]
}

# REPORT
puts [format "\nSkew schedule, %s at %s, ps against the mean register arrival, tolerance %d, limit %d" \
  $level $corner $skew_tolerance $skew_offset_limit]
puts [format "%-8s %-9s %7s %9s %5s %7s %7s %7s  %s" group clock members reference plan min mean max result]
foreach row $rows {
  puts [format "%-8s %-9s %7d %9.1f %+5d %+7.1f %+7.1f %+7.1f  %s" {*}$row]
}
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures] > 0} {
  puts "FAIL skew schedule"
  exit 1
}
puts "PASS skew schedule"
