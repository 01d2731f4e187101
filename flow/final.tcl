source flow/settings.tcl
source flow/rbc_lib.tcl
set report_dir $build_dir/reports
file mkdir $report_dir
set extraction_rules $platform/rcx_patterns.rules

# timing of one mode at one corner on the final layout
# Each in a session of its own, as sign-off times them: the parasitics first, then the constraints, whose
# port budgets count from the register nearest the mean clock arrival at that corner. The kit has one set
# of extraction rules, so both corners read the same SPEF.
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  set corner $::env(CORNER)
  open_corner 6_final $corner
  read_spef $build_dir/6_final.spef
  set ::clock_tree_built 1
  read_sdc constraints/rbc_$mode.sdc
  set_propagated_clock [all_clocks]
  set prefix $report_dir/6_final_${mode}_$corner
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $prefix.setup.txt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $prefix.hold.txt
  if {$corner eq "slow"} { report_clock_tree slow $report_dir/6_final_$mode.tree.txt }
  report_check_types -max_slew -max_capacitance -violators > $prefix.electrical.txt
  puts [format "timing 6_final %s at %s alone: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    $mode $corner [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  exit
}

open_corners 5_3_eco
set ::clock_tree_built 1
read_sdc constraints/rbc_flow.sdc
set_propagated_clock [all_clocks]

puts [format "utilization: %.1f%%" [expr {100.0 * [placed_utilization]}]]

# Registers that drive an output port directly carry the port's name, as does the port's net, and a SPEF
# reader then takes the net's nodes for pins of the register. Such registers get a _reg suffix.
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} continue
  regexp {^(.*?)(\[(\d+)\])?$} $name -> base bracket index
  $inst rename [expr {$bracket eq "" ? "${base}_reg" : "${base}_reg\\\[$index\\\]"}]
}

# fill
# Each threshold flavor has its own implant, so gaps take fillers of the flavor beside them. Decap cells
# stay out: placed after routing, they can break spacing to the wires over them.
set fillers {}
foreach flavor {L R SL} { lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }
filler_placement $fillers
check_placement -verbose
global_connect

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb.tmp
write_def $build_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v

# GDS
# The run-time layer properties name the LEFs by absolute path, since KLayout reads relative ones from
# the DEF's folder. The fakeregfile macros have no GDS and stay as empty cells.
set template [open $platform/KLayout/asap7.lyt]
set technology [read $template]
close $template
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
set entries [join [lmap lef $lefs {format "<lef-files>%s</lef-files>" [file normalize $lef]}] ""]
regsub {<lef-files>.*?</lef-files>} $technology $entries technology
set lyt [open $build_dir/6_final.lyt w]
puts -nonewline $lyt $technology
close $lyt
set gds_files [lmap flavor {L R SL} { string cat $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds }]
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_.*}
exec klayout -zz -rd design_name=$top -rd in_def=[file normalize $build_dir/6_final.def] \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=[file normalize $build_dir/6_final.gds] \
  -rd tech_file=[file normalize $build_dir/6_final.lyt] -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/6_final.spef }

report_clock_tree slow $report_dir/6_final_tree.txt
report_slacks "6_final flow"
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $report_dir/6_final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $report_dir/6_final_hold.txt
report_check_types -max_slew -max_capacitance -violators
puts "antennas: [check_antennas -report_file $report_dir/6_final_antennas.txt] nets"

set cells 0
set area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr cells
  set area [expr {$area + [master_area $inst]}]
}
puts [format "cells: %d placed, cell area %.1f um2" $cells $area]
