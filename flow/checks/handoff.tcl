set folder $::env(HANDOFF_DIR)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set platform $::env(PLATFORM_DIR)
set design placitas_xtc

# VIEWS
# Every view of the hand-off must be there, and this session reads only
# those that time the block at one corner
set lower [string tolower $corner]
set views [list $design.gds $design.lef $design.v xtc_partition.lef ${design}_spares.list xtc_partition_spares.list]
foreach view_corner {ss tt ff} {
  lappend views ${design}_$view_corner.spef xtc_partition_$view_corner.lib
  foreach view_mode {func shift} { lappend views ${design}_${view_mode}_$view_corner.lib }
}
foreach view_mode {func shift} { lappend views $design.$view_mode.sdc }
foreach view $views {
  if {![file readable $folder/$view] || [file size $folder/$view] == 0} { error "missing view $folder/$view" }
}

set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib $folder/xtc_partition_$lower.lib
foreach library $libraries { read_liberty $library }
read_verilog $folder/$design.v
link_design $design
read_spef $folder/${design}_$lower.spef
read_sdc $folder/$design.$mode.sdc

# PARASITICS
# Nets without a load (unused adder carries and macro outputs) have no
# wires. A driver with a load and no parasitics means the SPEF does not fit.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[string match Found* $name]} { puts $name }
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr bare }
}
if {$bare} { error "$bare loaded drivers have no parasitics in ${design}_$lower.spef" }

# SPARE CELLS
# The top's spare flip-flops and clock gates are tied off, so they are
# unclocked and their SE is held low in both modes. Exactly the listed
# cells are left out below, and each must be in the netlist.
set spares {}
set list_file [open $folder/${design}_spares.list]
foreach line [split [read $list_file] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 4 || ![regexp {^spare_g[0-9]+_[a-z0-9]+$} [lindex $line 0]]} {
    error "unparsed line in ${design}_spares.list: $line"
  }
  set cell [get_cells -quiet [lindex $line 0]]
  if {![llength $cell] || [get_property $cell ref_name] ne [lindex $line 1]} {
    error "listed spare [lindex $line 0] ([lindex $line 1]) is not in $design.v"
  }
  dict set spares [lindex $line 0] 1
}
close $list_file
puts "Spare cells listed: [dict size $spares]"

# SCAN MODE
# The constraints alone set the mode, so every scan flop must read SE at
# 1 in shift and at 0 in func
set scan_level [expr {$mode eq "shift" ? 1 : 0}]
set scan_flops [lmap cell [get_cells -filter "ref_name =~ SDF*" *] {
  expr {[dict exists $spares [get_full_name $cell]] ? [continue] : $cell}
}]
set scan_enables [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
set astray 0
foreach pin $scan_enables {
  if {[sta::pin_sim_logic_value $pin] ne $scan_level} { incr astray }
}
puts "\nScan flops with SE not at $scan_level, mode $mode: $astray of [llength $scan_enables]"

# UNCLOCKED REGISTERS
# A register that its active edge does not reach is left out of every
# path, and its figures would pass unseen
set clock_pins [all_registers -clock_pins]
set unclocked {}
set clocked_spares {}
set left_out 0
foreach pin $clock_pins {
  set cell [get_cells -of_objects $pin]
  set edge [expr {[regexp {^(SDFL|DFFL)} [get_property $cell ref_name]] ? "fall" : "rise"}]
  set clocked [expr {[get_property $pin arrival_max_$edge] ne "-INF"}]
  if {[dict exists $spares [get_full_name $cell]]} {
    incr left_out
    if {$clocked} { lappend clocked_spares [get_full_name $pin] }
  } elseif {!$clocked} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "Unclocked registers, mode $mode: [llength $unclocked] of [llength $clock_pins] ($left_out spares left out)"
foreach pin [lrange $unclocked 0 9] { puts "  $pin" }

# PATHS
foreach {check delay} {setup max hold min} {
  puts "\nWorst path, $check, mode $mode, $corner"
  report_checks -path_delay $delay -fields {slew cap fanout} -digits 1
  puts "\nWorst endpoints, $check"
  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
}

# FIGURES
set figures {}
foreach {check delay} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $delay] * 1e12}]
  if {![llength [find_timing_paths -path_delay $delay]] || abs($worst) > 1e6} {
    error "the worst $check slack can't be read"
  }
  lappend figures $check [format %.2f $worst]
}
puts "\nread-back $mode $corner [join $figures { }]"

# VERDICT
if {![llength $scan_enables] || $astray} { error "$astray of [llength $scan_enables] scan flops not in mode $mode" }
if {[llength $unclocked]} { error "[llength $unclocked] unclocked registers in mode $mode" }
if {[llength $clocked_spares]} { error "listed spare, but clocked: [lindex $clocked_spares 0]" }
