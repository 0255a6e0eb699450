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
foreach line [split $setup_text "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^Warning: There (is|are) [0-9]+ unconstrained endpoint} $line]} {
    continue
  }
  set pins [get_pins -quiet $line]
  if {[llength $pins] == 1 && [llength [find_timing_paths -to $pins]] > 0} {
    continue
  }
  lappend failures "constrained: $line"
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}
set block [ord::get_db_block]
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
  puts "place gate: [llength $failures] failures"
  exit 1
}
puts "place gate: passed"
