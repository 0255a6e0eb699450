# CLOCK GATES
# Spare clock gates are tied off and stay where they stand
proc clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[info exists ::SPARE_PREFIX] && [string match ${::SPARE_PREFIX}* [$inst getName]]} continue
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
  }
  return $gates
}

proc gate_output {gate} {
  return [[$gate findITerm GCLK] getNet]
}

# Sinks below a net, through the tree's buffers: {registers buffers}
proc tree_sinks {net} {
  set registers 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      incr buffers
      lassign [tree_sinks [[$inst findITerm Y] getNet]] below_registers below_buffers
      incr registers $below_registers
      incr buffers $below_buffers
    } else {
      incr registers
    }
  }
  return [list $registers $buffers]
}

# The tree builder may leave a gated clock of a few registers with no tree.
# Every gate output that still drives a register gets a buffer of its own.
proc buffer_gate_outputs {cell} {
  set added 0
  foreach gate [clock_gates] {
    set net [gate_output $gate]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {![llength $loads]} continue
    insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name gate_buf -net_name gate_clock
    incr added
  }
  puts "Gate output buffers added: $added"
  return $added
}

# One line a gate: registers and buffers below it and its enable slack.
# Returns the gates whose enable misses setup, or whose output drives no buffer.
proc report_gates {} {
  set failures {}
  set gates [clock_gates]
  puts "Clock gates: [llength $gates]"
  puts [format "  %-44s %9s %8s %12s" gate registers buffers "enable (ps)"]
  foreach gate $gates {
    lassign [tree_sinks [gate_output $gate]] registers buffers
    set slack [get_property [get_pins [$gate getName]/ENA] slack_max]
    if {[string is double -strict $slack]} {
      set shown [format %.1f $slack]
    } else {
      set shown $slack
    }
    puts [format "  %-44s %9d %8d %12s" [$gate getName] $registers $buffers $shown]
    if {[string is double -strict $slack] && $slack < 0} {
      lappend failures "[$gate getName] enable misses setup by [format %.1f [expr {-$slack}]] ps"
    }
    if {!$buffers} {
      lappend failures "[$gate getName] drives its registers with no buffer"
    }
  }
  return $failures
}

# Clock pins of the registers below a gate, through the tree's buffers
proc gate_register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pins {*}[gate_register_pins [[$inst findITerm Y] getNet]]
    } else {
      lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $pins
}

# Mean arrival of a clock's rising edge at pins, in ps at one scene
proc pins_mean_arrival {pins clock scene} {
  set total 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

proc remove_gate_pad {pad} {
  set from [[$pad findITerm A] getNet]
  set to [[$pad findITerm Y] getNet]
  set loads [lmap iterm [$to getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  odb::dbInst_destroy $pad
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $from
  }
  odb::dbNet_destroy $to
}

# Each gated branch of registers that comes earlier than the reference by more
# than the tolerance gets pads in front of its gate, the best of the cells
# each time. Settle brings the parasitics up to date after an edit.
proc pad_gate_branches {clock scene reference tolerance pad_cells settle} {
  set pads 0
  puts [format "Gated branches of %s at %s against %.1f ps:" $clock $scene $reference]
  foreach gate [clock_gates] {
    set pins {}
    foreach pin [gate_register_pins [gate_output $gate]] {
      if {[string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend pins $pin }
    }
    set arrival [pins_mean_arrival $pins $clock $scene]
    if {$arrival eq ""} continue
    set start $arrival
    while {$arrival < $reference - $tolerance} {
      set choice {}
      foreach cell $pad_cells {
        set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins [$gate getName]/CLK] \
          -buffer_name gate_pad -net_name gate_pad]
        eval $settle
        set trial [pins_mean_arrival $pins $clock $scene]
        remove_gate_pad [[ord::get_db_block] findInst [get_full_name $pad]]
        eval $settle
        if {$choice eq "" || abs($trial - $reference) < abs([lindex $choice 1] - $reference)} {
          set choice [list $cell $trial]
        }
      }
      if {abs([lindex $choice 1] - $reference) >= abs($arrival - $reference)} break
      set pad [insert_buffer -buffer_cell [lindex $choice 0] -load_pins [get_pins [$gate getName]/CLK] \
        -buffer_name gate_pad -net_name gate_pad]
      set_dont_touch $pad
      incr pads
      eval $settle
      set arrival [pins_mean_arrival $pins $clock $scene]
    }
    puts [format "  %-44s %5d registers %8.1f -> %8.1f ps" [$gate getName] [llength $pins] $start $arrival]
  }
  puts "Gate pads $pads"
  return $pads
}

# The placer puts a gate by its enable, since clock nets don't pull. Before
# the tree each gate moves to the middle of the pins that it clocks, and the
# caller legalizes.
proc place_gates_at_sinks {} {
  foreach gate [clock_gates] {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [[gate_output $gate] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} continue
      set x [expr {$x + $pin_x}]
      set y [expr {$y + $pin_y}]
      incr count
    }
    if {!$count} continue
    set width [[$gate getMaster] getWidth]
    $gate setLocation [expr {round($x / $count - $width / 2)}] [expr {round($y / $count)}]
    $gate setPlacementStatus PLACED
  }
  puts "Gates placed at their pins: [llength [clock_gates]]"
}
