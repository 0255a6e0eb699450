# INPUTS
set level $::env(CHECK_LEVEL)
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set platform $::env(PLATFORM_DIR)
set partition_run [expr {[info exists ::env(PARTITION_RUN)] ? $::env(PARTITION_RUN) : "build/signoff/xtc_partition"}]
set top_run [expr {[info exists ::env(TOP_RUN)] ? $::env(TOP_RUN) : "build/signoff/placitas_xtc"}]

switch $level {
  partition { set design xtc_partition; set runs [list $partition_run] }
  flat { set design placitas_xtc; set runs [list $top_run $partition_run] }
  default { error "CHECK_LEVEL must be partition or flat, not '$level'" }
}
set sdc_folder [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "constraints"}]
set sdc_file $sdc_folder/$design.$mode.sdc
set sdc_files [list $sdc_file]
if {$level eq "flat"} { lappend sdc_files $sdc_folder/$design.flat.sdc }
foreach file [concat $sdc_files [lmap run $runs {file join $run layout final.v}] \
                [lmap run $runs {file join $run parasitics $corner.spef}]] {
  if {![file readable $file]} { error "missing input $file" }
}

# LIBRARIES
# These scripts run in the timer alone. The router's flat database has no
# partition instances to read the partitions' parasitics into.
suppress_msg 1212
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib
foreach library $libraries { read_liberty $library }

# NETLISTS
foreach run [lreverse $runs] { read_verilog [file join $run layout final.v] }
link_design $design

# PARASITICS
# Sign-off writes '|' as the divider where flat names hold a slash
proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}
read_parasitics [file join [lindex $runs 0] parasitics $corner.spef]
if {$level eq "flat"} {
  set partitions [get_cells -filter "ref_name == xtc_partition" *]
  if {[llength $partitions] != 4} { error "[llength $partitions] partition instances, not 4" }
  foreach instance $partitions {
    read_parasitics [file join $partition_run parasitics $corner.spef] -path [get_full_name $instance]
  }
}

# SPARE CELLS
# Spare flip-flops and clock gates have their clock pins tied low, so they
# are unclocked by design. Exactly the instances of the spare lists are left
# out, the partition's under each of its instances at the flat level. A list
# that cannot be read or names a cell that the design lacks stops the check.
set spare_kinds {inv0 inv1 buf dly nand0 nand1 nor0 nor1 aoi21 oai21 ao22 xor xnor dff icg tiehi tielo}
set spares {}
set spare_problems {}

proc read_spare_list {variable prefixes} {
  global spares spare_problems spare_kinds
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    lappend spare_problems "$variable names no spare list"
    return
  }
  set file $::env($variable)
  if {![file isfile $file] || [catch {open $file} stream]} {
    lappend spare_problems "cannot read spare list $file"
    return
  }
  set lines [split [read $stream] "\n"]
  close $stream
  set pattern "^spare_g(\\d\\d)_([join $spare_kinds |])\$"
  set count 0
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields instance master group kind
    if {[llength $fields] != 4 || ![regexp $pattern $instance -> name_group name_kind]
        || $kind ne $name_kind || ![regexp {^g?([0-9]+)$} $group -> group_number]
        || [scan $group_number %d] != [scan $name_group %d]} {
      lappend spare_problems "$file:$number: unparsed line '$line'"
      continue
    }
    incr count
    foreach prefix $prefixes {
      set name $prefix$instance
      set cell [get_cells -quiet $name]
      if {[dict exists $spares $name]} {
        lappend spare_problems "$file:$number: $name is listed twice"
      } elseif {![llength $cell]} {
        lappend spare_problems "$file:$number: $name is not in the design"
      } elseif {[get_property $cell ref_name] ne $master} {
        lappend spare_problems "$file:$number: $name is [get_property $cell ref_name], not $master"
      } else {
        dict set spares $name $master
      }
    }
  }
  set under [expr {[lindex $prefixes 0] eq "" ? "" : " under [join $prefixes {, }]"}]
  puts "Spare list $file: $count instances$under"
}

