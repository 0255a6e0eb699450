source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(THREADS)

set mode $::env(VIEW_MODE)
foreach lib [concat $LIB_FILES $ADDITIONAL_LIBS] { read_liberty $lib }
read_db $::env(RESULTS_DIR)/final.odb
read_spef $::env(HANDOFF_DIR)/${DESIGN_NAME}_ss.spef

# CONSTRAINTS
# The committed files take the mode from variables and the port budgets
# from the sign-off helper. Read here on the final layout, they settle to
# plain commands, which are written out as they stand.
set ::clock_tree_built 1
read_sdc constraints/$DESIGN_NAME.$mode.sdc
set_propagated_clock [all_clocks]

# SHIFT MODE AT THE SCAN FLOPS
# The kit's ICG takes its rising CLK to GCLK arc out when SE or ENA is a
# constant 1, so scan_en held at the port leaves every gated register
# unclocked in a plain timer. The written file holds scan_en's loads
# instead, all but the gates' SE pins, which scan_en reaches free.
set header {}
if {$mode eq "shift"} {
  unset_case_analysis [get_ports $SCAN_ENABLE]
  set scan_flops [get_cells -filter "ref_name =~ SDF*" *]
  # spare flops are tied off and on no chain
  set scan_flops [lmap cell $scan_flops {
    expr {[string match ${SPARE_PREFIX}* [get_full_name $cell]] ? [continue] : $cell}
  }]
  set partitions [get_cells -filter "ref_name == $PARTITION_MASTER" *]
  set held [concat [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"] \
              [get_pins -of_objects $partitions -filter "lib_pin_name == $SCAN_ENABLE"]]
  if {![llength $scan_flops] || [llength $partitions] != [llength $PARTITION_INSTANCES]} {
    error "[llength $scan_flops] scan flops and [llength $partitions] partitions found"
  }
  set_case_analysis 1 [get_pins $held]
  puts "Shift mode: $SCAN_ENABLE held at [llength $scan_flops] scan flop SE pins and [llength $partitions] partition pins"
  set header [list \
    "# Shift mode: $SCAN_ENABLE is 1 throughout shift. It is held at the SE pins of the" \
    "# [llength $scan_flops] scan flops and at the $SCAN_ENABLE pins of the partitions, not at the" \
    "# port. The SE pins of the ICGx2 clock gates are left free, because a timer" \
    "# takes the gate's rising CLK to GCLK arc out when SE is a constant 1."]
}

set file $::env(HANDOFF_DIR)/$DESIGN_NAME.$mode.sdc
write_sdc -digits 4 $file

# The times and loads are written in the libraries' units, which the file
# itself does not name. A line of set_units lets a reader check them.
set channel [open $file]
set text [read $channel]
close $channel
set channel [open $file w]
puts $channel "set_units -time ps -capacitance fF"
foreach line $header { puts $channel $line }
puts -nonewline $channel $text
close $channel
