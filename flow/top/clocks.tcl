# CLOCK ARRIVALS
# Arrival of a clock's rising edge at a pin at one scene, midway between
# early and late, in ps from the ideal edge; empty if the clock is absent.
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Clock pins of the top's own registers on a clock, scheduled macros and
# partitions left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {[string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $low $mean $high]
}

proc mean_arrival {pins clock scene} {
  set times [lmap pin $pins {clock_arrival $pin $clock $scene}]
  return [lindex [summary [lsearch -all -inline -not $times {}]] 2]
}

# Clock pins of the top's registers that launch into an instance or capture
# what it drives
proc talking_registers {inst {clock_pin clk}} {
  set inputs [lmap pin [get_pins -filter "direction == input" $inst/*] {
    expr {[get_name $pin] eq $clock_pin ? [continue] : $pin}
  }]
  set talkers [concat \
    [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
    [get_fanout -from [get_pins -filter "direction == output" $inst/*] -endpoints_only -only_cells -flat]]
  set pins {}
  foreach cell $talkers {
    if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {[llength $clock_pin]} { dict set pins [get_full_name $clock_pin] $clock_pin }
    }
  }
  return [dict values $pins]
}

# Mean arrival of a partition's registers: the pin's arrival and the
# middle of the view's insertion
proc partition_arrival {name scene partition_view} {
  set pin [get_pins $name/core_clk]
  set_scene $scene
  lassign [view_insertion $partition_view core_clk [get_property $pin slew_max_rise]] low high
  return [expr {[clock_arrival $pin core_clk $scene] + ($low + $high) / 2}]
}

# PARTITION VIEWS
# Insertion inside the partition, as its timing view gives it between the
# earliest and the latest register ({min max} in ps) for one edge, at the
# slew on the pin.
proc view_insertion {lib_file pin slew {edge rise}} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} { error "$lib_file has no pin $pin" }
  set found {}
  foreach side {min max} {
    set arc [string first "timing_type : ${side}_clock_tree_path;" $text $start]
    set table [string range $text $arc [string first "timing()" $text $arc+1]]
    set pattern [format {cell_%s\((\w+)\)\s*\{\s*values\("([^"]+)"} $edge]
    if {$arc < 0 || ![regexp $pattern $table -> template values]} {
      error "$lib_file gives $pin no $side clock tree path"
    }
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"} $template]
    regexp $pattern $text -> index
    lappend found [interpolate [split $index ,] [split $values ,] $slew]
  }
  return $found
}

proc interpolate {xs ys x} {
  set last [expr {[llength $xs] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $xs $i+1]} {incr i} {}
  lassign [lrange $xs $i $i+1] x0 x1
  lassign [lrange $ys $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# REPORT
# Prints core_clk at one scene, flat over both levels: the top's registers,
# each partition's registers (pin arrival and view insertion), and the
# scheduled bank pins against the registers that talk to them and against
# all the top's registers. Returns {insertion skew} over the registers of
# both levels.
proc report_core_clock {scene partition_view} {
  global PARTITION_INSTANCES BANK_MASTER
  set clock core_clk
  lassign [summary [lmap pin [register_clock_pins $clock] {clock_arrival $pin $clock $scene}]] \
    count low mean high
  puts [format "core_clk at %s, ps from the ideal edge:" $scene]
  puts [format "  %-24s %6s %8s %8s %8s" sinks count earliest mean latest]
  puts [format "  %-24s %6d %8.1f %8.1f %8.1f" "top registers" $count $low $mean $high]
  set earliest $low
  set latest $high
  foreach name $PARTITION_INSTANCES {
    set pin [get_pins $name/core_clk]
    set arrival [clock_arrival $pin $clock $scene]
    set_scene $scene
    lassign [view_insertion $partition_view core_clk [get_property $pin slew_max_rise]] inner_low inner_high
    set flat_low [expr {$arrival + $inner_low}]
    set flat_high [expr {$arrival + $inner_high}]
    puts [format "  %-24s %6s %8.1f %8.1f %8.1f   pin %.1f, inside %.1f to %.1f" "$name registers" - \
      $flat_low [expr {($flat_low + $flat_high) / 2}] $flat_high $arrival $inner_low $inner_high]
    set earliest [expr {min($earliest, $flat_low)}]
    set latest [expr {max($latest, $flat_high)}]
  }
  foreach bank [lsort [lmap cell [get_cells -filter "ref_name == $BANK_MASTER" *] {get_full_name $cell}]] {
    set arrival [clock_arrival [get_pins $bank/clk] $clock $scene]
    if {$arrival eq ""} {
      puts [format "  %-24s not clocked" $bank]
      continue
    }
    set own [mean_arrival [talking_registers $bank] $clock $scene]
    puts [format "  %-24s %6s %8.1f %8s %8s   offset %+.1f against its registers, %+.1f against all" \
      $bank - $arrival - - [expr {$arrival - $own}] [expr {$arrival - $mean}]]
  }
  puts [format "  both levels: insertion %.1f, skew %.1f" $latest [expr {$latest - $earliest}]]
  return [list $latest [expr {$latest - $earliest}]]
}

# pix_clkG runs from its port to partition G alone. Its insertion is the
# pin arrival plus the partition's own, on either edge, and the earliest
# falling edge inside bounds that of the ADC capture registers from below.
# Returns {latest capture} over the four clocks.
proc report_pixel_clocks {scene partition_view} {
  global PARTITION_INSTANCES
  set_scene $scene
  puts [format "pix_clk at %s, ps from the ideal edge:" $scene]
  puts [format "  %-10s %8s %8s %8s" clock pin capture latest]
  set latest 0
  set capture ""
  foreach name $PARTITION_INSTANCES {
    regexp {([0-9]+)$} $name -> g
    set pin [get_pins $name/pix_clk]
    set arrival [clock_arrival $pin pix_clk$g $scene]
    set slew [get_property $pin slew_max_rise]
    set rise [lindex [view_insertion $partition_view pix_clk $slew rise] 1]
    lassign [view_insertion $partition_view pix_clk $slew fall] fall_low fall_high
    set high [expr {$arrival + max($rise, $fall_high)}]
    set low [expr {$arrival + $fall_low}]
    puts [format "  %-10s %8.1f %8.1f %8.1f" pix_clk$g $arrival $low $high]
    set latest [expr {max($latest, $high)}]
    set capture [expr {$capture eq "" ? $low : min($capture, $low)}]
  }
  return [list $latest $capture]
}

# SCHEDULED GROUPS
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
}

# The clock pins of a group of the skew schedule, and the clock pins of
# the top's registers that talk to them
proc group_members {group plan} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq [dict get $plan cell]} {
      lappend members [$inst findITerm [dict get $plan pin]]
    }
  }
  if {[llength $members] != [dict get $plan count]} {
    error "$group: [llength $members] members, not [dict get $plan count]"
  }
  return $members
}

# Where a group's pin is clocked through a gate, the gate's clock pin is
# where the group's tree enters
proc group_entries {members} {
  set entries {}
  foreach iterm $members {
    set entry $iterm
    set net [$iterm getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
      set master [[[$driver getInst] getMaster] getName]
      if {[string match ICG* $master]} {
        set entry [[$driver getInst] findITerm CLK]
        break
      }
      if {![string match BUF* $master]} break
      set net [[input_of [$driver getInst]] getNet]
    }
    lappend entries $entry
  }
  return $entries
}

# Offset in ps at SS of the group's mean arrival against a reference, the
# mean arrival of the balanced registers, as the plan states it. Pads at a
# group's root don't move the registers, so the reference is taken once.
proc group_offset {members reference clock} {
  set arrival [mean_arrival [lmap iterm $members {get_pins [pin_name $iterm]}] $clock func_ss]
  return [expr {$arrival - $reference}]
}

proc balanced_reference {clock} {
  return [mean_arrival [register_clock_pins $clock] $clock func_ss]
}

# Pads stand between the feeding net and the group's root buffer, the
# latest next to the root. The cells give steps of a few ps at SS.
set PAD_BUFFERS {
  BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R
  BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
}

proc add_pad {group cell root} {
  lassign [[input_of $root] getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins [pin_name [input_of $root]]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${group}_clock_pad -net_name ${group}_clock_pad]
  return [[ord::get_db_block] findInst [get_full_name $pad]]
}

proc remove_pad {pad} {
  set from [[input_of $pad] getNet]
  set to [[$pad findITerm Y] getNet]
  set loads [lmap iterm [$to getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  $pad setDoNotTouch 0
  $to setDoNotTouch 0
  odb::dbInst_destroy $pad
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $from
  }
  odb::dbNet_destroy $to
}

proc last_pad {group root} {
  set driver [[[input_of $root] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ${group}_clock_pad* [[$driver getInst] getName]]} {
    return [$driver getInst]
  }
  return NULL
}

# Brings a group's offset within the tolerance of its plan: pads come off
# while it is late and go on, the best of the cells each time, while it is
# early. Each edit runs between the commands open and settle, which bring
# the parasitics up to date; they must be so on the call. Returns the
# offset reached.
proc tune_group {group plan members reference root tolerance pad_cells open settle} {
  release_group $group $root
  set clock [dict get $plan clock]
  set target [dict get $plan offset]
  set offset [group_offset $members $reference $clock]
  while {$offset > $target + $tolerance} {
    set pad [last_pad $group $root]
    if {$pad eq "NULL"} break
    eval $open
    remove_pad $pad
    eval $settle
    set offset [group_offset $members $reference $clock]
  }
  while {$offset < $target - $tolerance} {
    set choice {}
    foreach cell $pad_cells {
      eval $open
      set pad [add_pad $group $cell $root]
      eval $settle
      set trial [group_offset $members $reference $clock]
      eval $open
      remove_pad $pad
      eval $settle
      if {$choice eq "" || abs($trial - $target) < abs([lindex $choice 1] - $target)} {
        set choice [list $cell $trial]
      }
    }
    if {abs([lindex $choice 1] - $target) >= abs($offset - $target)} break
    eval $open
    add_pad $group [lindex $choice 0] $root
    eval $settle
    set offset [group_offset $members $reference $clock]
  }
  return $offset
}

# Repair leaves a group's tree, root, pads and tap as they are.
proc hold_tree {net} {
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    set_dont_touch [get_cells [[$iterm getInst] getName]]
    hold_tree [[[$iterm getInst] findITerm Y] getNet]
  }
}

proc release_group {group root} {
  $root setDoNotTouch 0
  set net [[input_of $root] getNet]
  while {[string match ${group}_clock* [$net getName]]} {
    $net setDoNotTouch 0
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    [$driver getInst] setDoNotTouch 0
    set net [[input_of [$driver getInst]] getNet]
  }
}

proc hold_group {group root} {
  set_dont_touch [get_cells [$root getName]]
  hold_tree [[$root findITerm Y] getNet]
  set driver [[[input_of $root] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match ${group}_clock* [[$driver getInst] getName]]} {
    set_dont_touch [get_cells [[$driver getInst] getName]]
    set_dont_touch [get_nets [[$driver getNet] getName]]
    set driver [[[input_of [$driver getInst]] getNet] getFirstOutput]
  }
}

# BALANCING
# Each edit below is followed by the command settle, which brings the
# parasitics up to date. Pads go in front of a pin, the best of the cells
# each time, while that brings the arrival nearer the reference.
proc pad_pin {pin_name measure reference pad_cells settle buffer_name} {
  set arrival [eval $measure]
  set pads 0
  while {1} {
    set choice {}
    foreach cell $pad_cells {
      set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] \
        -buffer_name $buffer_name -net_name $buffer_name]
      eval $settle
      set trial [eval $measure]
      remove_pad [[ord::get_db_block] findInst [get_full_name $pad]]
      eval $settle
      if {$choice eq "" || abs($trial - $reference) < abs([lindex $choice 1] - $reference)} {
        set choice [list $cell $trial]
      }
    }
    if {abs([lindex $choice 1] - $reference) >= abs($arrival - $reference)} break
    set pad [insert_buffer -buffer_cell [lindex $choice 0] -load_pins [get_pins $pin_name] \
      -buffer_name $buffer_name -net_name $buffer_name]
    set_dont_touch $pad
    incr pads
    eval $settle
    set arrival [eval $measure]
  }
  return [list $pads $arrival]
}

# Partitions whose registers come earlier than the reference by more than
# the tolerance get pads at their clock pins. Returns the pads added.
proc pad_partitions {scene view reference tolerance pad_cells settle} {
  global PARTITION_INSTANCES
  set pads 0
  foreach name $PARTITION_INSTANCES {
    set measure [list partition_arrival $name $scene $view]
    set arrival [eval $measure]
    set start $arrival
    if {$arrival < $reference - $tolerance} {
      lassign [pad_pin $name/core_clk $measure $reference $pad_cells $settle core_clk_pad] added arrival
      incr pads $added
    }
    puts [format "Partition %s: registers at %.1f ps, %.1f before, the top's at %.1f" $name $arrival $start $reference]
  }
  return $pads
}

# Leaves of the top's register tree: each buffer that drives the clock pins
# of registers, with those pins
proc register_leaves {clock} {
  set leaves {}
  foreach pin [register_clock_pins $clock] {
    set net [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    dict lappend leaves [$inst getName] $pin
  }
  return $leaves
}

proc buffer_above {inst} {
  set driver [[[input_of $inst] getNet] getFirstOutput]
  if {$driver eq "NULL"} { return NULL }
  set parent [$driver getInst]
  if {![string match clkbuf_* [$parent getName]]} { return NULL }
  return $parent
}

# The tree builder leaves some small leaves late, and a few early. A late
# leaf gets a stronger cell at its driver, or else at the buffer above it
# when that buffer's other leaves can take the gain; an early leaf gets
# pads in front of its driver. Returns {resized padded}.
proc balance_leaves {clock scene reference early late sizes pad_cells settle} {
  set db [ord::get_db]
  set leaves [register_leaves $clock]
  set resized 0
  set padded 0
  set lines {}
  dict for {name pins} $leaves {
    set inst [[ord::get_db_block] findInst $name]
    set measure [list pins_mean_arrival $pins $clock $scene]
    set arrival [eval $measure]
    if {$arrival eq ""} continue
    set start $arrival
    if {$arrival > $reference + $late} {
      foreach candidate [list $inst [buffer_above $inst]] {
        if {$candidate eq "NULL" || $arrival <= $reference + $late} continue
        set own [[$candidate getMaster] getName]
        set index [lsearch $sizes $own]
        if {$index < 0} continue
        set siblings {}
        if {$candidate ne $inst} {
          dict for {other other_pins} $leaves {
            set other_inst [[ord::get_db_block] findInst $other]
            if {$other ne $name && [buffer_above $other_inst] eq $candidate} { lappend siblings $other_pins }
          }
        }
        set best [list $own $arrival]
        foreach master [lrange $sizes [expr {$index + 1}] end] {
          $candidate swapMaster [$db findMaster $master]
          eval $settle
          set trial [eval $measure]
          set fits 1
          foreach other_pins $siblings {
            if {[pins_mean_arrival $other_pins $clock $scene] < $reference - $early} { set fits 0 }
          }
          if {$fits && abs($trial - $reference) < abs([lindex $best 1] - $reference)} {
            set best [list $master $trial]
          }
        }
        $candidate swapMaster [$db findMaster [lindex $best 0]]
        eval $settle
        if {[lindex $best 0] ne $own} { incr resized }
        set arrival [eval $measure]
      }
    } elseif {$arrival < $reference - $early} {
      set input [pin_name [input_of $inst]]
      lassign [pad_pin $input $measure $reference $pad_cells $settle clock_leaf_pad] added arrival
      incr padded $added
    }
    if {$arrival ne $start} {
      lappend lines [format "  %-36s %4d registers %7.1f -> %7.1f ps" $name [llength $pins] $start $arrival]
    }
  }
  puts [format "Leaves of %s at %s against %.1f ps, %d resized and %d pads:" $clock $scene $reference $resized $padded]
  foreach line $lines { puts $line }
  return [list $resized $padded]
}