if {$level eq "partition"} {
  read_spare_list SPARES_PARTITION {{}}
} else {
  read_spare_list SPARES_TOP {{}}
  read_spare_list SPARES_PARTITION [lmap instance $partitions {string cat [get_full_name $instance] /}]
}
if {[llength $spare_problems]} {
  foreach problem [lrange $spare_problems 0 9] { puts "FAIL $problem" }
  puts "FAIL spare lists: [llength $spare_problems] problems, first: [lindex $spare_problems 0]"
  exit 1
}

# CONSTRAINTS
# Port budgets count from the registers' mean arrival, as after the tree
set ::clock_tree_built 1
foreach file $sdc_files { read_sdc $file }
set_propagated_clock [all_clocks]

# The timer passes no edge through a clock gate whose test enable is held at 1, so in the shift mode
# the scan flops' own enables are held in place of scan_en, which then reaches the gates free.
# CHECK_SCAN_CASE=port keeps the constraints' hold on the port, to see the unclocked count fail.
if {$mode eq "shift" && !([info exists ::env(CHECK_SCAN_CASE)] && $::env(CHECK_SCAN_CASE) eq "port")} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach pin [get_pins -hierarchical -quiet */SE] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} { lappend scan_enables $pin }
  }
  if {![llength $scan_enables]} { error "no scan flop enables found" }
  set_case_analysis 1 [get_pins $scan_enables]
  puts "Shift mode: [llength $scan_enables] scan flop enables held at 1"
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
puts "Loaded $level ($design) at $corner in mode $mode from [join $runs {, }]"

# SCHEDULED GROUPS
# The members of each group of the skew schedule, as pins of this design
source [file join [file dirname [info script]] .. skew_schedule.tcl]
set schedule_pins {}
dict for {group plan} $skew_schedule {
  set pins {}
  foreach instance [get_cells -hierarchical -quiet -filter "ref_name == [dict get $plan cell]"] {
    lappend pins [get_pins [get_full_name $instance]/[dict get $plan pin]]
  }
  dict set schedule_pins $group $pins
}

# CLOCK ARRIVALS
# Scheduled pins and macros are left out of the registers, since they are
# clocked apart on purpose.
proc clock_edge_time {clock edge} {
  set scale [expr {[get_property $clock period] / [$clock period]}]
  return [expr {[lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]] * $scale}]
}

proc register_insertions {clock edge} {
  global schedule_pins spares
  set aside {}
  dict for {group pins} $schedule_pins {
    foreach pin $pins { dict set aside [get_full_name $pin] $group }
  }
  # From the edge at the clock's port, so that a source latency is left out
  set edge_time [get_property [lindex [get_property $clock sources] 0] arrival_max_$edge]
  set found {}
  foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $aside $name]} continue
    set cell [get_cells -of_objects $pin]
    if {[dict exists $spares [get_full_name $cell]]} continue
    if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} continue
    dict set found $name [expr {[get_property $pin arrival_max_$edge] - $edge_time}]
  }
  return $found
}

proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

# UNCLOCKED CLOCK PINS
# Falling flops are judged on their own edge, because a gate that passes no
# rising edge still passes the falling one. A listed spare that a clock
# reaches is returned apart, since it is then no tied-off spare.
proc unclocked_pins {pins} {
  global spares
  set checked 0
  set unclocked {}
  set left_out 0
  set clocked_spares {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set edge [expr {[regexp {^(SDFL|DFFL)} [get_property $cell ref_name]] ? "fall" : "rise"}]
    set open [expr {[get_property $pin arrival_max_$edge] eq "-INF"}]
    if {[dict exists $spares [get_full_name $cell]]} {
      if {$open} { incr left_out } else { lappend clocked_spares [get_full_name $pin] }
      continue
    }
    incr checked
    if {$open} { lappend unclocked [get_full_name $pin] }
  }
  return [list $checked $unclocked $left_out $clocked_spares]
}
