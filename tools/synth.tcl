set level [lindex $argv 0]
set out [lindex $argv 1]
set package [expr {[llength $argv] > 2 ? [lindex $argv 2] : "rtl/xtc_pkg.sv"}]

switch -- $level {
  partition { set top xtc_partition }
  top       { set top placitas_xtc }
  default   { error "usage: gatesyn tools/synth.tcl partition|top OUT \[PACKAGE\]" }
}
file mkdir $out
set_thread_count 8

# LIBRARIES
# SS corner, RVT first so that it sets the units (ps, fF); the macro's own file comes last
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
foreach vt {RVT LVT} {
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $nldm/fakeram_256x128.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# CELLS
# The layout swaps DFFHQN and DFFLQN for their scan twins, so only those flops may be used: DFFHQx4
# and DFFLQx4 have no twin, and the platform's weak cells stay barred as in the layout's repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# SOURCES
set sources [list $package]
foreach file [lsort [glob rtl/*.sv]] {
  if {[file tail $file] ne "xtc_pkg.sv"} { lappend sources $file }
}
if {$level eq "top"} {
  read_rtl -top $top -blackbox xtc_partition {*}$sources
} else {
  read_rtl -top $top {*}$sources
}

# REGISTERS
# Every register keeps its name and polarity, also where it is constant or equal to another, so that
# the register-by-register checks after layout find each register of the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/$top.func.sdc

# gatesyn's layout estimate misreads the top's core_clk to reg_clk bound (-ignore_clock_latency over
# two reg_clk periods) as a 146 ps miss of core_clk, and then relaxes the whole of core_clk
# (FLOW-042). Synthesis leaves that crossing out; layout and sign-off time it by the constraints.
if {$level eq "top"} {
  set_false_path -from [get_clocks core_clk] -to [get_clocks reg_clk]
}

# At the top, the layout read core_clk paths about 20 ps under the estimate after the tree, and the
# layout's repair aims at 28 ps. Synthesis therefore aims 70 ps inside the period there.
if {$level eq "top"} {
  set_clock_uncertainty -setup 97 [get_clocks core_clk]
}

# SYNTHESIS
file delete -force $out/stages
synthesize -stages $out/stages

# NETLIST AND REFERENCE
write_netlist $out/synth.v
write_reference -findings $out/ref.findings $out/ref.v

# REPORTS
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_area.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
file delete $out/synth_timing.txt
foreach clock [all_clocks] {
  report_checks -to $clock -group_path_count 5 >> $out/synth_timing.txt
}

# COUNTS
# Macros and the hardened partitions are counted apart from the standard cells
set cells 0
set flops 0
set blocks 0
set by_vt [dict create R 0 L 0 SL 0]
set area 0.0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    incr blocks
    continue
  }
  incr cells
  dict incr by_vt $vt
  set area [expr {$area + [get_property $cell area]}]
  if {[string match DFF* $name]} { incr flops }
}
set taps unknown
set stream [open $package]
regexp {TAPS\s*=\s*(\d+)} [read $stream] -> taps
close $stream

set counts [open $out/counts.txt w]
puts $counts "level $level"
puts $counts "taps $taps"
puts $counts "cells $cells"
puts $counts "flops $flops"
puts $counts "macros_and_blocks $blocks"
puts $counts [format "cell_area_um2 %.1f" $area]
foreach vt {R L SL} {
  puts $counts [format "share_%s %.3f" $vt [expr {double([dict get $by_vt $vt]) / max(1, $cells)}]]
}
foreach clock [all_clocks] {
  set worst 1e30
  foreach pin [all_registers -clock $clock -data_pins] {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  if {$worst < 1e29} {
    puts $counts [format "worst_slack_%s_ps %.1f" [get_name $clock] $worst]
  } else {
    puts $counts "worst_slack_[get_name $clock]_ps none"
  }
}
puts $counts [format "worst_slack_ps %.1f" [worst_slack -max]]
close $counts
