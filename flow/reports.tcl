set design_stage $::env(STAGE)
source flow/open.tcl
read_sdc constraints/rbc_flow.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set report_stage $design_stage

set report_dir $build_dir/reports
file mkdir $report_dir
set summary [open $report_dir/${report_stage}_summary.txt w]

# size
set cells 0
set slvt 0
set taps 0
set area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_WELLTAP"} { incr taps; continue }
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
  set area [expr {$area + [master_area $inst]}]
}
set core [[block] getCoreArea]
set die [[block] getDieArea]
puts $summary [format "die: %.2f x %.2f um, core %.2f x %.2f um" [microns [$die dx]] [microns [$die dy]] \
  [microns [$core dx]] [microns [$core dy]]]
puts $summary [format "cells: %d placed (taps aside: %d), cell area %.1f um2" $cells $taps $area]
puts $summary [format "utilization: %.1f%% (cells, taps and macros over the core)" [expr {100.0 * [placed_utilization]}]]
puts $summary [format "slvt: %.1f%% of cells (%d)" [expr {100.0 * $slvt / max(1, $cells)}] $slvt]

# region fill
foreach {name box} [floorplan_regions] {
  lassign [region_fill $box] used free
  puts $summary [format "region %s: %.1f%% of %.0f um2 free" $name [expr {100.0 * $used / max(1e-9, $free)}] $free]
}

# timing at the slow corner, flow constraints
report_tns > $report_dir/${report_stage}_tns.txt
report_worst_slack -max > $report_dir/${report_stage}_wns.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $report_dir/${report_stage}_setup.txt
puts $summary "setup (flow constraints): [string trim [exec cat $report_dir/${report_stage}_wns.txt]], [string trim [exec cat $report_dir/${report_stage}_tns.txt]]"
report_design_area > $report_dir/${report_stage}_area.txt
report_cell_usage -file $report_dir/${report_stage}_cell_usage.txt

# congestion
# Five rounds of rip-up give the estimate. The unbuffered clock nets before the tree add to it.
global_route -allow_congestion -congestion_iterations 5 -verbose -congestion_report_file $report_dir/${report_stage}_congestion.rpt
close $summary

