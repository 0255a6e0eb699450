# INPUTS
set level $::env(CHECK_LEVEL)
set runs [dict create \
  partition [expr {[info exists ::env(PARTITION_RUN)] ? $::env(PARTITION_RUN) : "build/signoff/xtc_partition"}] \
  top [expr {[info exists ::env(TOP_RUN)] ? $::env(TOP_RUN) : "build/signoff/placitas_xtc"}]]
if {![dict exists $runs $level]} { error "CHECK_LEVEL must be partition or top, not '$level'" }
set layout [file join [dict get $runs $level] layout final.odb]
if {![file readable $layout]} { error "missing input $layout" }
read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Loaded $level ([$block getName]) from $layout"

# CELLS
# Standard cells with a signal pin. Taps, fill and decaps are left out, as
# are macros and hardened blocks.
proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

proc standard_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals > 0} { lappend cells $inst }
  }
  return $cells
}
