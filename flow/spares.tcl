# SPARE CELL GROUPS
# Sourced by each level's placement stage after the floorplan, taps and grid
# and before global placement. A group is a fixed cluster of cells on free
# sites whose inputs are tied to the group's own tie cells and whose outputs
# stay open, so that a later fix can be made in metal alone.

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]

proc is_spare {inst} {
  return [string match "${::SPARE_PREFIX}*" [$inst getName]]
}

# CELL KINDS
# Each kind takes the master of its function that the level's netlist uses
# most, in RVT or LVT. Kinds with a fixed master name it in the settings, and
# a kind that synthesis never uses takes the settings' default.
proc spare_master {kind functions} {
  set counts {}
  foreach inst [$::spare_block getInsts] {
    set name [[$inst getMaster] getName]
    foreach function $functions {
      if {[regexp "^${function}x\[0-9\]+f?_ASAP7_75t_\[RL\]\$" $name]} {
        dict incr counts $name
      }
    }
  }
  if {[dict size $counts] == 0} {
    if {![dict exists $::SPARE_DEFAULT_MASTERS $kind]} {
      error "no $functions cell in the netlist and no default for spare $kind"
    }
    return [[ord::get_db] findMaster [dict get $::SPARE_DEFAULT_MASTERS $kind]]
  }
  set best ""
  set most 0
  foreach name [lsort [dict keys $counts]] {
    if {[dict get $counts $name] > $most} {
      set best $name
      set most [dict get $counts $name]
    }
  }
  return [[ord::get_db] findMaster $best]
}

set spare_masters {}
foreach {kind functions} $SPARE_KINDS {
  if {[dict exists $SPARE_FIXED_MASTERS $kind]} {
    set master [[ord::get_db] findMaster [dict get $SPARE_FIXED_MASTERS $kind]]
    if {$master eq "NULL"} { error "no master [dict get $SPARE_FIXED_MASTERS $kind]" }
  } else {
    set master [spare_master $kind $functions]
  }
  dict set spare_masters $kind $master
}
puts "Spare kinds: [join [lmap {kind master} $spare_masters {string cat $kind = [$master getName]}] {, }]"

# KEEP-OUTS
# Groups stay out of macros and their halos, the partitions, and every
# placement blockage (the channels between partitions and the hold bands at
# the bank pins).
set spare_keepouts {}
set spare_halo [expr {round($SPARE_MACRO_CLEARANCE * $spare_dbu)}]
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spare_keepouts [list [expr {[$box xMin] - $spare_halo}] [expr {[$box yMin] - $spare_halo}] \
      [expr {[$box xMax] + $spare_halo}] [expr {[$box yMax] + $spare_halo}]]
  }
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_kept_out {x y} {
  foreach box $::spare_keepouts {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { return 1 }
  }
  return 0
}

# Greedy cover: each new centre reaches the most points that no chosen
# centre reaches yet. Gains only fall, so a candidate whose gain, counted
# again, still leads is the best. A point that no candidate can reach
# stops the stage.
proc spare_cover {candidates points reaches} {
  set reached {}
  set covered [lrepeat [llength $points] 0]
  foreach candidate $candidates {
    lassign $candidate cx cy
    set list {}
    set index 0
    foreach point $points reach $reaches {
      lassign $point px py
      if {abs($px - $cx) + abs($py - $cy) <= $reach} {
        lappend list $index
        lset covered $index 1
      }
      incr index
    }
    lappend reached $list
  }
  set lost [lsearch -all -exact $covered 0]
  if {[llength $lost] > 0} {
    lassign [lindex $points [lindex $lost 0]] x y
    error "[llength $lost] points lie out of reach of every spare centre, the first at\
      [expr {$x / $::spare_dbu}] [expr {$y / $::spare_dbu}] um"
  }
  set open [lrepeat [llength $points] 1]
  set left [llength $points]
  set gains [lmap list $reached {llength $list}]
  set chosen {}
  while {$left > 0} {
    while 1 {
      set best 0
      set index 0
      foreach gain $gains {
        if {$gain > [lindex $gains $best]} { set best $index }
        incr index
      }
      set gain 0
      foreach point [lindex $reached $best] { incr gain [lindex $open $point] }
      if {$gain == [lindex $gains $best]} break
      lset gains $best $gain
    }
    foreach point [lindex $reached $best] {
      if {[lindex $open $point]} {
        lset open $point 0
        incr left -1
      }
    }
    lset gains $best 0
    lappend chosen $best
  }
  return $chosen
}

