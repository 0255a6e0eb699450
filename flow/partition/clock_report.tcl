# Insertion at the register clock pins at one scene, by clock and active
# edge: {{clock edge} {{early late} ...}}, taken from the edge at the clock's
# port, so that a source latency is left out.
proc clock_insertion {scene} {
  set found {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set port [lindex [get_property $clock sources] 0]
    foreach edge {rise fall} pattern [list "\\($name \\^\\) r (\\S+):(\\S+)" "\\($name v\\) r \\S+ f (\\S+):(\\S+)"] {
      with_output_to_variable text [list report_arrival -scene $scene -digits 3 $port]
      if {![regexp $pattern $text -> port_early port_late]} {
        error "no $edge arrival of $name at its port"
      }
      foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        if {[regexp $pattern $text -> early late]} {
          dict lappend found [list $name $edge] [list [expr {$early - $port_early}] [expr {$late - $port_late}]]
        }
      }
    }
  }
  return $found
}

# Prints each tree's insertion by edge at both corners, and returns where
# the slow corner is off plan: the capture registers' least insertion, each
# tree's largest and the spread of its registers' mean arrivals.
proc report_clock_trees {slow_scene fast_scene} {
  set INSERTION_LIMIT {core_clk 250 pix_clk 350}
  set SPREAD_LIMIT {core_clk 50 pix_clk 80}
  set failures {}
  foreach scene [list $slow_scene $fast_scene] {
    puts "Clock insertion at $scene, ps:"
    puts [format "  %-9s %-5s %6s %8s %8s %8s" clock edge pins earliest mean latest]
    set middles {}
    set latest {}
    dict for {key times} [clock_insertion $scene] {
      lassign $key clock edge
      set earlies [lmap pair $times {lindex $pair 0}]
      set lates [lmap pair $times {lindex $pair 1}]
      set means [lmap pair $times {expr {([lindex $pair 0] + [lindex $pair 1]) / 2}}]
      set least [tcl::mathfunc::min {*}$earlies]
      set most [tcl::mathfunc::max {*}$lates]
      puts [format "  %-9s %-5s %6d %8.1f %8.1f %8.1f" $clock $edge [llength $times] \
        $least [expr {[tcl::mathop::+ {*}$means] / [llength $means]}] $most]
      dict lappend middles $clock {*}$means
      dict lappend latest $clock $most
      if {$scene eq $slow_scene && $clock eq "pix_clk" && $edge eq "fall" && $least < $::CAPTURE_INSERTION} {
        lappend failures [format "capture insertion %.1f ps, under %s ps" $least $::CAPTURE_INSERTION]
      }
    }
    dict for {clock means} $middles {
      set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
      set most [tcl::mathfunc::max {*}[dict get $latest $clock]]
      puts [format "  %-9s spread of mean arrivals %.1f ps" $clock $spread]
      if {$scene ne $slow_scene || ![dict exists $INSERTION_LIMIT $clock]} {
        continue
      }
      if {$most > [dict get $INSERTION_LIMIT $clock]} {
        lappend failures [format "%s insertion %.1f ps, over %s ps" $clock $most [dict get $INSERTION_LIMIT $clock]]
      }
      if {$spread > [dict get $SPREAD_LIMIT $clock]} {
        lappend failures [format "%s spread %.1f ps, over %s ps" $clock $spread [dict get $SPREAD_LIMIT $clock]]
      }
    }
  }
  foreach failure $failures { puts "Clock tree off plan: $failure" }
  return $failures
}
