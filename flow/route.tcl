source flow/settings.tcl
source flow/rbc_lib.tcl
set step [expr {[info exists ::env(ROUTE_STEP)] ? $::env(ROUTE_STEP) : "global"}]
set report_dir $build_dir/reports
file mkdir $report_dir

if {$step eq "detail"} {
  set_thread_count $threads
  read_db $build_dir/5_1_grt.odb

  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1
  puts "antennas: [check_antennas -report_file $report_dir/5_route_antennas.txt] nets"
  write_db $build_dir/5_route.odb.tmp
  exit
}

open_corners 5_cts
set ::clock_tree_built 1
read_sdc constraints/rbc_flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach pattern $dont_use { set_dont_use [get_lib_cells $pattern] }

# Less of M2 and M3 is offered than the tracks give, so that pin access below has room and detailed
# routing has fewer conflicts to settle.
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_report_file $report_dir/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slacks "5_1_grt before repair"

# slew, capacitance and fanout
# Global routing's estimate read up to 6% less slew than extraction of the routed layout (run route-1), so
# the repair aims 15% under the limits.
repair_design -slew_margin 15 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_design.rpt
estimate_parasitics -global_routing

# setup at the slow corner, hold at the fast one
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 3 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_timing.rpt

# Hold is repaired against the estimate from before the incremental route that places the repair's
# buffers. In release-13's first try that route moved a port path by 10 ps, from +3.0 ps at the end of the
# repair to -7.1 ps (cpl_data[236] to beat_data[236] at FF), so a miss left after it is repaired once more
# against the new estimate.
estimate_parasitics -global_routing
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0.0} {
  report_slacks "5_1_grt after the incremental route"
  repair_timing -hold -hold_margin 3 -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_hold.rpt
  estimate_parasitics -global_routing
}

# antennas
if {[check_antennas]} {
  repair_antennas -iterations 5
  check_antennas -report_file $report_dir/5_1_grt_antennas.txt
}
check_placement -verbose
global_connect
estimate_parasitics -global_routing

report_clock_tree slow $report_dir/5_1_grt_tree.txt
report_slacks 5_1_grt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report_dir/5_1_grt_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $report_dir/5_1_grt_hold.txt
report_check_types -max_slew -max_capacitance -violators
puts [format "utilization: %.1f%%" [expr {100.0 * [placed_utilization]}]]
write_db $build_dir/5_1_grt.odb.tmp

# Detailed routing starts only from a database that is close to timing closure.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "global route: setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold]
if {$setup < -15.0 || $hold < -5.0} { error "global route: timing is too far from closure for detailed routing" }
