source flow/settings.tcl
source flow/rbc_lib.tcl
set report_dir $build_dir/reports
file mkdir $report_dir
set extraction_rules $platform/rcx_patterns.rules

open_corners eco_route
set ::clock_tree_built 1
read_sdc constraints/rbc_flow.sdc
set_propagated_clock [all_clocks]

# fill, in the gaps that it had in release 1.1
set fillers {}
foreach flavor {L R SL} { lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }
filler_placement $fillers
check_placement -verbose
global_connect
set record [open $build_dir/eco_fill_count.txt]
set start_count [string trim [read $record]]
close $record
set fill_count 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} { incr fill_count }
}
if {$fill_count != $start_count} { error "eco: FAIL, $fill_count fill cells placed against $start_count in the start" }
puts "eco: $fill_count fill cells, as in the start"

# database, DEF and netlist, written before extraction drops the router's patches
write_db $build_dir/6_final.odb.tmp
write_def $build_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v

# GDS, streamed as release 1.1's was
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

report_slacks "eco flow"
report_check_types -max_slew -max_capacitance -violators
puts "antennas: [check_antennas -report_file $report_dir/6_final_antennas.txt] nets"
