source [file join [file dirname [info script]] load.tcl]

# The tree is measured as built, without the derates of the timing checks
unset_timing_derate

# LIMITS
# Insertion and skew in ps at SS. Capture is the least insertion at the
# falling-edge ADC capture registers, which are timed against the pin.
set limits {
  core_clk {insertion 595 skew 100}
  pix_clk* {insertion 350 skew 80 capture 230}
}
set capture_pattern {*u_adc_capture.*}

# MEASURE
set failures {}
set rows {}
foreach name [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  set clock [get_clocks $name]
  set limit {}
  dict for {pattern values} $limits {
    if {[string match $pattern $name]} { set limit $values; break }
  }
  set arrivals [dict merge [register_insertions $clock rise] [register_insertions $clock fall]]
  if {[dict size $arrivals] == 0} {
    if {$limit ne ""} { lappend failures "$name: no registers found" }
    continue
  }
  lassign [summary [dict values $arrivals]] count low mean high skew
  set verdict [expr {$limit eq "" ? "not judged" : "pass"}]
  if {$limit ne ""} {
    if {$high > [dict get $limit insertion]} {
      lappend failures [format "%s: insertion %.1f ps over %g" $name $high [dict get $limit insertion]]
      set verdict FAIL
    }
    if {$skew > [dict get $limit skew]} {
      lappend failures [format "%s: skew %.1f ps over %g" $name $skew [dict get $limit skew]]
      set verdict FAIL
    }
  }
  lappend rows [list $name all $count $low $mean $high $skew \
    [expr {$limit eq "" ? "-" : [dict get $limit insertion]}] [expr {$limit eq "" ? "-" : [dict get $limit skew]}] $verdict]

  if {$limit ne "" && [dict exists $limit capture]} {
    set capture [dict values [dict filter [register_insertions $clock fall] key $capture_pattern]]
    if {[llength $capture] == 0} {
      lappend failures "$name: no ADC capture registers found"
      continue
    }
    lassign [summary $capture] count low mean high skew
    set verdict pass
    if {$low < [dict get $limit capture]} {
      lappend failures [format "%s: ADC capture insertion %.1f ps under %g" $name $low [dict get $limit capture]]
      set verdict FAIL
    }
    lappend rows [list $name capture $count $low $mean $high $skew ">=[dict get $limit capture]" - $verdict]
  }
}

# UNCLOCKED CLOCK PINS
# A register or clock gate that no clock reaches has no insertion to measure
set clock_pins [all_registers -clock_pins]
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
  lappend clock_pins [get_pins [get_full_name $gate]/CLK]
}
lassign [unclocked_pins $clock_pins] checked unclocked left_out clocked_spares
foreach pin [lrange $unclocked 0 9] { lappend failures "unclocked clock pin $pin" }
foreach pin [lrange $clocked_spares 0 9] { lappend failures "listed spare, but clocked: $pin" }
if {[llength $unclocked] > 10 || [llength $clocked_spares] > 10} {
  lappend failures "[llength $unclocked] unclocked clock pins, [llength $clocked_spares] listed spares clocked"
}

# REPORT
puts [format "\nClock insertion and skew, %s at %s, ps, scheduled groups aside" $level $corner]
puts [format "%-10s %-8s %6s %7s %7s %7s %6s %9s %6s  %s" clock registers count min mean max skew insertion skew result]
foreach row $rows {
  puts [format "%-10s %-8s %6d %7.1f %7.1f %7.1f %6.1f %9s %6s  %s" {*}$row]
}
puts "Unclocked clock pins of registers and clock gates: [llength $unclocked] of $checked ($left_out spares left out)"
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures] > 0} {
  puts "FAIL clock insertion and skew"
  exit 1
}
puts "PASS clock insertion and skew"
