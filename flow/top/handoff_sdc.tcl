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
set file $::env(HANDOFF_DIR)/$DESIGN_NAME.$mode.sdc
write_sdc -digits 4 $file

# The times and loads are written in the libraries' units, which the file
# itself does not name. A line of set_units lets a reader check them.
set channel [open $file]
set text [read $channel]
close $channel
set channel [open $file w]
puts $channel "set_units -time ps -capacitance fF"
puts -nonewline $channel $text
close $channel
