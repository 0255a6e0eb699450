# Gate on a placed layout: unconstrained endpoints, constraints that match
# nothing, illegal placement and unconnected supply pins each fail the run.
source $::env(SETTINGS_FILE)

read_lef $TECH_LEF
foreach lef $SC_LEF { read_lef $lef }
foreach lef [expr {[info exists MACRO_LEF] ? $MACRO_LEF : {}}] { read_lef $lef }
foreach lib $LIB_FILES { read_liberty $lib }
foreach lib [expr {[info exists MACRO_LIB] ? $MACRO_LIB : {}}] { read_liberty $lib }
read_def $::env(DEF_FILE)

set failures {}
set block [ord::get_db_block]

# SPARE CELLS
# Spare flip-flops have every input tied low, so their pins are unclocked and
# unconstrained by design. Exactly the instances of the list in SPARE_LIST
# are left out, and a list that cannot be read or names a cell that the
# layout lacks fails the gate.
set spare_kinds {inv0 inv1 buf dly nand0 nand1 nor0 nor1 aoi21 oai21 ao22 xor xnor dff icg tiehi tielo}
set spare_pattern "^spare_g(\\d\\d)_([join $spare_kinds |])\$"
set spares {}
set spare_list [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : ""}]
if {$spare_list eq ""} {
  lappend failures "spares: SPARE_LIST names no spare list"
} elseif {![file isfile $spare_list] || [catch {open $spare_list} stream]} {
  lappend failures "spares: cannot read $spare_list"
} else {
  set count 0
  set number 0
  foreach line [split [read $stream] "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields name master group kind
    if {[llength $fields] != 4 || ![regexp $spare_pattern $name -> name_group name_kind]
        || $kind ne $name_kind || ![regexp {^g?([0-9]+)$} $group -> group_number]
        || [scan $group_number %d] != [scan $name_group %d]} {
      lappend failures "spares: $spare_list:$number: unparsed line '$line'"
      continue
    }
    incr count
    set inst [$block findInst $name]
    if {[dict exists $spares $name]} {
      lappend failures "spares: $spare_list:$number: $name is listed twice"
    } elseif {$inst eq "NULL"} {
      lappend failures "spares: $spare_list:$number: $name is not in the layout"
    } elseif {[[$inst getMaster] getName] ne $master} {
      lappend failures "spares: $spare_list:$number: $name is [[$inst getMaster] getName], not $master"
    } else {
      dict set spares $name $master
    }
  }
  close $stream
  puts "Spare list $spare_list: $count instances"
}

# CONSTRAINTS
# Every warning that sta prints while reading the SDC names an object that
# matches nothing, or a command it could not apply.
set log $::env(GATE_LOG)
sta::redirect_file_begin $log.sdc
read_sdc $::env(SDC_FILE)
sta::redirect_file_end
set stream [open $log.sdc]
set sdc_lines [split [read $stream] "\n"]
close $stream
foreach line $sdc_lines {
  if {[regexp {^(\[)?(WARNING|ERROR)} $line]} {
    lappend failures "sdc: $line"
  }
}

# ENDPOINTS
sta::redirect_file_begin $log.setup
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end
set stream [open $log.setup]
set setup_text [string trim [read $stream]]
close $stream
# check_setup lists an endpoint that only a set_max_delay times, such as a
# reset synchronizer's first stage behind an asynchronous pin, as
# unconstrained; an endpoint that has a timed path is taken as constrained.
# Clock pins that no clock reaches are listed under a heading of their own.
set spare_pins 0
set heading ""
foreach line [split $setup_text "\n"] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^Warning: There (?:is|are) [0-9]+ (unconstrained endpoint|unclocked register)} $line -> heading]} {
    continue
  }
  if {[string match Warning:* $line]} { set heading other }
  set pins [get_pins -quiet $line]
  if {[llength $pins] == 1 && [dict exists $spares [get_full_name [get_cells -of_objects $pins]]]} {
    incr spare_pins
    continue
  }
  if {$heading eq "unclocked register"} {
    lappend failures "clocked: $line"
    continue
  }
  if {[llength $pins] == 1 && [llength [find_timing_paths -to $pins]] > 0} {
    continue
  }
  lappend failures "constrained: $line"
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend failures "placement: [$inst getName] is not placed"
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "place gate: [llength $failures] failures, $spare_pins pins of [dict size $spares] spare cells left out"
  exit 1
}
puts "place gate: passed, $spare_pins pins of [dict size $spares] spare cells left out"