# GROUP CENTRES
# The partition takes a regular grid. The top covers the points where logic
# may stand with centres on a coarse grid out of every keep-out.
set core [$spare_block getCoreArea]
set core_x1 [$core xMin]
set core_y1 [$core yMin]
set core_x2 [$core xMax]
set core_y2 [$core yMax]
set centres {}

if {[info exists SPARE_GRID]} {
  lassign $SPARE_GRID columns rows
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend centres [list \
        [expr {$core_x1 + ($column + 0.5) * ($core_x2 - $core_x1) / $columns}] \
        [expr {$core_y1 + ($row + 0.5) * ($core_y2 - $core_y1) / $rows}]]
    }
  }
} else {
  # Points where logic may stand: every site outside the macros, on a fine
  # grid. Beside the partitions, in the channels between them and the strips
  # at the core's edges, no group may stand, so those points are reached
  # from the ends within a longer distance.
  set beside {}
  foreach blockage [$spare_block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend beside [list $core_x1 [$box yMin] $core_x2 [$box yMax]]
    }
  }
  set macro_boxes {}
  foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  proc spare_inside {x y boxes} {
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} { return 1 }
    }
    return 0
  }
  set step [expr {round($SPARE_POINT_STEP * $spare_dbu)}]
  set points {}
  set reaches {}
  for {set y [expr {$core_y1 + $step / 2}]} {$y < $core_y2} {incr y $step} {
    for {set x [expr {$core_x1 + $step / 2}]} {$x < $core_x2} {incr x $step} {
      if {[spare_inside $x $y $macro_boxes]} continue
      lappend points [list $x $y]
      lappend reaches [expr {round(([spare_inside $x $y $beside] ? $SPARE_CHANNEL_REACH : $SPARE_COVER_REACH) * $spare_dbu)}]
    }
  }

  # Candidate centres: a coarse grid, out of every keep-out
  set step [expr {round($SPARE_COVER_STEP * $spare_dbu)}]
  set candidates {}
  for {set y [expr {$core_y1 + $step / 2}]} {$y < $core_y2} {incr y $step} {
    for {set x [expr {$core_x1 + $step / 2}]} {$x < $core_x2} {incr x $step} {
      if {![spare_kept_out $x $y]} { lappend candidates [list $x $y] }
    }
  }
  set chosen [spare_cover $candidates $points $reaches]
  set centres [lsort -integer -index 0 [lsort -integer -index 1 [lmap index $chosen {lindex $candidates $index}]]]
  puts "Spare cover: [llength $points] points at $SPARE_POINT_STEP um, [llength $candidates] candidate centres,\
    [llength $centres] groups within $SPARE_COVER_REACH um ($SPARE_CHANNEL_REACH um in the channels)"
}

# CLOCK GATES
# At the top, the groups that hold a clock gate are chosen among the group
# centres in the same way, so that every point lies within reach of one.
set gate_groups {}
if {[info exists SPARE_GATE_REACH]} {
  set gate_reaches [lrepeat [llength $points] [expr {round($SPARE_GATE_REACH * $spare_dbu)}]]
  set gate_groups [spare_cover $centres $points $gate_reaches]
  puts "Spare clock gates: [llength $gate_groups] groups within $SPARE_GATE_REACH um"
}

# FREE SITES
# Each row height keeps its row segments and a list of occupied spans, from
# the taps, macros and every spare placed so far.
set spare_rows {}
set spare_spans {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  dict lappend spare_rows [$box yMin] $row
  dict set spare_spans [$box yMin] {}
}
set spare_row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]
set spare_site_width [[[lindex [$spare_block getRows] 0] getSite] getWidth]

