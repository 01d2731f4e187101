source flow/settings.tcl
source flow/rbc_lib.tcl

# Every mode's clocks are in the flow constraints, and no mode's case analysis, so that each arc of the
# controllers gets its delay.
open_corners $::env(SDF_STAGE)
set ::clock_tree_built 1
read_sdc constraints/rbc_flow.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} { read_spef -corner $corner $build_dir/$::env(SDF_STAGE).spef }
foreach {corner name} {slow SS fast FF} {
  write_sdf -corner $corner -no_timestamp -no_version $::env(SDF_DIR)/$::env(SDF_STAGE)_$name.sdf
  puts "sdf: $::env(SDF_DIR)/$::env(SDF_STAGE)_$name.sdf"
}
