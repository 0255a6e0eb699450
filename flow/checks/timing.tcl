source [file join [file dirname [info script]] load.tcl]

# CHECK
# Setup is judged at the slow corner and hold at the fast one
switch $corner {
  SS { set check setup; set delay max }
  FF { set check hold; set delay min }
  default { error "timing is judged at SS (setup) or FF (hold), not $corner" }
}

# PATHS
report_parasitic_annotation
puts "\nWorst endpoints, $check, $level, mode $mode, $corner"
report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
puts "\nWorst path, $check, $level, mode $mode, $corner"
report_checks -path_delay $delay -fields {slew cap fanout} -digits 1

# UNCLOCKED REGISTERS
# A register that its active clock edge does not reach is left out of every path above, so any
# fails the check, and so does a listed spare that a clock reaches.
lassign [unclocked_pins [all_registers -clock_pins]] checked unclocked left_out clocked_spares
puts "\nUnclocked registers, mode $mode: [llength $unclocked] of $checked ($left_out spares left out)"
foreach pin [lrange $unclocked 0 9] { puts "  $pin" }
foreach pin [lrange $clocked_spares 0 9] { puts "  listed spare, but clocked: $pin" }

# VERDICT
set worst [expr {[sta::worst_slack_cmd $delay] * 1e12}]
set wns [expr {min(0.0, $worst)}]
set tns [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]
set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
set route "from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
set verdict [expr {$worst < 0 || [llength $unclocked] || [llength $clocked_spares] ? "FAIL" : "PASS"}]
puts [format "\n%-5s %-9s %-5s %-6s %-6s %9s %10s %12s" result level mode corner check "WNS (ps)" "TNS (ps)" "worst (ps)"]
puts [format "%-5s %-9s %-5s %-6s %-6s %9.1f %10.1f %12.1f" $verdict $level $mode $corner $check $wns $tns $worst]
set registers "[llength $unclocked] unclocked registers"
if {[llength $unclocked]} { append registers " (first [lindex $unclocked 0])" }
if {[llength $clocked_spares]} {
  append registers ", [llength $clocked_spares] listed spares clocked (first [lindex $clocked_spares 0])"
}
puts "$verdict timing, $check in mode $mode at $corner, worst path $route, $registers, $left_out spares left out"
if {$verdict eq "FAIL"} { exit 1 }