proc spare_occupy {x1 y1 x2 y2} {
  dict for {y spans} $::spare_spans {
    if {$y + $::spare_row_height <= $y1 || $y >= $y2} continue
    dict lappend ::spare_spans $y [list $x1 $x2]
  }
}
foreach inst [$spare_block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    spare_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# The row segment at y that holds x1 to x2 if those sites are free, else NULL
proc spare_fits {y x1 x2} {
  set segment NULL
  foreach row [dict get $::spare_rows $y] {
    set box [$row getBBox]
    if {$x1 >= [$box xMin] && $x2 <= [$box xMax]} { set segment $row }
  }
  if {$segment eq "NULL"} { return NULL }
  foreach span [dict get $::spare_spans $y] {
    lassign $span s1 s2
    if {$x1 < $s2 && $x2 > $s1} { return NULL }
  }
  foreach x [list $x1 [expr {$x2 - 1}]] {
    foreach dy [list 0 [expr {$::spare_row_height - 1}]] {
      if {[spare_kept_out $x [expr {$y + $dy}]]} { return NULL }
    }
  }
  return $segment
}

# Places a run of masters side by side in the row at y, as near to x as the
# free sites allow, and returns the segment and the left edges, or nothing.
proc spare_run {y x masters} {
  set site $::spare_site_width
  set width 0
  foreach master $masters { incr width [$master getWidth] }
  set start [expr {round(double($x - $width / 2) / $site) * $site}]
  for {set shift 0} {$shift < $::SPARE_SHIFT_SITES} {incr shift} {
    foreach sign {1 -1} {
      set x1 [expr {$start + $sign * $shift * $site}]
      set segment [spare_fits $y $x1 [expr {$x1 + $width}]]
      if {$segment ne "NULL"} {
        set lefts {}
        set left $x1
        foreach master $masters {
          lappend lefts $left
          incr left [$master getWidth]
        }
        return [list $segment $lefts]
      }
    }
  }
  return {}
}

# GROUPS
# Cells go in two neighbouring rows, split at half the group's width. A row
# pair is tried outwards from the centre until both runs fit.
set row_ys [lsort -integer [dict keys $spare_rows]]
set placed_groups 0
set spare_count 0
for {set group 0} {$group < [llength $centres]} {incr group} {
  lassign [lindex $centres $group] cx cy
  set kinds [dict keys $spare_masters]
  if {$group in $gate_groups} { lappend kinds icg }
  set masters [lmap kind $kinds {
    expr {$kind eq "icg" ? [spare_master icg ICG] : [dict get $spare_masters $kind]}
  }]
  set total 0
  foreach master $masters { incr total [$master getWidth] }
  set split 0
  set width 0
  foreach master $masters {
    if {$width >= $total / 2} break
    incr width [$master getWidth]
    incr split
  }

  set nearest 0
  foreach y $row_ys {
    if {abs($y - $cy) < abs([lindex $row_ys $nearest] - $cy)} { set nearest [lsearch $row_ys $y] }
  }
  set found 0
  for {set offset 0} {$offset < [llength $row_ys] && !$found} {incr offset} {
    foreach index [list [expr {$nearest - $offset}] [expr {$nearest + $offset}]] {
      if {$index < 0 || $index + 1 >= [llength $row_ys]} continue
      set lower [lindex $row_ys $index]
      set upper [lindex $row_ys [expr {$index + 1}]]
      set first [spare_run $lower $cx [lrange $masters 0 [expr {$split - 1}]]]
      set second [spare_run $upper $cx [lrange $masters $split end]]
      if {[llength $first] && [llength $second]} {
        set found 1
        break
      }
    }
  }
  if {!$found} { error "no free sites for spare group $group near [expr {$cx / $spare_dbu}] [expr {$cy / $spare_dbu}]" }

  set prefix [format "%s%02d" $SPARE_PREFIX $group]
  set low [odb::dbNet_create $spare_block ${prefix}_lo]
  set high [odb::dbNet_create $spare_block ${prefix}_hi]
  set index 0
  foreach kind $kinds master $masters {
    if {$index < $split} {
      set y $lower
      lassign $first row lefts
      set x [lindex $lefts $index]
    } else {
      set y $upper
      lassign $second row lefts
      set x [lindex $lefts [expr {$index - $split}]]
    }
    incr index
    set inst [odb::dbInst_create $spare_block $master ${prefix}_$kind]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    spare_occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr spare_count

    # TIES
    # NOR2 inputs go high and every other input low, so that each gate
    # leaks through a stack of two off transistors where it has one.
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {$kind eq "tielo" && [$mterm getIoType] eq "OUTPUT"} { $iterm connect $low }
      if {$kind eq "tiehi" && [$mterm getIoType] eq "OUTPUT"} { $iterm connect $high }
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect [expr {[string match nor* $kind] ? $high : $low}]
      }
    }
  }
  incr placed_groups
}
global_connect
puts "Spare groups: $placed_groups, $spare_count cells"

# PROTECTION
# Repair and legalization leave the fixed cells where they stand. Flip-flops
# and clock gates are left free of dont_touch, which stops the tree builder.
foreach inst [$spare_block getInsts] {
  if {![is_spare $inst]} continue
  set master [$inst getMaster]
  if {![$master isSequential] && ![string match ICG* [$master getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net [$spare_block getNets] {
  if {[string match "${SPARE_PREFIX}*" [$net getName]]} {
    set_dont_touch [get_nets [$net getName]]
  }
}
